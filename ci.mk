# continuous integration

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# the equivalence checker refuses paths through the build link
CI_BUILD := $(shell realpath -m build)
CI_LOGS = $(CI_BUILD)/ci-logs
CI_EQUIVALENCE = $(CI_BUILD)/ci-equivalence

CI_STEPS = ci-function ci-bist-race bench-cycles-bad \
  tile-place tile-check-floorplan tile-check-floorplan-bad top-check-floorplan-bad \
  tile-place-equivalence tile-place-equivalence-bad \
  tile-vt-share vt-share-bad \
  ci-early-tile ci-top-synth ci-tile-scan ci-early-top fourstate fourstate-bad \
  fourstate-netlist fourstate-netlist-bad

.PHONY: ci ci-steps ci-function ci-bist-race ci-early-tile ci-top-synth ci-tile-scan ci-early-top \
  tile-place-equivalence tile-place-equivalence-bad tile-vt-share vt-share-bad

# Every step runs, whatever failed before it, and each leaves a log and a
# line in results.tsv.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  printf '%s\t%s\t%s\n' $$step $$result $$seconds >> $(CI_LOGS)/results.tsv; \
	  if [ $$result = pass ]; then lines=4; else lines=40; fi; \
	  tail -n $$lines $(CI_LOGS)/$$step.log | sed 's/^/    /'; \
	  echo "ci: $$step $$result in $$seconds s"; \
	done
	@failed=$$(awk -F '\t' '$$2 != "pass"' $(CI_LOGS)/results.tsv | wc -l); \
	echo "ci: $$(wc -l < $(CI_LOGS)/results.tsv) steps, $$failed failed, logs in $(CI_LOGS)"; \
	[ $$failed -eq 0 ]

ci-steps:
	@echo $(CI_STEPS)

# A run passes only when it ends in SIGNOFF PARTIAL, the best verdict that
# --only and --early can give.
# $(call ci_signoff,CONFIG,OUT,OPTIONS)
ci_signoff = mkdir -p $(CI_LOGS) && \
  signoff run -j $(THREADS) $(1) --out $(2) $(3) > $(CI_LOGS)/$(notdir $(2)).signoff.log 2>&1; \
  status=$$?; cat $(CI_LOGS)/$(notdir $(2)).signoff.log; \
  verdict=$$(grep -v '^[[:space:]]*$$' $(CI_LOGS)/$(notdir $(2)).signoff.log | tail -n 1); \
  case "$$verdict" in \
    "SIGNOFF PARTIAL"*) [ $$status -eq 0 ] ;; \
    *) echo "$(2): no SIGNOFF PARTIAL (exit $$status)"; exit 1 ;; \
  esac

# function

ci-function: top-sources
	@$(call ci_signoff,signoff/cuphea_lsc.toml,build/signoff/ci-function,--only $(CI_FUNCTION_CHECKS))

ci-bist-race:
	$(MAKE) --no-print-directory bist-race

# The bench's clock check on a bench that breaks it: revision D's bench with
# the CTRL write placement of release 1.3, which moved the phase of hclk by
# cutting one low phase to as little as a twentieth of a period. The run
# bist_ctrl_end must fail, and only on cycles of hclk shorter than 2 ns.
BENCH_CYCLES_BAD = $(CI_BUILD)/bench-cycles-bad
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench-cycles-bad
bench-cycles-bad: $(REVD_STAMP)
	rm -rf $(BENCH_CYCLES_BAD) && mkdir -p $(BENCH_CYCLES_BAD)
	sed -e 's/edge_ns - 2\.0 \* fabric_ns/edge_ns - 1.55 * fabric_ns/' $(REVISION_BENCH) > $(BENCH_CYCLES_BAD)/lsc_tb.sv
	@moved=$$(grep -c 'edge_ns - 1\.55 \* fabric_ns' $(BENCH_CYCLES_BAD)/lsc_tb.sv); \
	if [ $$moved -ne 2 ]; then echo "the bench's CTRL write placement was not found ($$moved lines)"; exit 1; fi
	printf '%s\n' '-f $(REVISION_RTL)/top/files.f' sim/fakeregfile_128x64.sv '-v $(BENCH_CELLS)' \
	  model/lsc_model_pkg.sv $(BENCH_CYCLES_BAD)/lsc_tb.sv > $(BENCH_CYCLES_BAD)/files.f
	@BENCH_FILES=$(BENCH_CYCLES_BAD)/files.f; BENCH_PLUSARGS='+test=bist_ctrl_end +seed=1'; \
	$(BENCH_SIM) > $(BENCH_CYCLES_BAD)/bench.log 2>&1; \
	status=$$?; log=$(BENCH_CYCLES_BAD)/bench.log; \
	grep -e '^note: shortest cycles' -e '^BENCH PASS' -e '^BENCH FAIL:' $$log; \
	failures=$$(grep -c '^BENCH FAIL at' $$log); \
	short=$$(grep -c '^BENCH FAIL at .*: bench: a cycle of hclk from .* shorter than its rated 2\.000 ns$$' $$log); \
	if grep -q '^BENCH FAIL: ' $$log && [ $$failures -gt 0 ] && [ $$short -eq $$failures ]; then \
	  echo "all $$failures failures are cycles of hclk shorter than its rated period, as they must be (exit $$status)"; \
	else \
	  echo "the short cycles were not reported as expected (exit $$status, $$short of $$failures failures), log in $$log"; exit 1; \
	fi

# placed tile

TILE_CLOCKS = clk
TILE_PLACED_NETLIST = $(TILE_RESULTS)/3_place.v
EQUIVALENCE_NETLIST = $(PYTHON) scripts/equivalence_netlist.py --output-to-wire scan_out --bypass-lockups

$(TILE_PLACED_NETLIST): $(TILE_PLACED)
	$(TILE_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_write_verilog \
	  ODB_FILE=$(TILE_RESULTS)/3_place.odb VERILOG_FILE=$@

tile-place-equivalence: $(TILE_PLACED_NETLIST) $(TILE_NETLIST)
	mkdir -p $(CI_EQUIVALENCE)
	$(EQUIVALENCE_NETLIST) $(TILE_PLACED_NETLIST) $(CI_EQUIVALENCE)/tile_place.v
	@echo "equivalence of the placed tile with the RTL"
	@$(call layout_equivalence,lsc_tile,$(TILE_FILE_LIST),$(CI_EQUIVALENCE)/tile_place.v,$(TILE_SYNTH)/stages,$(CI_EQUIVALENCE)/tile-place,$(THREADS),$(TILE_CLOCKS),scan_out,scan_en=0)

# The check must tell apart a copy of the placed netlist in which one AND
# gate has become an OR, by a difference (exit 1) and not by a crash or a
# time-out.
tile-place-equivalence-bad: $(TILE_PLACED_NETLIST) $(TILE_NETLIST)
	mkdir -p $(CI_EQUIVALENCE)
	$(EQUIVALENCE_NETLIST) $(TILE_PLACED_NETLIST) $(CI_EQUIVALENCE)/tile_place_good.v
	$(PYTHON) scripts/swap_gate.py --from AND2x2 --to OR2x2 $(CI_EQUIVALENCE)/tile_place_good.v $(CI_EQUIVALENCE)/tile_place_bad.v
	@( $(call layout_equivalence,lsc_tile,$(TILE_FILE_LIST),$(CI_EQUIVALENCE)/tile_place_bad.v,$(TILE_SYNTH)/stages,$(CI_EQUIVALENCE)/tile-place-bad,$(THREADS),$(TILE_CLOCKS),scan_out,scan_en=0) ); \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "the changed netlist is told apart, as it must be"; \
	else \
	  echo "the changed netlist was not told apart (exit $$status)"; exit 1; \
	fi

tile-vt-share: $(TILE_PLACED_NETLIST)
	$(PYTHON) scripts/check_vt_share.py --platform $(FLOW_HOME)/platforms/asap7 $(TILE_PLACED_NETLIST)

# The check must reject a netlist with too many SLVT cells, and not by a crash.
vt-share-bad:
	@output=$$($(PYTHON) scripts/check_vt_share.py --platform $(FLOW_HOME)/platforms/asap7 \
	  tests/cases/vt_share_bad/netlist.v); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^vt share check: FAIL (SLVT [0-9.]*% of'; then \
	  echo "the SLVT-heavy netlist is rejected, as it must be"; \
	else \
	  echo "the SLVT-heavy netlist was not rejected"; exit 1; \
	fi

ci-early-tile: $(TILE_PLACED)
	@$(call ci_signoff,signoff/lsc_tile.toml,build/signoff/ci-early-tile,--early $(TILE_PLACED))

# top

# the top's synthesis reads the tile's views, which a fresh clone lacks
ci-top-synth: tile-views
	$(MAKE) --no-print-directory top-synth

# the scan shift through the routed tile's four chains, and its bad cases
ci-tile-scan:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory tile-scan-shift tile-scan-shift-bad

ci-early-top: $(TOP_NETLIST)
	@$(call ci_signoff,signoff/cuphea_lsc.toml,build/signoff/ci-early-top,--early $(TOP_NETLIST))

# four-state simulation: no control output unknown after reset
.PHONY: fourstate fourstate-bad
fourstate: top-sources
	FOURSTATE_SIM='$(FOURSTATE_SIM)' FOURSTATE_FILES=$(TOP_FILE_LIST) sh scripts/fourstate.sh

# A copy of the RTL whose SM port valid bit ignores rst_n must fail.
FOURSTATE_BAD = build/fourstate-bad
fourstate-bad: top-sources
	rm -rf $(FOURSTATE_BAD) && mkdir -p $(FOURSTATE_BAD)
	cp -r $(REVD_SOURCES)/rtl $(FOURSTATE_BAD)/
	patch -s -p1 -d $(FOURSTATE_BAD) < tests/faults/port_valid_no_reset.patch
	sed -e 's|^rtl/|$(FOURSTATE_BAD)/rtl/|' $(RELEASE_FILE_LIST) > $(FOURSTATE_BAD)/files.f
	@output=$$(FOURSTATE_SIM='$(FOURSTATE_SIM)' FOURSTATE_FILES=$(FOURSTATE_BAD)/files.f \
	  FOURSTATE_LOG=$(FOURSTATE_BAD)/fourstate.log sh scripts/fourstate.sh); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q '^fourstate: FAIL, simulator exit' \
	  && ! echo "$$output" | grep -q '^FOURSTATE PASS'; then \
	  echo "the RTL with an unreset port valid bit is rejected, as it must be"; \
	else \
	  echo "the RTL with an unreset port valid bit was not rejected (exit $$status)"; exit 1; \
	fi

# Four-state simulation of the synthesized tile and top, the top reading the
# tile's netlist, from unknown flops. Each run loads another of the 16 values
# into the TAP's state flops ahead of its reset, since gates cannot take the
# controller out of X, and runs twice: with the TAP reset while rst_n is low,
# and 100 core cycles after rst_n and hresetn rise, the TAP then starting
# under BIST with its shift register unknown. FOURSTATE_TAP_STATES=x leaves
# the state flops unknown, and then the TAP's BIST request makes pt_rd_ready
# unknown. FOURSTATE_TAP_RESETS=before or after runs one order.
.PHONY: fourstate-netlist fourstate-netlist-bad
FOURSTATE_TILE_NETLIST ?= $(TILE_NETLIST)
FOURSTATE_TOP_NETLIST ?= $(TOP_NETLIST)
FOURSTATE_TAP_STATES ?=
FOURSTATE_TAP_RESETS ?=
FOURSTATE_NETLIST_BUILD = build/fourstate-netlist
FOURSTATE_NETLIST = $(PYTHON) scripts/fourstate_netlist.py --simulator '$(FOURSTATE_NETLIST_SIM)' \
  --models $(BLOCK_MODELS) --tile-netlist $(FOURSTATE_TILE_NETLIST) \
  --source sim/fakeregfile_128x64.sv --source tb/lsc_fourstate_netlist_tb.sv \
  $(addprefix --tap-state ,$(FOURSTATE_TAP_STATES)) $(addprefix --tap-reset ,$(FOURSTATE_TAP_RESETS))

fourstate-netlist fourstate-netlist-bad: FOURSTATE_THREADS ?= 2

fourstate-netlist: $(FOURSTATE_TILE_NETLIST) $(FOURSTATE_TOP_NETLIST)
	rm -rf $(FOURSTATE_NETLIST_BUILD)
	$(FOURSTATE_NETLIST) --top-netlist $(FOURSTATE_TOP_NETLIST) --work $(FOURSTATE_NETLIST_BUILD)

# A copy of the RTL whose AHB bus state ignores hresetn, with the top
# synthesized from it, must fail with ahb_hreadyout unknown in every run. The
# tile's netlist is the good one, since the fault lies in the top. The RTL
# check runs on the same copy and is expected to pass it.
FOURSTATE_NETLIST_BAD = build/fourstate-netlist-bad
fourstate-netlist-bad: $(FOURSTATE_TILE_NETLIST) $(TOP_TILE_VIEWS) top-sources
	rm -rf $(FOURSTATE_NETLIST_BAD) && mkdir -p $(FOURSTATE_NETLIST_BAD)
	cp -r $(REVD_SOURCES)/rtl $(FOURSTATE_NETLIST_BAD)/
	patch -s -p1 -d $(FOURSTATE_NETLIST_BAD) < tests/faults/ahb_state_no_reset.patch
	sed -e 's|^rtl/|$(FOURSTATE_NETLIST_BAD)/rtl/|' $(RELEASE_FILE_LIST) > $(FOURSTATE_NETLIST_BAD)/files.f
	$(MAKE) --no-print-directory TOP_BUILD=$(FOURSTATE_NETLIST_BAD) TOP_FILE_LIST=$(FOURSTATE_NETLIST_BAD)/files.f \
	  THREADS=$(FOURSTATE_THREADS) $(FOURSTATE_NETLIST_BAD)/synth/cuphea_lsc.v
	@output=$$(FOURSTATE_SIM='$(FOURSTATE_SIM)' FOURSTATE_FILES=$(FOURSTATE_NETLIST_BAD)/files.f \
	  FOURSTATE_LOG=$(FOURSTATE_NETLIST_BAD)/rtl.log sh scripts/fourstate.sh); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "the RTL check passes the copy"; \
	else echo "the RTL check rejects the copy (exit $$status)"; fi
	@output=$$($(FOURSTATE_NETLIST) --top-netlist $(FOURSTATE_NETLIST_BAD)/synth/cuphea_lsc.v \
	  --work $(FOURSTATE_NETLIST_BAD)/netlist); \
	status=$$?; echo "$$output"; \
	runs=$$(echo "$$output" | grep -c '^run tap '); \
	ahb=$$(echo "$$output" | grep -c '^run tap [0-9x]* [a-z]* rst_n: FAIL ([0-9]* unknown: .*ahb_hreadyout\[0\]'); \
	if [ $$status -eq 1 ] && [ $$runs -gt 0 ] && [ $$ahb -eq $$runs ] \
	  && echo "$$output" | grep -q '^fourstate netlist: FAIL (unknown after reset in [0-9]* of [0-9]* runs)$$'; then \
	  echo "the netlist with an unreset AHB state is rejected in all $$runs runs, as it must be"; \
	else \
	  echo "the netlist with an unreset AHB state was not rejected as expected (exit $$status, $$ahb of $$runs runs with ahb_hreadyout unknown)"; exit 1; \
	fi
