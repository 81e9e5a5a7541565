# snf_core scan shift mode (ps, fF)

# clk, shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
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

# Every flop shifts in this mode, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The functional ports keep the budgets of the functional mode, where the
# derivation is given.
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
