# Checks that stop a stage: constraints, macros and supplies

proc flow::fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

# Read an SDC file and fail on any name or pattern in an object query that
# matches nothing. The queries are wrapped only while the file is read,
# each pattern of a list is tried alone, and -quiet marks a query that may
# come back empty.
proc flow::check_query {query arguments} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $arguments [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" in $options || "-of_objects" in $options} return
    foreach pattern $patterns {
        if {![llength [uplevel 2 [list ::flow::plain_$query {*}$options -quiet $pattern]]]} {
            lappend ::flow::unmatched "$query $pattern"
        }
    }
}

proc flow::read_constraints {file} {
    variable unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            flow::check_query QUERY $args
            return [uplevel 1 [list ::flow::plain_QUERY {*}$args]]
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow::plain_$query ::$query
    }
    if {$failed} {
        flow::fail "$file: $message"
    }
    foreach query $unmatched {
        puts "FLOW-FAIL: $file: $query matches nothing"
    }
    if {[llength $unmatched]} {
        flow::fail "$file: [llength $unmatched] constraints match nothing"
    }
}

# Every endpoint constrained, every port with a delay, no loops
proc flow::check_constraints {} {
    set options {-verbose -no_input_delay -no_output_delay -unconstrained_endpoints
        -multiple_clock -no_clock -loops -generated_clocks}
    # An input that the block lists in ::flow_unread_inputs drives nothing.
    # Once its delay counts from a reference pin behind the clock tree, the
    # timer lists such a port as an unconstrained endpoint, so it is let
    # through while it drives nothing.
    set exempt {}
    if {[info exists ::flow_unread_inputs]} {
        foreach port $::flow_unread_inputs {
            set net [[[ord::get_db_block] findBTerm $port] getNet]
            if {[llength [$net getITerms]]} {
                flow::fail "unread input $port drives [llength [$net getITerms]] pins"
            }
            dict set exempt $port 1
        }
    }

    # An asynchronous input that the block lists in ::flow_async_inputs is
    # bounded by set_max_delay alone. The timer times those paths but still
    # lists the port as lacking an input delay and the registers it reaches
    # as unconstrained, so these names are let through when a bounded path
    # reaches them.
    set async_inputs {}
    if {[info exists ::flow_async_inputs]} {
        set async_inputs $::flow_async_inputs
    }
    foreach port $async_inputs {
        set paths [find_timing_paths -from [get_ports $port] -path_delay max \
                       -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} {
            flow::fail "asynchronous input $port has no bounded path"
        }
        dict set exempt $port 1
        foreach path $paths {
            dict set exempt [get_full_name [$path pin]] 1
        }
    }
    # Spare flops have their clock pin tied low, so the timer lists them as
    # unclocked. They are let through while the pin's net is a spare's tie.
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
            dict set exempt [$inst getName]/CLK 1
        }
    }

    with_output_to_variable report [list check_setup {*}$options]
    set left 0
    foreach line [split $report \n] {
        if {[regexp {^\s+(\S+)$} $line -> name] && [dict exists $exempt $name]} continue
        if {[string trim $line] ne "" && ![string match "Warning: There are*" $line]} {
            puts "FLOW-FAIL: $line"
            incr left
        }
    }
    if {$left} {
        flow::fail "check_setup found unconstrained or badly clocked logic"
    }
}

# Macros placed and fixed, inside the core, on the manufacturing grid,
# apart from each other by at least their halo
proc flow::check_macros {halo} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set spacing [ord::microns_to_dbu $halo]
    set core [$block getCoreArea]
    set macros {}
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "FLOW-FAIL: macro $name is [$inst getPlacementStatus], not fixed"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "FLOW-FAIL: macro $name leaves the core"
            incr errors
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "FLOW-FAIL: macro $name is off the manufacturing grid"
            incr errors
        }
    }
    # Abutting macros are allowed, but not a gap narrower than two halos,
    # because it leaves a sliver of rows that gets no taps.
    foreach a $macros {
        set boxA [$a getBBox]
        foreach b $macros {
            if {[string compare [$a getName] [$b getName]] >= 0} continue
            set boxB [$b getBBox]
            set dx [expr {max([$boxA xMin] - [$boxB xMax], [$boxB xMin] - [$boxA xMax])}]
            set dy [expr {max([$boxA yMin] - [$boxB yMax], [$boxB yMin] - [$boxA yMax])}]
            if {$dx < 0 && $dy < 0} {
                puts "FLOW-FAIL: macros [$a getName] and [$b getName] overlap"
                incr errors
            } elseif {max($dx, $dy) > 0 && max($dx, $dy) < 2 * $spacing && min($dx, $dy) < 0} {
                puts "FLOW-FAIL: macros [$a getName] and [$b getName] leave a gap under two halos"
                incr errors
            }
        }
    }
    if {$errors} {
        flow::fail "$errors macro placement errors"
    }
    puts "FLOW-CHECK: [llength $macros] macros placed legally"
}

# Every supply pin on its net, each supply net with pins on the top supply
# layer, and each net in one piece from those pins
proc flow::check_supplies {nets pin_layer} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "FLOW-FAIL: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                }
                incr open
            }
        }
    }
    if {$open} {
        flow::fail "$open supply pins unconnected"
    }
    foreach net_name $nets {
        set net [$block findNet $net_name]
        set pins 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $pin_layer} {
                        incr pins
                    }
                }
            }
        }
        if {!$pins} {
            flow::fail "supply net $net_name has no pins on $pin_layer"
        }
        if {[catch {check_power_grid -net $net_name} message]} {
            flow::fail "supply net $net_name: $message"
        }
        puts "FLOW-CHECK: $net_name connected, with $pins pin shapes on $pin_layer"
    }
}

# The router's report of violations left after detailed routing
proc flow::check_route {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$count} {
        flow::fail "$count routing violations left, listed in $report"
    }
    puts "FLOW-CHECK: routed with no violations"
}

# An input port must reach logic through a buffer. Timing repair can move a
# load onto the port's own net, so such loads get a buffer back.
proc flow::mend_port_buffers {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {![llength $loads]} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $loads] \
            -buffer_name port_buffer -net_name port_net
        puts "FLOW-PORT: [$bterm getName] reached [llength $loads] pins without a buffer; one added"
    }
}
