# core reset
set_input_delay 0 -clock $core_clock [get_ports rst_n]

# rst_n is asynchronous at the block and enters a two-flop synchronizer, so
# it keeps a bound of one core period and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, see above
set_false_path -hold -from [get_ports rst_n]

# AHB reset
# hresetn is synchronous to hclk, as AHB-Lite defines it, and resets the
# fabric domain directly. It is not named ahb_*, so fabric_ports.sdc leaves it
# out, but it comes from the same bus and takes the same budget.
set outside [at_mean_arrival $fabric_clock]
set_input_delay {*}$outside -max 1000 [get_ports hresetn]
set_input_delay {*}$outside -min 0 [get_ports hresetn]
