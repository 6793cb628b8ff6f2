# Revision B, an ECO whose build the Makefile no longer includes; it runs at
# commit 7cc546a.
include = ["signoff/cuphea_lsc.limits.toml", "flow/cuphea_lsc/bump_sources.toml", "signoff/cuphea_lsc_setup.toml"]
name = "cuphea_lsc-revb"
design = "designs/cuphea_lsc_revb.json"

[files]
synth = "build/cuphea_lsc_revb/synth/cuphea_lsc.v"
def = "build/cuphea_lsc_revb/final/cuphea_lsc.def"
gds = "build/cuphea_lsc_revb/final/cuphea_lsc.gds"

# Revision B is an ECO on the routed top of release 1.0: no released cell
# moves, and the clock tree keeps its cells and places.
[frozen]
start = "build/cuphea_lsc/final/cuphea_lsc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_port0.table_full$_SDFF_PP0_", "u_port1.table_full$_SDFF_PP0_",
          "table_full_stage[0]$_DFF_P_", "table_full_stage[1]$_DFF_P_",
          "u_control.u_core_regs.table_full_q[0]$_SDFF_PP0_", "u_control.u_core_regs.table_full_q[1]$_SDFF_PP0_",
          "u_control.u_core_regs.status[7]$_SDFF_PP0_", "u_control.u_core_regs.status_clear[7]$_SDFF_PP0_",
          "u_control.u_ahb_regs.cmd_mask[7]$_DFFE_PP_"]
reason = "the nine registers of revision B are new sinks of the clock tree, each on the leaf of the chain register that it follows"

# bounds of the ECO plan (Revision B ECO plan, section Expected changes)
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
