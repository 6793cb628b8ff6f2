# release: every level from a clean checkout to GDS, the sign-off of each,
# and the project's own checks on the final netlists and layouts, for
# release 1.0 and revision B

SIGNOFF_JOBS ?= 8
SIGNOFF_CORES ?= 14
SIGNOFF_MEMORY_GB ?= 40
SIGNOFF_LOGS = build/signoff-logs
TILE_SIGNOFF = build/signoff/lsc_tile

# Each step with the threads that its make variables pin, its peak memory in
# GB and the steps that write what it reads. STEP@revb runs as make STEP
# REVISION=revb. Of the steps that are ready, the one higher in the table
# starts first, so the flows and sign-off runs come first, then the timed
# runs, longest first.
#
# Peak memory is the largest sum of the resident memory of a step's
# processes, sampled every 2 s on this host: 15.2 GB for the tile's sign-off,
# 19.1 GB for the top's at -j 6 and 21.1 GB for revision B's at -j 8, 3.9 GB
# for a timed bench run, 4.8 GB for a timed shift, 2.6 GB for the delay
# files and 2.0 GB for a flat timing session, of which three run at once.
# The flows' figures come from the Peak memory lines of their logs, and
# revision B's checks take release 1.0's figures.
define SIGNOFF_TABLE
# flows and sign-off runs
tile-final                             6   2
tile-signoff                           8  16  tile-final
tile-views                             4   1  tile-final
top-final                              8   3  tile-views
revb-sources                           1   1
revb-synth                             4   1  revb-sources tile-views top-final
revb-final                             8   2  top-final revb-synth
top-signoff                            8  22  top-final tile-views tile-signoff
revb-signoff                           8  22  revb-final revb-synth revb-sources tile-views tile-signoff

# delay files and timed runs
block-delays                           1   3  tile-signoff top-signoff
block-delays@revb                      1   3  tile-signoff revb-signoff
block-bist-timed-SS-bist               1   4  block-delays tile-signoff top-signoff
block-bist-timed-FF-bist               1   4  block-delays tile-signoff top-signoff
block-bist-timed-SS-bist@revb          1   4  block-delays@revb tile-signoff revb-signoff revb-sources
block-bist-timed-FF-bist@revb          1   4  block-delays@revb tile-signoff revb-signoff revb-sources
block-scan-shift-timed-SS              1   5  block-delays tile-signoff top-signoff
block-scan-shift-timed-FF              1   5  block-delays tile-signoff top-signoff
block-scan-shift-timed-SS@revb         1   5  block-delays@revb tile-signoff revb-signoff
block-scan-shift-timed-FF@revb         1   5  block-delays@revb tile-signoff revb-signoff
block-scan-shift-timed-bad             1   5  block-delays tile-signoff top-signoff
block-bist-timed-SS-bist_fault         1   4  block-delays tile-signoff top-signoff
block-bist-timed-FF-bist_fault         1   4  block-delays tile-signoff top-signoff
block-bist-timed-SS-bist_fault@revb    1   4  block-delays@revb tile-signoff revb-signoff revb-sources
block-bist-timed-FF-bist_fault@revb    1   4  block-delays@revb tile-signoff revb-signoff revb-sources
block-bist-timed-SS-table_full@revb    1   4  block-delays@revb tile-signoff revb-signoff revb-sources
block-bist-timed-FF-table_full@revb    1   4  block-delays@revb tile-signoff revb-signoff revb-sources
block-bist-timed-SS-table              1   4  block-delays tile-signoff top-signoff
block-bist-timed-FF-table              1   4  block-delays tile-signoff top-signoff
block-bist-timed-SS-table@revb         1   4  block-delays@revb tile-signoff revb-signoff revb-sources
block-bist-timed-FF-table@revb         1   4  block-delays@revb tile-signoff revb-signoff revb-sources
block-bist-timed-bad                   1   4  block-delays tile-signoff top-signoff
block-bist-timed-watch-bad             1   4  block-delays tile-signoff top-signoff
block-delays-bad                       1   1  tile-signoff top-signoff

# checks on the final netlists and layouts
flat-timing                            6   6  tile-signoff top-signoff
flat-timing@revb                       6   6  tile-signoff revb-signoff
block-scan-shift                       4   3  tile-final top-final tile-signoff top-signoff
block-scan-shift@revb                  4   3  tile-final revb-final tile-signoff revb-signoff
block-bist-netlist                     4   3  tile-signoff top-signoff
block-bist-netlist@revb                4   3  tile-signoff revb-signoff revb-sources
tile-scan-shift                        4   1  tile-final
flat-timing-bad                        2   2  tile-signoff top-signoff
block-scan-shift-bad                   4   3  tile-final top-final tile-signoff top-signoff
block-bist-netlist-bad                 4   3  tile-signoff top-signoff
tile-check-floorplan                   1   1  tile-final
top-check-floorplan                    1   1  top-final tile-views
top-check-floorplan@revb               1   1  top-final tile-views revb-final
vt-share-final                         1   1  tile-signoff top-signoff
vt-share-final@revb                    1   1  tile-signoff revb-signoff
fourstate                              4   2
fourstate-bad                          4   2
fourstate-netlist                      2   1  tile-final top-final
fourstate-netlist@revb                 2   1  tile-final revb-synth
fourstate-netlist-bad                  2   1  tile-final tile-views

# hand-off views
handoff                                2   2  tile-final tile-views top-final
handoff@revb                           2   2  handoff revb-final revb-sources
handoff-bad                            2   2  handoff
endef

.PHONY: signoff top-signoff vt-share-final

# The steps run from a script, not from make -j, because make counts jobs
# rather than threads or memory, and skips a target whose prerequisite
# failed, where every step must run and leave its log and result.
signoff: export SIGNOFF_STEPS = $(SIGNOFF_TABLE)
signoff:
	@$(PYTHON) scripts/run_steps.py --table SIGNOFF_STEPS --logs $(SIGNOFF_LOGS) \
	  --cores $(SIGNOFF_CORES) --memory $(SIGNOFF_MEMORY_GB) --make '$(MAKE)' \
	  $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)

# $(call signoff_pass,CONFIG,OUT): a whole run that must end in SIGNOFF PASS
signoff_pass = signoff run $(1) --out $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) > $(2).log 2>&1; \
  status=$$?; cat $(2).log; \
  verdict=$$(grep -v '^[[:space:]]*$$' $(2).log | tail -n 1); \
  case "$$verdict" in \
    "SIGNOFF PASS"*) [ $$status -eq 0 ] ;; \
    *) echo "$(2): no SIGNOFF PASS (exit $$status)"; exit 1 ;; \
  esac

# The top's run needs the tile's: its levels check reads the tile's verdict.
top-signoff: $(REVISION_TOP_FINAL)/cuphea_lsc.def $(REVISION_TOP_FINAL)/cuphea_lsc.gds
	@mkdir -p build/signoff
	@$(call signoff_pass,$(TOP_SIGNOFF_CONFIG),$(TOP_SIGNOFF))

# SLVT share of the final netlists
vt-share-final:
	$(PYTHON) scripts/check_vt_share.py --platform $(FLOW_HOME)/platforms/asap7 $(TILE_SIGNOFF)/layout/final.v
	$(PYTHON) scripts/check_vt_share.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --macro lsc_tile --macro fakeregfile_128x64 $(TOP_SIGNOFF)/layout/final.v
