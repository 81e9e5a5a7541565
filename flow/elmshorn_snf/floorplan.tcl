# elmshorn_snf floorplan. From west to east the strip holds core 0, a side
# channel, core 1, the hub, core 2, a side channel and core 3, with the
# north and south channels along the cores. The hub holds the event-list
# SRAMs and the top's own logic, and its pins sit right above and below
# it. The power grid climbs from the hub's rails to M9, and its M8 straps
# lie over the partitions' M6 supply pins.

set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
    return [expr {double($value) / [ord::microns_to_dbu 1.0]}]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

# Instances of a master, in the order of the number that a pattern finds
# in their names
proc instances_by_index {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [$inst getName] -> index]} {
            flow::fail "[$inst getName] does not match $pattern"
        }
        lappend found [list [scan $index %d] $inst]
    }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# outline
set tap_site [[$db findMaster $flow::tap_master] getSite]
set site_width [um [$tap_site getWidth]]
set row_height [um [$tap_site getHeight]]

set partition [$db findMaster $partition_master]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set partition_rows [expr {round($partition_height / $row_height)}]
if {abs($partition_rows * $row_height - $partition_height) > 1e-6} {
    flow::fail "$partition_master is $partition_height um high, not a whole number of rows"
}
set cores [instances_by_index $partition_master $partition_pattern]
if {[llength $cores] != 4} {
    flow::fail "[llength $cores] instances of $partition_master, not 4"
}

# Track pitch across the pins of a macro, on the layer of its clock pin.
# The router reaches a macro's pins only where they lie on the top's
# tracks, so each macro is placed on a multiple of this pitch.
proc pin_pitch {master} {
    foreach mpin [[$master findMTerm clk] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getDirection] eq "VERTICAL"} {
                return [um [$layer getPitchX]]
            }
            return [um [$layer getPitchY]]
        }
    }
    flow::fail "[$master getName] has no clock pin shape"
}

# A value rounded up or down (rounding ceil or floor) to a whole number
# of pitches
proc on_pitch {value pitch rounding} {
    set steps [expr {$value / $pitch}]
    if {abs($steps - round($steps)) < 1e-6} {
        set steps [expr {round($steps)}]
    }
    return [expr {[tcl::mathfunc::$rounding $steps] * $pitch}]
}

# The fewest rows that are also a whole number of pitches
proc row_pitch {row_height pitch} {
    set rows 1
    while {abs($rows * $row_height / $pitch - round($rows * $row_height / $pitch)) > 1e-6} {
        incr rows
    }
    return [expr {$rows * $row_height}]
}

# The die is six times as long as it is high, in whole sites, and longer
# than a partition by a whole number of the partition's pin pitches, so
# that core 3 ends flush with its east edge.
set partition_pitch [pin_pitch $partition]
set die_height [expr {($south_channel_rows + $partition_rows + $north_channel_rows) * $row_height}]
set sites [expr {int(floor($aspect_ratio * $die_height / $site_width))}]
for {set extra 0} {$extra < 100} {incr extra} {
    set last_x [expr {($sites + $extra) * $site_width - $partition_width}]
    if {abs([on_pitch $last_x $partition_pitch round] - $last_x) < 1e-6} break
}
if {$extra == 100} {
    flow::fail "no die length in whole sites puts $partition_master on its pin pitch"
}
set die_width [expr {($sites + $extra) * $site_width}]
set channel_width [expr {ceil($side_channel / $site_width) * $site_width}]
set south_height [expr {$south_channel_rows * $row_height}]
set partition_top [expr {$south_height + $partition_height}]

initialize_floorplan -site [$tap_site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $flow::platform/openRoad/make_tracks.tcl

# Partitions: two on each side of the hub, all upright, so that every
# one has its pins on the north channel. Each sits on its pin pitch, and
# the side channels are at least as wide as planned.
set partition_x [list 0 \
    [on_pitch [expr {$partition_width + $channel_width}] $partition_pitch ceil] \
    [on_pitch [expr {$last_x - $partition_width - $channel_width}] $partition_pitch floor] \
    $last_x]
set hub_left [expr {[lindex $partition_x 1] + $partition_width}]
set hub_right [lindex $partition_x 2]
puts [format "FLOW-PLAN: die %.3f x %.3f um, partitions %.3f x %.3f um, hub %.3f um wide" \
          $die_width $die_height $partition_width $partition_height [expr {$hub_right - $hub_left}]]
foreach inst $cores x $partition_x {
    place_macro -macro_name [$inst getName] -location [list $x $south_height] -orientation R0 -exact
    puts [format "FLOW-PLAN: %s at x %.3f um" [$inst getName] $x]
}

# Event-list SRAMs: bank 0 mirrored on the west side and bank 1 upright
# on the east side of the hub, so that both pin edges face the middle.
# Two halos from a partition leave no sliver of rows between them.
lassign [instances_by_index $list_master $list_pattern] west_bank east_bank
set sram [$db findMaster $list_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set sram_step [row_pitch $row_height [pin_pitch $sram]]
set sram_y [expr {round(($die_height - $sram_height) / 2 / $sram_step) * $sram_step}]
set west_x [expr {ceil(($hub_left + 2 * $macro_halo) / $site_width) * $site_width}]
set east_x [expr {floor(($hub_right - 2 * $macro_halo - $sram_width) / $site_width) * $site_width}]
place_macro -macro_name [$west_bank getName] -location [list $west_x $sram_y] -orientation MY -exact
place_macro -macro_name [$east_bank getName] -location [list $east_x $sram_y] -orientation R0 -exact
puts [format "FLOW-PLAN: event-list SRAMs at y %.2f um, %.2f um of logic between their pin edges" \
          $sram_y [expr {$east_x - $west_x - $sram_width}]]

# The top's logic is not fenced into the hub. Repair puts a new buffer
# into its driver's region, so a fence pulls the window-bus repeaters out
# of the channels and back into the hub. Placement keeps the logic in the
# hub without one.

# rows, taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master $flow::tap_master \
    -endcap_master $flow::tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Power grid. The M8 straps lie over the partitions' M6 supply straps, one
# VDD and one VSS strap in every second partition pitch. Of the two ways to
# pair them we take the one that leaves them farther apart, at least half
# a partition pitch, which keeps the pair clear of the 1 um spacing that
# the deck asks between long M8 wires. M7 straps join the M8 straps and
# the partitions' pins, and the M9 straps are the pins of the top. The
# first M8 strap is centred on its offset, which the check after the grid
# confirms.
proc strap_centres {master net_name layer_name} {
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net_name} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                if {[$box getDX] < [$master getWidth] / 2} continue
                lappend centres [list [um [$box yCenter]] [um [$box getDY]]]
            }
        }
    }
    return [lsort -real -index 0 $centres]
}
set vdd_straps [strap_centres $partition VDD $partition_supply_layer]
set vss_straps [strap_centres $partition VSS $partition_supply_layer]
lassign [lindex $vss_straps 0] vss_centre strap_width
set vdd_centre [lindex $vdd_straps 0 0]
set partition_pitch [expr {[lindex $vss_straps 1 0] - $vss_centre}]
set vdd_above [expr {fmod($vdd_centre - $vss_centre + $partition_pitch, $partition_pitch)}]
if {$vdd_above >= $partition_pitch / 2} {
    set first_net GROUND
    set first_centre $vss_centre
    set m8_step $vdd_above
} else {
    set first_net POWER
    set first_centre $vdd_centre
    set m8_step [expr {$partition_pitch - $vdd_above}]
}
set m8_pitch [expr {2 * $partition_pitch}]
set m8_offset [expr {fmod($south_height + $first_centre, $m8_pitch)}]
puts [format "FLOW-PLAN: partition supply straps %.3f um wide every %.2f um; M8 from %.3f um every %.2f um, the pair %.3f um apart" \
          $strap_width $partition_pitch $m8_offset $m8_pitch $m8_step]

# The top's M6 straps come in pairs at the M8 pitch, the first about the
# middle of the south channel, so that each channel carries one pair.
set m6_width 0.288
set m6_spacing 0.096
set m6_offset [expr {($south_height - $m6_spacing - $m6_width) / 2}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top_grid -voltage_domains CORE -pins $supply_pin_layer -starts_with $first_net
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m8_pitch -offset $m6_offset
# The M7 straps stand at half the M8 pitch. A partition's current reaches
# its M6 pins only where an M7 strap crosses them, and with 10.8 um between
# those joins the pins' own resistance gave 2.08% of static drop at the
# middle of core 2.
add_pdn_stripe -grid top_grid -layer M7 -width 0.288 -spacing 0.224 -pitch [expr {$m8_pitch / 2}] -offset 2.0
add_pdn_stripe -grid top_grid -layer M8 -width $strap_width -spacing [expr {$m8_step - $strap_width}] \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top_grid -layer M9 -width 1.2 -spacing 9.6 -pitch 21.6 -offset 4.0

# Cut pitches above M6 keep the deck's 45 nm between V6 and V7 cuts and
# 57 nm between V8 cuts, which the default arrays break. The V6 cuts
# between wide straps are 288 nm bars, which the default array sets only
# 34 nm apart. The V8 cuts, 40 nm square, go at 0.114 um.
set v6_pitch {0.34 0.08}
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $v6_pitch
add_pdn_connect -grid top_grid -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch $v6_pitch

define_pdn_grid -name list_grid -voltage_domains CORE -macro \
    -cells $list_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid list_grid -layers {M4 M5}
pdngen

# Every M8 strap across the partitions must lie on a partition strap of
# its own net, or the M7 straps would join nothing there.
set m8_layer [[$db getTech] findLayer M8]
foreach net_name {VDD VSS} straps [list $vdd_straps $vss_straps] {
    set rows [lmap strap $straps { dbu [expr {$south_height + [lindex $strap 0]}] }]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m8_layer} continue
            set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
            if {$centre < [dbu $south_height] || $centre > [dbu $partition_top]} continue
            if {$centre ni $rows} {
                flow::fail [format "%s M8 strap at %.3f um lies on no partition strap" $net_name [um $centre]]
            }
        }
    }
}

# Pins on the north and south edges, on pin-layer tracks that the supply
# straps leave free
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
set tracks [lsort -integer [[$block findTrackGrid $pin_tech_layer] getGridX]]

proc ports_in_order {patterns} {
    set ports {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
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
    return $ports
}

# The first track at or beyond x, eastward or westward (direction 1 or -1)
proc next_track {x direction} {
    upvar #0 tracks tracks
    set value [dbu $x]
    set index [lsearch -integer -sorted -bisect $tracks $value]
    if {$direction > 0 && [lindex $tracks $index] != $value} {
        incr index
    }
    return [um [lindex $tracks $index]]
}

# Place ports from x eastward or westward along one edge, a pin pitch
# apart, stepping over the straps; returns the last pin's x
proc place_pin_row {ports x y direction} {
    upvar #0 straps straps pin_pitch pin_pitch pin_layer pin_layer
    foreach name $ports {
        while 1 {
            set x [next_track $x $direction]
            set blocked ""
            foreach strap $straps {
                lassign $strap low high
                if {$x > $low && $x < $high} {
                    set blocked [expr {$direction > 0 ? $high : $low}]
                    break
                }
            }
            if {$blocked eq ""} break
            set x $blocked
        }
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        set last $x
        set x [expr {$x + $direction * $pin_pitch}]
    }
    return $last
}

set placed {}
set hub_centre [expr {($hub_left + $hub_right) / 2}]
foreach {patterns y} [list $north_pins $die_height $south_pins 0] {
    set ports [ports_in_order $patterns]
    set start [expr {$hub_centre - ([llength $ports] - 1) * $pin_pitch / 2}]
    set end [place_pin_row $ports $start $y 1]
    puts [format "FLOW-PLAN: %d pins at y %.2f from x %.2f to %.2f um" [llength $ports] $y $start $end]
    lappend placed {*}$ports
}

# The spike pins end a short gap west of the end of the west third.
set ports [lreverse [ports_in_order $spike_pins]]
set start [expr {$die_width / 3 - $spike_pin_gap}]
set end [place_pin_row $ports $start 0 -1]
puts [format "FLOW-PLAN: %d spike pins from x %.2f to %.2f um" [llength $ports] $end $start]
lappend placed {*}$ports

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {[llength $placed] != $signal_ports} {
    flow::fail "the pin lists name [llength $placed] of $signal_ports ports"
}
