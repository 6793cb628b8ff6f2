# release: every level from a clean checkout to GDS, the sign-off of each,
# and the project's own checks on the final netlists and layouts

SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS = build/signoff-logs
TILE_SIGNOFF = build/signoff/lsc_tile
TOP_SIGNOFF = build/signoff/cuphea_lsc

SIGNOFF_STEPS = tile-final tile-views tile-signoff \
  top-final top-signoff \
  flat-timing block-scan-shift block-bist-netlist tile-scan-shift \
  flat-timing-bad block-scan-shift-bad block-bist-netlist-bad \
  block-delays block-scan-shift-timed block-bist-timed \
  block-delays-bad block-scan-shift-timed-bad block-bist-timed-bad block-bist-timed-watch-bad \
  tile-check-floorplan top-check-floorplan vt-share-final fourstate fourstate-bad \
  fourstate-netlist fourstate-netlist-bad handoff handoff-bad

.PHONY: signoff top-signoff vt-share-final

# Every step runs, whatever failed before it. A sign-off step passes only on
# SIGNOFF PASS, and what fails is the next work.
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  printf '%s\t%s\t%s\n' $$step $$result $$seconds >> $(SIGNOFF_LOGS)/results.tsv; \
	  tail -n 6 $(SIGNOFF_LOGS)/$$step.log | sed 's/^/    /'; \
	  echo "signoff: $$step $$result in $$seconds s"; \
	done
	@failed=$$(awk -F '\t' '$$2 != "pass"' $(SIGNOFF_LOGS)/results.tsv | wc -l); \
	echo "signoff: $$(wc -l < $(SIGNOFF_LOGS)/results.tsv) steps, $$failed failed, logs in $(SIGNOFF_LOGS)"; \
	[ $$failed -eq 0 ]

# $(call signoff_pass,CONFIG,OUT): a whole run that must end in SIGNOFF PASS
signoff_pass = signoff run $(1) --out $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) > $(2).log 2>&1; \
  status=$$?; cat $(2).log; \
  verdict=$$(grep -v '^[[:space:]]*$$' $(2).log | tail -n 1); \
  case "$$verdict" in \
    "SIGNOFF PASS"*) [ $$status -eq 0 ] ;; \
    *) echo "$(2): no SIGNOFF PASS (exit $$status)"; exit 1 ;; \
  esac

# The top's run needs the tile's: its levels check reads the tile's verdict.
top-signoff: $(TOP_FINAL)/cuphea_lsc.def $(TOP_FINAL)/cuphea_lsc.gds
	@mkdir -p build/signoff
	@$(call signoff_pass,signoff/cuphea_lsc.toml,$(TOP_SIGNOFF))

# SLVT share of the final netlists
vt-share-final:
	$(PYTHON) scripts/check_vt_share.py --platform $(FLOW_HOME)/platforms/asap7 $(TILE_SIGNOFF)/layout/final.v
	$(PYTHON) scripts/check_vt_share.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --macro lsc_tile --macro fakeregfile_128x64 $(TOP_SIGNOFF)/layout/final.v
