# Not included by the Makefile, whose top is revision D. Revision C's ECO
# builds with this file at commit 7cc546a.

# revision C: revision B's patched sources with the revision's own patches,
# and the ECO of revision B's routed top

REVC_SOURCES = build/revc/src
REVC_PATCHES = eco/revc/rtl.patch $(wildcard eco/revc/bench.patch)
REVC_STAMP = $(REVC_SOURCES)/patched

.PHONY: revc-sources

# revision B's sources are copied and patched again, so that make still
# rebuilds revision B from its own patches
revc-sources: $(REVC_STAMP)

$(REVC_STAMP): $(REVC_PATCHES) $(REVB_STAMP)
	rm -rf $(REVC_SOURCES) && mkdir -p $(REVC_SOURCES)
	cp -r $(REVB_SOURCES)/rtl $(REVB_SOURCES)/tb $(REVC_SOURCES)/
	for file in $(REVC_PATCHES); do \
	  patch -d $(REVC_SOURCES) -p1 --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	sed -e 's|^rtl/|$(REVC_SOURCES)/rtl/|' $(TOP_FILE_LIST) > $(REVC_SOURCES)/rtl/top/files.f
	touch $@

# synthesis of the patched top, with the settings of release 1.0; its netlist
# is what the ECO's result must equal
REVC_BUILD = build/cuphea_lsc_revc
REVC_SYNTH = $(REVC_BUILD)/synth
REVC_NETLIST = $(REVC_SYNTH)/cuphea_lsc.v
REVC_FILE_LIST = $(REVC_SOURCES)/rtl/top/files.f

.PHONY: revc-synth

revc-synth: $(REVC_NETLIST)

$(REVC_NETLIST): $(REVC_STAMP) $(TOP_CONSTRAINTS) $(TOP_TILE_VIEWS) tools/synth.tcl | $(TOP_TABLE_LEF)
	$(call synthesize,cuphea_lsc,$(REVC_FILE_LIST),constraints/cuphea_lsc/flow.sdc,$(REVC_SYNTH),$(THREADS),rst_n hresetn,lsc_tile,$(abspath $(TILE_VIEWS))/lsc_tile_slow.lib $(TOP_TABLE_LIB))

# ECO on the routed top of revision B, before its fill, then the top's own
# repair rounds on extracted wires, fill and the final database, in a work
# folder of its own
REVC_WORK = $(abspath $(REVC_BUILD))
REVC_RESULTS = $(REVC_WORK)/results/asap7/cuphea_lsc/base
REVC_FINAL = $(REVC_BUILD)/final
REVC_FLOW = $(TOP_LATE_FLOW) WORK_HOME=$(REVC_WORK)
REVC_ECO = $(REVC_RESULTS)/5_2_1_route.odb
REVC_ROUTED = $(REVC_RESULTS)/5_route.odb
REVC_ECO_REGISTERS = *enable_stage* *block_idle_q* *ahb_hrdata\[0\]* *data_shift\[28\]*

.PHONY: revc-eco revc-route revc-final

revc-eco: $(REVC_ECO)

# The change adds no register, so the chain file is revision B's.
$(REVC_ECO): $(REVB_ROUTED) flow/cuphea_lsc_revc/eco.tcl $(ECO_SCRIPTS)
	rm -rf $(REVC_WORK)/results $(REVC_WORK)/logs $(REVC_WORK)/reports $(REVC_WORK)/objects
	mkdir -p $(REVC_RESULTS)
	cp $(REVB_RESULTS)/5_1_grt.sdc $(REVB_RESULTS)/scan_chains.tsv $(REVC_RESULTS)/
	$(REVC_FLOW) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(abspath flow/cuphea_lsc_revc/eco.tcl) \
	  RUN_LOG_NAME_STEM=5_2_0_eco ECO_START=$(REVB_RESULTS)/5_2_route.odb ECO_TO=5_2_1_route \
	  > $(REVC_WORK)/5_2_0_eco.log 2>&1 || { tail -30 $(REVC_WORK)/5_2_0_eco.log; exit 1; }
	grep '^eco' $(REVC_WORK)/5_2_0_eco.log

revc-route: $(REVC_ROUTED)

# The repair rounds mend hold misses only. With the top's margin of 5 ps
# they also pad some 150 lane inputs that met hold in revision B's sign-off,
# far from this change, so the margin is set just under zero.
REVC_HOLD_MARGIN = -0.001

$(REVC_ROUTED): $(REVC_ECO) $(addprefix flow/cuphea_lsc/,route.mk route_eco.tcl shift_exceptions.tcl)
	$(call eco_route_round,$(REVC_FLOW) ECO_HOLD_MARGIN=$(REVC_HOLD_MARGIN),$(REVC_WORK),5_2_1_route,5_2_2_route,func)
	$(call eco_route_round,$(REVC_FLOW) ECO_HOLD_MARGIN=$(REVC_HOLD_MARGIN),$(REVC_WORK),5_2_2_route,5_2_route,shift)
	$(REVC_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

revc-final: $(REVC_FINAL)/cuphea_lsc.def $(REVC_FINAL)/cuphea_lsc.gds

$(REVC_RESULTS)/6_final.def: $(REVC_ROUTED) flow/cuphea_lsc/final_rc.tcl flow/cuphea_lsc/report_eco.tcl
	$(REVC_FLOW) do-finish
	$(REVC_FLOW) do-gds
	$(call eco_report,$(REVC_FLOW),$(REVC_WORK),6_final,spef)
	$(call eco_paths,$(REVC_FLOW),$(REVC_WORK),$(REVC_ECO_REGISTERS))

$(REVC_FINAL)/cuphea_lsc.def $(REVC_FINAL)/cuphea_lsc.gds: $(REVC_RESULTS)/6_final.def
	mkdir -p $(REVC_FINAL)
	cp $(REVC_RESULTS)/6_final$(suffix $@) $@

# whole sign-off of revision C; its levels check reads the tile's run
REVC_SIGNOFF = build/signoff/cuphea_lsc_revc

.PHONY: revc-signoff

ifeq ($(REVISION),revc)
top-extract: $(REVC_NETLIST) $(REVC_STAMP)
endif

revc-signoff: $(REVC_FINAL)/cuphea_lsc.def $(REVC_FINAL)/cuphea_lsc.gds $(REVC_NETLIST) $(REVC_STAMP)
	@mkdir -p build/signoff
	@$(call signoff_pass,signoff/cuphea_lsc_revc.toml,$(REVC_SIGNOFF))
