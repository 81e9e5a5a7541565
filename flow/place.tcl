# Placement stage: global placement, scan chains, electrical repair and
# legal placement, timed at the slow corner

source flow/lib/stage.tcl

flow::load floorplan
set_dont_use $flow::dont_use

global_placement -timing_driven -density $place_density

source scripts/scan_stitch.tcl
scan_stitch $scan_chains $scan_strips scan_in scan_out [flow::stage_dir place]/scan_chains.txt

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
global_connect

if {[catch {check_placement -verbose} message]} {
    flow::fail "check_placement: $message"
}
flow::check_macros $macro_halo
flow::check_supplies $supply_nets $supply_pin_layer
flow::check_constraints

estimate_parasitics -placement
flow::report_stage place
flow::save place
