# The test clock is asynchronous to both scan clocks. Every crossing ends in
# a two-flop synchronizer or is held data qualified by a synchronized request
# or acknowledge, so each keeps a bound of one scan period and no hold check.

# core to test clock, asynchronous
set_max_delay 5000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
# core to test clock, asynchronous
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]
# test clock to core, asynchronous
set_max_delay 5000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
# test clock to core, asynchronous
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]
