# elmshorn_snf scan shift mode (ps, fF)

# clk and pclk, both shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The event-list SRAMs have a typical view only, so they get a 10% derate
# in place of the 5% above.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every flop shifts in this mode, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The functional ports keep their budgets from the functional mode. While
# scan_en is high they reach only the SRAMs and the clock gates.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# sensor and spike streams
set_input_delay {*}$core_outside -max 470 [get_ports {sensor_tdata* sensor_tvalid sensor_tlast spike_tready}]
set_input_delay {*}$core_outside -min 0 [get_ports {sensor_tdata* sensor_tvalid sensor_tlast spike_tready}]
set_output_delay {*}$core_outside -max 470 [get_ports {sensor_tready spike_tdata* spike_tvalid spike_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {sensor_tready spike_tdata* spike_tvalid spike_tlast}]

# APB
set_input_delay {*}$apb_outside -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Resets. Each goes only into two-flop synchronisers and is asynchronous
# to both clocks, so it gets a bound of one functional clk period from the
# pin instead of a budget, and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The clocks stay asynchronous in shift. Paths between them end in the
# synchronisers or in held words, as in the functional mode, so each
# direction keeps that mode's bound and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan ports
source constraints/elmshorn_snf_scan.sdc
