set outside [at_mean_arrival $core_clock]

# scan chains, south edge
# The tester's budget is a fifth of the 5 ns shift period each way. Outside
# shift the AND gates with the qualified scan enable hold these wires
# constant, so the same delays find no path there.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 1000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
