# flat timing across the hierarchy

# sign-off's extraction of the tile and the top, each with layout/ and parasitics/
FLAT_TILE_RUN ?= $(TILE_EXTRACT)
FLAT_TOP_RUN ?= $(TOP_EXTRACT)
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= SS FF
FLAT_JOBS ?= 3
FLAT_THREADS ?= 2
FLAT_PATHS ?= 50
FLAT_BUILD = build/flat$(REVISION_SUFFIX)
FLAT_BAD = build/flat-bad

# Sign-off keeps its own copy of some libraries under the run's liberty
# folder (the clock gate's arcs lose their conditions there), and the flat
# session reads the same copy.
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_stock_libs = $(foreach vt,RVT LVT SLVT, \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
flat_libs = $(foreach lib,$(call flat_stock_libs,$(1)), \
  $(firstword $(wildcard $(abspath $(FLAT_TILE_RUN))/liberty$(lib)) $(lib))) \
  $(FLAT_LIB_DIR)/fakeregfile_128x64.lib

# one session, each input from the runs unless given:
# $(call flat_session,MODE,CORNER,FOLDER[,TOP_NETLIST,TOP_SPEF,TILE_NETLIST,TILE_SPEF])
flat_session = mkdir -p $(3) && \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(abspath $(3)) \
  FLAT_LIBS='$(strip $(call flat_libs,$(2)))' \
  FLAT_TOP_NETLIST=$(or $(4),$(FLAT_TOP_RUN)/layout/final.v) \
  FLAT_TOP_SPEF=$(or $(5),$(FLAT_TOP_RUN)/parasitics/$(2).spef) \
  FLAT_TILE_NETLIST=$(or $(6),$(FLAT_TILE_RUN)/layout/final.v) \
  FLAT_TILE_SPEF=$(or $(7),$(FLAT_TILE_RUN)/parasitics/$(2).spef) \
  FLAT_SDC=constraints/cuphea_lsc/$(1).sdc FLAT_THREADS=$(FLAT_THREADS) FLAT_PATHS=$(FLAT_PATHS) \
  $(PNR_SCRIPT) scripts/flat_timing.tcl > $(3)/flat_timing.log 2>&1

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

.PHONY: flat-timing flat-timing-bad $(addprefix flat-session-,$(FLAT_SESSIONS))

# Every session runs, failing or not, and the table counts a session that
# left no row as failed.
flat-timing:
	rm -rf $(addprefix $(FLAT_BUILD)/,$(FLAT_MODES))
	-@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS))
	@{ printf 'mode\tcorner\tsetup\thold\tinsertion\tskew\tscan hold\tverdict\n'; \
	  for session in $(FLAT_SESSIONS); do \
	    folder=$(FLAT_BUILD)/$${session%-*}/$${session#*-}; \
	    if [ -s $$folder/row.tsv ]; then cat $$folder/row.tsv; \
	    else printf '%s\t%s\t-\t-\t-\t-\t-\tFAIL (no result)\n' $${session%-*} $${session#*-}; fi; \
	  done; } | column -t -s "$$(printf '\t')" > $(FLAT_BUILD)/summary.txt
	@failed=$$(grep -c FAIL $(FLAT_BUILD)/summary.txt); \
	{ echo; echo "limits: setup and hold 0 ps, insertion 600 ps, skew across the tiles 100 ps, scan hold 0 ps"; \
	  echo "sign-off runs: $(FLAT_TILE_RUN) (tile), $(FLAT_TOP_RUN) (top)"; echo; \
	  for session in $(FLAT_SESSIONS); do \
	    grep -h -e '^flat timing, ' -e '^run time' $(FLAT_BUILD)/$${session%-*}/$${session#*-}/flat_timing.log; \
	  done; echo; \
	  if [ $$failed -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL ($$failed of $(words $(FLAT_SESSIONS)) sessions)"; fi; \
	} >> $(FLAT_BUILD)/summary.txt; \
	cat $(FLAT_BUILD)/summary.txt; \
	[ $$failed -eq 0 ]

flat_mode = $(firstword $(subst -, ,$*))
flat_corner = $(lastword $(subst -, ,$*))

$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	@echo "flat timing, $(flat_mode) $(flat_corner)"
	@$(call flat_session,$(flat_mode),$(flat_corner),$(FLAT_BUILD)/$(flat_mode)/$(flat_corner)) \
	  || { tail -3 $(FLAT_BUILD)/$(flat_mode)/$(flat_corner)/flat_timing.log; exit 1; }

# The script must fail on four bad inputs: a top in which u_tile3's clock
# pin follows four delay cells (skew, with full parasitics), a missing tile
# parasitics file, tile parasitics cut off after 20,000 nets, and a tile
# netlist that the top cannot link.
flat-timing-bad:
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	sed "s/^module lsc_tile /module lsc_tile_renamed /" $(FLAT_TILE_RUN)/layout/final.v > $(FLAT_BAD)/lsc_tile.v
	awk '/^\*D_NET/ { nets++ } nets > 20000 { exit } { print }' $(FLAT_TILE_RUN)/parasitics/SS.spef \
	  > $(FLAT_BAD)/lsc_tile_part.spef
	$(PYTHON) scripts/flat_timing_fault.py --tile u_tile3 --count 4 \
	  $(FLAT_TOP_RUN)/layout/final.v $(FLAT_TOP_RUN)/parasitics/SS.spef \
	  $(FLAT_BAD)/cuphea_lsc.v $(FLAT_BAD)/cuphea_lsc.spef
	@$(call flat_session,func,SS,$(FLAT_BAD)/delayed,$(FLAT_BAD)/cuphea_lsc.v,$(FLAT_BAD)/cuphea_lsc.spef); \
	status=$$?; \
	log=$(FLAT_BAD)/delayed/flat_timing.log; grep -e '^flat timing' $$log; \
	if [ $$status -eq 1 ] && grep -q '^flat timing, func SS, skew: .*: FAIL$$' $$log \
	  && grep -q '^flat timing, func SS, parasitics: .*: pass$$' $$log \
	  && grep -q '^flat timing: FAIL' $$log; then \
	  echo "the delayed tile clock fails skew, as it must"; \
	else \
	  echo "the delayed tile clock was not rejected on skew (exit $$status)"; exit 1; \
	fi
	@$(call flat_session,func,SS,$(FLAT_BAD)/missing,,,,$(FLAT_BAD)/missing.spef); \
	status=$$?; \
	log=$(FLAT_BAD)/missing/flat_timing.log; grep -e '^flat timing' $$log; \
	if [ $$status -eq 1 ] && grep -q '^flat timing, func SS, inputs: missing .*missing.spef.*: FAIL$$' $$log; then \
	  echo "a missing parasitics file stops the script, as it must"; \
	else \
	  echo "a missing parasitics file did not stop the script (exit $$status)"; exit 1; \
	fi
	@$(call flat_session,func,SS,$(FLAT_BAD)/part,,,,$(FLAT_BAD)/lsc_tile_part.spef); \
	status=$$?; \
	log=$(FLAT_BAD)/part/flat_timing.log; grep -e '^flat timing' $$log; \
	if [ $$status -eq 1 ] && grep -q '^flat timing, func SS, parasitics: .* with a load: .*: FAIL$$' $$log; then \
	  echo "tile parasitics cut short fail the annotation, as they must"; \
	else \
	  echo "tile parasitics cut short were not rejected (exit $$status)"; exit 1; \
	fi
	@$(call flat_session,func,SS,$(FLAT_BAD)/unlinked,,,$(FLAT_BAD)/lsc_tile.v); \
	status=$$?; \
	log=$(FLAT_BAD)/unlinked/flat_timing.log; grep -e '^flat timing' $$log; \
	if [ $$status -eq 1 ] && grep -q '^flat timing, func SS, session: stopped: .*: FAIL$$' $$log; then \
	  echo "a tile netlist that does not link stops the script, as it must"; \
	else \
	  echo "a tile netlist that does not link did not stop the script (exit $$status)"; exit 1; \
	fi
