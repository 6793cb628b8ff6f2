# resets
set_input_delay 0 -clock $core_clock [get_ports rst_n]
set_input_delay 0 -clock $fabric_clock [get_ports hresetn]

# rst_n and hresetn are asynchronous at the block and enter two-flop
# synchronizers, so each keeps a bound of one period of its domain and no
# hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, see above
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous, see above
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn]
# hresetn is asynchronous, see above
set_false_path -hold -from [get_ports hresetn]
