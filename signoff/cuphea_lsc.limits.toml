# cuphea_lsc: top level with eight lsc_tile partitions and eight pending-request tables
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.8              # top share of 3% at 1.25x workload power (2.4% at 1x); each tile holds 0.6%

[routing]
top_layer = "M7"               # the top routes signals up to M7
top_supply_layer = "M9"        # grid on M8 and M9 from the bumps

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }   # each pending-request table

[timing]

# functional and BIST clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 200 MHz on every scanned flop
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# port budgets, each way
[[timing.port]]
name = "lane_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "l1_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "pt_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "tap_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_latency_cycles"        # uncontended runs: acceptance to first l1_req_valid
max = 16

[[goal]]
figure = "bench_max_line_stream_cycles"    # 1,024 single-line passes into one idle tile
max = 1024

[[goal]]
figure = "bench_l1_port_util_pct"          # workload run: lower of the two SM ports' busy share
min = 99

# outline at RTL freeze: eight tiles of the frozen outline in one column,
# channels of at most 12 um, and the east strip
[[goal]]
figure = "die_area_um2"
max = 127000
