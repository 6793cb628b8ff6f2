# layout rule check of whole final GDS files with the flow's KLayout deck

DRC_THREADS ?= 4
DRC_BUILD ?= build/drc
DRC_PLATFORM = $(FLOW_HOME)/platforms/asap7
DRC_RULES = $(DRC_PLATFORM)/drc/asap7.lydrc
TILE_DRC_GDS ?= $(TILE_FINAL)/lsc_tile.gds
TOP_DRC_GDS ?= $(TOP_FINAL)/cuphea_lsc.gds

# The deck runs in deep mode. DRC_TILES="SIZE BORDER" runs it tiled instead,
# flat within tiles of SIZE um that see BORDER um around them: the latch-up
# rule reaches 30 um.
DRC_TILES ?=
DRC_SUFFIX = $(if $(strip $(DRC_TILES)),-tiled)

# The latch-up rule sizes the active of every transistor by 30 um. On the
# tile it had not finished after half an hour in either mode, so it is left
# out of the deck's copy. DRC_FIRST_RULE=RULE also leaves out every rule above
# RULE in the deck. The summary names each rule that was not run.
DRC_LEAVE_OUT ?= ACTIVE.LUP.1
DRC_FIRST_RULE ?=

# A run that passes two hours or 20 GB is stopped, and fails.
DRC_TIME_LIMIT ?= 7200
DRC_MEMORY_LIMIT ?= 20971520

DRC_SUMMARY = $(PYTHON) scripts/drc_summary.py --deck $(DRC_RULES)

.PHONY: tile-drc top-drc drc-gcd drc-gcd-layout drc-bad

# $(call drc_deck,FOLDER,GDS,TOP_CELL): the deck on one GDS, into FOLDER
# The deck sets eight threads itself, so it runs from a copy with
# DRC_THREADS. Pin shapes are added to the drawn metal of a copy of the GDS,
# because the deck reads datatype 0 alone.
drc_deck = rm -rf $(1) && mkdir -p $(1) && \
  $(PYTHON) scripts/drc_prepare.py --rules $(DRC_RULES) --threads $(DRC_THREADS) \
    $(if $(strip $(DRC_TILES)),--tiles $(DRC_TILES)) $(addprefix --leave-out ,$(DRC_LEAVE_OUT)) \
    $(addprefix --first-rule ,$(DRC_FIRST_RULE)) --gds $(2) --top $(3) --out $(1) && \
  ( ulimit -v $(DRC_MEMORY_LIMIT); \
    /usr/bin/time -v -o $(1)/time.txt timeout $(DRC_TIME_LIMIT) \
      klayout -b -r $(1)/asap7.lydrc -rd in_gds=$(abspath $(1))/layout.gds \
      -rd report_file=$(abspath $(1))/report.lyrdb > $(1)/drc.log 2>&1 ); \
  status=$$?; \
  grep -e 'Elapsed (wall' -e 'Maximum resident' $(1)/time.txt; \
  if [ $$status -ne 0 ]; then tail -20 $(1)/drc.log; echo "drc: the deck did not finish (exit $$status)"; exit 1; fi

# $(call drc_run,FOLDER,GDS,TOP_CELL): the deck, then markers by rule
drc_run = $(call drc_deck,$(1),$(2),$(3)) && \
  $(DRC_SUMMARY) --top $(3) --counts $(1)/markers.tsv $(1)/report.lyrdb

tile-drc:
	@$(call drc_run,$(DRC_BUILD)/lsc_tile$(DRC_SUFFIX),$(TILE_DRC_GDS),lsc_tile)

top-drc:
	@$(call drc_run,$(DRC_BUILD)/cuphea_lsc$(DRC_SUFFIX),$(TOP_DRC_GDS),cuphea_lsc)

# stock gcd of the flow, the reference for the rules that stock blocks break
DRC_GCD_WORK = $(abspath $(DRC_BUILD))/gcd-flow
DRC_GCD_GDS = $(DRC_GCD_WORK)/results/asap7/gcd/base/6_final.gds

drc-gcd-layout: $(DRC_GCD_GDS)

$(DRC_GCD_GDS):
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(DRC_GCD_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(DRC_THREADS) finish

drc-gcd: $(DRC_GCD_GDS)
	@$(call drc_run,$(DRC_BUILD)/gcd$(DRC_SUFFIX),$(DRC_GCD_GDS),gcd)

# The summary must fail on a layout with an M2 wire too narrow and two M3
# wires too close, naming exactly those two rules, and on a report that is
# missing, cut short or of another design.
DRC_BAD = $(DRC_BUILD)/bad
DRC_BAD_CASE = tests/cases/drc_bad

drc-bad:
	rm -rf $(DRC_BAD)-layout && mkdir -p $(DRC_BAD)-layout
	$(PYTHON) scripts/drc_bad_layout.py $(DRC_BAD)-layout/drc_bad.gds
	@$(call drc_deck,$(DRC_BAD),$(DRC_BAD)-layout/drc_bad.gds,drc_bad)
	@output=$$($(DRC_SUMMARY) --top drc_bad --counts $(DRC_BAD)/markers.tsv $(DRC_BAD)/report.lyrdb); \
	status=$$?; echo "$$output"; \
	failed=$$(awk -F '\t' 'NR > 1 && $$4 == "" { print $$1 }' $(DRC_BAD)/markers.tsv | sort | xargs); \
	expected=$$(sort $(DRC_BAD_CASE)/expected_rules.txt | xargs); \
	if [ $$status -eq 1 ] && [ "$$failed" = "$$expected" ] \
	  && echo "$$output" | grep -q '^drc summary: FAIL ([0-9]* rules outside the stock list'; then \
	  echo "the bad layout fails on $$failed, as it must"; \
	else \
	  echo "the bad layout was not rejected as expected (exit $$status, rules: $$failed)"; exit 1; \
	fi
	@for case in missing:$(DRC_BAD)/missing.lyrdb:drc_bad broken:$(DRC_BAD_CASE)/broken.lyrdb:drc_bad \
	  other:$(DRC_BAD)/report.lyrdb:lsc_tile; do \
	  name=$${case%%:*}; rest=$${case#*:}; report=$${rest%:*}; top=$${rest#*:}; \
	  output=$$($(DRC_SUMMARY) --top $$top $$report); status=$$?; echo "$$output" | tail -n 1; \
	  if [ $$status -eq 1 ] && echo "$$output" | tail -n 1 | grep -q '^drc summary: FAIL'; then \
	    echo "the $$name report fails, as it must"; \
	  else \
	    echo "the $$name report did not fail (exit $$status)"; exit 1; \
	  fi; \
	done
