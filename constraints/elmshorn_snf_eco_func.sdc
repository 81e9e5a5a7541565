# elmshorn_snf functional mode after the change order (ps, fF)

source constraints/elmshorn_snf_func.sdc

# The change order raises the stream budgets. A port delay set again
# without -add_delay replaces the frozen mode's value.
set core_outside [at_mean_arrival clk]

# sensor stream, 590 ps outside each way
set_input_delay {*}$core_outside -max 590 [get_ports {sensor_tdata* sensor_tvalid sensor_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {sensor_tdata* sensor_tvalid sensor_tlast}]
set_output_delay {*}$core_outside -max 590 [get_ports sensor_tready]
set_output_delay {*}$core_outside -min 0 [get_ports sensor_tready]

# spike stream, 645 ps outside each way
set_input_delay {*}$core_outside -max 645 [get_ports spike_tready]
set_input_delay {*}$core_outside -min 0 [get_ports spike_tready]
set_output_delay {*}$core_outside -max 645 [get_ports {spike_tdata* spike_tvalid spike_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {spike_tdata* spike_tvalid spike_tlast}]
