# Synthesis of one block with gatesyn, from the project's root. The block,
# results folder, thread count and sources (SYNTH_FILES) come from the
# environment, and the views and barred cells from the flow's library.

source flow/lib/platform.tcl
set block_name $env(FLOW_BLOCK)
source flow/$block_name/setup.tcl
set out $env(FLOW_RESULTS)/$block_name/synth
if {[info exists env(SYNTH_OUT)]} {
    set out $env(SYNTH_OUT)
}
file mkdir $out

set_thread_count $env(FLOW_THREADS)

# slow corner, standard cells first, since they set the time unit
foreach lib [flow::corner_libs SS] {
    read_liberty $lib
}
foreach lef [flow::lefs] {
    read_lef $lef
}
set_dont_use $flow::dont_use

# Registers keep their RTL names and polarity, and are neither merged nor
# dropped when constant or equal after reset, so that the sign-off RTL
# check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_rtl -top $top_module {*}$env(SYNTH_FILES)
link_design $top_module
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out/stages

report_results
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt

write_netlist $out/synth.v
