# elmshorn_snf change order: the spike port moves to the east third of the
# south edge, on the signed-off database, with the new stream budgets

source flow/lib/stage.tcl

set sdc_file constraints/elmshorn_snf_eco_func.sdc
flow::load final {SS FF} 1
set_dont_use $flow::dont_use

set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
    return [expr {double($value) / [ord::microns_to_dbu 1.0]}]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The cell that drives a net, or "" for a port
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend nets [$iterm getNet]
    }
    return $nets
}

# Start state. At most 2% of the logic cells may be added or moved.
set fill_masters [flow::fill_cells]
set start [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    dict set start [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [$master getName] ni $fill_masters} {
        incr logic_cells
    }
}
set change_limit [expr {int(0.02 * $logic_cells)}]

# The clock tree is frozen: every cell with a pin on a clock net, sinks
# included, is recorded here and compared at the end.
proc clock_cells {} {
    set cells [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        }
    }
    return $cells
}
set clock_start [clock_cells]
puts "FLOW-ECO: [dict size $clock_start] cells on clock nets"

# Spike pins, moved to the east third of the south edge. They start a short
# gap east of two thirds of the die and run eastward in the frozen order,
# on pin-layer tracks that the supply straps leave free.
set die [$block getDieArea]
set die_width [um [$die dx]]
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

set spike_ports {}
foreach pattern $spike_pins {
    set group {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend group [$bterm getName]
        }
    }
    foreach name [lsort -dictionary $group] {
        if {$name ni $spike_ports} {
            lappend spike_ports $name
        }
    }
}

# Their nets lose their wires before the pins move.
foreach name $spike_ports {
    set net [[$block findBTerm $name] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set x [expr {2.0 * $die_width / 3 + $spike_pin_gap}]
set pin_x [dict create]
foreach name $spike_ports {
    while 1 {
        set index [lsearch -integer -sorted -bisect $tracks [dbu $x]]
        if {[lindex $tracks $index] != [dbu $x]} {
            incr index
        }
        set x [um [lindex $tracks $index]]
        set blocked ""
        foreach strap $straps {
            lassign $strap low high
            if {$x > $low && $x < $high} {
                set blocked $high
                break
            }
        }
        if {$blocked eq ""} break
        set x $blocked
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    dict set pin_x $name $x
    set x [expr {$x + $pin_pitch}]
}
puts [format "FLOW-ECO: %d spike pins from x %.3f to %.3f um" [llength $spike_ports] \
          [lindex [dict values $pin_x] 0] [lindex [dict values $pin_x] end]]

# Cells that move with the pins: the cell on each port net, and the
# buffers and inverters that serve only the port, back from an output to
# the first cell that also drives something else, or on from an input to
# the first cell that does not drive a single repeater. A tie cell joins
# once every port buffer that it feeds has joined.
proc repeater {inst} {
    return [regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc loads {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}

set moving [dict create]
set chains {}
foreach name $spike_ports {
    set bterm [$block findBTerm $name]
    set chain {}
    if {[$bterm getIoType] eq "INPUT"} {
        set next [loads [$bterm getNet]]
        while {[llength $next] == 1 && [repeater [lindex $next 0]]} {
            set inst [lindex $next 0]
            lappend chain [$inst getName]
            set next [loads [output_net $inst]]
        }
        set anchor [expr {[llength $next] == 1 ? [lindex $next 0] : ""}]
    } else {
        set inst [driver [$bterm getNet]]
        while {$inst ne "" && [repeater $inst]} {
            set others [lmap load [loads [output_net $inst]] {
                if {[$load getName] in $chain || [dict exists $moving [$load getName]]} continue
                set load
            }]
            if {[llength $chain] && [llength $others]} break
            lappend chain [$inst getName]
            set input [signal_input $inst]
            if {$input eq ""} {
                set inst ""
            } else {
                set inst [driver $input]
            }
        }
        set anchor $inst
    }
    if {![llength $chain]} {
        flow::fail "$name has no port buffer"
    }
    lappend chains [list $name $chain $anchor]
    foreach cell $chain {
        dict set moving $cell {}
    }
    puts "FLOW-ECO: $name: [join $chain { - }] - [expr {$anchor eq "" ? "constant" : [$anchor getName]}]"
}

# Each chain is spread evenly along its way from the cell that stays to
# the port buffer: down the hub at that cell's x to the middle of the
# south channel, then along the channel.
set row_height [um [[[$db findMaster $flow::tap_master] getSite] getHeight]]
set pin_row_y [dbu [expr {$row_height / 2}]]
set channel_y [dbu [expr {$south_channel_rows * $row_height / 2}]]
foreach entry $chains {
    lassign $entry name chain anchor
    dict set moving [lindex $chain 0] [list [dbu [dict get $pin_x $name]] $pin_row_y]
    set repeaters [lreverse [lrange $chain 1 end]]
    if {$anchor eq "" || ![llength $repeaters]} continue
    lassign [centre $anchor] anchor_x anchor_y
    lassign [dict get $moving [lindex $chain 0]] port_x
    set drop [expr {abs($anchor_y - $channel_y)}]
    set length [expr {$drop + abs($port_x - $anchor_x)}]
    set step [expr {$length / ([llength $repeaters] + 1)}]
    set along 0.0
    foreach cell $repeaters {
        set along [expr {$along + $step}]
        if {$along <= $drop} {
            set y [expr {$anchor_y > $channel_y ? $anchor_y - $along : $anchor_y + $along}]
            dict set moving $cell [list $anchor_x $y]
        } else {
            set x [expr {$port_x > $anchor_x ? $anchor_x + $along - $drop : $anchor_x - $along + $drop}]
            dict set moving $cell [list $x $channel_y]
        }
    }
}

# A tie cell goes to the middle of the port buffers that it feeds. Any
# other cell without a place on a chain stays where it is.
dict for {cell target} $moving {
    if {[llength $target]} continue
    set inst [$block findInst $cell]
    if {[signal_input $inst] ne ""} {
        dict set moving $cell [centre $inst]
        continue
    }
    set xs {}
    set ys {}
    foreach load [loads [output_net $inst]] {
        lassign [dict get $moving [$load getName]] x y
        lappend xs $x
        lappend ys $y
    }
    dict set moving $cell [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The logic between a spike input's chain and the first registers may be
# resized as well. The wider input budget and the longer wire leave it
# less time than the first revision gave it, and a resize keeps its
# function. Such a cell is placed again on the free sites nearest its own.
set cone 0
foreach entry $chains {
    lassign $entry name chain anchor
    if {$anchor eq "" || [[$block findBTerm $name] getIoType] ne "INPUT"} continue
    set front [list $anchor]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            set master [$inst getMaster]
            if {[dict exists $moving [$inst getName]] || [$master isBlock] || [$master isSequential]
                || [string match ICG* [$master getName]]} continue
            dict set moving [$inst getName] [centre $inst]
            incr cone
            set net [output_net $inst]
            if {$net ne ""} {
                lappend next {*}[loads $net]
            }
        }
        set front $next
    }
}
puts "FLOW-ECO: $cone cells between the spike inputs and their registers open to resizing"

# Only the moved cells, the nets on them and the repair's new cells may
# change. Every other cell is locked in place and kept from resizing, and
# every other net, the clock nets among them, from buffering.
set eco_nets [dict create]
foreach name $spike_ports {
    dict set eco_nets [[[$block findBTerm $name] getNet] getName] 1
}
dict for {cell target} $moving {
    foreach net [signal_nets [$block findInst $cell]] {
        dict set eco_nets [$net getName] 1
    }
}
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    if {[[$inst getMaster] getName] ni $fill_masters} {
        lappend fixed_cells [$inst getName]
    }
}
set fixed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $eco_nets [$net getName]]} continue
    lappend fixed_nets [$net getName]
}
set_dont_touch $fixed_cells
set_dont_touch $fixed_nets
puts "FLOW-ECO: [dict size $eco_nets] nets open to repair"

dict for {cell target} $moving {
    set inst [$block findInst $cell]
    lassign $target x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
puts "FLOW-ECO: [dict size $moving] cells move with the pins"

# repair on global routes
set_routing_layers -signal $route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_iterations 50
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {SS FF} {
    puts [format "FLOW-ECO: moved, before repair: setup %.1f ps, hold %.1f ps at %s" \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $corner]
}

# The ECO repairs only what it breaks: hold is repaired without a margin,
# since the paths that it leaves alone keep the margin they were signed
# off with. The clock tree stays as it is.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0
estimate_parasitics -global_routing
foreach corner {SS FF} {
    puts [format "FLOW-ECO: repaired: setup %.1f ps, hold %.1f ps at %s" \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $corner]
}

# Fill gives way. Each moved or new cell takes the free sites nearest to
# where the repair left it, and the fill cells on those sites are removed.
# A run is a stretch of a row that holds only fill or nothing.
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
}
set runs {}
dict for {y fills} $fill_rows {
    set run {}
    foreach fill [lsort -integer -index 0 $fills] {
        lassign $fill x0 x1 name orient
        if {[llength $run] && [lindex $run 2] == $x0} {
            lset run 2 $x1
        } else {
            if {[llength $run]} {
                lappend runs $run
            }
            set run [list $y $x0 $x1 $orient]
        }
    }
    lappend runs $run
}

set site_width [[[$db findMaster $flow::tap_master] getSite] getWidth]
set removed_fill 0
set placing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        lappend placing [$inst getName]
    }
}
foreach name [lsort $placing] {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] want_x want_y
    set best ""
    for {set index 0} {$index < [llength $runs]} {incr index} {
        lassign [lindex $runs $index] y x0 x1 orient
        if {$x1 - $x0 < $width} continue
        set x [expr {min(max($want_x, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
        set cost [expr {abs($x - $want_x) + abs($y - $want_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $x]
        }
    }
    if {$best eq ""} {
        flow::fail "no free sites for $name"
    }
    lassign $best cost index x
    lassign [lindex $runs $index] y x0 x1 orient
    set runs [lreplace $runs $index $index [list $y $x0 $x $orient] [list $y [expr {$x + $width}] $x1 $orient]]
    foreach fill [dict get $fill_rows $y] {
        lassign $fill f0 f1 fill_name
        if {$f1 <= $x || $f0 >= $x + $width} continue
        set fill_inst [$block findInst $fill_name]
        if {$fill_inst ne "NULL"} {
            odb::dbInst_destroy $fill_inst
            incr removed_fill
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
}
puts "FLOW-ECO: [llength $placing] cells placed on free sites, $removed_fill fill cells removed"

detailed_placement
if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setPlacementStatus [lindex [dict get $start $name] 4]
    }
}
unset_dont_touch $fixed_cells
unset_dont_touch $fixed_nets
global_connect

# The nets on moved and new cells, and on the moved pins, are routed anew.
foreach name $spike_ports {
    dict set eco_nets [[[$block findBTerm $name] getNet] getName] 1
}
foreach name $placing {
    foreach net [signal_nets [$block findInst $name]] {
        dict set eco_nets [$net getName] 1
    }
}
set rerouted 0
foreach name [dict keys $eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "FLOW-ECO: $rerouted nets to route"
global_route -end_incremental

detailed_route -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] \
    -output_drc [flow::stage_dir eco]/drc.rpt
flow::check_route [flow::stage_dir eco]/drc.rpt

# The gaps that the fill left get fill of their own name.
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect

if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}
flow::check_macros $macro_halo
flow::check_supplies $supply_nets $supply_pin_layer
flow::check_constraints

# Changes against the signed-off database
set added 0
set added_fill 0
set moved 0
set resized 0
set removed 0
set removed_fill 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start $name]} {
        if {$master in $fill_masters} {
            incr added_fill
        } else {
            incr added
        }
        continue
    }
    lassign [dict get $start $name] start_master x y
    if {$master ne $start_master} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
dict for {name record} $start {
    if {[$block findInst $name] ne "NULL"} continue
    if {[lindex $record 0] in $fill_masters} {
        incr removed_fill
    } else {
        incr removed
    }
}
puts "FLOW-ECO: added $added, moved $moved, resized $resized, removed $removed of $logic_cells logic cells; fill added $added_fill, removed $removed_fill"
if {$added + $moved > $change_limit} {
    flow::fail "[expr {$added + $moved}] cells added or moved, over $change_limit (2% of $logic_cells logic cells)"
}

set clock_end [clock_cells]
set touched {}
dict for {name record} $clock_start {
    if {![dict exists $clock_end $name] || [dict get $clock_end $name] ne $record} {
        lappend touched $name
    }
}
dict for {name record} $clock_end {
    if {![dict exists $clock_start $name]} {
        lappend touched $name
    }
}
if {[llength $touched]} {
    flow::fail "[llength $touched] cells on clock nets changed, such as [lindex $touched 0]"
}
puts "FLOW-CHECK: the [dict size $clock_end] cells on clock nets are as signed off"

# Saved before extraction, which drops the router's patches
flow::save eco

set_extraction_rules_file $flow::platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef [flow::stage_dir eco]/eco.spef
flow::report_stage eco
