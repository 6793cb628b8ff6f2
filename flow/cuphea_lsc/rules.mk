TOP_FILE_LIST ?= rtl/top/files.f
TOP_BUILD ?= build/cuphea_lsc
TOP_SOURCES = $(shell sed -e 's|//.*||' -e 's|^\s*#.*||' -e '/^\s*+/d' $(TOP_FILE_LIST) 2>/dev/null)
TOP_CONSTRAINTS = $(wildcard constraints/cuphea_lsc/*.sdc)
TOP_FLOW_SCRIPTS = flow/cuphea_lsc/config.mk $(wildcard flow/cuphea_lsc/*.tcl)

# views of the hardened tile, written by the tile's flow
TILE_VIEWS ?= build/lsc_tile/views
TOP_TILE_VIEWS = $(TILE_VIEWS)/lsc_tile.lef $(TILE_VIEWS)/lsc_tile_slow.lib $(TILE_VIEWS)/lsc_tile_fast.lib
TOP_TABLE_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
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

.PHONY: top-synth top-floorplan top-place top-place-timing top-check-floorplan \
  top-check-floorplan-bad top-bumps top-clean-%

# the tiles enter synthesis as cells of their slow view, the tables as macros
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_FILE_LIST) $(TOP_SOURCES) $(TOP_CONSTRAINTS) $(TOP_TILE_VIEWS) tools/synth.tcl
	$(call synthesize,cuphea_lsc,$(TOP_FILE_LIST),constraints/cuphea_lsc/flow.sdc,$(TOP_SYNTH),$(THREADS),rst_n hresetn,lsc_tile,$(abspath $(TILE_VIEWS))/lsc_tile_slow.lib $(TOP_TABLE_LIB))

# A new netlist or new constraints start the flow again from its database of
# the netlist, which the -o files would otherwise keep as it was.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_CONSTRAINTS)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.*
	cp $(TOP_NETLIST) $@
	echo "source $(abspath constraints/cuphea_lsc/flow.sdc)" > $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_CONSTRAINTS) $(TOP_FLOW_SCRIPTS) $(TOP_TILE_VIEWS)
	$(TOP_FLOW) floorplan

top-place: $(TOP_PLACED) top-place-timing

# placement, then the flow's own setup and hold repair on it
$(TOP_PLACED): $(TOP_RESULTS)/1_2_yosys.v $(TOP_CONSTRAINTS) $(TOP_FLOW_SCRIPTS) $(TOP_TILE_VIEWS)
	$(TOP_FLOW) place place_repair_timing
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	  ODB_FILE=$(TOP_RESULTS)/3_6_place_repair_timing.odb DEF_FILE=$@

# timing at placement, slow corner, functional mode, before and after repair
top-place-timing: $(TOP_PLACED)
	for stage in 3_place 3_6_place_repair_timing; do \
	  $(TOP_FLOW) run CORNERS=slow RUN_SCRIPT=$(abspath flow/cuphea_lsc/place_timing.tcl) \
	    TIMING_ODB=$(TOP_RESULTS)/$$stage.odb TIMING_SDC=$(abspath constraints/cuphea_lsc/func.sdc) \
	    PATH_COUNT=60 RUN_LOG_NAME_STEM=timing_$$stage > $(TOP_REPORTS)/timing_$$stage.log || exit 1; \
	  echo "$$stage:"; sed -n '/^tns/,/^$$/p' $(TOP_REPORTS)/timing_$$stage.log | head -24; \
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
