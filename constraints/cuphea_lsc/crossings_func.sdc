# The core, fabric and test clocks are asynchronous. Every crossing ends in a
# two-flop synchronizer or is held data qualified by a synchronized request or
# acknowledge, so each keeps a bound of one period of the faster clock and no
# hold check.

# core to fabric, asynchronous
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# core to fabric, asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# fabric to core, asynchronous
set_max_delay 943 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# fabric to core, asynchronous
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# core to test clock, asynchronous
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# core to test clock, asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
# test clock to core, asynchronous
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# test clock to core, asynchronous
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
