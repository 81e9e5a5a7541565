# Floorplan stage: netlist to outline, macros, pins, taps, power grid and
# scan flops

source flow/lib/stage.tcl

flow::read_views SS
read_verilog $results/synth/synth.v
link_design $top_module
flow::read_constraints $sdc_file
flow::check_constraints

source flow/$block_name/floorplan.tcl

# The swapped flops' SI pins stay open until the chains are stitched, and
# an open SI counts as an unconstrained endpoint, so the constraints were
# checked before the swap and are checked again after stitching.
source scripts/scan_swap.tcl
scan_swap scan_en
global_connect

flow::check_macros $macro_halo
flow::check_supplies $supply_nets $supply_pin_layer

flow::report_stage floorplan
flow::save floorplan
