# snf_core block settings

set top_module snf_core
set sdc_file constraints/snf_core_func.sdc

# Scan shift paths stay timed in the layout flow, so that hold repair
# covers them. The sign-off modes hold scan_en by case analysis.
set ::flow_scan_free 1

# floorplan. The top sets the partition's outline. Its die holds four
# partitions of width w, two 4 um side channels and the hub, and is six
# times as long as it is high, with 10 um of channel north and 6 um south
# of the partition's height h:
#   4w + 8 + hub = 6 (h + 16), so hub = 6h + 88 - 4w
# With w h = A / 0.53, for the area A of cells, scan growth, taps and
# macros, we take the fewest rows whose width leaves a hub of at least
# 56 um. The channels are counted as the top rounds them (22 and 37 rows,
# 75 sites). Five lanes give A = 19,260 um2 at the floorplan, so 568 rows
# (153.36 um) by 237.82 um, and a hub of 56.38 um in a die of 1015.74 by
# 169.29 um.
set target_utilisation 0.53
set top_aspect_ratio 6.0
set top_channel_rows 59
set top_side_channel 4.0
set hub_width_min 56.0
set macro_halo 2.0
set tap_distance 20.0

# The synapse SRAMs of a lane are told from other lanes' by the first
# number after "lane" in their instance path, the membrane banks by the
# number after "bank".
set synapse_master fakeram_256x128
set membrane_master fakeregfile_32x46
set lane_pattern {lane[^0-9]*([0-9]+)}
set bank_pattern {bank[^0-9]*([0-9]+)}
set bank_logic_width 20.0

# Five lanes at 53% leave about 14 um of lane logic between a lane's two
# pin edges, against 20 um with four. The floor sits just under that, so
# that the area sets the width, and a smaller netlist cannot narrow the
# SRAM pin escapes further.
set lane_logic_min 14.0

# The window buffer is held to a region in the middle of the band, from
# above the membrane banks to the pins, so that its entries sit between
# the window bus and the lanes it serves.
set window_buffer_pattern {u_window_buffer.*}
set window_region_width 72.0

# pins on the north edge, four M5 tracks apart, in interface groups
set pin_layer M5
set pin_pitch 0.192
set pin_order {scan_en scan_in* cfg_* ctl_* rst_n clk win_valid win_last win_data* win_credit spk_* scan_out*}

# power grid
set supply_nets {VDD VSS}
set supply_pin_layer M6

# placement
set place_density 0.6

# scan: two chains, each snaking through ten strips of its half
set scan_chains 2
set scan_strips 10

# Hold is repaired with 25 ps in hand at the fast corner. With 20 ps,
# routing and extraction left 7 ps at the input ports, and sign-off's own
# extraction 2 ps.
set hold_margin 25

# Signals and clocks are routed up to M6. The straps take part of M5 and
# M6, so global routing leaves a quarter of each layer free.
set route_layers M2-M6
set clock_route_layers M4-M6
set route_adjustment 0.25

# Spare cells: clusters over the logic in 36 um tiles, each tile's logic
# within 26 um of a cluster, which leaves 14 um of the 40 um reach for the
# moves of detailed placement and repair, and at least the 25 clusters of
# the plan
set spare_pitch 36.0
set spare_cover 26.0
set spare_clusters 25
set spare_register_reach 12.0
proc spare_sites {} {
    return {}
}
