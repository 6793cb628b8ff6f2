FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
PYTHON ?= python3

include tools/tools.mk

.PHONY: all
all: tile-place

# tile

TILE_FILE_LIST ?= rtl/tile/files.f
TILE_BUILD ?= build/lsc_tile
TILE_SOURCES = $(shell sed -e 's|//.*||' -e 's|^\s*#.*||' -e '/^\s*+/d' $(TILE_FILE_LIST) 2>/dev/null)
TILE_CONSTRAINTS = $(wildcard constraints/lsc_tile/*.sdc)
TILE_FLOW_SCRIPTS = flow/lsc_tile/config.mk \
  $(addprefix flow/lsc_tile/,outline.tcl pins.tcl pdn.tcl) \
  $(addprefix flow/common/,scan_swap.tcl tapcell.tcl scan_stitch.tcl scan_links.tcl report_place.tcl report_congestion.tcl)

TILE_SYNTH = $(TILE_BUILD)/synth
TILE_NETLIST = $(TILE_SYNTH)/lsc_tile.v
TILE_WORK = $(abspath $(TILE_BUILD))/flow
TILE_RESULTS = $(TILE_WORK)/results/asap7/lsc_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/asap7/lsc_tile/base
TILE_LOGS = $(TILE_WORK)/logs/asap7/lsc_tile/base
TILE_PLACED = $(TILE_RESULTS)/3_place.def

# The flow starts from the synthesized netlist as it stands: both -o files
# keep make from running its own synthesis.
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/lsc_tile/config.mk) \
  WORK_HOME=$(TILE_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# Stages from the clock tree on read route.mk, which includes config.mk. The
# last DESIGN_CONFIG and NUM_CORES on a make command line win.
TILE_LATE_FLOW = $(TILE_FLOW) DESIGN_CONFIG=$(abspath flow/lsc_tile/route.mk)
ROUTE_THREADS ?= 8
# The detailed router's result depends on its thread count. The signed-off
# tile was routed at 6 and the top at 8, so a rebuild uses the same.
TILE_ROUTE_THREADS ?= 6
TILE_REPORT = $(TILE_LATE_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_stage.tcl)

TILE_CTS = $(TILE_RESULTS)/4_cts.odb
TILE_GLOBAL_ROUTE = $(TILE_RESULTS)/5_1_grt.odb
TILE_ROUTED = $(TILE_RESULTS)/5_route.odb
TILE_FINAL = $(TILE_BUILD)/final
TILE_VIEWS = $(TILE_BUILD)/views

.PHONY: tile-synth tile-place tile-images tile-views tile-equivalence tile-check-floorplan tile-check-floorplan-bad \
  tile-cts tile-global-route tile-route tile-final tile-routed-image tile-signoff

tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_FILE_LIST) $(TILE_SOURCES) $(TILE_CONSTRAINTS) tools/synth.tcl tools/tools.mk
	$(call synthesize,lsc_tile,$(TILE_FILE_LIST),constraints/lsc_tile/func.sdc,$(TILE_SYNTH),$(THREADS))
	$(PYTHON) flow/common/cell_report.py --platform $(FLOW_HOME)/platforms/asap7 \
	  $(TILE_NETLIST) | tee $(TILE_SYNTH)/cell_report.txt

tile-place: $(TILE_PLACED)

$(TILE_PLACED): $(TILE_NETLIST) $(TILE_CONSTRAINTS) $(TILE_FLOW_SCRIPTS)
	rm -rf $(TILE_WORK)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/lsc_tile/flow.sdc)" > $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) place
	@if grep -H "not found" $(TILE_LOGS)/1_synth.log; then \
	  echo "the constraints name an object that the netlist lacks"; exit 1; \
	fi
	$(TILE_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) RUN_LOG_NAME_STEM=3_report_timing
	$(TILE_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_congestion.tcl) RUN_LOG_NAME_STEM=3_report_congestion
	$(TILE_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def \
	  ODB_FILE=$(TILE_RESULTS)/3_place.odb DEF_FILE=$(TILE_PLACED)
	$(TILE_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
	  ODB_FILE=$(TILE_RESULTS)/2_1_floorplan.odb DEF_FILE=$(TILE_RESULTS)/2_1_floorplan.def
	$(PYTHON) flow/common/cell_report.py --platform $(FLOW_HOME)/platforms/asap7 \
	  $(TILE_PLACED) | tee $(TILE_REPORTS)/place_cells.txt

tile-images: $(TILE_PLACED)
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) run RUN_SCRIPT=$(abspath flow/common/save_images.tcl) RUN_LOG_NAME_STEM=3_images \
	  OPENROAD_EXE=$(IMAGE_EXE) IMAGE_DEF=$(TILE_PLACED) IMAGE_FOLDER=$(TILE_REPORTS)/images

# clock tree, then setup and hold repair against the built tree
tile-cts: $(TILE_CTS)

$(TILE_CTS): $(TILE_PLACED) flow/lsc_tile/route.mk $(addprefix flow/common/,clock_tree.tcl repair_after_tree.tcl)
	$(TILE_LATE_FLOW) do-cts
	$(TILE_REPORT) RUN_LOG_NAME_STEM=4_report REPORT_STAGE=4_cts REPORT_PARASITICS=placement

# Global routing is judged on its own (overflow, timing) before the detailed
# route starts.
tile-global-route: $(TILE_GLOBAL_ROUTE)

$(TILE_GLOBAL_ROUTE): $(TILE_CTS)
	$(TILE_LATE_FLOW) do-5_1_grt
	$(TILE_REPORT) RUN_LOG_NAME_STEM=5_1_report REPORT_STAGE=5_1_grt REPORT_PARASITICS=global_routing

tile-route: $(TILE_ROUTED)

$(TILE_ROUTED): $(TILE_GLOBAL_ROUTE)
	$(TILE_LATE_FLOW) NUM_CORES=$(TILE_ROUTE_THREADS) do-5_2_route
	$(TILE_LATE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and GDS, with the timing on extracted wires
tile-final: $(TILE_FINAL)/lsc_tile.def $(TILE_FINAL)/lsc_tile.gds $(TILE_FINAL)/lsc_tile.v

$(TILE_RESULTS)/6_final.def: $(TILE_ROUTED)
	$(TILE_LATE_FLOW) do-finish
	$(TILE_LATE_FLOW) do-gds
	$(TILE_REPORT) RUN_LOG_NAME_STEM=6_report_timing REPORT_STAGE=6_final REPORT_PARASITICS=spef

$(TILE_FINAL)/lsc_tile.def: $(TILE_RESULTS)/6_final.def
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $@

$(TILE_FINAL)/lsc_tile.gds $(TILE_FINAL)/lsc_tile.v: $(TILE_RESULTS)/6_final.def
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final$(suffix $@) $@

# Views for the top, one corner a session: with several corners loaded, every
# view would take the slow corner's clock to output.
tile-views: $(TILE_RESULTS)/6_final.def flow/lsc_tile/views.tcl
	for corner in slow fast typical; do \
	  $(TILE_LATE_FLOW) run RUN_SCRIPT=$(abspath flow/lsc_tile/views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
	    CORNERS=$$corner VIEW_STAGE=6_final VIEW_FOLDER=$(abspath $(TILE_VIEWS)) || exit 1; \
	done

tile-routed-image: $(TILE_FINAL)/lsc_tile.def
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) run RUN_SCRIPT=$(abspath flow/common/save_routed_image.tcl) RUN_LOG_NAME_STEM=6_image \
	  OPENROAD_EXE=$(IMAGE_EXE) IMAGE_DEF=$(abspath $(TILE_FINAL))/lsc_tile.def IMAGE_FILE=$(abspath $(TILE_BUILD))/images/routed.png

# whole sign-off of the tile; it takes half an hour and most of the memory
tile-signoff: $(TILE_FINAL)/lsc_tile.def $(TILE_FINAL)/lsc_tile.gds
	@mkdir -p build/signoff
	@$(call signoff_pass,signoff/lsc_tile.toml,$(TILE_SIGNOFF))

# A stage whose settings or scripts changed is run again from its start, for
# example make tile-clean-route tile-route.
tile-clean-%:
	$(TILE_LATE_FLOW) clean_$*

tile-check-floorplan: $(TILE_PLACED)
	$(PYTHON) scripts/check_floorplan.py --config flow/lsc_tile/config.mk \
	  --platform $(FLOW_HOME)/platforms/asap7 \
	  --floorplan $(TILE_RESULTS)/2_1_floorplan.def --placed $(TILE_PLACED) \
	  --chains $(TILE_RESULTS)/scan_chains.tsv

# The check must reject a floorplan that breaks its rules, item by item and
# not by a crash.
tile-check-floorplan-bad:
	@output=$$($(PYTHON) scripts/check_floorplan.py --config tests/cases/floorplan_bad/config.mk \
	  --platform $(FLOW_HOME)/platforms/asap7 \
	  --floorplan tests/cases/floorplan_bad/floorplan.def --placed tests/cases/floorplan_bad/placed.def \
	  --chains tests/cases/floorplan_bad/scan_chains.tsv); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^floorplan check: FAIL ([0-9]*)$$'; then \
	  echo "the bad floorplan is rejected, as it must be"; \
	else \
	  echo "the bad floorplan was not rejected"; exit 1; \
	fi

tile-equivalence: $(TILE_NETLIST)
	@echo "equivalence of $(TILE_NETLIST) with the RTL"
	@$(call equivalence,lsc_tile,$(TILE_FILE_LIST),$(abspath $(TILE_NETLIST)),$(abspath $(TILE_SYNTH))/stages,$(realpath $(dir $(TILE_BUILD)))/$(notdir $(TILE_BUILD))/equivalence,$(THREADS))

# top

include revision.mk
-include flow/cuphea_lsc/rules.mk
include ci.mk
include scan.mk
include netsim.mk
include signoff.mk
include flat.mk
include handoff.mk
include bist_race.mk
