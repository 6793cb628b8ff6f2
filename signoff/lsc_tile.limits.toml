# lsc_tile: one scheduler-quadrant tile of cuphea-lsc, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the planned 27,000 cells of one tile

[limits]
ir_drop_pct = 0.6              # tile share of 3% at 1.25x workload power (2.4% at 1x); the top holds 1.8%

[routing]
top_layer = "M6"               # tile signals route on M1 to M6
top_supply_layer = "M6"

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: the frozen tile netlist at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 10900
