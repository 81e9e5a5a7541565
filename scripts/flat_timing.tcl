# Flat timing of the top with its partitions (sta -no_init -exit scripts/flat_timing.tcl)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# FLAT_ECO=1 takes the top's change-order revision, with its own SDC.
proc sdc_revision {} {
    return [expr {[setting FLAT_ECO 0] ? "_eco" : ""}]
}

set partition snf_core
set top elmshorn_snf
set results [setting FLAT_RESULTS build]
set out [setting FLAT_OUT build/checks/flat_timing]
set role [setting FLAT_ROLE check]

# estimated parasitics of a placed level, in openroad

if {$role eq "estimate"} {
    set ::env(FLOW_RESULTS) $results
    source flow/lib/platform.tcl
    source flow/$::env(FLAT_LEVEL)/setup.tcl
    foreach lef [flow::lefs] {
        read_lef $lef
    }
    flow::read_libs SS
    read_def $::env(FLAT_DEF)
    flow::set_rc
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    exit 0
}

# one mode at one corner, in sta

if {$role eq "time"} {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)

    # Liberty of the kit's cells and the memories. The partitions are read
    # as their netlists, not as their views.
    source flow/lib/platform.tcl
    foreach lib [flow::corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $::env(FLAT_CORE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design $top

    set instances {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $partition} {
            lappend instances [get_full_name $cell]
        }
    }
    # The top's parasitics go first. A net that crosses a partition's edge
    # is then joined at the partition pin with the partition's part of it.
    # Read the other way round, each level's part stands alone, and the
    # driver on one side sees none of the wire on the other.
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $instances {
        read_spef -path $instance $::env(FLAT_CORE_SPEF)
    }
    report_parasitic_annotation -report_unannotated

    # Port budgets count from the mean clock arrival, which the flat run
    # takes over the registers of both levels.
    set ::clock_tree_built $::env(FLAT_TREE)
    read_sdc constraints/${top}[sdc_revision]_$mode.sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }

    # The register files sit inside the partitions, whose own SDC gives
    # them the 10% derate of a typical-only view. The top's SDC names only
    # its own SRAMs, so the flat run adds the register files here.
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

    puts "flat_partitions $instances"
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

    with_output_to_variable setup { report_worst_slack -max -digits 1 }
    with_output_to_variable hold { report_worst_slack -min -digits 1 }
    with_output_to_variable setup_tns { report_tns -max -digits 1 }
    with_output_to_variable hold_tns { report_tns -min -digits 1 }
    puts "flat_slack [lindex $setup end] [lindex $hold end] [lindex $setup_tns end] [lindex $hold_tns end]"

    if {!$::clock_tree_built} {
        exit 0
    }

    # insertion delay over every register of both levels, rising edge
    with_output_to_variable latency { report_clock_latency -digits 1 }
    puts $latency
    set edge ""
    foreach line [split $latency \n] {
        regexp {^Clock (\S+)} $line - clock
        regexp {^(rise|fall) -> } $line - edge
        if {$edge ne "rise"} continue
        regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line - early late
        if {[regexp {^\s*(-?[\d.]+) skew$} $line - spread]} {
            puts "flat_latency $clock $early $late $spread"
        }
    }
    exit 0
}

# the check: pick the files, estimate where needed, run the sessions

set failures 0
proc item {ok name detail} {
    puts [format "%-6s%s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts "CHECK [expr {$::failures ? "FAIL" : "PASS"}] flat_timing[sdc_revision]"
    exit [expr {$::failures ? 1 : 0}]
}

# The stage, netlist and parasitics of a level, and the DEF to estimate
# them from where the level is only placed. FLAT_STAGE can name the one
# stage to take.
proc level_files {level} {
    global results out
    if {$level eq $::top && [sdc_revision] ne ""} {
        set netlist $results/$level/eco/eco.v
        if {![file exists $netlist]} {
            return {}
        }
        return [list eco $netlist $results/$level/eco/eco.spef {}]
    }
    foreach stage [setting FLAT_STAGE {final route place}] {
        set netlist $results/$level/$stage/$stage.v
        if {![file exists $netlist]} continue
        if {$stage eq "place"} {
            return [list $stage $netlist $out/${level}_estimated.spef $results/$level/place/place.def]
        }
        return [list $stage $netlist $results/$level/route/route.spef {}]
    }
    return {}
}

file mkdir $out
set tree 1
foreach level [list $partition $top] {
    set files [level_files $level]
    if {![llength $files]} {
        item 0 "$level files" "no final, routed or placed netlist under $results/$level"
        finish
    }
    lassign $files stage netlist spef def
    set level_spef($level) $spef
    set level_netlist($level) $netlist

    if {$def ne ""} {
        set tree 0
        set log $out/${level}_estimate.log
        if {[catch {exec env FLAT_ROLE=estimate FLAT_LEVEL=$level FLAT_RESULTS=$results FLAT_DEF=$def FLAT_SPEF=$spef \
                        openroad -no_init -exit [info script] > $log 2>&1}] || ![file exists $spef]} {
            item 0 "$level parasitics" "estimating from $def failed, see $log"
            finish
        }
        item 1 "$level files" "$netlist, placed, so with parasitics estimated from $def and no clock tree"
    } elseif {![file exists $spef]} {
        item 0 "$level files" "$netlist has no extracted parasitics ($spef)"
        finish
    } else {
        item 1 "$level files" "$netlist ($stage), extracted parasitics $spef"
    }
}
if {!$tree} {
    puts "NOTE  a level is only placed, so every clock is ideal and no skew or insertion delay is reported"
}

# four sessions, FLAT_JOBS at a time
set commands {}
foreach mode {func shift} {
    foreach corner {SS FF} {
        lappend commands [join [list env FLAT_ROLE=time FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TREE=$tree \
            FLAT_CORE_NETLIST=$level_netlist($partition) FLAT_CORE_SPEF=$level_spef($partition) \
            FLAT_TOP_NETLIST=$level_netlist($top) FLAT_TOP_SPEF=$level_spef($top) \
            sta -no_init -exit [info script] > $out/${mode}_$corner.log 2>&1]]
    }
}
set jobs [setting FLAT_JOBS 4]
for {set first 0} {$first < [llength $commands]} {incr first $jobs} {
    catch {exec sh -c "[join [lrange $commands $first [expr {$first + $jobs - 1}]] { & }] & wait"}
}

foreach mode {func shift} {
    foreach corner {SS FF} {
        set log $out/${mode}_$corner.log
        set text ""
        if {[file exists $log]} {
            set channel [open $log]
            set text [read $channel]
            close $channel
        }
        if {![regexp -line {^flat_slack (\S+) (\S+) (\S+) (\S+)$} $text - setup hold setup_tns hold_tns]
            || ![string is double -strict $setup] || ![string is double -strict $hold]} {
            item 0 "$mode $corner" "the session gave no slack, see $log"
            continue
        }
        if {$mode eq "func" && $corner eq "SS"
            && [regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text - none part]} {
            puts "INFO  parasitics: $none drivers without and $part drivers with partial annotation, listed in $log"
        }
        item [expr {$setup >= 0}] "$mode $corner setup" "worst slack $setup ps, total negative slack $setup_tns ps"
        item [expr {$hold >= 0}] "$mode $corner hold" "worst slack $hold ps, total negative slack $hold_tns ps"
        foreach {- clock early late spread} [regexp -all -inline -line {^flat_latency (\S+) (\S+) (\S+) (\S+)$} $text] {
            puts [format "%-6s%s %s %s: insertion delay %s to %s ps, skew %s ps over the registers of both levels" \
                      INFO $mode $corner $clock $early $late $spread]
        }
    }
}
finish
