# sources of the top

# Revision D is the released RTL and bench with the patches of revisions B,
# C and D applied in turn, each to a copy of the one before. rtl/ and tb/
# keep release 1.0 and are never edited.
RELEASE_FILE_LIST = rtl/top/files.f
RELEASE_SOURCES = $(shell sed -e 's|//.*||' -e 's|^\s*#.*||' -e '/^\s*+/d' $(RELEASE_FILE_LIST) 2>/dev/null)

# $(call patch_sources,FROM,TO,PATCHES): copy FROM's rtl and tb into TO and
# apply the patches there
patch_sources = rm -rf $(2) && mkdir -p $(2) && \
  cp -r $(1)/rtl $(1)/tb $(2)/ && \
  for file in $(3); do \
    patch -d $(2) -p1 --no-backup-if-mismatch --forward < $$file || exit 1; \
  done && \
  sed -e 's|^rtl/|$(2)/rtl/|' $(RELEASE_FILE_LIST) > $(2)/rtl/top/files.f

REVB_SOURCES = build/revb/src
REVB_PATCHES = eco/revb/rtl.patch eco/revb/bench.patch
REVB_STAMP = $(REVB_SOURCES)/patched

$(REVB_STAMP): $(REVB_PATCHES) $(RELEASE_FILE_LIST) $(RELEASE_SOURCES) $(TILE_SOURCES) tb/lsc_tb.sv
	$(call patch_sources,.,$(REVB_SOURCES),$(REVB_PATCHES))
	touch $@

REVC_SOURCES = build/revc/src
REVC_PATCHES = eco/revc/rtl.patch eco/revc/bench.patch
REVC_STAMP = $(REVC_SOURCES)/patched

$(REVC_STAMP): $(REVC_PATCHES) $(REVB_STAMP)
	$(call patch_sources,$(REVB_SOURCES),$(REVC_SOURCES),$(REVC_PATCHES))
	touch $@

REVD_SOURCES = build/revd/src
REVD_PATCHES = eco/revd/rtl.patch $(wildcard eco/revd/bench.patch)
REVD_STAMP = $(REVD_SOURCES)/patched

$(REVD_STAMP): $(REVD_PATCHES) $(REVC_STAMP)
	$(call patch_sources,$(REVC_SOURCES),$(REVD_SOURCES),$(REVD_PATCHES))
	touch $@

.PHONY: revb-sources revc-sources revd-sources top-sources
revb-sources: $(REVB_STAMP)
revc-sources: $(REVC_STAMP)
revd-sources top-sources: $(REVD_STAMP)

# the top's flow, checks and hand-off read revision D
TOP_FILE_LIST = $(REVD_SOURCES)/rtl/top/files.f
$(TOP_FILE_LIST): $(REVD_STAMP)

REVISION_TOP = cuphea_lsc
REVISION_SUFFIX =
TOP_SIGNOFF = build/signoff/cuphea_lsc
TOP_SIGNOFF_CONFIG = signoff/cuphea_lsc.toml
TOP_EXTRACT = build/extract/cuphea_lsc
REVISION_TOP_RESULTS = $(TOP_BUILD)/results/asap7/cuphea_lsc/base
REVISION_TOP_FINAL = $(TOP_FINAL)
REVISION_RTL = $(REVD_SOURCES)/rtl
REVISION_BENCH = $(REVD_SOURCES)/tb/lsc_tb.sv
REVISION_BENCH_RUNS = table_full bist_ctrl_start bist_ctrl_end

# The timed runs read the chain file kept in runs/scan for the signed-off
# layout, which the hand-off compares against, and not the one in the flow's
# results folder, which the next run of the top's flow writes again.
REVISION_KEPT_CHAINS = runs/scan/cuphea_lsc_scan_chains.tsv
