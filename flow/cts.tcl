# Clock tree stage: the tree, then setup and hold repair at the slow and
# fast corners with the port budgets counted from the built tree

source flow/lib/stage.tcl

flow::load place {SS FF}
set_dont_use $flow::dont_use
estimate_parasitics -placement

source flow/$block_name/clock.tcl

# The port budgets count from the mean clock arrival at the registers,
# which is known only now.
set ::clock_tree_built 1
flow::read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow::mend_port_buffers
detailed_placement
global_connect

if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}
flow::check_macros $macro_halo
flow::check_supplies $supply_nets $supply_pin_layer
flow::check_constraints

estimate_parasitics -placement
flow::check_macro_clock_slews $clock_slew_limit
flow::report_stage cts
flow::save cts
