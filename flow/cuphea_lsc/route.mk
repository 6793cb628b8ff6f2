# Settings from the clock tree on. Placement reads config.mk alone, so that a
# change here never places the top again.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The constraints are read again after the tree, when SDC_FILE is no longer
# set, so they are passed under a name of their own.
export FLOW_CONSTRAINTS = $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_SL
# The first strip tap's registers spread over 150 by 200 um, and buffers at
# most 100 um apart gave its tree five levels.
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/repair_after_tree.tcl

# repair, after the tree and at global route
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 3
# Sign-off's extraction read the routed top's hold 3.5 ps worse than the
# flow's, so the repairs on the routed database aim higher.
export ECO_HOLD_MARGIN = 5

# reports of our own replace the flow's
export SKIP_REPORT_METRICS = 1

# the tile's layout goes into the GDS; the tables have none
TILE_GDS ?= $(PROJECT_ROOT)/build/lsc_tile/final/lsc_tile.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
