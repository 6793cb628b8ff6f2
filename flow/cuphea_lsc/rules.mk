TOP_FILE_LIST ?= rtl/top/files.f
TOP_BUILD ?= build/cuphea_lsc
TOP_SOURCES = $(shell sed -e 's|//.*||' -e 's|^\s*#.*||' -e '/^\s*+/d' $(TOP_FILE_LIST) 2>/dev/null)
TOP_CONSTRAINTS = $(wildcard constraints/cuphea_lsc/*.sdc)
TOP_FLOW_SCRIPTS = $(addprefix flow/cuphea_lsc/,config.mk geometry.tcl floorplan.tcl pins.tcl pdn.tcl lane_buffers.tcl post_global_place.tcl scan_stitch.tcl) \
  $(addprefix flow/common/,scan_swap.tcl scan_links.tcl)

# views of the hardened tile, written by the tile's flow
TILE_VIEWS ?= build/lsc_tile/views
TOP_TILE_VIEWS = $(TILE_VIEWS)/lsc_tile.lef $(TILE_VIEWS)/lsc_tile_slow.lib $(TILE_VIEWS)/lsc_tile_fast.lib
TOP_TABLE_LEF = $(TOP_BUILD)/macros/fakeregfile_128x64.lef
TOP_TABLE_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/cuphea_lsc.v
TOP_WORK = $(abspath $(TOP_BUILD))
TOP_RESULTS = $(TOP_WORK)/results/asap7/cuphea_lsc/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/cuphea_lsc/base
TOP_PLACED = $(TOP_RESULTS)/3_6_place_repair_timing.def

# The flow starts from the synthesized netlist as it stands. Both -o files
# keep make from running its own synthesis.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/cuphea_lsc/config.mk) \
  WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) \
  TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# table abstract with room in front of its pins, see config.mk
$(TOP_TABLE_LEF): $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef flow/cuphea_lsc/table_lef.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/cuphea_lsc/table_lef.py --clearance 0.3 $< $@

.PHONY: top-synth top-floorplan top-place top-place-timing top-check-floorplan \
  top-check-floorplan-bad top-bumps top-clean-%

# the tiles enter synthesis as cells of their slow view, the tables as macros
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_FILE_LIST) $(TOP_SOURCES) $(TOP_CONSTRAINTS) $(TOP_TILE_VIEWS) tools/synth.tcl | $(TOP_TABLE_LEF)
	$(call synthesize,cuphea_lsc,$(TOP_FILE_LIST),constraints/cuphea_lsc/flow.sdc,$(TOP_SYNTH),$(THREADS),rst_n hresetn,lsc_tile,$(abspath $(TILE_VIEWS))/lsc_tile_slow.lib $(TOP_TABLE_LIB))

# A new netlist or new constraints start the flow again from its database of
# the netlist, which the -o files would otherwise keep as it was.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_CONSTRAINTS) $(TOP_TABLE_LEF)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.*
	cp $(TOP_NETLIST) $@
	echo "source $(abspath constraints/cuphea_lsc/flow.sdc)" > $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_CONSTRAINTS) $(TOP_FLOW_SCRIPTS) $(TOP_TILE_VIEWS) $(TOP_TABLE_LEF)
	$(TOP_FLOW) floorplan

top-place: $(TOP_PLACED) top-place-timing

# placement, then the flow's own setup and hold repair on it
$(TOP_PLACED): $(TOP_RESULTS)/1_2_yosys.v $(TOP_CONSTRAINTS) $(TOP_FLOW_SCRIPTS) $(TOP_TILE_VIEWS) $(TOP_TABLE_LEF)
	$(TOP_FLOW) place place_repair_timing
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	  ODB_FILE=$(TOP_RESULTS)/3_6_place_repair_timing.odb DEF_FILE=$@

# timing at placement, slow corner: func before and after repair, then the
# other modes after it
top-place-timing: $(TOP_PLACED)
	for run in 3_place:func 3_6_place_repair_timing:func 3_6_place_repair_timing:bist 3_6_place_repair_timing:shift; do \
	  stage=$${run%:*}; mode=$${run#*:}; log=$(TOP_REPORTS)/timing_$${stage}_$$mode.log; \
	  $(TOP_FLOW) run CORNERS=slow RUN_SCRIPT=$(abspath flow/cuphea_lsc/place_timing.tcl) \
	    TIMING_ODB=$(TOP_RESULTS)/$$stage.odb TIMING_SDC=$(abspath constraints/cuphea_lsc/$$mode.sdc) \
	    PATH_COUNT=60 RUN_LOG_NAME_STEM=timing_$${stage}_$$mode > $$log || exit 1; \
	  echo "$$stage, $$mode:"; sed -n '/^tns/,/^$$/p' $$log | head -12; grep '^worst path' $$log; \
	done

# A stage whose scripts changed is run again from its start, for example
# make top-clean-place top-place.
top-clean-%:
	$(TOP_FLOW) clean_$*

top-check-floorplan: $(TOP_PLACED)
	$(PYTHON) scripts/check_top_floorplan.py --config flow/cuphea_lsc/config.mk --def $(TOP_PLACED) \
	  --lef $(TILE_VIEWS)/lsc_tile.lef $(TOP_TABLE_LEF)

# The check must reject a floorplan that breaks its rules, item by item and
# not by a crash.
top-check-floorplan-bad:
	@output=$$($(PYTHON) scripts/check_top_floorplan.py --config tests/cases/top_floorplan_bad/config.mk \
	  --def tests/cases/top_floorplan_bad/placed.def --lef tests/cases/top_floorplan_bad/macros.lef); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^top floorplan check: FAIL ([0-9]*)$$'; then \
	  echo "the bad floorplan is rejected, as it must be"; \
	else \
	  echo "the bad floorplan was not rejected"; exit 1; \
	fi

# Feed points of the bumps for the drop analysis, from the grid as built.
# The list is kept with the flow and must be written again when the die
# changes.
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/cuphea_lsc/bumps.tcl) \
	  ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb BUMP_SOURCES=$(abspath flow/cuphea_lsc/bump_sources.toml)

# Stages from the clock tree on read route.mk, which includes config.mk. The
# last DESIGN_CONFIG and NUM_CORES on a make command line win.
TOP_LATE_FLOW = $(TOP_FLOW) DESIGN_CONFIG=$(abspath flow/cuphea_lsc/route.mk)
TOP_CTS = $(TOP_RESULTS)/4_cts.odb
TOP_GLOBAL_ROUTE = $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTED = $(TOP_RESULTS)/5_route.odb
TOP_FINAL = $(TOP_BUILD)/final

# $(call top_report,STAGE,PARASITICS): timing of each mode at both corners,
# and the clock arrivals
top_report = for mode in func bist shift; do \
    $(TOP_LATE_FLOW) run RUN_SCRIPT=$(abspath flow/cuphea_lsc/report_stage.tcl) RUN_LOG_NAME_STEM=$(1)_report_$$mode \
      REPORT_STAGE=$(1) REPORT_MODE=$$mode REPORT_PARASITICS=$(2) PROJECT_SDC_DIR=$(abspath constraints/cuphea_lsc) \
      | grep '^$(1)' || exit 1; \
  done

# $(call top_shift_repair,FROM,TO,PARASITICS): repair under the shift
# constraints, from one database of a stage to the next
top_shift_repair = $(TOP_LATE_FLOW) run RUN_SCRIPT=$(abspath flow/cuphea_lsc/shift_repair.tcl) \
  RUN_LOG_NAME_STEM=$(2)_shift SHIFT_FROM=$(1) SHIFT_TO=$(2) SHIFT_PARASITICS=$(3) \
  PROJECT_SDC_DIR=$(abspath constraints/cuphea_lsc) | grep '^shift'

.PHONY: top-cts top-global-route top-route top-final top-report-%

# own trunk and tree, then setup and hold repair against the built tree
top-cts: $(TOP_CTS)

$(TOP_CTS): $(TOP_PLACED) flow/cuphea_lsc/route.mk \
  $(addprefix flow/cuphea_lsc/,clock_trunk.tcl clock_tree.tcl repair_after_tree.tcl shift_repair.tcl shift_exceptions.tcl)
	$(TOP_LATE_FLOW) do-4_1_cts
	$(call top_shift_repair,4_1_cts,4_cts,placement)
	$(call top_report,4_cts,placement)

# Global routing is judged on its own (overflow, timing) before the detailed
# route starts.
top-global-route: $(TOP_GLOBAL_ROUTE)

$(TOP_GLOBAL_ROUTE): $(TOP_CTS)
	$(TOP_LATE_FLOW) do-5_1_grt
	mv $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_1_grt.odb
	$(call top_shift_repair,5_1_1_grt,5_1_grt,global_routing)
	$(call top_report,5_1_grt,global_routing)

top-route: $(TOP_ROUTED)

# $(call top_route_eco,FROM,TO,MODE): repair on extracted wires, from one
# database of the routed stage to the next
top_route_eco = $(TOP_LATE_FLOW) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(abspath flow/cuphea_lsc/route_eco.tcl) \
  RUN_LOG_NAME_STEM=$(2)_eco ECO_FROM=$(1) ECO_TO=$(2) ECO_MODE=$(3) \
  PROJECT_SDC_DIR=$(abspath constraints/cuphea_lsc) | grep '^route eco'

# The repairs on extracted wires go between the router's database and the
# fill. The lane inputs' hold and setup leave each other a few picoseconds,
# and the buffers of one func round move when their nets are routed again,
# so a second round finishes what the first left.
$(TOP_ROUTED): $(TOP_GLOBAL_ROUTE) $(addprefix flow/cuphea_lsc/,route.mk route_eco.tcl shift_exceptions.tcl)
	$(TOP_LATE_FLOW) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_1_route.odb
	$(call top_route_eco,5_2_1_route,5_2_2_route,func)
	$(call top_route_eco,5_2_2_route,5_2_3_route,func)
	$(call top_route_eco,5_2_3_route,5_2_route,shift)
	$(TOP_LATE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF and GDS, with the timing on extracted wires
top-final: $(TOP_FINAL)/cuphea_lsc.def $(TOP_FINAL)/cuphea_lsc.gds

$(TOP_RESULTS)/6_final.def: $(TOP_ROUTED) flow/cuphea_lsc/final_rc.tcl
	$(TOP_LATE_FLOW) do-finish
	$(TOP_LATE_FLOW) do-gds
	$(call top_report,6_final,spef)

$(TOP_FINAL)/cuphea_lsc.def $(TOP_FINAL)/cuphea_lsc.gds: $(TOP_RESULTS)/6_final.def
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final$(suffix $@) $@

# the reports of one stage again, for example make top-report-4_cts
top-report-%:
	$(call top_report,$*,$(if $(filter 4_cts,$*),placement,$(if $(filter 5_1_grt,$*),global_routing,spef)))

# picture of the routed top; the column is five times as tall as it is wide
.PHONY: top-routed-image
top-routed-image: $(TOP_FINAL)/cuphea_lsc.def
	QT_QPA_PLATFORM=offscreen $(TOP_LATE_FLOW) run RUN_SCRIPT=$(abspath flow/common/save_routed_image.tcl) \
	  RUN_LOG_NAME_STEM=6_image OPENROAD_EXE=$(IMAGE_EXE) IMAGE_DEF=$(abspath $(TOP_FINAL))/cuphea_lsc.def \
	  IMAGE_WIDTH=360 IMAGE_FILE=$(TOP_WORK)/images/routed.png
