# elmshorn_snf metal-only fix: STATUS.DROPPED made of spare cells on a
# routed database, with every cell in its place

source flow/lib/stage.tcl
source flow/elmshorn_snf/fix_clock.tcl
source flow/elmshorn_snf/fix_hold.tcl

set base $::env(FLOW_FIX_BASE)
set stage $::env(FLOW_FIX_STAGE)
set sdc_file $::env(FLOW_FIX_SDC)
flow::load $base {SS FF} 1

set block [ord::get_db_block]

proc um {value} {
    return [expr {double($value) / [ord::microns_to_dbu 1.0]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Odb keeps bus brackets escaped in instance names.
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        flow::fail "[plain_name $inst]/$pin is not connected"
    }
    return $net
}


# Start state
set fill_masters [flow::fill_cells]
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# registers of the patch, found by their RTL names
proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^$pattern\\\$" [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow::fail "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

set increments {}
foreach counter {order range overflow} {
    foreach bit {0 1} {
        lappend increments [register "u_sensor_filter\\.${counter}_drops\\\[$bit\\\]"]
    }
}
set read_data [register {u_fabric_regs\.access_read_data\[5\]}]
set access_write [register {u_apb_target\.access_write}]

# Decode nets of the base netlist. Each is held to its driver's kind, and
# the counters' keep term to its fanout, so that a different base stops here.
proc decode_net {name master fanout} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        flow::fail "net $name is missing"
    }
    set cell [driver $net]
    if {$cell eq "" || ![string match $master [[$cell getMaster] getName]]} {
        flow::fail "net $name is not driven by $master"
    }
    if {$fanout ne "" && [llength [$net getITerms]] - 1 != $fanout} {
        flow::fail "net $name has [expr {[llength [$net getITerms]] - 1}] loads, not $fanout"
    }
    return $net
}

# not a STATUS offset (address bits 7:2 equal 1)
set not_status [decode_net _03809_ OR3x* ""]
# not the fabric space (address bits 11:8 zero)
set not_fabric [decode_net _03837_ INVx* ""]
# access_start
set access_start [decode_net _03800_ INVx* ""]
# the drop counters' keep term: synchronised core reset and no DROP_CLEAR
set keep [decode_net _03953_ AND2x* 48]
# the old data input of access_read_data[5]
set old_data [pin_net $read_data D]
if {[$old_data getName] ne "_03879_"} {
    flow::fail "access_read_data\[5\]/D is on [$old_data getName], not _03879_"
}

set increment_nets {}
foreach inst $increments {
    lappend increment_nets [pin_net $inst QN]
}
set write_n [pin_net $access_write QN]

# Spare cells. A spare is free while every input is on its cluster's tie net.
proc spare_free {inst} {
    if {![regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> site]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${site}_low"} {
            return 0
        }
    }
    return 1
}

set used {}
proc take_spare {kind point} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\[0-9\]+_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
        if {$inst in $::used || ![spare_free $inst]} continue
        set d [distance [centre $inst] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        flow::fail "no free $kind spare"
    }
    lappend ::used $best
    return $best
}

proc net_name {prefix} {
    set block [ord::get_db_block]
    set name $prefix
    set index 0
    while {[$block findNet $name] ne "NULL"} {
        set name ${prefix}_[incr index]
    }
    return $name
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

# Spares and their tie nets are dont_touch until they are used.
proc hook {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {prefix inst pin} {
    set net [odb::dbNet_create [ord::get_db_block] [net_name $prefix]]
    hook $inst $pin $net
    return $net
}

# the set side, by the increment registers
set set_point [mean_point $increments]
set order_any [take_spare nand2 $set_point]
set range_any [take_spare nand2 $set_point]
set overflow_any [take_spare nand2 $set_point]
set none_yet [take_spare nor2 $set_point]
set held [take_spare nand2 $set_point]
set next [take_spare oa21 $set_point]
set flag [take_spare flop $set_point]

# the read side, by access_read_data[5]
set read_point [centre $read_data]
set status_read [take_spare nor2 $read_point]
set read_start_n [take_spare nand2 $read_point]
set dropped_read [take_spare nor2 $read_point]
set merge [take_spare ao21 $read_point]

# The flag's clock: the leaf net of the nearest register of the top that
# the ungated core clock reaches through buffers and inverters only.
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} continue
    lappend candidates [list [distance [centre $inst] [centre $flag]] $inst]
}
set leaf ""
foreach candidate [lsort -real -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set reason [leaf_refused $net]
    if {$reason ne ""} {
        puts "FLOW-FIX: clock of [plain_name $inst] passed over: $reason"
        continue
    }
    set leaf $net
    set leaf_register $inst
    break
}
if {$leaf eq ""} {
    flow::fail "no leaf net of clk for the flag"
}
puts "FLOW-FIX: flag [$flag getName] on [$leaf getName], the clock of [plain_name $leaf_register]"

# The scan chain of the core clock takes the flag in front of its nearest
# member: the link into that member's scan input now enters the flag, and
# the flag drives the member.
set chain_next ""
foreach candidate [lsort -real -index 0 $candidates] {
    set inst [lindex $candidate 1]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL" || [clock_source [[$inst findITerm CLK] getNet]] ne "clk"} continue
    set link [[$inst findITerm SI] getNet]
    if {$link eq "NULL"} continue
    if {[driver $link] eq "" && [llength [$link getBTerms]] == 0} continue
    set chain_next $inst
    break
}
if {$chain_next eq ""} {
    flow::fail "no chain member on clk near the flag"
}
set link [pin_net $chain_next SI]
set scan_enable [pin_net $chain_next SE]
puts "FLOW-FIX: flag enters the chain ahead of [plain_name $chain_next], from [$link getName]"

# Global routes of the base, so that only the changed nets get new ones
set_routing_layers -signal $route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_iterations 50
global_route -start_incremental

# the set side: D = keep & (dropped | some increment)
hook $order_any A [lindex $increment_nets 0]
hook $order_any B [lindex $increment_nets 1]
hook $range_any A [lindex $increment_nets 2]
hook $range_any B [lindex $increment_nets 3]
hook $overflow_any A [lindex $increment_nets 4]
hook $overflow_any B [lindex $increment_nets 5]
set order_drop [new_net fix_order_drop $order_any Y]
set range_drop [new_net fix_range_drop $range_any Y]
set overflow_drop [new_net fix_overflow_drop $overflow_any Y]
hook $none_yet A $order_drop
hook $none_yet B $range_drop
set none_net [new_net fix_no_order_range_drop $none_yet Y]
set flag_n [new_net fix_dropped_n $flag QN]
hook $held A $none_net
hook $held B $flag_n
set held_net [new_net fix_order_range_or_held $held Y]
hook $next A1 $held_net
hook $next A2 $overflow_drop
hook $next B $keep
set next_net [new_net fix_dropped_next $next Y]
hook $flag D $next_net
hook $flag CLK $leaf
hook $flag SI $link
hook $flag SE $scan_enable
hook $chain_next SI $flag_n

# the read side: data bit 5 takes the flag on a read of STATUS
hook $status_read A $not_status
hook $status_read B $not_fabric
set status_net [new_net fix_status_read $status_read Y]
hook $read_start_n A $access_start
hook $read_start_n B $write_n
set read_start_net [new_net fix_read_start_n $read_start_n Y]

# The flag crosses from the sensor filter to the APB target. A spare
# buffer halfway takes the load off the flop where the run is long.
set fix_buffer_run 80.0
set flag_run [um [distance [centre $flag] [centre $dropped_read]]]
set flag_far $flag_n
if {$flag_run > $fix_buffer_run} {
    lassign [centre $flag] x1 y1
    lassign [centre $dropped_read] x2 y2
    set repeater [take_spare buffer [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]]
    hook $repeater A $flag_n
    set flag_far [new_net fix_dropped_n_far $repeater Y]
    puts [format "FLOW-FIX: flag runs %.1f um to the read side, buffered by %s" $flag_run [$repeater getName]]
} else {
    puts [format "FLOW-FIX: flag runs %.1f um to the read side, unbuffered" $flag_run]
}
hook $dropped_read A $read_start_net
hook $dropped_read B $flag_far
set dropped_net [new_net fix_dropped_read $dropped_read Y]
hook $merge A1 $status_net
hook $merge A2 $dropped_net
hook $merge B $old_data
set merge_net [new_net fix_read_data_5 $merge Y]
hook $read_data D $merge_net

foreach inst $used {
    regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> site
    puts [format "FLOW-FIX: used %s (%s) at %.1f %.1f um" [$inst getName] [[$inst getMaster] getName] \
        [um [lindex [centre $inst] 0]] [um [lindex [centre $inst] 1]]]
}
# The flag stands for the patched RTL's register, which the proof pairs it with
set channel [open [flow::stage_dir $stage]/registers.txt w]
puts $channel "[$flag getName] u_sensor_filter.dropped"
close $channel

set channel [open [flow::stage_dir $stage]/spares_used.txt w]
foreach inst $used {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel

# timing of the patch on global routes, before detailed routing
dict for {name value} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "FLOW-FIX: [dict size $touched] nets to route"
set channel [open [flow::stage_dir $stage]/nets_routed.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental
estimate_parasitics -global_routing

set fix_pins [list [$read_data getName]/D [$flag getName]/D [$flag getName]/SI [$chain_next getName]/SI]
foreach pin $fix_pins {
    foreach {delay corner} {max SS min FF} {
        set path [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner]
        set slack [get_property $path slack]
        puts [format "FLOW-FIX: %s %s slack %.1f ps at %s" $pin [expr {$delay eq "max" ? "setup" : "hold"}] $slack $corner]
        if {$slack < 0} {
            flow::fail "$pin misses [expr {$delay eq "max" ? "setup" : "hold"}] at $corner by [expr {-$slack}] ps"
        }
    }
}
report_checks -to [get_pins [lindex $fix_pins 0]] -path_delay min -corner FF -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > [flow::stage_dir $stage]/read_data_hold.txt

# Every other routed net is held while the changed nets are routed.
set held [fix_hold::hold $block $touched]
detailed_route -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] \
    -output_drc [flow::stage_dir $stage]/drc.rpt
flow::check_route [flow::stage_dir $stage]/drc.rpt
fix_hold::release $held

# No cell is added, removed, resized or moved, fill included.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        puts "FLOW-FIX: added $name"
        incr changed
        continue
    }
    if {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "FLOW-FIX: changed $name"
        incr changed
    }
}
if {$changed || [dict size $start] != [llength [$block getInsts]]} {
    flow::fail "$changed cells added, resized or moved, [dict size $start] cells at the start and [llength [$block getInsts]] now"
}
puts "FLOW-CHECK: the [dict size $start] cells are those of the base, in their places"

flow::check_constraints

# Saved before extraction, which drops the router's patches
flow::save $stage

set_extraction_rules_file $flow::platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef [flow::stage_dir $stage]/$stage.spef
flow::report_stage $stage
