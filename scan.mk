# scan shift simulation

SCAN_THREADS ?= 4
SCAN_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --models $(SCAN_MODELS) \
  --template tb/scan/scan_shift_tb.sv.in --period 5

TILE_SCAN_NETLIST = $(TILE_FINAL)/lsc_tile.v
TILE_SCAN_CHAINS = $(TILE_RESULTS)/scan_chains.tsv
TILE_SCAN_BUILD = build/scan-tile
TILE_SCAN_BAD = build/scan-tile-bad
TILE_SCAN_SHIFT = $(SCAN_SHIFT) --design lsc_tile --chains $(TILE_SCAN_CHAINS) \
  --clock clk --enable scan_en --hold rst_n=1

.PHONY: tile-scan-shift tile-scan-shift-bad tile-scan-shift-timed tile-scan-shift-timed-bad

# Runs on the final netlist as it stands, so that it never starts the flow
# again. Make tile-final first.
tile-scan-shift:
	$(TILE_SCAN_SHIFT) --simulator '$(SCAN_SIM)' --netlist $(TILE_SCAN_NETLIST) \
	  --work $(TILE_SCAN_BUILD) --table $(TILE_SCAN_BUILD)/chains.rst

# A copy of the netlist with a swap in chain 0, an open scan input in chain 1
# and two renamed flops in chain 2 must fail in exactly those chains, a chain
# file cut short in chain 0 must fail the balance, and a missing chain file
# must stop the check.
tile-scan-shift-bad:
	rm -rf $(TILE_SCAN_BAD) && mkdir -p $(TILE_SCAN_BAD)
	$(PYTHON) scripts/scan_fault.py --chains $(TILE_SCAN_CHAINS) --swap 0 --open 1 --rename 2 \
	  $(TILE_SCAN_NETLIST) $(TILE_SCAN_BAD)/lsc_tile.v
	@output=$$($(TILE_SCAN_SHIFT) --simulator '$(SCAN_SIM)' --netlist $(TILE_SCAN_BAD)/lsc_tile.v \
	  --work $(TILE_SCAN_BAD)/shift); \
	status=$$?; echo "$$output"; \
	failed=$$(echo "$$output" | awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" { print $$1 }' | tr '\n' ' '); \
	if [ $$status -eq 1 ] && [ "$$failed" = "0 1 2 " ] \
	  && echo "$$output" | grep -q '^scan shift: FAIL (3 of 4 chains)$$'; then \
	  echo "the faulty netlist fails in chains 0, 1 and 2, as it must"; \
	else \
	  echo "the faulty netlist was not rejected as expected (exit $$status, failed chains: $$failed)"; exit 1; \
	fi
	awk -F '\t' '$$1 != "0" || $$2 < 2000' $(TILE_SCAN_CHAINS) > $(TILE_SCAN_BAD)/short.tsv
	@output=$$($(TILE_SCAN_SHIFT) --simulator '$(SCAN_SIM)' --netlist $(TILE_SCAN_NETLIST) \
	  --chains $(TILE_SCAN_BAD)/short.tsv --work $(TILE_SCAN_BAD)/short); \
	status=$$?; echo "$$output" | grep -e '^balance' -e '^scan shift'; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^balance of .*: FAIL$$'; then \
	  echo "a chain file whose chain 0 is 27% short fails the balance, as it must"; \
	else \
	  echo "a chain file whose chain 0 is 27% short passed the balance (exit $$status)"; exit 1; \
	fi
	@output=$$($(TILE_SCAN_SHIFT) --simulator '$(SCAN_SIM)' --netlist $(TILE_SCAN_NETLIST) \
	  --chains $(TILE_SCAN_BAD)/missing.tsv --work $(TILE_SCAN_BAD)/missing); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^scan shift: FAIL (could not run: no chain file'; then \
	  echo "a missing chain file stops the check, as it must"; \
	else \
	  echo "a missing chain file did not stop the check"; exit 1; \
	fi

# The same shift with the routed tile's cell and wire delays at one corner,
# FF by default, where hold across clock branches is tightest. A hold miss
# loses a bit, and a failed timing check makes its flop unknown.
SCAN_CORNER ?= FF
SCAN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(SCAN_CORNER)_nldm_220122.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(SCAN_CORNER)_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(SCAN_CORNER)_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(SCAN_CORNER)_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(SCAN_CORNER)_nldm_220123.lib)
TILE_SCAN_TIMED = build/scan-tile-$(SCAN_CORNER)

tile-scan-shift-timed:
	rm -rf $(TILE_SCAN_TIMED) && mkdir -p $(TILE_SCAN_TIMED)
	SCAN_LIBS='$(strip $(SCAN_LIBS))' SCAN_NETLIST=$(TILE_SCAN_NETLIST) SCAN_DESIGN=lsc_tile \
	  SCAN_SDC=constraints/lsc_tile/flow.sdc SCAN_SPEF=$(TILE_RESULTS)/6_final.spef \
	  SCAN_SDF=$(TILE_SCAN_TIMED)/lsc_tile.sdf \
	  $(PNR_SCRIPT) tb/scan/shift_delays.tcl > $(TILE_SCAN_TIMED)/delays.log 2>&1 \
	  || { tail -20 $(TILE_SCAN_TIMED)/delays.log; exit 1; }
	$(TILE_SCAN_SHIFT) --simulator '$(SCAN_SIM_TIMED)' --netlist $(TILE_SCAN_NETLIST) \
	  --work $(TILE_SCAN_TIMED) --sdf $(TILE_SCAN_TIMED)/lsc_tile.sdf $(SIM_SDF_OPTIONS)

# The annotation check must stop a run whose delay file names cells that the
# netlist lacks (the tile's hold buffers renamed in a copy) and a run whose
# cell models leave out their specify blocks, on the signed-off tile.
TILE_SCAN_TIMED_BAD = build/timed-tile-bad

tile-scan-shift-timed-bad:
	rm -rf $(TILE_SCAN_TIMED_BAD) && mkdir -p $(TILE_SCAN_TIMED_BAD)
	SCAN_LIBS='$(strip $(SCAN_LIBS))' SCAN_NETLIST=$(TILE_SIGNOFF)/layout/final.v SCAN_DESIGN=lsc_tile \
	  SCAN_SDC=constraints/lsc_tile/flow.sdc SCAN_SPEF=$(TILE_SIGNOFF)/parasitics/$(SCAN_CORNER).spef \
	  SCAN_SDF=$(TILE_SCAN_TIMED_BAD)/lsc_tile.sdf \
	  $(PNR_SCRIPT) tb/scan/shift_delays.tcl > $(TILE_SCAN_TIMED_BAD)/delays.log 2>&1 \
	  || { tail -20 $(TILE_SCAN_TIMED_BAD)/delays.log; exit 1; }
	sed 's/(INSTANCE hold/(INSTANCE renamed_hold/' $(TILE_SCAN_TIMED_BAD)/lsc_tile.sdf > $(TILE_SCAN_TIMED_BAD)/renamed.sdf
	@renamed=$$(grep -c '(INSTANCE renamed_hold' $(TILE_SCAN_TIMED_BAD)/renamed.sdf); \
	output=$$($(TILE_SCAN_SHIFT) --simulator '$(SCAN_SIM_TIMED)' --netlist $(TILE_SIGNOFF)/layout/final.v \
	  --chains runs/scan/lsc_tile_scan_chains.tsv --work $(TILE_SCAN_TIMED_BAD)/renamed \
	  --sdf $(TILE_SCAN_TIMED_BAD)/renamed.sdf $(SIM_SDF_OPTIONS)); \
	status=$$?; echo "$$output" | tail -2; \
	if [ $$renamed -gt 0 ] && [ $$status -eq 1 ] \
	  && echo "$$output" | grep -q '^scan shift: FAIL (could not run: the delay file was not annotated in full ([1-9][0-9]* entries left out'; then \
	  echo "a delay file with $$renamed cells that the netlist lacks stops the test, as it must"; \
	else \
	  echo "a delay file with $$renamed cells that the netlist lacks did not stop the test (exit $$status)"; exit 1; \
	fi
	@output=$$($(TILE_SCAN_SHIFT) --simulator '$(SCAN_SIM)' --netlist $(TILE_SIGNOFF)/layout/final.v \
	  --chains runs/scan/lsc_tile_scan_chains.tsv --work $(TILE_SCAN_TIMED_BAD)/untimed \
	  --sdf $(TILE_SCAN_TIMED_BAD)/lsc_tile.sdf $(SIM_SDF_OPTIONS)); \
	status=$$?; echo "$$output" | tail -2; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^scan shift: FAIL (could not run: the delay file was not annotated in full'; then \
	  echo "a run without the cell models' delays stops the test, as it must"; \
	else \
	  echo "a run without the cell models' delays did not stop the test (exit $$status)"; exit 1; \
	fi
