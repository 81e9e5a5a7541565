# elmshorn_snf clock trees. clk enters on the north edge above the hub and
# runs along the north channel to the four partitions' clock pins, which
# the tree builder balances against the insertion delay in the partition's
# timing view. pclk gets its own small tree at the hub's south side.

if {$partition_views ne "views"} {
    flow::fail "the tree is balanced against the partitions' routed views, not $partition_views"
}

set block [ord::get_db_block]

# Each event-list SRAM is clocked through a gate of its own. The tree
# builder would put the gates on one macro tree with the partitions, and
# clock them about a partition's insertion delay ahead of the hub's flops,
# which costs hold buffers on every SRAM input. So we take the gates' clock
# pins off the net while the tree is built and hang each one on the
# nearest leaf net of the register tree afterwards, through a buffer of
# its own. The SRAM stays behind its gate.
set gate_pins {}
foreach gate [flow::check_macro_gates] {
    set pin [$gate findITerm CLK]
    if {[$pin getNet] ne [$block findNet clk]} {
        flow::fail "[$gate getName]/CLK is not on clk"
    }
    lappend gate_pins $pin
    $pin disconnect
}

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# A flop's clock net is an ungated leaf of clk if only buffers lie
# between its driver and the clk port
proc ungated_leaf {net} {
    set port_net [[ord::get_db_block] findNet clk]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return 0
    }
    while {$driver ne ""} {
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return 0
        }
        if {$input eq $port_net} {
            return 1
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    return 0
}

set leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {![ungated_leaf $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend leaves [list $net $x $y]
        }
    }
}
if {![llength $leaves]} {
    flow::fail "no ungated leaf net on the clk tree"
}

foreach pin $gate_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    set name [[$pin getInst] getName]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
        -location [list [expr {$pin_x / double([ord::microns_to_dbu 1.0])}] \
                        [expr {$pin_y / double([ord::microns_to_dbu 1.0])}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "FLOW-CLOCK: %s/CLK on %s, %.1f um from its driver" \
              $name [$best getName] [expr {$best_distance / double([ord::microns_to_dbu 1.0])}]]
}

flow::buffer_macro_clocks $macro_clock_buffer
