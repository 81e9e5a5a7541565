# Hand-off views of a routed block for one corner (FLOW_CORNER): its
# Liberty timing model, and at the slow corner also the LEF abstract. Each
# corner runs in a session of its own, since a session with several
# corners writes the slow clock-to-output into every view.

source flow/lib/stage.tcl

set corner $::env(FLOW_CORNER)

# FLOW_VIEW_STAGE=place gives views of the placed block instead, with an
# ideal clock and estimated wires, so that a top can be placed before its
# partitions are routed.
set stage final
if {[info exists ::env(FLOW_VIEW_STAGE)]} {
    set stage $::env(FLOW_VIEW_STAGE)
}
set dir [flow::stage_dir [expr {$stage eq "final" ? "views" : "${stage}_views"}]]

read_db $results/$stage/$stage.odb
flow::read_libs $corner
source $flow::platform/liberty_suppressions.tcl

# FLOW_VIEW_STAGE=eco gives the change order's revision, with its own
# constraints and parasitics.
if {$stage eq "eco"} {
    set sdc_file constraints/${top_module}_eco_func.sdc
}

# The model must not carry the port drivers in its arcs, because the top
# times its own drivers, so the SDC is read from a copy without them. A
# constraints file that it sources is copied into it the same way.
proc model_sdc {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all -line {^set_driving_cell .*$} $text {} text
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^source (constraints/\S+\.sdc)\s*$} $line -> sourced]} {
            lappend lines [model_sdc $sourced]
        } else {
            lappend lines $line
        }
    }
    return [join $lines \n]
}
set channel [open $dir/${top_module}_model.sdc w]
puts $channel [model_sdc $sdc_file]
close $channel

set ::clock_tree_built [expr {$stage ne "place"}]
flow::read_constraints $dir/${top_module}_model.sdc
flow::set_rc
if {$stage eq "final"} {
    read_spef $results/route/route.spef
} elseif {$stage ne "place"} {
    read_spef $results/$stage/$stage.spef
} else {
    estimate_parasitics -placement
}

set names {SS slow TT typical FF fast}
write_timing_model -library_name ${top_module}_[dict get $names $corner] \
    $dir/${top_module}_[dict get $names $corner].lib

# The abstract keeps the exact shapes within 1 um of the edge and closes
# the rest. With each used layer closed over the whole die the top's router
# could reach no pin on the edge, and with the shapes near the edge merged
# it left spacing violations at the pins. The block's own wire on a pin is
# moved into the pin, since the top's wire to that pin touches it.
# A block with partitions goes to the chip, which connects to its supply
# pin straps alone, so the cut ends of its rails and lower straps at the
# edge become obstructions. A partition's abstract stays as the top's
# flow was built on.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $dir/$top_module.lef
    set supply_layer [expr {[llength $flow::blocks] ? $supply_pin_layer : ""}]
    puts [exec python3 scripts/abstract_pins.py $dir/$top_module.lef 1.0 {*}$supply_layer]
}
