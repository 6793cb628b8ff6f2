# Not included by the Makefile, whose top is revision D. Revision B's ECO
# builds with this file at commit 7cc546a.

# revision B: the released RTL and bench with the revision's patches, and
# the ECO of the routed release 1.0 top

REVB_SOURCES = build/revb/src
REVB_PATCHES = eco/revb/rtl.patch $(wildcard eco/revb/bench.patch)
REVB_STAMP = $(REVB_SOURCES)/patched

.PHONY: revb-sources

# The released files are copied and patched, never edited in place, so that
# make still rebuilds release 1.0 from rtl/ and tb/.
revb-sources: $(REVB_STAMP)

$(REVB_STAMP): $(REVB_PATCHES) $(TOP_SOURCES) $(TILE_SOURCES) $(TOP_FILE_LIST) tb/lsc_tb.sv
	rm -rf $(REVB_SOURCES) && mkdir -p $(REVB_SOURCES)
	cp -r rtl tb $(REVB_SOURCES)/
	for file in $(REVB_PATCHES); do \
	  patch -d $(REVB_SOURCES) -p1 --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	sed -e 's|^rtl/|$(REVB_SOURCES)/rtl/|' $(TOP_FILE_LIST) > $(REVB_SOURCES)/rtl/top/files.f
	touch $@

# synthesis of the patched top, with the settings of release 1.0; its netlist
# is what the ECO's result must equal
REVB_BUILD = build/cuphea_lsc_revb
REVB_SYNTH = $(REVB_BUILD)/synth
REVB_NETLIST = $(REVB_SYNTH)/cuphea_lsc.v
REVB_FILE_LIST = $(REVB_SOURCES)/rtl/top/files.f

.PHONY: revb-synth

revb-synth: $(REVB_NETLIST)

$(REVB_NETLIST): $(REVB_STAMP) $(TOP_CONSTRAINTS) $(TOP_TILE_VIEWS) tools/synth.tcl | $(TOP_TABLE_LEF)
	$(call synthesize,cuphea_lsc,$(REVB_FILE_LIST),constraints/cuphea_lsc/flow.sdc,$(REVB_SYNTH),$(THREADS),rst_n hresetn,lsc_tile,$(abspath $(TILE_VIEWS))/lsc_tile_slow.lib $(TOP_TABLE_LIB))

# ECO on the routed top of release 1.0, then the top's own repair rounds on
# extracted wires, fill and the final database, in a work folder of its own
REVB_WORK = $(abspath $(REVB_BUILD))
REVB_RESULTS = $(REVB_WORK)/results/asap7/cuphea_lsc/base
REVB_FINAL = $(REVB_BUILD)/final
REVB_FLOW = $(TOP_LATE_FLOW) WORK_HOME=$(REVB_WORK)
REVB_ECO = $(REVB_RESULTS)/5_2_1_route.odb
REVB_ROUTED = $(REVB_RESULTS)/5_route.odb

# $(call eco_route_round,FLOW,WORK,FROM,TO,MODE): the top's repair stage on
# the work folder of an ECO
eco_route_round = $(1) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(abspath flow/cuphea_lsc/route_eco.tcl) \
  RUN_LOG_NAME_STEM=$(4)_eco ECO_FROM=$(3) ECO_TO=$(4) ECO_MODE=$(5) \
  PROJECT_SDC_DIR=$(abspath constraints/cuphea_lsc) > $(2)/$(4)_eco.log 2>&1 \
  || { tail -20 $(2)/$(4)_eco.log; exit 1; }; grep '^route eco' $(2)/$(4)_eco.log
revb_route_eco = $(call eco_route_round,$(REVB_FLOW),$(REVB_WORK),$(1),$(2),$(3))

.PHONY: revb-eco revb-route revb-final

revb-eco: $(REVB_ECO)

ECO_SCRIPTS = $(addprefix flow/cuphea_lsc/,eco_start.tcl eco_place.tcl eco_finish.tcl)

$(REVB_ECO): $(TOP_ROUTED) flow/cuphea_lsc_revb/eco.tcl $(ECO_SCRIPTS)
	rm -rf $(REVB_WORK)/results $(REVB_WORK)/logs $(REVB_WORK)/reports $(REVB_WORK)/objects
	mkdir -p $(REVB_RESULTS)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(REVB_RESULTS)/
	$(REVB_FLOW) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(abspath flow/cuphea_lsc_revb/eco.tcl) \
	  RUN_LOG_NAME_STEM=5_2_0_eco ECO_START=$(TOP_RESULTS)/5_2_route.odb ECO_TO=5_2_1_route \
	  ECO_CHAINS_IN=$(TOP_RESULTS)/scan_chains.tsv ECO_CHAINS_OUT=$(REVB_RESULTS)/scan_chains.tsv \
	  > $(REVB_WORK)/5_2_0_eco.log 2>&1 || { tail -30 $(REVB_WORK)/5_2_0_eco.log; exit 1; }
	grep '^eco' $(REVB_WORK)/5_2_0_eco.log

revb-route: $(REVB_ROUTED)

$(REVB_ROUTED): $(REVB_ECO) $(addprefix flow/cuphea_lsc/,route.mk route_eco.tcl shift_exceptions.tcl)
	$(call revb_route_eco,5_2_1_route,5_2_2_route,func)
	$(call revb_route_eco,5_2_2_route,5_2_route,shift)
	$(REVB_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

revb-final: $(REVB_FINAL)/cuphea_lsc.def $(REVB_FINAL)/cuphea_lsc.gds

# $(call eco_report,FLOW,WORK,STAGE,PARASITICS): each mode's timing at both
# corners
eco_report = for mode in func bist shift; do \
    $(1) run RUN_SCRIPT=$(abspath flow/cuphea_lsc/report_stage.tcl) RUN_LOG_NAME_STEM=$(3)_report_$$mode \
      REPORT_STAGE=$(3) REPORT_MODE=$$mode REPORT_PARASITICS=$(4) PROJECT_SDC_DIR=$(abspath constraints/cuphea_lsc) \
      > $(2)/$(3)_report_$$mode.log 2>&1 || { tail -20 $(2)/$(3)_report_$$mode.log; exit 1; }; \
    grep '^$(3)' $(2)/$(3)_report_$$mode.log; \
  done

# $(call eco_paths,FLOW,WORK,REGISTERS): the worst paths through an ECO's
# cells and into the registers that it added or changed, in every mode
eco_paths = for mode in func bist shift; do \
    $(1) run RUN_SCRIPT=$(abspath flow/cuphea_lsc/report_eco.tcl) RUN_LOG_NAME_STEM=6_final_eco_$$mode \
      REPORT_MODE=$$mode ECO_REGISTERS='$(3)' PROJECT_SDC_DIR=$(abspath constraints/cuphea_lsc) \
      > $(2)/6_final_eco_$$mode.log 2>&1 || { tail -20 $(2)/6_final_eco_$$mode.log; exit 1; }; \
    grep '^eco paths' $(2)/6_final_eco_$$mode.log; \
  done

REVB_ECO_REGISTERS = *table_full* *status\[7\]* *status_clear\[7\]* *cmd_mask\[7\]*

$(REVB_RESULTS)/6_final.def: $(REVB_ROUTED) flow/cuphea_lsc/final_rc.tcl flow/cuphea_lsc/report_eco.tcl
	$(REVB_FLOW) do-finish
	$(REVB_FLOW) do-gds
	$(call eco_report,$(REVB_FLOW),$(REVB_WORK),6_final,spef)
	$(call eco_paths,$(REVB_FLOW),$(REVB_WORK),$(REVB_ECO_REGISTERS))

$(REVB_FINAL)/cuphea_lsc.def $(REVB_FINAL)/cuphea_lsc.gds: $(REVB_RESULTS)/6_final.def
	mkdir -p $(REVB_FINAL)
	cp $(REVB_RESULTS)/6_final$(suffix $@) $@

# whole sign-off of revision B; its levels check reads the tile's run
REVB_SIGNOFF = build/signoff/cuphea_lsc_revb

.PHONY: revb-signoff

ifeq ($(REVISION),revb)
top-extract: $(REVB_NETLIST) $(REVB_STAMP)
endif

revb-signoff: $(REVB_FINAL)/cuphea_lsc.def $(REVB_FINAL)/cuphea_lsc.gds $(REVB_NETLIST) $(REVB_STAMP)
	@mkdir -p build/signoff
	@$(call signoff_pass,signoff/cuphea_lsc_revb.toml,$(REVB_SIGNOFF))
