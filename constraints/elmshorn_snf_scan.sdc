# elmshorn_snf scan ports, for both modes (ps); sourced after the clocks,
# $core_outside and $apb_outside

# The chip's test plan gives no scan budget yet, so we take 200 ps
# outside, as the partitions do for their scan_en. Chains 0 to 7 run about
# 500 um from the pins below the hub to the partitions' north edges, and
# that route and the partition's own share must fit in the clk cycle.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

# chains 0 to 8, on clk
set_input_delay {*}$core_outside -max 200 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# chain 9, on pclk
set_input_delay {*}$apb_outside -max 200 [get_ports {scan_in[9]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb_outside -max 200 [get_ports {scan_out[9]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[9]}]

# scan_en reaches the flops and clock gates of both clocks
set_input_delay {*}$core_outside -max 200 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 200 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
