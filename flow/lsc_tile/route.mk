# Settings from the clock tree on. Placement reads config.mk alone, so that a
# change here never places the tile again.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The constraints are read again after the tree, when SDC_FILE is no longer
# set, so they are passed under a name of their own.
export FLOW_CONSTRAINTS = $(SDC_FILE)
export PRE_CTS_TCL = $(COMMON_FLOW_DIR)/clock_tree.tcl
# Faster buffers and gates than BUFx12 and ICGx1 take about 25 ps off the
# insertion, most of it where the gates drive their branches, and SLVT ones
# another 35 ps. With LVT cells the latest register was 222 ps behind the
# pin, over the plan's 210 ps.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_SL
export CTS_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_BUF_DISTANCE = 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/repair_after_tree.tcl

# repair, after the tree and at global route
# Hold inside the tile reads a few ps worse at flat timing of the block than
# alone, so the tile keeps 10 ps in hand.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# reports of our own replace the flow's
export SKIP_REPORT_METRICS = 1

# typical corner, for its timing view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
