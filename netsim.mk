# block bench and scan shift on the final netlists

# the final netlists that sign-off's extraction of each level wrote
BLOCK_TOP_NETLIST ?= $(TOP_EXTRACT)/layout/final.v
BLOCK_TILE_NETLIST ?= $(TILE_EXTRACT)/layout/final.v
BLOCK_TILE_CHAINS ?= build/lsc_tile/flow/results/asap7/lsc_tile/base/scan_chains.tsv
BLOCK_TOP_CHAINS ?= $(REVISION_TOP_RESULTS)/scan_chains.tsv
BLOCK_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_THREADS ?= 4

.PHONY: block-bist-netlist block-bist-netlist-bad block-scan-shift block-scan-shift-bad

# bench runs

BLOCK_BENCH_RUNS ?= bist bist_fault table workload $(REVISION_BENCH_RUNS)
BLOCK_BENCH_SEEDS ?= 1 2 3
BLOCK_BENCH_BUILD = build/netsim-bench$(REVISION_SUFFIX)
BLOCK_BENCH_BAD = build/netsim-bench-bad
BLOCK_BENCH = $(PYTHON) scripts/netlist_bench.py --simulator '$(NETSIM_SIM)' --models $(BLOCK_MODELS) \
  --netlist $(BLOCK_TILE_NETLIST) --gates cuphea_lsc --gates lsc_tile \
  --source sim/fakeregfile_128x64.sv --source model/lsc_model_pkg.sv --source $(REVISION_BENCH)

# The bench holds scan_en and scan_in at 0 in these runs. Each seed sets both
# the bench's stimulus and the start state of the flops.
block-bist-netlist:
	$(BLOCK_BENCH) --netlist $(BLOCK_TOP_NETLIST) --work $(BLOCK_BENCH_BUILD) \
	  $(addprefix --test ,$(BLOCK_BENCH_RUNS)) $(addprefix --seed ,$(BLOCK_BENCH_SEEDS))

# Bit 37 of table 3's read data held at 0 in a copy of the top netlist: BIST
# must report table 3 alone as failing.
block-bist-netlist-bad:
	rm -rf $(BLOCK_BENCH_BAD) && mkdir -p $(BLOCK_BENCH_BAD)
	$(PYTHON) scripts/scan_fault.py --stuck u_ptab3.u_ram rdata_out 37 0 \
	  $(BLOCK_TOP_NETLIST) $(BLOCK_BENCH_BAD)/cuphea_lsc.v
	@output=$$($(BLOCK_BENCH) --netlist $(BLOCK_BENCH_BAD)/cuphea_lsc.v --work $(BLOCK_BENCH_BAD) \
	  --test bist --seed 1); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^run bist seed 1: FAIL (BENCH FAIL' \
	  && grep -q 'BIST_STATUS reads 00000806' $(BLOCK_BENCH_BAD)/bist-1.log; then \
	  echo "BIST finds the stuck bit in table 3 alone, as it must"; \
	else \
	  echo "the stuck bit was not reported as expected (exit $$status)"; exit 1; \
	fi

# scan shift

BLOCK_SCAN_BUILD = build/netsim-scan$(REVISION_SUFFIX)
BLOCK_SCAN_BAD = build/netsim-scan-bad
BLOCK_SCAN_SHIFT = $(SCAN_SHIFT) --simulator '$(BLOCK_SCAN_SIM)' --design cuphea_lsc \
  --macro sim/fakeregfile_128x64.sv --tile-netlist $(BLOCK_TILE_NETLIST) --tile-chains $(BLOCK_TILE_CHAINS) \
  $(foreach tile,0 1 2 3 4 5 6 7,--tile u_tile$(tile)) \
  --clock clk --clock hclk --enable scan_en --hold rst_n=1 --hold hresetn=1 --tap 0011:1

# The top's chains are shifted once its chain file exists. Until then scan
# ports 32 to 35 have no chain, and the test fails on them.
BLOCK_TOP_CHAIN_OPTIONS = $(if $(wildcard $(BLOCK_TOP_CHAINS)),--chains $(BLOCK_TOP_CHAINS) --first-chain 32)

block-scan-shift:
	@$(if $(BLOCK_TOP_CHAIN_OPTIONS),,echo "no chain file of the top at $(BLOCK_TOP_CHAINS)")
	$(BLOCK_SCAN_SHIFT) --netlist $(BLOCK_TOP_NETLIST) $(BLOCK_TOP_CHAIN_OPTIONS) \
	  --work $(BLOCK_SCAN_BUILD) --table $(BLOCK_SCAN_BUILD)/chains.rst

# A copy of the top netlist in which tile 2's first two scan inputs are
# exchanged (chains 8 and 9) and tile 5's last scan output is open (chain 23),
# and with the top's chains a swap in chain 32, an open scan input in chain 33
# and two renamed flops in chain 34. Exactly those chains must fail, and 32 to
# 35 must be missing while the top has no chain file.
BLOCK_SCAN_FAILS = 8 9 23 $(if $(BLOCK_TOP_CHAIN_OPTIONS),32 33 34)
BLOCK_SCAN_MISSING = $(if $(BLOCK_TOP_CHAIN_OPTIONS),,32 33 34 35)

block-scan-shift-bad:
	rm -rf $(BLOCK_SCAN_BAD) && mkdir -p $(BLOCK_SCAN_BAD)
	$(PYTHON) scripts/scan_fault.py --exchange u_tile2 scan_in 0 1 --open-pin u_tile5 scan_out 3 \
	  $(if $(BLOCK_TOP_CHAIN_OPTIONS),--chains $(BLOCK_TOP_CHAINS) --swap 0 --open 1 --rename 2) \
	  $(BLOCK_TOP_NETLIST) $(BLOCK_SCAN_BAD)/cuphea_lsc.v
	@output=$$($(BLOCK_SCAN_SHIFT) --netlist $(BLOCK_SCAN_BAD)/cuphea_lsc.v $(BLOCK_TOP_CHAIN_OPTIONS) \
	  --work $(BLOCK_SCAN_BAD)/shift); \
	status=$$?; echo "$$output"; \
	failed=$$(echo "$$output" | awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" { print $$1 }' | xargs); \
	missing=$$(echo "$$output" | awk '$$1 ~ /^[0-9]+$$/ && $$NF == "missing" { print $$1 }' | xargs); \
	count=$$(echo $(BLOCK_SCAN_FAILS) $(BLOCK_SCAN_MISSING) | wc -w); \
	if [ $$status -eq 1 ] && [ "$$failed" = "$(strip $(BLOCK_SCAN_FAILS))" ] \
	  && [ "$$missing" = "$(strip $(BLOCK_SCAN_MISSING))" ] \
	  && echo "$$output" | grep -q "^scan shift: FAIL ($$count of 36 chains)$$"; then \
	  echo "the faulty netlist fails in chains $(strip $(BLOCK_SCAN_FAILS))$(if $(BLOCK_SCAN_MISSING), and lacks chains $(strip $(BLOCK_SCAN_MISSING))), as it must"; \
	else \
	  echo "the faulty netlist was not rejected as expected (exit $$status, failed: $$failed, missing: $$missing)"; exit 1; \
	fi

# timed runs

# Each corner's delay file holds the cell and wire delays of both levels, from
# the parasitics of the top and of the tile at every tile instance.
BLOCK_TOP_PARASITICS ?= $(TOP_EXTRACT)/parasitics
BLOCK_TILE_PARASITICS ?= $(TILE_EXTRACT)/parasitics
BLOCK_TIMED_CORNERS ?= SS FF
BLOCK_TIMED_JOBS ?= 3
BLOCK_TIMED_THREADS ?= 1
BLOCK_DELAYS = build/timed-delays$(REVISION_SUFFIX)
BLOCK_TIMED_BUILD = build/timed$(REVISION_SUFFIX)
BLOCK_TIMED_TILE_CHAINS ?= runs/scan/lsc_tile_scan_chains.tsv
BLOCK_TIMED_TOP_CHAINS ?= $(REVISION_KEPT_CHAINS)

block_sdf = $(BLOCK_DELAYS)/cuphea_lsc_$(1).sdf
block_arrivals = $(BLOCK_DELAYS)/cuphea_lsc_$(1).arrivals

# The slow corner runs on the late values of the file and the fast corner on
# the early ones.
block_values = $(if $(filter FF,$(1)),min,max)

.PHONY: block-delays block-delays-bad block-bist-timed block-bist-timed-bad block-scan-shift-timed block-scan-shift-timed-bad \
  block-bist-timed-watch-bad $(addprefix block-scan-shift-timed-,$(BLOCK_TIMED_CORNERS))

block-delays: $(foreach corner,$(BLOCK_TIMED_CORNERS),$(call block_sdf,$(corner)))

# The sign-off folders are set in a later include, so the inputs are expanded
# a second time.
.SECONDEXPANSION:
$(call block_sdf,%): $$(BLOCK_TOP_NETLIST) $$(BLOCK_TILE_NETLIST) $$(BLOCK_TOP_PARASITICS)/%.spef \
  $$(BLOCK_TILE_PARASITICS)/%.spef tb/scan/shift_delays.tcl constraints/cuphea_lsc/electrical.sdc
	mkdir -p $(@D)
	SCAN_LIBS='$(strip $(call flat_libs,$*))' SCAN_NETLIST='$(BLOCK_TILE_NETLIST) $(BLOCK_TOP_NETLIST)' \
	  SCAN_DESIGN=cuphea_lsc SCAN_SDC=constraints/cuphea_lsc/electrical.sdc \
	  SCAN_SPEF='$(BLOCK_TOP_PARASITICS)/$*.spef $(foreach tile,0 1 2 3 4 5 6 7,u_tile$(tile)=$(BLOCK_TILE_PARASITICS)/$*.spef)' \
	  SCAN_SDF=$@.part SCAN_CLOCKS='clk hclk' SCAN_ARRIVALS=$(call block_arrivals,$*) SCAN_THREADS=$(BLOCK_TIMED_THREADS) \
	  $(PNR_SCRIPT) tb/scan/shift_delays.tcl > $(BLOCK_DELAYS)/cuphea_lsc_$*.log 2>&1 \
	  || { tail -20 $(BLOCK_DELAYS)/cuphea_lsc_$*.log; exit 1; }
	grep -e '^parasitics' -e '^delay file' -e '^clock' $(BLOCK_DELAYS)/cuphea_lsc_$*.log
	mv $@.part $@

# The delay file must not be written when the tiles' parasitics are left out.
block-delays-bad:
	rm -rf $(BLOCK_DELAYS)-bad && mkdir -p $(BLOCK_DELAYS)-bad
	@SCAN_LIBS='$(strip $(call flat_libs,FF))' SCAN_NETLIST='$(BLOCK_TILE_NETLIST) $(BLOCK_TOP_NETLIST)' \
	  SCAN_DESIGN=cuphea_lsc SCAN_SDC=constraints/cuphea_lsc/electrical.sdc SCAN_SPEF='$(BLOCK_TOP_PARASITICS)/FF.spef' \
	  SCAN_SDF=$(BLOCK_DELAYS)-bad/cuphea_lsc_FF.sdf SCAN_THREADS=$(BLOCK_TIMED_THREADS) \
	  $(PNR_SCRIPT) tb/scan/shift_delays.tcl > $(BLOCK_DELAYS)-bad/delays.log 2>&1; \
	status=$$?; grep -e '^parasitics' -e '^delay file' $(BLOCK_DELAYS)-bad/delays.log; \
	if [ $$status -ne 0 ] && grep -q '^delay file: FAIL (drivers with a load but no parasitics)' $(BLOCK_DELAYS)-bad/delays.log \
	  && [ ! -e $(BLOCK_DELAYS)-bad/cuphea_lsc_FF.sdf ]; then \
	  echo "the block without its tiles' parasitics gets no delay file, as it must"; \
	else \
	  echo "the block without its tiles' parasitics was not stopped (exit $$status)"; exit 1; \
	fi

# bench runs with delays

# The bench drives the block's inputs a quarter period after its clock edges
# and samples the outputs half a period after them, as if the registers
# switched at the clock pins. Each clock input therefore reaches the block a
# period less its mean insertion late, so that the registers switch at the
# bench's edges. hclk runs at the bench's own 2 ns.
BLOCK_TIMED_PERIOD ?= 0.943
BLOCK_FABRIC_PERIOD = 2.0
BLOCK_TIMED_RUNS ?= table bist_fault bist $(REVISION_BENCH_RUNS)
BLOCK_TIMED_SEED ?= 1
BLOCK_CROSSINGS = '\.stage1(\[[0-9]+\])?\$$_DFF_P_$$'
BLOCK_BENCH_TIMED = $(PYTHON) scripts/netlist_bench.py --simulator '$(NETSIM_SIM_TIMED)' --models $(BLOCK_MODELS) \
  --netlist $(BLOCK_TILE_NETLIST) --gates cuphea_lsc --gates lsc_tile \
  --source sim/fakeregfile_128x64.sv --source model/lsc_model_pkg.sv --source $(REVISION_BENCH) \
  --period $(BLOCK_TIMED_PERIOD) --macro-cell fakeregfile_128x64 --crossing $(BLOCK_CROSSINGS) \
  --watch-chains $(BLOCK_TIMED_TOP_CHAINS) $(SIM_SDF_OPTIONS) --timeout 10800
block_leads = --lead clk=$$(awk '$$1 == "clk" { printf "%.4f", $(BLOCK_TIMED_PERIOD) - $$2 / 1000 }' $(call block_arrivals,$(1))) \
  --lead hclk=$$(awk '$$1 == "hclk" { printf "%.4f", $(BLOCK_FABRIC_PERIOD) - $$2 / 1000 }' $(call block_arrivals,$(1)))

# One target for each corner and run, such as block-bist-timed-SS-table, each
# in a folder of its own. block-bist-timed runs them all.
BLOCK_TIMED_BENCH_RUNS = $(foreach corner,$(BLOCK_TIMED_CORNERS),$(addprefix $(corner)-,$(BLOCK_TIMED_RUNS)))
BLOCK_TIMED_TARGETS = $(addprefix block-bist-timed-,$(BLOCK_TIMED_BENCH_RUNS))
block_timed_corner = $(firstword $(subst -, ,$*))
block_timed_run = $(patsubst $(block_timed_corner)-%,%,$*)

.PHONY: $(BLOCK_TIMED_TARGETS)

$(BLOCK_TIMED_TARGETS): NETSIM_THREADS = $(BLOCK_TIMED_THREADS)
$(BLOCK_TIMED_TARGETS): block-bist-timed-%: $$(call block_sdf,$$(block_timed_corner))
	rm -rf $(BLOCK_TIMED_BUILD)-bench-$* && mkdir -p $(BLOCK_TIMED_BUILD)-bench-$*
	$(BLOCK_BENCH_TIMED) --netlist $(BLOCK_TOP_NETLIST) --work $(BLOCK_TIMED_BUILD)-bench-$* \
	  --sdf $(call block_sdf,$(block_timed_corner)) --delays $(call block_values,$(block_timed_corner)) \
	  $(call block_leads,$(block_timed_corner)) --test $(block_timed_run) --seed $(BLOCK_TIMED_SEED)

block-bist-timed:
	@$(MAKE) --no-print-directory -k -O -j $(BLOCK_TIMED_JOBS) $(BLOCK_TIMED_TARGETS)

# A delay file in which table 0's read data bit 37 comes 800 ps after the
# read clock instead of 218 ps. The bit leaves the block on pt_rd_data without
# a register, so the table run, which reads tile 0's entries back, must fail
# on those reads alone, each in the hex digit of bit 37 alone.
BLOCK_BENCH_TIMED_BAD = $(BLOCK_TIMED_BUILD)-bench-bad

block-bist-timed-bad: NETSIM_THREADS = $(BLOCK_TIMED_THREADS)
block-bist-timed-bad: $(call block_sdf,FF)
	rm -rf $(BLOCK_BENCH_TIMED_BAD) && mkdir -p $(BLOCK_BENCH_TIMED_BAD)
	$(PYTHON) scripts/sdf_fault.py --path u_ptab0.u_ram rclk 'rdata_out[37]' 800 \
	  $(call block_sdf,FF) $(BLOCK_BENCH_TIMED_BAD)/cuphea_lsc_FF.sdf
	@output=$$($(BLOCK_BENCH_TIMED) --netlist $(BLOCK_TOP_NETLIST) --work $(BLOCK_BENCH_TIMED_BAD) \
	  --sdf $(BLOCK_BENCH_TIMED_BAD)/cuphea_lsc_FF.sdf --delays min $(call block_leads,FF) \
	  --test table --seed $(BLOCK_TIMED_SEED)); \
	status=$$?; echo "$$output"; \
	log=$(BLOCK_BENCH_TIMED_BAD)/table-$(BLOCK_TIMED_SEED).log; \
	failures=$$(grep -c '^BENCH FAIL at' $$log); \
	bit37=$$(grep '^BENCH FAIL at .*: SM [01]: read of ID 0[0-7][0-9a-f] returned ' $$log \
	  | awk '{ got = $$(NF-6); sub(",", "", got); want = $$NF; \
	      if (substr(got, 1, 6) == substr(want, 1, 6) && substr(got, 8) == substr(want, 8)) n++ } END { print n + 0 }'); \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^run table seed $(BLOCK_TIMED_SEED): FAIL (BENCH FAIL' \
	  && echo "$$output" | grep -q '^    delays: every entry annotated' \
	  && [ $$failures -gt 0 ] && [ $$bit37 -eq $$failures ]; then \
	  echo "all $$failures failures are reads of tile 0 wrong in bit 37's digit alone, as they must be"; \
	else \
	  echo "the late read data was not reported as expected (exit $$status, $$bit37 of $$failures failures in bit 37's digit)"; exit 1; \
	fi

# The snapshot register that follows the AHB-Lite side's lockup latch in chain
# 32 sees its scan input change out of step with clk, and the kit's flop
# model checks that input whatever the scan enable holds. The bench watches
# such flops, and a check that a change of the scan input alone set off, with
# the scan enable at 0, does not fail the run. With the data and scan input
# pins named the other way round, the run bist_ctrl_end at FF, which sets
# that check off, must fail on it.
BLOCK_WATCH_BAD = $(BLOCK_TIMED_BUILD)-watch-bad
BLOCK_WATCHED_SNAPSHOT = snapshot\[14\]

block-bist-timed-watch-bad: NETSIM_THREADS = $(BLOCK_TIMED_THREADS)
block-bist-timed-watch-bad: $(call block_sdf,FF)
	rm -rf $(BLOCK_WATCH_BAD) && mkdir -p $(BLOCK_WATCH_BAD)
	@output=$$($(BLOCK_BENCH_TIMED) --netlist $(BLOCK_TOP_NETLIST) --work $(BLOCK_WATCH_BAD) --watch-pins SI,D,SE \
	  --sdf $(call block_sdf,FF) --delays min $(call block_leads,FF) --test bist_ctrl_end --seed $(BLOCK_TIMED_SEED)); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^run bist_ctrl_end seed $(BLOCK_TIMED_SEED): FAIL (delays: [1-9][0-9]* failed timing checks, BENCH PASS' \
	  && echo "$$output" | grep -q '^    timing checks outside the crossings: .*$(BLOCK_WATCHED_SNAPSHOT)' \
	  && ! echo "$$output" | grep -q 'on the unselected scan input'; then \
	  echo "with the pins named the other way round, the snapshot register's checks fail the run, as they must"; \
	else \
	  echo "the checks on the watched flop were not counted as expected (exit $$status)"; exit 1; \
	fi

# The timed shell holds each led clock low until its lead has passed, since
# the bench starts every clock low. A lead on tap_tms, which the bench starts
# high, must stop the run before the bench gives a verdict.
BLOCK_LEAD_BAD = $(BLOCK_TIMED_BUILD)-lead-bad

.PHONY: block-bist-timed-lead-bad
block-bist-timed-lead-bad:
	rm -rf $(BLOCK_LEAD_BAD) && mkdir -p $(BLOCK_LEAD_BAD)
	@output=$$($(BLOCK_BENCH) --netlist $(BLOCK_TOP_NETLIST) --work $(BLOCK_LEAD_BAD) --lead tap_tms=0.5 \
	  --test table --seed 1); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^run table seed 1: FAIL (could not run: no bench verdict' \
	  && grep -q 'shell: tap_tms is not low at the start' $(BLOCK_LEAD_BAD)/table-1.log; then \
	  echo "a lead on an input that starts high stops the run, as it must"; \
	else \
	  echo "the lead on tap_tms was not refused as expected (exit $$status)"; exit 1; \
	fi

# scan shift with delays

# The tester samples scan_out 1 ns ahead of the next rising edge's mean
# arrival at the registers, and drives scan_in 1 ns after it, the budgets of
# the scan ports' constraints. The cycle starts a quarter period ahead of that
# edge at the pin.
BLOCK_SCAN_PERIOD = 5.0
block_strobe = --strobe $$(awk '$$1 == "clk" { printf "%.4f", $(BLOCK_SCAN_PERIOD) / 4 + $$2 / 1000 - 1.0 }' $(call block_arrivals,$(1))) \
  --launch $$(awk '$$1 == "clk" { printf "%.4f", $$2 / 1000 + 1.0 }' $(call block_arrivals,$(1)))

BLOCK_SCAN_SHIFT_TIMED = $(SCAN_SHIFT) --simulator '$(BLOCK_SCAN_SIM_TIMED)' --design cuphea_lsc \
  --macro sim/fakeregfile_128x64.sv --tile-netlist $(BLOCK_TILE_NETLIST) --tile-chains $(BLOCK_TIMED_TILE_CHAINS) \
  $(foreach tile,0 1 2 3 4 5 6 7,--tile u_tile$(tile)) \
  --clock clk --clock hclk --enable scan_en --hold rst_n=1 --hold hresetn=1 --tap 0011:1 \
  --macro-cell fakeregfile_128x64 $(SIM_SDF_OPTIONS) --timeout 7200

$(addprefix block-scan-shift-timed-,$(BLOCK_TIMED_CORNERS)): SCAN_THREADS = $(BLOCK_TIMED_THREADS)
$(addprefix block-scan-shift-timed-,$(BLOCK_TIMED_CORNERS)): block-scan-shift-timed-%: $(call block_sdf,%)
	$(BLOCK_SCAN_SHIFT_TIMED) --netlist $(BLOCK_TOP_NETLIST) --chains $(BLOCK_TIMED_TOP_CHAINS) --first-chain 32 \
	  --work $(BLOCK_TIMED_BUILD)-scan-$* --sdf $(call block_sdf,$*) --delays $(call block_values,$*) $(call block_strobe,$*)

block-scan-shift-timed:
	@$(MAKE) --no-print-directory -k -O -j $(BLOCK_TIMED_JOBS) $(addprefix block-scan-shift-timed-,$(BLOCK_TIMED_CORNERS))

# A delay file in which the clock of the flop at position 1000 of tile 2's
# chain 0 (block chain 8) comes 300 ps late at FF. Its scan input then
# changes well before its clock edge, so no timing check fails, but the flop
# takes its neighbour's new bit: exactly chain 8 must fail, one flop short,
# with that flop the first out of order.
BLOCK_SCAN_TIMED_BAD = $(BLOCK_TIMED_BUILD)-scan-bad
BLOCK_SCAN_LATE_FLOP = g_block[1].g_span[1].u_layer.element_out[349]$$_DFF_P_

block-scan-shift-timed-bad: SCAN_THREADS = $(BLOCK_TIMED_THREADS)
block-scan-shift-timed-bad: $(call block_sdf,FF)
	rm -rf $(BLOCK_SCAN_TIMED_BAD) && mkdir -p $(BLOCK_SCAN_TIMED_BAD)
	$(PYTHON) scripts/sdf_fault.py --wire 'u_tile2/$(BLOCK_SCAN_LATE_FLOP)' CLK 300 \
	  $(call block_sdf,FF) $(BLOCK_SCAN_TIMED_BAD)/cuphea_lsc_FF.sdf
	@output=$$($(BLOCK_SCAN_SHIFT_TIMED) --netlist $(BLOCK_TOP_NETLIST) --chains $(BLOCK_TIMED_TOP_CHAINS) --first-chain 32 \
	  --work $(BLOCK_SCAN_TIMED_BAD)/shift --sdf $(BLOCK_SCAN_TIMED_BAD)/cuphea_lsc_FF.sdf --delays min \
	  $(call block_strobe,FF)); \
	status=$$?; echo "$$output" | grep -v ' pass$$'; \
	failed=$$(echo "$$output" | awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" { print $$1 }' | xargs); \
	if [ $$status -eq 1 ] && [ "$$failed" = "8" ] \
	  && echo "$$output" | grep -q '^    8   2734 .* 2733 ' \
	  && echo "$$output" | grep -qF 'chain 8: ' \
	  && echo "$$output" | grep '^chain 8: ' | grep -qF '(1000 $(BLOCK_SCAN_LATE_FLOP), '; then \
	  echo "the late flop clock loses a bit of chain 8 alone, from that flop on, as it must"; \
	else \
	  echo "the late flop clock was not rejected as expected (exit $$status, failed chains: $$failed)"; exit 1; \
	fi
