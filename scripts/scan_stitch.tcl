# Stitch the scan flops into chains by location, after global placement.
# The flops are split at the median x into one chain per half (for two
# chains), and each chain snakes through vertical strips, down one strip
# and up the next. An even number of strips brings every chain back to
# the north edge, where its scan_in and scan_out pins are.

proc scan_strip_order {flops strips} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set width [expr {max(1, ($high - $low + 1.0) / $strips)}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach flop $flops {
            set index [expr {min($strips - 1, int(([lindex $flop 1] - $low) / $width))}]
            if {$index == $strip} {
                lappend members $flop
            }
        }
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        lappend ordered {*}[lsort $direction -integer -index 2 $members]
    }
    return $ordered
}

# Remove the cells that drove a net which now has no reader, back to the
# first cell that still drives something else (the tie-off of an unused
# scan output, say).
proc scan_remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        scan_remove_dead_driver $input
    }
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc scan_stitch {chains strips scan_in scan_out report} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set channel [open $report w]
    set total_length 0

    # The flops are split by x into chains 0 to chains-1, unless the block
    # sets ::scan_chain_clocks, pairs of chain and clock, which gives each
    # clock its own chain so that no chain mixes clocks.
    set groups {}
    if {[info exists ::scan_chain_clocks]} {
        foreach {chain clock} $::scan_chain_clocks {
            set clocked {}
            foreach register [all_registers -clock $clock -edge_triggered] {
                dict set clocked [[sta::sta_to_db_inst $register] getName] 1
            }
            dict set groups $chain [lmap flop $flops {
                if {![dict exists $clocked [[lindex $flop 0] getName]]} continue
                set flop
            }]
        }
        set grouped [llength [concat {*}[dict values $groups]]]
        if {$grouped != $count} {
            error "[expr {$count - $grouped}] scan flops have none of the chains' clocks"
        }
    } else {
        for {set chain 0} {$chain < $chains} {incr chain} {
            set first [expr {$chain * $count / $chains}]
            set last [expr {($chain + 1) * $count / $chains - 1}]
            dict set groups $chain [lrange $flops $first $last]
        }
    }

    # A chain ends neither on a synchroniser's first stage (names matching
    # ::scan_no_end) nor on a flop whose output is a functional port.
    set no_end {}
    if {[info exists ::scan_no_end]} {
        set no_end $::scan_no_end
    }

    dict for {chain members} $groups {
        set members [scan_strip_order $members $strips]

        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            set inst [lindex $members $index 0]
            set net [[$inst findITerm QN] getNet]
            if {($net eq "NULL" || [llength [$net getBTerms]] == 0) && ![string match $no_end [$inst getName]]} break
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

        set in_term [$block findBTerm "$scan_in\[$chain\]"]
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
            $in_term connect $previous
        }
        set length 0
        set last_x ""
        foreach member $members {
            lassign $member inst x y
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst]
            if {$last_x ne ""} {
                incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last_x $x
            set last_y $y
            puts $channel "$chain [$inst getName]"
        }

        set out_term [$block findBTerm "$scan_out\[$chain\]"]
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            $out_term disconnect
            scan_remove_dead_driver $old_net
        }
        $out_term connect $previous

        set length_um [expr {$length / double([ord::microns_to_dbu 1.0])}]
        set total_length [expr {$total_length + $length_um}]
        puts [format "FLOW-SCAN: chain %d has %d flops and %.0f um of scan wire" $chain [llength $members] $length_um]
    }
    close $channel
    return $total_length
}
