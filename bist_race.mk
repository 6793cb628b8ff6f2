# BIST start race: a start from the TAP against a CTRL write, on the RTL of
# revision D

# Seed 1 writes to the revision's folder, other seeds (other clock phases)
# to folders of their own. BIST_RACE_RTL may name a patched copy of the RTL.
BIST_RACE_SEED ?= 1
BIST_RACE_RTL ?= $(REVISION_RTL)
BIST_RACE_BUILD = build/bist-race$(REVISION_SUFFIX)$(if $(filter-out 1,$(BIST_RACE_SEED)),-seed$(BIST_RACE_SEED))
BIST_RACE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BIST_RACE_PLUSARGS ?=

.PHONY: bist-race

# The bench ends its log with bist race: PASS or FAIL. A log without either
# fails too.
bist-race: $(REVD_STAMP)
	rm -rf $(BIST_RACE_BUILD) && mkdir -p $(BIST_RACE_BUILD)
	printf '%s\n' '-f $(BIST_RACE_RTL)/top/files.f' sim/fakeregfile_128x64.sv '-v $(BIST_RACE_CELLS)' \
	  model/lsc_model_pkg.sv tb/lsc_bist_race_tb.sv > $(BIST_RACE_BUILD)/files.f
	@BIST_RACE_FILES=$(BIST_RACE_BUILD)/files.f; BIST_RACE_PLUSARGS='+seed=$(BIST_RACE_SEED) $(BIST_RACE_PLUSARGS)'; \
	$(BIST_RACE_SIM) > $(BIST_RACE_BUILD)/bist_race.log 2>&1; \
	status=$$?; \
	grep -E '^(offset |bist race: )' $(BIST_RACE_BUILD)/bist_race.log; \
	verdict=$$(grep -E '^bist race: (PASS|FAIL)' $(BIST_RACE_BUILD)/bist_race.log | tail -n 1); \
	case "$$status $$verdict" in \
	  "0 bist race: PASS") ;; \
	  *"bist race: FAIL"*) echo "log in $(BIST_RACE_BUILD)/bist_race.log"; exit 1 ;; \
	  *) echo "bist race: no verdict (simulator exit $$status), log in $(BIST_RACE_BUILD)/bist_race.log"; exit 1 ;; \
	esac
