# snf_core scan ports in both modes (ps), sourced after the clock and $outside

# scan_en reaches every scan flop and clock gate of the partition through
# a buffer tree of its own, so it keeps most of the cycle inside: 200 ps
# outside. The chain ends run to the top's own chain segments along the
# north channel and get the 700 ps of the functional ports.
set_input_delay {*}$outside -max 200 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 700 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
