# revision of the top

# The checks after sign-off read the top of release 1.0 while REVISION is
# empty, that of revision B, the ECO of release 1.0's routed top, with
# REVISION=revb, and that of revision C, the ECO of revision B's, with
# REVISION=revc. The tile is the same in all, so tile checks ignore it. Each
# revision's checks write to build folders of their own, named with
# REVISION_SUFFIX, so that the revisions can be checked at the same time.
REVISION ?=
REVISION_TOP = cuphea_lsc$(addprefix _,$(REVISION))
REVISION_SUFFIX = $(addprefix -,$(REVISION))
TOP_SIGNOFF = build/signoff/$(REVISION_TOP)
TOP_SIGNOFF_CONFIG = signoff/$(REVISION_TOP).toml
TOP_EXTRACT = build/extract/$(REVISION_TOP)

# The timed runs read the chain file kept in runs/scan for the signed-off
# layout, which the hand-off compares against, and not the one in the flow's
# results folder, which the next run of the top's flow writes again.
REVISION_KEPT_CHAINS = runs/scan/$(REVISION_TOP)_scan_chains.tsv

ifeq ($(REVISION),)
REVISION_TOP_RESULTS = $(TOP_BUILD)/results/asap7/cuphea_lsc/base
REVISION_TOP_FINAL = $(TOP_FINAL)
REVISION_RTL = rtl
REVISION_BENCH = tb/lsc_tb.sv
REVISION_BENCH_RUNS =

else ifeq ($(REVISION),revb)
REVISION_TOP_RESULTS = build/cuphea_lsc_revb/results/asap7/cuphea_lsc/base
REVISION_TOP_FINAL = build/cuphea_lsc_revb/final
REVISION_RTL = build/revb/src/rtl
REVISION_BENCH = build/revb/src/tb/lsc_tb.sv
REVISION_BENCH_RUNS = table_full
FOURSTATE_TOP_NETLIST = build/cuphea_lsc_revb/synth/cuphea_lsc.v

# ci.mk sets the folder of the four-state netlist runs outright.
override FOURSTATE_NETLIST_BUILD = build/fourstate-netlist-revb

# Revision B has no placement of its own, so its floorplan is checked on its
# final DEF. Only the check's command reads this value: the target still
# waits for release 1.0's placed DEF, which the top's flow has made by then.
top-check-floorplan: TOP_PLACED = $(REVISION_TOP_FINAL)/cuphea_lsc.def

else ifeq ($(REVISION),revc)
REVISION_TOP_RESULTS = build/cuphea_lsc_revc/results/asap7/cuphea_lsc/base
REVISION_TOP_FINAL = build/cuphea_lsc_revc/final
REVISION_RTL = build/revc/src/rtl
REVISION_BENCH = build/revc/src/tb/lsc_tb.sv
REVISION_BENCH_RUNS = table_full bist_ctrl_start bist_ctrl_end
FOURSTATE_TOP_NETLIST = build/cuphea_lsc_revc/synth/cuphea_lsc.v
override FOURSTATE_NETLIST_BUILD = build/fourstate-netlist-revc
top-check-floorplan: TOP_PLACED = $(REVISION_TOP_FINAL)/cuphea_lsc.def

else
$(error REVISION is empty for release 1.0, revb for revision B or revc for revision C, not $(REVISION))
endif
