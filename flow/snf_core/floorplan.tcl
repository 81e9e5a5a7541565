# snf_core floorplan. The synapse SRAMs stand in a row along the south
# edge, one column per lane, each lane's pair facing the lane logic between
# them. The membrane banks sit in the middle of the band above, next to the
# crossbar, with the window buffer behind them, and every pin is on the
# north edge over the window buffer.

set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
    return [expr {double($value) / [ord::microns_to_dbu 1.0]}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Group instances by the number that a pattern finds in their names.
proc group_by_index {insts pattern} {
    set groups [dict create]
    foreach inst $insts {
        if {![regexp $pattern [$inst getName] -> index]} {
            flow::fail "[$inst getName] does not match $pattern"
        }
        dict lappend groups [scan $index %d] $inst
    }
    return [lsort -stride 2 -integer -index 0 $groups]
}

# outline
set site [$db findMaster $flow::tap_master]
set site_width [um [[$site getSite] getWidth]]
set row_height [um [[$site getSite] getHeight]]

set synapse_srams [instances_of $synapse_master]
set membrane_banks [instances_of $membrane_master]
set lanes [group_by_index $synapse_srams $lane_pattern]
set lane_count [dict size $lanes]
set sram_width [um [[$db findMaster $synapse_master] getWidth]]
set sram_height [um [[$db findMaster $synapse_master] getHeight]]
set bank_width [um [[$db findMaster $membrane_master] getWidth]]
set bank_height [um [[$db findMaster $membrane_master] getHeight]]

# The area counts the synthesized cells and macros, the scan flops' extra
# area and the taps. The width never drops below what the SRAM row needs
# for its lane logic.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
        set scan_master [$db findMaster SDFHx${drive}_$suffix]
        set scan_growth [expr {$scan_growth + ([um [$scan_master getWidth]] - [um [$master getWidth]]) * $row_height}]
    }
}
set tap_area [expr {[um [$site getWidth]] * $row_height}]
set fixed_area [expr {$cell_area + $scan_growth + $macro_area}]
set row_width_min [expr {$lane_count * (2 * $sram_width + $lane_logic_min)}]

# The fewest rows whose width at the target utilisation leaves the top a
# hub of at least hub_width_min, with the top's channels rounded as the
# top rounds them
set side_channel [expr {ceil($top_side_channel / $site_width) * $site_width}]
set core_rows [expr {int(ceil($sram_height / $row_height))}]
while 1 {
    incr core_rows
    set core_height [expr {$core_rows * $row_height}]
    set core_width $row_width_min
    for {set pass 0} {$pass < 3} {incr pass} {
        set taps [expr {$core_rows * (2 + $core_width / $tap_distance)}]
        set width_for_target [expr {($fixed_area + $taps * $tap_area) / ($target_utilisation * $core_height)}]
        set core_width [expr {max($width_for_target, $row_width_min)}]
    }
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set die_height [expr {($core_rows + $top_channel_rows) * $row_height}]
    set die_width [expr {floor($top_aspect_ratio * $die_height / $site_width) * $site_width}]
    set hub_width [expr {$die_width - 4 * $core_width - 2 * $side_channel}]
    if {$hub_width >= $hub_width_min} break
}
puts [format "FLOW-PLAN: cells %.1f um2, scan growth %.1f, macros %.1f, core %.2f x %.2f um in %d rows" \
          $cell_area $scan_growth $macro_area $core_width $core_height $core_rows]
puts [format "FLOW-PLAN: top die %.2f x %.2f um, hub %.2f um wide" $die_width $die_height $hub_width]
if {$width_for_target < $core_width - $site_width} {
    puts [format "FLOW-PLAN: the SRAM row sets the width; %.2f um would give the target utilisation" $width_for_target]
}

initialize_floorplan -site [[$site getSite] getName] \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $flow::platform/openRoad/make_tracks.tcl

# Synapse SRAMs: lane by lane from the west, the lane's first SRAM by name
# mirrored so that both pin edges face the lane logic. Neighbouring lanes'
# SRAMs abut back to back, which leaves no sliver of rows between them.
set column_width [expr {$core_width / $lane_count}]
set column 0
dict for {lane srams} $lanes {
    if {[llength $srams] != 2} {
        flow::fail "lane $lane has [llength $srams] synapse SRAMs, not 2"
    }
    lassign $srams west east
    set left [expr {round($column * $column_width / $site_width) * $site_width}]
    set right [expr {round(($column + 1) * $column_width / $site_width) * $site_width}]
    place_macro -macro_name [$west getName] -location [list $left 0] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$right - $sram_width}] 0] -orientation R0 -exact
    puts [format "FLOW-PLAN: lane %d at %.2f um, %.2f um of lane logic" $lane $left [expr {$right - $left - 2 * $sram_width}]]
    incr column
}

# Membrane banks: in pairs facing a shared channel of bank logic, the
# pairs back to back, the group centred just above the SRAM row and next
# to the crossbar, at least two halos above the SRAMs.
set banks [dict values [group_by_index $membrane_banks $bank_pattern]]
set banks [concat {*}$banks]
if {[llength $banks] % 2} {
    flow::fail "[llength $banks] membrane banks cannot be paired"
}
set pair_width [expr {2 * $bank_width + $bank_logic_width}]
set group_width [expr {[llength $banks] / 2 * $pair_width}]
set grid_step [expr {$row_height * 8}]
set bank_y [expr {ceil(($sram_height + 2 * $macro_halo) / $grid_step) * $grid_step}]
set bank_x [expr {round(($core_width - $group_width) / 2 / $site_width) * $site_width}]
foreach {west east} $banks {
    place_macro -macro_name [$west getName] -location [list $bank_x $bank_y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$bank_x + $bank_width + $bank_logic_width}] $bank_y] -orientation R0 -exact
    set bank_x [expr {$bank_x + $pair_width}]
}

# Window buffer region, centred under the pins, from the banks' halo to
# the north edge
set region_bottom [expr {$bank_y + $bank_height + $macro_halo}]
set window_region [odb::dbRegion_create $block window_buffer]
odb::dbBox_create $window_region \
    [ord::microns_to_dbu [expr {($core_width - $window_region_width) / 2}]] \
    [ord::microns_to_dbu $region_bottom] \
    [ord::microns_to_dbu [expr {($core_width + $window_region_width) / 2}]] \
    [ord::microns_to_dbu $core_height]
$window_region setRegionType INCLUSIVE
set window_group [odb::dbGroup_create $window_region window_buffer]
set window_cells 0
foreach inst [$block getInsts] {
    if {[string match $window_buffer_pattern [$inst getName]]} {
        $window_group addInst $inst
        incr window_cells
    }
}
if {!$window_cells} {
    flow::fail "no instance matches $window_buffer_pattern"
}
puts [format "FLOW-PLAN: %d window buffer cells held to %.1f x %.1f um under the pins" \
          $window_cells $window_region_width [expr {$core_height - $region_bottom}]]

# rows, taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master $flow::tap_master \
    -endcap_master $flow::tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Power grid. M1 and M2 follow the rows, and M5 and M6 straps cover the
# whole core and run over the macros, whose M4 supply pins join the M5
# straps. The M5 pairs stand every 2.7 um, six over each 256x128 SRAM,
# and the register files have M5 pairs of their own. At twice that pitch
# sign-off read 2.6% of static drop against the partition's 1.0%, and at
# 2.7 um without the register files' own pairs 1.04%. The M6 straps are
# the partition's supply pins, for the top's grid to land on.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

define_pdn_grid -name memory_grid -voltage_domains CORE -macro \
    -cells $synapse_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memory_grid -layers {M4 M5}

# A register file draws about 8 mA on 6 um of width, and most of its drop
# lies in the M5 to M6 vias above it. With the core's two or three pairs
# over it the drop was 1.04%, so it gets five pairs of its own. The grid
# has no halo, because the halos of two abutting banks cut each other's
# straps.
define_pdn_grid -name bank_grid -voltage_domains CORE -macro \
    -cells $membrane_master
add_pdn_stripe -grid bank_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid bank_grid -layers {M4 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}
pdngen

# Pins: every port on the north edge, in interface groups, centred on the
# window buffer in the middle of the core. Pins skip the M5 tracks that
# the supply straps take.
set pin_tech_layer [[$db getTech] findLayer $pin_layer]
set pin_clearance [expr {[um [$pin_tech_layer getSpacing]] + [um [$pin_tech_layer getWidth]]}]
set straps {}
foreach net_name $supply_nets {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $pin_layer} continue
            lappend straps [list [expr {[um [$wire xMin]] - $pin_clearance}] [expr {[um [$wire xMax]] + $pin_clearance}]]
        }
    }
}

set ports {}
foreach pattern $pin_order {
    set group {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend group [$bterm getName]
        }
    }
    foreach name [lsort -dictionary $group] {
        if {$name ni $ports} {
            lappend ports $name
        }
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {[llength $ports] != $signal_ports} {
    flow::fail "pin order names [llength $ports] of $signal_ports ports"
}

set tracks [lsort -integer [[$block findTrackGrid $pin_tech_layer] getGridX]]
set track_index 0
set pin_x [expr {$core_width / 2 - ([llength $ports] - 1) * $pin_pitch / 2}]
foreach name $ports {
    # the first free track at or after pin_x
    while 1 {
        set track_x [um [lindex $tracks $track_index]]
        set blocked [expr {$track_x < $pin_x - 1e-6}]
        foreach strap $straps {
            lassign $strap low high
            if {$track_x > $low && $track_x < $high} {
                set blocked 1
            }
        }
        if {!$blocked} break
        incr track_index
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $track_x $core_height] -force_to_die_boundary
    set pin_x [expr {$track_x + $pin_pitch}]
}
