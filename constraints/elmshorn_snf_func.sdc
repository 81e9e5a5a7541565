# elmshorn_snf functional mode (ps, fF)

# clk, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk, 100 MHz, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The event-list SRAMs have a typical view only, so they get a 10% derate
# in place of the 5% above. The partitions have a view at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan shift is off in this mode. The layout flow sets ::flow_scan_free to
# keep the shift paths timed, so that their hold is repaired with the rest.
# scan_en itself changes only between shift and capture, which both run
# at the 10 ns shift period, so there its paths get that period as bound.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_max_delay 10000 -from [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# sensor stream, 470 ps outside each way
set_input_delay {*}$core_outside -max 470 [get_ports {sensor_tdata* sensor_tvalid sensor_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {sensor_tdata* sensor_tvalid sensor_tlast}]
set_output_delay {*}$core_outside -max 470 [get_ports sensor_tready]
set_output_delay {*}$core_outside -min 0 [get_ports sensor_tready]

# spike stream, 470 ps outside each way
set_input_delay {*}$core_outside -max 470 [get_ports spike_tready]
set_input_delay {*}$core_outside -min 0 [get_ports spike_tready]
set_output_delay {*}$core_outside -max 470 [get_ports {spike_tdata* spike_tvalid spike_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {spike_tdata* spike_tvalid spike_tlast}]

# APB, 4.5 ns outside each way
set_input_delay {*}$apb_outside -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Resets. Each reset input goes only into two-flop synchronisers, in its
# own domain and, for rst_n, also on pclk. It is asynchronous to both
# clocks, so it gets a bound of one clk period from the pin instead of a
# budget, and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing. The request and acknowledge pass two-flop synchronisers,
# and the address, write data, read data and response are held stable
# until the other side has seen the synchronised handshake, at least two
# cycles of the capturing clock later. So each direction gets a bound of
# one clk period, which keeps the held words' skew under the
# synchronisers' delay, and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan ports
source constraints/elmshorn_snf_scan.sdc
