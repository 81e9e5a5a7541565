# Memory clock pins behind their gates: the check, the buffer after each
# gate and the slew at each pin

# The specification's clock slew limit holds at TT, where sign-off reads it.
set clock_slew_limit 60.0
set macro_clock_buffer BUFx8_ASAP7_75t_L

# clock pins of each memory master
set flow::macro_clock_terms {
    fakeram_256x128 {clk}
    fakeregfile_32x46 {rclk wclk}
}

proc flow::macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $flow::macro_clock_terms $master]} continue
        foreach term [dict get $flow::macro_clock_terms $master] {
            lappend pins [$inst findITerm $term]
        }
    }
    return $pins
}

proc flow::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The gate that clocks a macro pin, through at most one buffer, or "" when
# the pin is not behind a gate of its own. A gate of its own drives that
# pin and nothing else.
proc flow::macro_gate {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [flow::net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
        return ""
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        set driver [flow::net_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2} {
            return ""
        }
        set inst [$driver getInst]
    }
    if {![string match ICG* [[$inst getMaster] getName]] || [$driver getMTerm] ne [[$inst getMaster] findMTerm GCLK]} {
        return ""
    }
    return $inst
}

# Fails unless every memory clock pin has a gate of its own, and returns
# the gates
proc flow::check_macro_gates {} {
    set gates {}
    set pins [flow::macro_clock_pins]
    if {![llength $pins]} {
        flow::fail "no memory clock pin found"
    }
    foreach pin $pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set gate [flow::macro_gate $pin]
        if {$gate eq ""} {
            flow::fail "$name is not behind a clock gate of its own"
        }
        lappend gates $gate
    }
    puts "FLOW-CLOCK: [llength $pins] memory clock pins, each behind a gate of its own"
    return $gates
}

# A gate alone gives a 25 fF macro pin far more slew than a clock pin may
# have, and the tree builder leaves a single sink unbuffered, so each pin
# gets a buffer of its own beside it.
proc flow::buffer_macro_clocks {cell} {
    set dbu [ord::microns_to_dbu 1.0]
    set count 0
    foreach pin [flow::macro_clock_pins] {
        set driver [[flow::net_driver [$pin getNet]] getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$pin getAvgXY] found x y
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkbuf_macro -net_name clknet_macro
        incr count
    }
    puts "FLOW-CLOCK: $count memory clock pins buffered after their gates"
}

# Slew at each memory clock pin at the first loaded corner, which is the
# slow one. It bounds the typical corner's, where the limit stands.
proc flow::check_macro_clock_slews {limit_ps} {
    set worst 0.0
    set worst_pin ""
    set failed 0
    foreach pin [flow::macro_clock_pins] {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set slew_ps [get_property [get_pins $name] slew_max]
        if {$slew_ps > $worst} {
            set worst $slew_ps
            set worst_pin $name
        }
        if {$slew_ps > $limit_ps} {
            puts [format "FLOW-FAIL: %s clock slew %.1f ps, limit %.1f" $name $slew_ps $limit_ps]
            incr failed
        }
    }
    puts [format "FLOW-CLOCK: memory clock slew at most %.1f ps (%s), limit %.1f" $worst $worst_pin $limit_ps]
    if {$failed} {
        flow::fail "$failed memory clock pins over the slew limit"
    }
}
