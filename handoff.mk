# views of the tile and the top for chip integration

# Revision B's views go beside release 1.0's. Its top links against the
# tile's views of release 1.0, which its own hand-off neither writes nor
# reads back again.
HANDOFF_RELEASE = build/handoff
HANDOFF_BUILD = $(HANDOFF_RELEASE)$(REVISION_SUFFIX)
HANDOFF_WORK = $(HANDOFF_BUILD)/work
HANDOFF_THREADS ?= 2

# inputs: the final databases, layouts and chain files of both levels
HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TILE_ODB ?= $(HANDOFF_TILE_RESULTS)/6_final.odb
HANDOFF_TILE_FLOW_SDC ?= $(HANDOFF_TILE_RESULTS)/6_final.sdc
HANDOFF_TILE_GDS ?= $(TILE_FINAL)/lsc_tile.gds
HANDOFF_TILE_CHAINS ?= $(HANDOFF_TILE_RESULTS)/scan_chains.tsv
HANDOFF_TOP_RESULTS ?= $(abspath $(REVISION_TOP_RESULTS))
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS ?= $(REVISION_TOP_FINAL)/cuphea_lsc.gds
HANDOFF_TOP_CHAINS ?= $(HANDOFF_TOP_RESULTS)/scan_chains.tsv
HANDOFF_KEPT_CHAINS ?= runs/scan
HANDOFF_BUMP_SOURCES ?= flow/cuphea_lsc/bump_sources.toml
HANDOFF_BUMP_PITCH ?= 50
HANDOFF_BUMP_PAD ?= 16
HANDOFF_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_TABLE_LIB ?= $(TOP_TABLE_LIB)

HANDOFF_CORNERS = SS FF TT
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_cell_libs = $(foreach vt,RVT LVT SLVT, \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# each level's own views at a corner, and what its netlist links against
HANDOFF_TILE = $(HANDOFF_RELEASE)/lsc_tile
HANDOFF_TOP = $(HANDOFF_BUILD)/cuphea_lsc
handoff_tile_libs = $(strip $(call handoff_cell_libs,$(1)))
handoff_top_libs = $(strip $(call handoff_cell_libs,$(1)) $(HANDOFF_TILE)/lsc_tile_$(1).lib $(HANDOFF_TABLE_LIB))

# Pin sides of the specification: lanes west, requests and the table reads
# east, the rest south.
HANDOFF_TILE_SIDES = lane_*:west req_*:east *:south
HANDOFF_TOP_SIDES = lane_*:west l1_*:east pt_*:east *:south
# Tile signals route on M2 to M6, the top's up to M7 and its grid up to M9.
HANDOFF_TILE_LAYERS = M1 M2 M3 M4 M5 M6
HANDOFF_TOP_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_TILE_MODES = func shift
HANDOFF_TOP_MODES = func shift bist

HANDOFF_ENV = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_RULES=$(HANDOFF_RULES) \
  HANDOFF_LIBS_SS='$(call $(1)_libs,SS)' HANDOFF_LIBS_FF='$(call $(1)_libs,FF)' HANDOFF_LIBS_TT='$(call $(1)_libs,TT)'

# $(call handoff_session,LOG,ENVIRONMENT,SCRIPT): a router session whose log
# is kept and shown in part when it fails
handoff_session = $(2) $(PNR_SCRIPT) $(3) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-check-tile handoff-bad

handoff:
	rm -rf $(HANDOFF_BUILD) && mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); \
	$(if $(REVISION),,$(MAKE) --no-print-directory handoff-tile &&) $(MAKE) --no-print-directory handoff-top \
	  && $(MAKE) --no-print-directory handoff-check || exit 1; \
	echo "make handoff: views and read-back in $$(( $$(date +%s) - start )) s"

# tile

HANDOFF_TILE_WORK = $(HANDOFF_RELEASE)/work/lsc_tile
# views.tcl runs in the tile's flow with its results folder moved here, where
# the final database, its constraints and the extracted parasitics are linked.
HANDOFF_TILE_FLOW_RESULTS = $(abspath $(HANDOFF_TILE_WORK))/flow/results/asap7/lsc_tile/base

handoff-tile:
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_TILE_WORK)
	cp $(HANDOFF_TILE_GDS) $(HANDOFF_TILE)/lsc_tile.gds
	@$(call handoff_session,$(HANDOFF_TILE_WORK)/write.log,$(call HANDOFF_ENV,handoff_tile) \
	  HANDOFF_DESIGN=lsc_tile HANDOFF_ODB=$(HANDOFF_TILE_ODB) HANDOFF_FOLDER=$(HANDOFF_TILE) \
	  HANDOFF_PORTS=$(HANDOFF_TILE_WORK)/ports.tsv HANDOFF_SPEF_CORNERS='$(HANDOFF_CORNERS)',flow/common/handoff_write.tcl)
	@for mode in $(HANDOFF_TILE_MODES); do \
	  $(call handoff_session,$(HANDOFF_TILE_WORK)/sdc_$$mode.log,$(call HANDOFF_ENV,handoff_tile) \
	    HANDOFF_DESIGN=lsc_tile HANDOFF_ODB=$(HANDOFF_TILE_ODB) HANDOFF_MODE=$$mode HANDOFF_CORNERS='SS FF' \
	    HANDOFF_SPEF=$(HANDOFF_TILE)/lsc_tile_SS.spef HANDOFF_SDC_DIR=constraints/lsc_tile \
	    HANDOFF_OUTPUT=$(HANDOFF_TILE)/lsc_tile_$$mode.sdc,flow/common/handoff_sdc.tcl); \
	done
	mkdir -p $(HANDOFF_TILE_FLOW_RESULTS) $(HANDOFF_TILE_WORK)/views
	ln -sf $(abspath $(HANDOFF_TILE_ODB)) $(HANDOFF_TILE_FLOW_RESULTS)/6_final.odb
	ln -sf $(abspath $(HANDOFF_TILE_FLOW_SDC)) $(HANDOFF_TILE_FLOW_RESULTS)/6_final.sdc
	ln -sf $(abspath $(HANDOFF_TILE))/lsc_tile_SS.spef $(HANDOFF_TILE_FLOW_RESULTS)/6_final.spef
	@for corner in $(HANDOFF_CORNERS); do \
	  flow_corner=$$(case $$corner in SS) echo slow;; FF) echo fast;; *) echo typical;; esac); \
	  $(TILE_LATE_FLOW) NUM_CORES=$(HANDOFF_THREADS) WORK_HOME=$(abspath $(HANDOFF_TILE_WORK))/flow \
	    run RUN_SCRIPT=$(abspath flow/lsc_tile/views.tcl) RUN_LOG_NAME_STEM=6_views_$$flow_corner \
	    CORNERS=$$flow_corner VIEW_STAGE=6_final VIEW_FOLDER=$(abspath $(HANDOFF_TILE_WORK))/views \
	    > $(HANDOFF_TILE_WORK)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_TILE_WORK)/views_$$corner.log; exit 1; }; \
	  mv $(HANDOFF_TILE_WORK)/views/lsc_tile_$$flow_corner.lib $(HANDOFF_TILE)/lsc_tile_$$corner.lib; \
	done
	mv $(HANDOFF_TILE_WORK)/views/lsc_tile.lef $(HANDOFF_TILE)/lsc_tile.lef
	$(PYTHON) scripts/handoff_scan.py --level tile --design lsc_tile --chains $(HANDOFF_TILE_CHAINS) \
	  --kept $(HANDOFF_KEPT_CHAINS)/lsc_tile_scan_chains.tsv --netlist $(HANDOFF_TILE)/lsc_tile.v \
	  --output $(HANDOFF_TILE)/lsc_tile_scan.csv --order $(HANDOFF_TILE)/lsc_tile_scan_order.csv

# top

HANDOFF_TOP_WORK = $(HANDOFF_WORK)/cuphea_lsc

handoff-top:
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_TOP_WORK)
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP)/cuphea_lsc.gds
	@$(call handoff_session,$(HANDOFF_TOP_WORK)/write.log,$(call HANDOFF_ENV,handoff_top) \
	  HANDOFF_DESIGN=cuphea_lsc HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_FOLDER=$(HANDOFF_TOP) \
	  HANDOFF_PORTS=$(HANDOFF_TOP_WORK)/ports.tsv HANDOFF_SPEF_CORNERS='$(HANDOFF_CORNERS)',flow/common/handoff_write.tcl)
	@for mode in $(HANDOFF_TOP_MODES); do \
	  $(call handoff_session,$(HANDOFF_TOP_WORK)/sdc_$$mode.log,$(call HANDOFF_ENV,handoff_top) \
	    HANDOFF_DESIGN=cuphea_lsc HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_MODE=$$mode HANDOFF_CORNERS='SS FF' \
	    HANDOFF_SPEF=$(HANDOFF_TOP)/cuphea_lsc_SS.spef HANDOFF_SDC_DIR=constraints/cuphea_lsc \
	    HANDOFF_OUTPUT=$(HANDOFF_TOP)/cuphea_lsc_$$mode.sdc,flow/common/handoff_sdc.tcl); \
	done
	@$(call handoff_session,$(HANDOFF_TOP_WORK)/lef.log,HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DESIGN=cuphea_lsc HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_RAW_LEF=$(HANDOFF_TOP_WORK)/abstract.lef HANDOFF_LEF=$(HANDOFF_TOP)/cuphea_lsc.lef \
	  HANDOFF_BUMP_PITCH=$(HANDOFF_BUMP_PITCH) HANDOFF_BUMP_PAD=$(HANDOFF_BUMP_PAD) \
	  HANDOFF_BUMP_SOURCES=$(HANDOFF_BUMP_SOURCES),flow/cuphea_lsc/handoff_lef.tcl)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(HANDOFF_TOP_WORK)/model_$$corner.log,$(call HANDOFF_ENV,handoff_top) \
	    HANDOFF_DESIGN=cuphea_lsc HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_CORNER=$$corner \
	    HANDOFF_SPEF=$(HANDOFF_TOP)/cuphea_lsc_$$corner.spef HANDOFF_SDC=$(HANDOFF_TOP)/cuphea_lsc_func.sdc \
	    HANDOFF_WORK=$(HANDOFF_TOP_WORK) HANDOFF_OUTPUT=$(HANDOFF_TOP)/cuphea_lsc_$$corner.lib,flow/cuphea_lsc/handoff_model.tcl); \
	done
	$(PYTHON) scripts/handoff_scan.py --level top --design cuphea_lsc --chains $(HANDOFF_TOP_CHAINS) \
	  --kept $(HANDOFF_KEPT_CHAINS)/$(REVISION_TOP)_scan_chains.tsv --netlist $(HANDOFF_TOP)/cuphea_lsc.v \
	  --tile-chains $(HANDOFF_TILE_CHAINS) --tile-netlist $(HANDOFF_TILE)/lsc_tile.v \
	  --output $(HANDOFF_TOP)/cuphea_lsc_scan.csv --order $(HANDOFF_TOP)/cuphea_lsc_scan_order.csv
	$(PYTHON) scripts/handoff_bist.py --interface doc/interface.rst --rtl $(REVISION_RTL)/top --ports $(HANDOFF_TOP_WORK)/ports.tsv \
	  --output $(HANDOFF_TOP)/cuphea_lsc_bist.txt

# read-back

HANDOFF_TABLE_LEF ?= $(TOP_TABLE_LEF)
HANDOFF_CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_READBACK = $(PYTHON) scripts/handoff_readback.py --router '$(PNR_SCRIPT)' --script flow/common/handoff_read.tcl \
  --threads $(HANDOFF_THREADS) --tech-lef $(HANDOFF_TECH_LEF) --corners $(HANDOFF_CORNERS)

# $(call handoff_ports,SIDE,CHECK,CORNER,LIBS[,MODEL]): the port figures of one side
handoff_ports = $(call handoff_session,$(HANDOFF_TOP_WORK)/ports_$(1)_$(2).log,HANDOFF_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_DESIGN=cuphea_lsc HANDOFF_SIDE=$(1) HANDOFF_CHECK=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIBS='$(4)' \
  HANDOFF_MODEL=$(5) HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP)/cuphea_lsc_$(3).spef \
  HANDOFF_SDC=$(HANDOFF_TOP)/cuphea_lsc_func.sdc HANDOFF_PORTS=$(HANDOFF_TOP_WORK)/ports.tsv \
  HANDOFF_TABLE=fakeregfile_128x64 HANDOFF_WORK=$(HANDOFF_TOP_WORK),flow/cuphea_lsc/handoff_ports.tcl)

handoff-check-tile:
	$(HANDOFF_READBACK) --design lsc_tile --folder $(HANDOFF_TILE) --work $(HANDOFF_TILE_WORK)/read \
	  --ports $(HANDOFF_TILE_WORK)/ports.tsv --cell-lefs '$(HANDOFF_CELL_LEFS)' \
	  --sides '$(HANDOFF_TILE_SIDES)' --supply-layers M6 --obstruction-layers '$(HANDOFF_TILE_LAYERS)' --modes $(HANDOFF_TILE_MODES) \
	  $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) '$(call handoff_tile_libs,$(corner))') \
	  --table $(HANDOFF_TILE_WORK)/readback.tsv

handoff-check: $(if $(REVISION),,handoff-check-tile)
	$(HANDOFF_READBACK) --design cuphea_lsc --folder $(HANDOFF_TOP) --work $(HANDOFF_TOP_WORK)/read \
	  --ports $(HANDOFF_TOP_WORK)/ports.tsv --cell-lefs '$(HANDOFF_CELL_LEFS) $(HANDOFF_TILE)/lsc_tile.lef $(HANDOFF_TABLE_LEF)' \
	  --sides '$(HANDOFF_TOP_SIDES)' --supply-layers 'M8 M9' --obstruction-layers '$(HANDOFF_TOP_LAYERS)' --modes $(HANDOFF_TOP_MODES) \
	  $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) '$(call handoff_top_libs,$(corner))') \
	  --table $(HANDOFF_TOP_WORK)/readback.tsv
	@$(call handoff_ports,routed,setup,SS,$(call handoff_top_libs,SS))
	@$(call handoff_ports,model,setup,SS,$(call handoff_tile_libs,SS),$(HANDOFF_TOP)/cuphea_lsc_SS.lib)
	@$(call handoff_ports,routed,hold,FF,$(call handoff_top_libs,FF))
	@$(call handoff_ports,model,hold,FF,$(call handoff_tile_libs,FF),$(HANDOFF_TOP)/cuphea_lsc_FF.lib)
	$(PYTHON) scripts/handoff_ports.py --work $(HANDOFF_TOP_WORK) --output $(HANDOFF_BUILD)/cuphea_lsc_ports.txt
	$(PYTHON) scripts/handoff_notes.py --build $(HANDOFF_BUILD) --output $(HANDOFF_BUILD)/notes.txt \
	  --level lsc_tile $(HANDOFF_TILE) $(HANDOFF_TILE_WORK) --level cuphea_lsc $(HANDOFF_TOP) $(HANDOFF_TOP_WORK) \
	  --ports-table $(HANDOFF_BUILD)/cuphea_lsc_ports.txt

# bad inputs

HANDOFF_BAD = build/handoff-bad
HANDOFF_BAD_TOP = $(HANDOFF_BAD)/cuphea_lsc
# views that the broken copies below must fail, and no other
HANDOFF_BAD_VIEWS = lef netlist_pg liberty_SS timing_func_SS timing_func_FF timing_shift_FF timing_bist_FF timing_func_TT gds

# Each check must reject a broken copy of a good view, by its own message and
# not by a crash. The read-back gets a pin left out of the abstract, a port
# renamed in the netlist with supplies, a Liberty view cut short, a reference
# register that the netlist lacks in the func constraints, FF parasitics cut
# after 20,000 nets and a renamed top cell in the GDS, and then an abstract
# that leaves M7 open. The abstract's writer gets a feed point off the pins,
# the scan description a renamed flop, the BIST description a wrong TAP code
# and the comparison a port group without figures. It needs make handoff
# first.
handoff-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD_TOP)
	for file in $(HANDOFF_TOP)/*; do ln -s $(abspath $$file) $(HANDOFF_BAD_TOP)/; done
	rm -f $(addprefix $(HANDOFF_BAD_TOP)/cuphea_lsc,.lef _pg.v _SS.lib _func.sdc _FF.spef .gds)
	awk '/^  PIN lane_valid\[3\]$$/ { skip = 1 } !skip { print } /^  END lane_valid\[3\]$$/ { skip = 0 }' \
	  $(HANDOFF_TOP)/cuphea_lsc.lef > $(HANDOFF_BAD_TOP)/cuphea_lsc.lef
	sed 's/\([^.]\)\brst_n\b/\1rst_x/g' $(HANDOFF_TOP)/cuphea_lsc_pg.v > $(HANDOFF_BAD_TOP)/cuphea_lsc_pg.v
	head -c 5000000 $(HANDOFF_TOP)/cuphea_lsc_SS.lib > $(HANDOFF_BAD_TOP)/cuphea_lsc_SS.lib
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing\/CLK}]/' \
	  $(HANDOFF_TOP)/cuphea_lsc_func.sdc > $(HANDOFF_BAD_TOP)/cuphea_lsc_func.sdc
	awk '/^\*D_NET/ { nets++ } nets > 20000 { exit } { print }' $(HANDOFF_TOP)/cuphea_lsc_FF.spef \
	  > $(HANDOFF_BAD_TOP)/cuphea_lsc_FF.spef
	$(PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(HANDOFF_TOP)/cuphea_lsc.gds'); \
	  layout.top_cell().name = 'cuphea_lsc_renamed'; layout.write('$(HANDOFF_BAD_TOP)/cuphea_lsc.gds')"
	@output=$$($(HANDOFF_READBACK) --design cuphea_lsc --folder $(HANDOFF_BAD_TOP) --work $(HANDOFF_BAD)/read \
	  --ports $(HANDOFF_TOP_WORK)/ports.tsv --cell-lefs '$(HANDOFF_CELL_LEFS) $(HANDOFF_TILE)/lsc_tile.lef $(HANDOFF_TABLE_LEF)' \
	  --sides '$(HANDOFF_TOP_SIDES)' --supply-layers 'M8 M9' --obstruction-layers '$(HANDOFF_TOP_LAYERS)' --modes $(HANDOFF_TOP_MODES) \
	  $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) '$(call handoff_top_libs,$(corner))') \
	  --table $(HANDOFF_BAD)/readback.tsv); \
	status=$$?; echo "$$output"; \
	failed=$$(awk -F '\t' '$$2 != "pass" { print $$1 }' $(HANDOFF_BAD)/readback.tsv | sort | xargs); \
	expected=$$(echo $(HANDOFF_BAD_VIEWS) | tr ' ' '\n' | sort | xargs); \
	if [ $$status -eq 1 ] && [ "$$failed" = "$$expected" ] \
	  && echo "$$output" | grep -q '^handoff read-back, cuphea_lsc: FAIL ($(words $(HANDOFF_BAD_VIEWS)) of '; then \
	  echo "the broken views fail their read-back, and only they, as they must"; \
	else \
	  echo "the broken views were not rejected as expected (exit $$status, failed: $$failed)"; exit 1; \
	fi
	awk '/^    LAYER M7 ;$$/ { getline; next } { print }' $(HANDOFF_TOP)/cuphea_lsc.lef > $(HANDOFF_BAD)/open_m7.lef
	@HANDOFF_VIEW=lef HANDOFF_DESIGN=cuphea_lsc HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_PORTS=$(HANDOFF_TOP_WORK)/ports.tsv \
	  HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_BAD)/open_m7.lef HANDOFF_SIDES='$(HANDOFF_TOP_SIDES)' \
	  HANDOFF_SUPPLY_LAYERS='M8 M9' HANDOFF_OBS_LAYERS='$(HANDOFF_TOP_LAYERS)' \
	  $(PNR_SCRIPT) flow/common/handoff_read.tcl > $(HANDOFF_BAD)/open_m7.log 2>&1; status=$$?; tail -1 $(HANDOFF_BAD)/open_m7.log; \
	if [ $$status -ne 0 ] && grep -q 'the abstract has no obstruction on M7$$' $(HANDOFF_BAD)/open_m7.log; then \
	  echo "an abstract that leaves M7 open is rejected, as it must be"; \
	else \
	  echo "an abstract that leaves M7 open was not rejected (exit $$status)"; exit 1; \
	fi
	sed '0,/\["M9", 30.000, 19.667\]/s//["M9", 34.000, 19.667]/' $(HANDOFF_BUMP_SOURCES) > $(HANDOFF_BAD)/bump_sources.toml
	@HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DESIGN=cuphea_lsc HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_RAW_LEF=$(HANDOFF_BAD)/abstract.lef \
	  HANDOFF_LEF=$(HANDOFF_BAD)/cuphea_lsc.lef HANDOFF_BUMP_PITCH=$(HANDOFF_BUMP_PITCH) HANDOFF_BUMP_PAD=$(HANDOFF_BUMP_PAD) \
	  HANDOFF_BUMP_SOURCES=$(HANDOFF_BAD)/bump_sources.toml $(PNR_SCRIPT) flow/cuphea_lsc/handoff_lef.tcl \
	  > $(HANDOFF_BAD)/lef.log 2>&1; status=$$?; tail -1 $(HANDOFF_BAD)/lef.log; \
	if [ $$status -ne 0 ] && grep -q 'the VDD feed point M9 (34.000, 19.667) lies on no pin of the abstract' $(HANDOFF_BAD)/lef.log \
	  && [ ! -e $(HANDOFF_BAD)/cuphea_lsc.lef ]; then \
	  echo "a feed point off the pins stops the abstract, as it must"; \
	else \
	  echo "a feed point off the pins did not stop the abstract (exit $$status)"; exit 1; \
	fi
	awk -F '\t' 'BEGIN { OFS = "\t" } NR == 2 { $$3 = $$3 "_renamed" } { print }' $(HANDOFF_TOP_CHAINS) > $(HANDOFF_BAD)/scan_chains.tsv
	@output=$$($(PYTHON) scripts/handoff_scan.py --level top --design cuphea_lsc --chains $(HANDOFF_BAD)/scan_chains.tsv \
	  --kept $(HANDOFF_KEPT_CHAINS)/cuphea_lsc_scan_chains.tsv --netlist $(HANDOFF_TOP)/cuphea_lsc.v \
	  --tile-chains $(HANDOFF_TILE_CHAINS) --tile-netlist $(HANDOFF_TILE)/lsc_tile.v \
	  --output $(HANDOFF_BAD)/scan.csv --order $(HANDOFF_BAD)/scan_order.csv); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q "^handoff scan: FAIL (chain 0 of .* names .*_renamed, which the netlist lacks)$$"; then \
	  echo "a chain file that names a missing flop is rejected, as it must be"; \
	else \
	  echo "a chain file that names a missing flop was not rejected (exit $$status)"; exit 1; \
	fi
	sed 's/^     - 0010$$/     - 0110/' doc/interface.rst > $(HANDOFF_BAD)/interface.rst
	@output=$$($(PYTHON) scripts/handoff_bist.py --interface $(HANDOFF_BAD)/interface.rst --rtl $(REVISION_RTL)/top \
	  --output $(HANDOFF_BAD)/bist.txt); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q "^handoff bist: FAIL (TAP instruction BIST: the RTL gives code 0010 and length 12, the interface manual 0110 and 12)$$"; then \
	  echo "a TAP code that the manual gives otherwise is rejected, as it must be"; \
	else \
	  echo "a TAP code that the manual gives otherwise was not rejected (exit $$status)"; exit 1; \
	fi
	mkdir -p $(HANDOFF_BAD)/ports
	cp $(HANDOFF_TOP_WORK)/ports_*_setup.tsv $(HANDOFF_TOP_WORK)/ports_routed_hold.tsv $(HANDOFF_BAD)/ports/
	grep -v '^tap' $(HANDOFF_TOP_WORK)/ports_model_hold.tsv > $(HANDOFF_BAD)/ports/ports_model_hold.tsv
	@output=$$($(PYTHON) scripts/handoff_ports.py --work $(HANDOFF_BAD)/ports --output $(HANDOFF_BAD)/ports.txt); \
	status=$$?; echo "$$output" | tail -1; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q "^handoff ports: FAIL (no figure for TAP in hold, TAP out hold)$$"; then \
	  echo "a port group without figures fails the comparison, as it must"; \
	else \
	  echo "a port group without figures did not fail the comparison (exit $$status)"; exit 1; \
	fi
