# Revision C, an ECO whose build the Makefile no longer includes; it runs at
# commit 7cc546a.
include = ["signoff/cuphea_lsc.limits.toml", "flow/cuphea_lsc/bump_sources.toml", "signoff/cuphea_lsc_setup.toml"]
name = "cuphea_lsc-revc"
design = "designs/cuphea_lsc_revc.json"

[files]
synth = "build/cuphea_lsc_revc/synth/cuphea_lsc.v"
def = "build/cuphea_lsc_revc/final/cuphea_lsc.def"
gds = "build/cuphea_lsc_revc/final/cuphea_lsc.gds"

# Revision C is an ECO on the routed top of revision B: no released cell
# moves, and the clock tree keeps its cells, places and sinks.
[frozen]
start = "build/cuphea_lsc_revb/final/cuphea_lsc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_id_bit0", "eco_id_load_n", "eco_idcode_bit28", "eco_idcode_capture_n"]
reason = "revision B's gates that cleared ID bit 0 and IDCODE bit 28, and the inverters that served only them, are removed, because revision C's ID and IDCODE have both bits at 1 again; no cell of release 1.0 is removed or moved, and no register is added"

# bounds of the ECO plan (Revision C ECO plan, section Expected changes)
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
