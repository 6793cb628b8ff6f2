# block bench and scan shift on the final netlists

# the final netlists that each level's sign-off run wrote
BLOCK_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
BLOCK_TILE_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
BLOCK_TILE_CHAINS ?= build/lsc_tile/flow/results/asap7/lsc_tile/base/scan_chains.tsv
BLOCK_TOP_CHAINS ?= build/cuphea_lsc/results/asap7/cuphea_lsc/base/scan_chains.tsv
BLOCK_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_THREADS ?= 4

.PHONY: block-bist-netlist block-bist-netlist-bad block-scan-shift block-scan-shift-bad

# bench runs

BLOCK_BENCH_RUNS ?= bist table workload
BLOCK_BENCH_SEEDS ?= 1 2 3
BLOCK_BENCH_BUILD = build/netsim-bench
BLOCK_BENCH_BAD = build/netsim-bench-bad
BLOCK_BENCH = $(PYTHON) scripts/netlist_bench.py --simulator '$(NETSIM_SIM)' --models $(BLOCK_MODELS) \
  --netlist $(BLOCK_TILE_NETLIST) --gates cuphea_lsc --gates lsc_tile \
  --source sim/fakeregfile_128x64.sv --source model/lsc_model_pkg.sv --source tb/lsc_tb.sv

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

BLOCK_SCAN_BUILD = build/netsim-scan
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
