# release: every level from a clean checkout to GDS, the sign-off of each,
# and the project's own checks on the final netlists and layouts

SIGNOFF_JOBS ?= 6
SIGNOFF_CORES ?= 14
SIGNOFF_MEMORY_GB ?= 44
SIGNOFF_LOGS = build/signoff-logs
TILE_SIGNOFF = build/signoff/lsc_tile
TILE_EXTRACT = build/extract/lsc_tile
EXTRACT_JOBS ?= 4

# Each step with the threads that its make variables pin, its peak memory in
# GB, its minutes on this host (from the release runs, rounded up) and the
# steps that write what it reads. The two timed bist_ctrl runs take the bist
# run's minutes scaled by their simulated time.
# The runner gives each step in turn, down the table, the earliest time at
# which its threads and memory stay free for its minutes, so the order is
# that of the longest chain: the flows, the extraction of each layout, the
# timed BIST runs (100 to 110 minutes each), the sign-off runs, then the
# rest. No other long timed run may stand above the sign-off runs, or it
# takes the threads that they need.
#
# Peak memory is the largest sum of the resident memory of a step's
# processes, sampled every 2 s on this host: 15.2 GB for the tile's sign-off,
# 19.1 GB for the top's at -j 6, 3.9 GB for a timed bench run, 4.8 GB for a
# timed shift, 2.6 GB for the delay files, 2.0 GB for a flat timing session,
# of which three run at once, and 4.5 and 5.7 GB for the extraction of the
# tile and of the top. The flows' figures come from the Peak memory lines of
# their logs.
define SIGNOFF_TABLE
# flows, and the extraction of each layout
tile-final                              6   2    2
tile-views                              4   1    1  tile-final
top-table-lef                           1   1    1
top-sources                             1   1    1
top-final                               8   3    5  tile-views top-table-lef top-sources
tile-extract                            4   5    3  tile-final
top-extract                             4   6    5  top-final tile-views

# delay files and the timed BIST runs
block-delays                            1   3    1  tile-extract top-extract
block-bist-timed-SS-bist                1   4  111  block-delays top-sources
block-bist-timed-FF-bist                1   4  104  block-delays top-sources

# sign-off runs
tile-signoff                            6  16   22  tile-final
top-signoff                             6  20   48  top-final tile-views tile-signoff

# other timed runs, longest first
block-bist-timed-SS-bist_ctrl_end       1   4   55  block-delays top-sources
block-bist-timed-FF-bist_ctrl_end       1   4   52  block-delays top-sources
block-bist-timed-SS-bist_ctrl_start     1   4   50  block-delays top-sources
block-bist-timed-FF-bist_ctrl_start     1   4   47  block-delays top-sources
block-scan-shift-timed-SS               1   5   20  block-delays
block-scan-shift-timed-FF               1   5   19  block-delays
block-scan-shift-timed-bad              1   5   17  block-delays
block-bist-timed-SS-table_full          1   4   11  block-delays top-sources
block-bist-timed-FF-table_full          1   4   11  block-delays top-sources
block-bist-timed-watch-bad              1   4   10  block-delays
block-bist-timed-SS-bist_fault          1   4    7  block-delays top-sources
block-bist-timed-FF-bist_fault          1   4    7  block-delays top-sources
block-bist-timed-SS-table               1   4    3  block-delays top-sources
block-bist-timed-FF-table               1   4    3  block-delays top-sources
block-bist-timed-bad                    1   4    3  block-delays
block-delays-bad                        1   1    1  tile-extract top-extract

# checks on the final netlists and layouts
flat-timing                             6   6    2  tile-extract top-extract
block-scan-shift                        4   3    1  tile-final top-final tile-extract top-extract
block-bist-netlist                      4   3    2  tile-extract top-extract top-sources
bist-race                               1   1    3  top-sources
tile-scan-shift                         4   1    1  tile-final
flat-timing-bad                         2   2    2  tile-extract top-extract
block-scan-shift-bad                    4   3    1  tile-final top-final tile-extract top-extract
block-bist-netlist-bad                  4   3    1  tile-extract top-extract
block-bist-timed-lead-bad               4   3    1  tile-extract top-extract top-sources
bench-cycles-bad                        2   1    1  top-sources
tile-check-floorplan                    1   1    1  tile-final
top-check-floorplan                     1   1    1  top-final tile-views
vt-share-final                          1   1    1  tile-extract top-extract
fourstate                               4   2    1  top-sources
fourstate-bad                           4   2    1  top-sources
fourstate-netlist                       2   1    1  tile-final top-final
fourstate-netlist-bad                   2   1    1  tile-final tile-views top-sources

# hand-off views
handoff                                 2   2    2  tile-final tile-views top-final
handoff-bad                             2   2    1  handoff
endef

.PHONY: signoff top-table-lef tile-extract top-extract top-signoff vt-share-final

# The steps run from a script, not from make -j, because make counts jobs
# rather than threads or memory, and skips a target whose prerequisite
# failed, where every step must run and leave its log and result.
signoff: export SIGNOFF_STEPS = $(SIGNOFF_TABLE)
signoff:
	@$(PYTHON) scripts/run_steps.py --table SIGNOFF_STEPS --logs $(SIGNOFF_LOGS) \
	  --cores $(SIGNOFF_CORES) --memory $(SIGNOFF_MEMORY_GB) --make '$(MAKE)' \
	  $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)

# The table abstract is a step of its own, ahead of both syntheses of the top
# that read it, so that they never write it at the same time.
top-table-lef: $(TOP_TABLE_LEF)

# Sign-off's parasitics check, run alone, writes the final netlist and the
# parasitics of a layout in minutes, where the whole run takes up to 40. The
# timed runs, the scan shift, flat timing and the SLVT share read them from
# there, so that they need not wait for the whole run. Both runs write the
# same files, but for the date line of each SPEF.
tile-extract: $(TILE_FINAL)/lsc_tile.def $(TILE_FINAL)/lsc_tile.gds
	@mkdir -p build/extract
	@$(call signoff_extract,signoff/lsc_tile.toml,$(TILE_EXTRACT))

top-extract: $(REVISION_TOP_FINAL)/cuphea_lsc.def $(REVISION_TOP_FINAL)/cuphea_lsc.gds
	@mkdir -p build/extract
	@$(call signoff_extract,$(TOP_SIGNOFF_CONFIG),$(TOP_EXTRACT))

# $(call signoff_extract,CONFIG,OUT): a run of the parasitics check alone
signoff_extract = signoff run $(1) --out $(2) --only parasitics -j $(EXTRACT_JOBS) > $(2).log 2>&1; \
  status=$$?; cat $(2).log; \
  verdict=$$(grep -v '^[[:space:]]*$$' $(2).log | tail -n 1); \
  case "$$verdict" in \
    "SIGNOFF PARTIAL"*) [ $$status -eq 0 ] && grep -q '^PASS  *parasitics ' $(2).log ;; \
    *) echo "$(2): no SIGNOFF PARTIAL (exit $$status)"; exit 1 ;; \
  esac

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
	$(PYTHON) scripts/check_vt_share.py --platform $(FLOW_HOME)/platforms/asap7 $(TILE_EXTRACT)/layout/final.v
	$(PYTHON) scripts/check_vt_share.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --macro lsc_tile --macro fakeregfile_128x64 $(TOP_EXTRACT)/layout/final.v
