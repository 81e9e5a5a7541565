# Placement stage: global placement, scan chains, electrical repair and
# legal placement, timed at the slow corner

source flow/lib/stage.tcl

flow::load floorplan
set_dont_use $flow::dont_use

global_placement -timing_driven -density $place_density

source scripts/scan_stitch.tcl
scan_stitch $scan_chains $scan_strips scan_in scan_out [flow::stage_dir place]/scan_chains.txt

# Spares come after the chains are stitched, so that no chain takes their
# flops, and before repair, which leaves them alone.
source flow/spares.tcl
spares::insert $spare_pitch $spare_cover $spare_clusters [spare_sites]

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
puts "FLOW-SPARES: [spares::fix] spare cells fixed"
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
