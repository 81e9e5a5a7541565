# snf_core functional mode (ps, fF)

# clk, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros have a typical view only, so they get a 10% derate in
# place of the 5% above.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan shift is off in this mode. The layout flow sets ::flow_scan_free to
# keep the shift paths timed, so that their hold is repaired with the rest.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Partition port budgets, from the top's side of each path. Every input
# lands in an input register behind the pin, and every output leaves a
# register. At SS a BUFx4 repeater driving 100 um of channel takes about
# 90 ps, so the top's longest route (350 um of north channel) needs about
# 60 ps clock-to-output plus 315 ps of wire, under 400 ps. The core needs
# about 100 ps from pin to register or back. Of the 1146 ps left after
# uncertainty, the top gets 700 ps each way and the core keeps 446 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set partition_inputs [get_ports {rst_n win_valid win_last win_data* ctl_fire cfg_valid cfg_data*}]
set partition_outputs [get_ports {win_credit ctl_done cfg_rvalid cfg_rdata* spk_valid spk_mask*}]

# window bus, step control and configuration bus
set_input_delay {*}$outside -max 700 $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs
set_output_delay {*}$outside -max 700 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

# scan ports
source constraints/snf_core_scan.sdc
