# Reports written at the end of each stage

# Area figures as the sign-off count takes them: cells, taps and macros
# over the core, without fill and decap
proc flow::utilisation {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy])}]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set scale [expr {1.0 / [ord::microns_to_dbu 1] ** 2}]
    return [dict create \
        core_um2 [expr {$core_area * $scale}] \
        cells_um2 [expr {$cells * $scale}] \
        taps_um2 [expr {$taps * $scale}] \
        macros_um2 [expr {$macros * $scale}] \
        utilisation_pct [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
}

proc flow::cell_counts {} {
    set counts [dict create cells 0 spares 0 flops 0 scan_flops 0 buffers 0 rvt 0 lvt 0 slvt 0 taps 0 fill 0 macros 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} {
            dict incr counts fill
            continue
        }
        dict incr counts cells
        if {[string match spare_* [$inst getName]]} {
            dict incr counts spares
            continue
        }
        if {[string match DFF* $name]} { dict incr counts flops }
        if {[string match SDF* $name]} { dict incr counts scan_flops }
        if {[string match BUF* $name] || [string match HB* $name]} { dict incr counts buffers }
        switch -glob $name {
            *_ASAP7_75t_R { dict incr counts rvt }
            *_ASAP7_75t_L { dict incr counts lvt }
            *_ASAP7_75t_SL { dict incr counts slvt }
        }
    }
    return $counts
}

# Summary lines in the log and the stage folder, and full timing reports
proc flow::report_stage {stage} {
    set dir [flow::stage_dir $stage]
    set lines {}
    dict for {key value} [dict merge [flow::utilisation] [flow::cell_counts]] {
        if {![string is integer $value]} {
            set value [format %.2f $value]
        }
        lappend lines [format "%-20s %s" $key $value]
    }
    if {$stage ne "floorplan"} {
        foreach scene [sta::scenes] {
            set corner [$scene name]
            lappend lines [format "%-20s %.1f" setup_wns_${corner}_ps [expr {min(0.0, [worst_slack -max -corner $corner])}]]
            lappend lines [format "%-20s %.1f" setup_slack_${corner}_ps [worst_slack -max -corner $corner]]
            lappend lines [format "%-20s %.1f" hold_slack_${corner}_ps [worst_slack -min -corner $corner]]
        }
        lappend lines [format "%-20s %.1f" setup_tns_ps [total_negative_slack -max]]
        lappend lines [format "%-20s %.1f" hold_tns_ps [total_negative_slack -min]]
    }
    set channel [open $dir/summary.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts "FLOW-SUMMARY $stage:\n[join $lines \n]"

    if {$stage ne "floorplan"} {
        report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 1 > $dir/setup_paths.txt
        report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $dir/setup_ends.txt
        report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 1 > $dir/hold_paths.txt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
    }
}
