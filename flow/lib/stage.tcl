# Common start and end of every stage: views, block settings, databases

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/macro_clocks.tcl

set block_name $::env(FLOW_BLOCK)
set results $::env(FLOW_RESULTS)/$::env(FLOW_BLOCK)
source flow/$block_name/setup.tcl

set_thread_count $::env(FLOW_THREADS)

# The stage's reports and databases go to results/STAGE.
proc flow::stage_dir {stage} {
    set dir $::results/$stage
    file mkdir $dir
    return $dir
}

# The database of an earlier stage, its corners' Liberty and the
# functional constraints. Behind a clock tree the clocks are propagated,
# and the port budgets count from the mean arrival at the registers.
proc flow::load {stage {corners SS} {tree 0}} {
    read_db $::results/$stage/$stage.odb
    flow::read_libs $corners
    source $flow::platform/liberty_suppressions.tcl
    set ::clock_tree_built $tree
    flow::read_constraints $::sdc_file
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    flow::set_rc
}

# The database, a DEF for the tools that read no database, and the netlist
# without taps and fill
proc flow::save {stage} {
    set dir [flow::stage_dir $stage]
    write_db $dir/$stage.odb
    write_def $dir/$stage.def
    write_verilog -remove_cells [concat $flow::tap_master [flow::fill_cells]] $dir/$stage.v
}
