# One level of a hand-off at one corner, in sta (sta -no_init -exit scripts/handoff_sdc.tcl)

set role $::env(HANDOFF_SDC_ROLE)
set corner $::env(HANDOFF_SDC_CORNER)

if {[catch {
    # Liberty of the kit's cells, the memories and the partitions
    source flow/lib/platform.tcl
    set flow::blocks $::env(HANDOFF_SDC_BLOCKS)
    suppress_msg 1212
    foreach lib [flow::corner_libs $corner] {
        read_liberty $lib
    }

    read_verilog $::env(HANDOFF_SDC_NETLIST)
    link_design $::env(HANDOFF_SDC_CELL)
    read_spef $::env(HANDOFF_SDC_SPEF)

    with_output_to_variable units { report_units }
    if {![regexp -line {^\s*time 1ps$} $units]} {
        error "the session's time unit is not 1 ps: $units"
    }

    # The layout has its clock tree, so the source constraints count the
    # port budgets from the registers' mean arrival, and the flow
    # propagates every clock. A hand-off SDC must do that itself.
    set ::clock_tree_built 1
    foreach sdc $::env(HANDOFF_SDC_FILES) {
        read_sdc $sdc
    }
    if {$::env(HANDOFF_SDC_PROPAGATE)} {
        set_propagated_clock [all_clocks]
    }

    # The constraints as the timer holds them, with the register that the
    # source's clock-arrival procedure picked for each clock
    if {$role eq "resolve"} {
        write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC_WRITE)
        foreach clock [get_clocks *] {
            set name [get_full_name $clock]
            if {[info commands mean_clock_arrival] ne ""} {
                puts [format "handoff_sdc mean %s %.3f" $name [mean_clock_arrival $name]]
            }
        }
    }

    if {$role eq "time"} {
        report_checks -path_delay max -format full_clock_expanded -digits 3
        report_checks -path_delay min -format full_clock_expanded -digits 3
        with_output_to_variable setup { report_worst_slack -max -digits 3 }
        with_output_to_variable hold { report_worst_slack -min -digits 3 }
        puts "handoff_sdc slack [lindex $setup end] [lindex $hold end]"

        # The worst slack through each data port, since a port's budget
        # can change without moving the block's worst path
        proc worst {delay args} {
            set least none
            foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
                set slack [get_property $path slack]
                if {$least eq "none" || $slack < $least} {
                    set least $slack
                }
            }
            if {$least ne "none"} {
                set least [format %.3f $least]
            }
            return $least
        }
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        foreach port [all_inputs] {
            set name [get_full_name $port]
            if {$name ni $clock_ports} {
                puts "handoff_sdc port $name [worst max -from $port] [worst min -from $port]"
            }
        }
        foreach port [all_outputs] {
            puts "handoff_sdc port [get_full_name $port] [worst max -to $port] [worst min -to $port]"
        }
    }
} message]} {
    puts "handoff_sdc error: $message"
    exit 1
}
exit 0
