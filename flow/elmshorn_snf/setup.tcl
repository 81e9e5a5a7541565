# elmshorn_snf block settings

set top_module elmshorn_snf
set sdc_file constraints/elmshorn_snf_func.sdc

# The partitions are read as their routed views (FLOW_PARTITION_VIEWS=views)
# or, before they are routed, as their placed views.
set partition_views place_views
if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
    set partition_views $::env(FLOW_PARTITION_VIEWS)
}
set flow::blocks [list snf_core $::env(FLOW_RESULTS)/snf_core/$partition_views]

# The resets are asynchronous inputs, bounded by set_max_delay alone.
set ::flow_async_inputs {rst_n presetn}

# Inputs that the logic never reads: the byte offset of the APB address,
# apb_penable (the slave starts on apb_psel) and the zero bit of each
# sensor event slot
set ::flow_unread_inputs {apb_paddr[0] apb_paddr[1] apb_penable sensor_tdata[14] sensor_tdata[30]}

# Scan shift paths stay timed in the layout flow, so that hold repair
# covers them; the sign-off modes hold scan_en by case analysis.
set ::flow_scan_free 1

# floorplan: the strip is 22 rows of south channel, the partition and 37
# rows of north channel high, six times as long as high, and the hub takes
# the width that the four partitions and two side channels leave
set partition_master snf_core
set partition_pattern {u_core([0-9]+)}
set partition_supply_layer M6
set south_channel_rows 22
set north_channel_rows 37
set side_channel 4.0
set aspect_ratio 6.0
set macro_halo 2.0
set tap_distance 20.0

# The two event-list SRAMs stand side by side in the middle of the hub,
# each two halos from its partition, with their pin edges facing the
# bank multiplexer and window queue between them.
set list_master fakeram_256x128
set list_pattern {g_bank[^0-9]*([0-9]+)}

# Pins. sensor_*, clk and rst_n on the north edge above the hub; APB,
# scan, pclk and presetn on the south edge below it; spike_* on the south
# edge in the west third, ending this far short of its east end.
set pin_layer M5
set pin_pitch 0.384
set north_pins {rst_n sensor_tvalid sensor_tlast sensor_tready sensor_tdata* clk}
set south_pins {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr pclk scan_en scan_in* scan_out*}
set spike_pins {spike_tvalid spike_tlast spike_tready spike_tdata*}
set spike_pin_gap 6.0

# power grid: M1 and M2 rails, M5 and M6 straps for the top's cells, M7
# straps that join the partitions' M6 pins, M8 straps over those pins and
# M9 straps as the supply pins
set supply_nets {VDD VSS}
set supply_pin_layer M9

# placement
set place_density 0.6

# scan: the top's own flops form chain 8 on clk and chain 9 on pclk, each
# snaking through ten strips of the hub
set scan_chains 2
set scan_chain_clocks {8 clk 9 pclk}
set scan_no_end {*_sync*stage1*}
set scan_strips 10

# Hold is repaired with 20 ps in hand at the fast corner, since sign-off's
# extraction reads a few ps worse than the flow's.
set hold_margin 20

# routing: signals and clocks to M7; M8 and M9 carry only the grid
set route_layers M2-M7
set clock_route_layers M4-M7
set route_adjustment 0.25

# Spare cells: clusters over the logic in 36 um tiles, each tile's logic
# within 26 um of a cluster, which leaves 14 um of the 40 um reach for the
# moves of detailed placement and repair. Clusters without flops stand at
# the stream ports: the sensor pins, the spike pins and where the change
# order puts the spike pins, at the start of the east third of the south
# edge. The logic gets at least the 14 clusters of the plan.
set spare_pitch 36.0
set spare_cover 26.0
set spare_clusters 14
set spare_register_reach 12.0
proc spare_sites {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set sites {}
    foreach {name pattern} {sensor sensor_* spike spike_*} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - 1)}]
        lappend sites [list $name [expr {round($sum_x / $count)}] [expr {round($y)}]]
    }
    set die_width [expr {double([[$block getDieArea] dx]) / [ord::microns_to_dbu 1.0]}]
    set x [expr {2.0 * $die_width / 3 + $::spike_pin_gap}]
    lappend sites [list spike_eco [ord::microns_to_dbu $x] [$core yMin]]
    return $sites
}
