export DESIGN_NAME = cuphea_lsc
export DESIGN_NICKNAME = cuphea_lsc
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD ?= $(PROJECT_ROOT)/build/cuphea_lsc
export WORK_HOME ?= $(TOP_BUILD)
export NUM_CORES ?= 4

# macro views: the hardened tile and the pending-request table
TILE_VIEWS ?= $(PROJECT_ROOT)/build/lsc_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/lsc_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/lsc_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/lsc_tile_fast.lib
# The kit's table abstract starts its M4 supply stripes 24 nm from the pin
# edge, in line with a third of the pins, so no wire reaches those without a
# short or an end-of-line fault. The flow reads a copy with the stripes and
# the M4 obstruction held back (rules.mk).
TABLE_LEF = $(TOP_BUILD)/macros/fakeregfile_128x64.lef
TABLE_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(TABLE_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(TABLE_LIB)
export GDS_ALLOW_EMPTY = fake.*

# corners, both repaired (the table has only a typical view)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(TABLE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(TABLE_LIB)

# synthesis is run apart, with the tiles as black boxes
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/cuphea_lsc.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/cuphea_lsc/flow.sdc

# floorplan: die from the tile's size, macros and pins by script
export DIE_AREA := $(shell TILE_LEF=$(TILE_LEF) tclsh $(TOP_FLOW_DIR)/geometry.tcl)
export CORE_AREA = $(DIE_AREA)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0.54 0.54
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# routing layers: signals up to M7, the only layer free over a tile
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Port buffers stay RVT: there are over 4,400 of them, and the lane buffers
# have 60 ps of the lane budget, which RVT meets.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# scan: the top's own flops, the test access port's left out, take the
# qualified enable that the tiles take, and form chains 32 to 35
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export SCAN_ENABLE_PIN = u_tile0/scan_en
export SCAN_EXCLUDE = u_control.u_tap.*
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 32
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.tsv
export CLOCK_TAP_FILE = $(RESULTS_DIR)/clock_taps.tsv
