TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
empty :=
space := $(empty) $(empty)
comma := ,

SYNTH_EXE := gatesyn
PNR_EXE = $(or $(shell command -v laypnr),$(error laypnr is not on the PATH))
SIM_EXE := poppy
EQUIV_EXE := eqcheck
IMAGE_EXE := openroad

# slow corner libraries of the three thresholds, RVT first
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT := RVT LVT SLVT
SYNTH_EFFORT := medium
SYNTH_SS_LIBS = $(foreach vt,$(SYNTH_VT), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# synthesis: $(call synthesize,TOP,FILE_LIST,SDC,RESULTS,THREADS[,RESETS[,BLACKBOXES[,MACRO_LIBS]]])
synthesize = mkdir -p $(4) && \
  SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_RESULTS=$(4) \
  SYNTH_THREADS=$(5) SYNTH_RESET='$(or $(6),rst_n)' SYNTH_BLACKBOXES='$(7)' \
  SYNTH_LIBS='$(strip $(SYNTH_SS_LIBS))' SYNTH_MACRO_LIBS='$(8)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTH_EXE) $(TOOLS_DIR)synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }

# Equivalence of a synthesized netlist with its RTL:
# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,FOLDER,THREADS)
# The checker refuses paths through a link and inputs in its own folder, so
# FOLDER must be a real path and the inputs go one folder below it.
equivalence = rm -rf $(5) && mkdir -p $(5)/in && \
  $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SYNTH_SS_LIBS),--lib $(lib)) \
    --findings $(5)/in/findings.txt -o $(5)/in/ref.v -f $(2) > $(5)/ref.log 2>&1 \
  && cp $(3) $(5)/in/netlist.v && cp -r $(4) $(5)/in/stages \
  && { echo "input_paths:"; \
       echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
       echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
       echo "verilog_design1_top: '$(1)'"; \
       echo "verilog_design2_top: '$(1)'"; \
       echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_SS_LIBS)))]"; \
       echo "mode: replace"; \
       echo "golden_x: free"; \
       echo "coarse_cells: true"; \
       echo "clock: ['clk']"; \
       echo "hints: ['in/stages']"; \
       echo "report_json: 'report.json'"; \
       echo "threads: $(6)"; \
       echo "budget_wall_s: 3600"; } > $(5)/job.yaml \
  && cd $(5) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 $(5)/eqcheck.log; exit $$status

# Equivalence of a netlist written from the layout with its RTL:
# $(call layout_equivalence,TOP,FILE_LIST,NETLIST,STAGES,FOLDER,THREADS,CLOCKS,REMOVED_PORTS,CONSTANTS)
# NETLIST must already lack the taps, the fill and REMOVED_PORTS, which the
# reference drops as well. CONSTANTS are inputs held during the proof, as
# name=value (scan_en=0). FOLDER must be a real path, as above.
layout_equivalence = rm -rf $(5) && mkdir -p $(5)/in && \
  { $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SYNTH_SS_LIBS),--lib $(lib)) \
      $(foreach port,$(8),--remove-port $(port)) \
      --findings $(5)/in/findings.txt -o $(5)/in/ref.v -f $(2) > $(5)/ref.log 2>&1 \
    || { tail -20 $(5)/ref.log; exit 5; }; } \
  && cp $(3) $(5)/in/netlist.v && cp -r $(4) $(5)/in/stages \
  && { echo "input_paths:"; \
       echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
       echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
       echo "verilog_design1_top: '$(1)'"; \
       echo "verilog_design2_top: '$(1)'"; \
       echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_SS_LIBS)))]"; \
       echo "mode: replace"; \
       echo "golden_x: free"; \
       echo "coarse_cells: true"; \
       echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(7),'$(clock)'))]"; \
       echo "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(9))))}"; \
       echo "hints: ['in/stages']"; \
       echo "report_json: 'report.json'"; \
       echo "threads: $(6)"; \
       echo "budget_wall_s: 1800"; } > $(5)/job.yaml \
  && cd $(5) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 $(5)/eqcheck.log; exit $$status

# the design tools that no package provides
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done

# Scan shift simulation of a netlist: the scan script runs these with
# SCAN_FILES (file list) and SCAN_TOP set, from X. SCAN_SIM leaves out the
# cell models' specify blocks and so has no delays. SCAN_SIM_TIMED keeps them
# for a run with a delay file, and its timing checks go to the report below.
SCAN_SIM = $(SIM_EXE) sim -f $$SCAN_FILES --top $$SCAN_TOP -nospecify --threads $(or $(SCAN_THREADS),4)
SCAN_SIM_TIMED = $(SIM_EXE) sim -f $$SCAN_FILES --top $$SCAN_TOP --threads $(or $(SCAN_THREADS),4) \
  -tchk_report $$SCAN_CHECKS

# an OpenROAD script run by the router outside the flow, such as the scan
# shift test's delay file
PNR_SCRIPT = $(PNR_EXE) -no_init -exit

# four-state simulation of the RTL from unknown flops, for scripts/fourstate.sh
FOURSTATE_SIM = $(SIM_EXE) sim --threads $(or $(FOURSTATE_THREADS),4) -nospecify

# The BIST start race bench on the RTL, for bist_race.mk with BIST_RACE_FILES
# (file list) and BIST_RACE_PLUSARGS set, without delays. The RTL sets no time
# unit of its own, so it is given the bench's.
BIST_RACE_SIM = $(SIM_EXE) sim -f $$BIST_RACE_FILES --top lsc_bist_race_tb $$BIST_RACE_PLUSARGS -nospecify \
  --timescale 1ns/1ps --threads 1 --build-threads 1

# The block bench on the RTL, for the bench's own bad cases, with
# BENCH_FILES (file list) and BENCH_PLUSARGS set, without delays.
BENCH_SIM = $(SIM_EXE) sim -f $$BENCH_FILES --top lsc_tb $$BENCH_PLUSARGS -nospecify --threads 2 --build-threads 2

# Four-state simulation of the synthesized netlists, for
# scripts/fourstate_netlist.py with FOURSTATE_FILES, FOURSTATE_TOP and
# FOURSTATE_PLUSARGS set. It has no -initreg, so every flop of the kit starts
# unknown.
FOURSTATE_NETLIST_SIM = $(SIM_EXE) sim -f $$FOURSTATE_FILES --top $$FOURSTATE_TOP $$FOURSTATE_PLUSARGS \
  -nospecify --threads $(or $(FOURSTATE_THREADS),2)

# Gate simulation of the block testbench on the final netlists, for
# scripts/netlist_bench.py with NETSIM_FILES, NETSIM_TOP, NETSIM_PLUSARGS and
# NETSIM_SEED set, without delays. Every flop and latch of the kit starts from
# a random value of the seed: the TAP controller has no reset pin, and in
# four-state logic it stays unknown however long TMS is held high.
NETSIM_SIM = $(SIM_EXE) sim -f $$NETSIM_FILES --top $$NETSIM_TOP $$NETSIM_PLUSARGS -nospecify \
  --threads $(or $(NETSIM_THREADS),4) --seed $$NETSIM_SEED -initreg random:$$NETSIM_SEED

# the block's scan shift, from the same random start, since it loads scan_mode
# through the TAP
BLOCK_SCAN_SIM = $(SCAN_SIM) -initreg random:$$SCAN_SEED

# Timed runs. The benches annotate the delay file themselves. A timing check
# that fails is written to the report named by SCAN_CHECKS or NETSIM_CHECKS
# (times in ps) and leaves the flop's value alone, so that the first stages
# of the synchronizers, which miss their checks by design, do not turn the
# block unknown. SIM_SDF_APPLIED is the line of the annotation log that names
# the file annotated, SIM_SDF_MISSED the warning that counts the entries left
# out, and SIM_CHECK_COLUMNS the report's columns of time, instance and check.
SIM_SDF_APPLIED := '^annotated from (?P<file>\S+)$$'
SIM_SDF_MISSED := '^$(SIM_EXE): warning: (?P<file>\S+): (?P<count>\d+) entries were not applied$$'
SIM_CHECK_COLUMNS := t,instance,check,t_event
SIM_SDF_OPTIONS = --sdf-applied $(SIM_SDF_APPLIED) --sdf-missed $(SIM_SDF_MISSED) --check-columns $(SIM_CHECK_COLUMNS)
NETSIM_SIM_TIMED = $(SIM_EXE) sim -f $$NETSIM_FILES --top $$NETSIM_TOP $$NETSIM_PLUSARGS \
  --threads $(or $(NETSIM_THREADS),4) --seed $$NETSIM_SEED -initreg random:$$NETSIM_SEED -tchk_report $$NETSIM_CHECKS
BLOCK_SCAN_SIM_TIMED = $(SCAN_SIM_TIMED) -initreg random:$$SCAN_SEED
