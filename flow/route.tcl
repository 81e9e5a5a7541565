# Routing stage: global routing with timing repair, detailed routing to
# M6, fill, and timing on extracted wires at the slow and fast corners

source flow/lib/stage.tcl

flow::load cts {SS FF} 1
set_dont_use $flow::dont_use

set_routing_layers -signal $route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file [flow::stage_dir route]/congestion.rpt

# Repair on global routes, then reroute the changed nets
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
flow::mend_port_buffers
detailed_placement
global_connect
global_route -end_incremental

detailed_route -bottom_routing_layer [lindex [split $route_layers -] 0] \
    -top_routing_layer [lindex [split $route_layers -] 1] \
    -output_drc [flow::stage_dir route]/drc.rpt
flow::check_route [flow::stage_dir route]/drc.rpt

# Every free site gets fill after routing, so that the rows are whole for
# the deck. The taps stay.
filler_placement [flow::fill_cells]
global_connect

if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}
flow::check_macros $macro_halo
flow::check_supplies $supply_nets $supply_pin_layer
flow::check_constraints

# Saved before extraction, which drops the router's patches
flow::save route

set_extraction_rules_file $flow::platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef [flow::stage_dir route]/route.spef
flow::report_stage route
