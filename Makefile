# Oxted-DICT build: RTL to GDS and hand-off views at both levels
SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all ci signoff handoff
all: handoff

include flow/common/rules.mk
include flow/dict_bank/rules.mk
include flow/id_dict/rules.mk
include flow/common/checks.mk

# Every landing: function checks, bank flow to global placement, early sign-off
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Hand-off views for chip integration, from the final stage of each level. The top's GDS
# already holds the bank's GDS (flow/id_dict/rules.mk). Name the recorded runs on the
# command line, as runs/runs.rst does (HANDOFF_BANK_RUN="bank route run 5"), or the
# manifest says that they are not named. A release run names the release (RELEASE=1.1).
HANDOFF := $(BUILD)/handoff
HANDOFF_BANK_RUN ?=
HANDOFF_TOP_RUN ?=
RELEASE ?=
STA ?= sta

# SDC of each level and mode: the project's SDC as sign-off reads it on the final
# database, written out in plain SDC with the port budgets' reference pin named. The
# top reads the banks as their hand-off Liberty.
HANDOFF_SDC := $(BUILD)/handoff_sdc
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_LEVELS := dict_bank id_dict
HANDOFF_MODES := func scan_shift
HANDOFF_PAIRS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level).$(mode)))
HANDOFF_SDC_INPUTS := scripts/handoff/timing.tcl flow/dict_bank/settings.tcl flow/id_dict/settings.tcl
HANDOFF_BANK_LIBERTY := $(foreach corner,SS TT FF,$(BANK_FINAL)/dict_bank_$(corner).lib)

# $(call handoff_session,LEVEL,MODE,level's build folder,script,output): one openroad
# session on the level's final database and parasitics
handoff_session = @mkdir -p $(dir $(5)); \
  LEVEL=$(1) MODE=$(2) DATABASE=$(3)/final.odb PARASITICS=$(3)/final.spef \
  BANK_LIBERTY=$(BANK_FINAL)/dict_bank_%.lib DATABASE_SHA1=$$(sha1sum < $(3)/final.odb | cut -c1-40) OUT=$(5) \
  $(OPENROAD) -no_init -no_splash -exit -threads 1 $(4) > $(5).log 2>&1 || { tail -n 5 $(5).log; exit 1; }; \
  tail -n 1 $(5).log

$(HANDOFF_SDC)/dict_bank.%.sdc: $(BANK)/final.odb $(BANK)/final.spef constraints/dict_bank.%.sdc \
  scripts/handoff/write_sdc.tcl $(HANDOFF_SDC_INPUTS)
	$(call handoff_session,dict_bank,$*,$(BANK),scripts/handoff/write_sdc.tcl,$@)

$(HANDOFF_SDC)/id_dict.%.sdc: $(TOP)/final.odb $(TOP)/final.spef constraints/id_dict.%.sdc $(HANDOFF_BANK_LIBERTY) \
  scripts/handoff/write_sdc.tcl $(HANDOFF_SDC_INPUTS)
	$(call handoff_session,id_dict,$*,$(TOP),scripts/handoff/write_sdc.tcl,$@)

# The check's reference: port delays and port timing of the project's SDC on the final database
$(HANDOFF_CHECK)/dict_bank.%.reference: $(BANK)/final.odb $(BANK)/final.spef constraints/dict_bank.%.sdc \
  scripts/handoff/reference_timing.tcl $(HANDOFF_SDC_INPUTS)
	$(call handoff_session,dict_bank,$*,$(BANK),scripts/handoff/reference_timing.tcl,$@)

$(HANDOFF_CHECK)/id_dict.%.reference: $(TOP)/final.odb $(TOP)/final.spef constraints/id_dict.%.sdc $(HANDOFF_BANK_LIBERTY) \
  scripts/handoff/reference_timing.tcl $(HANDOFF_SDC_INPUTS)
	$(call handoff_session,id_dict,$*,$(TOP),scripts/handoff/reference_timing.tcl,$@)

# name:source:level:stage, where stage "source" is a file of the commit
HANDOFF_VIEWS := \
  id_dict.gds:$(TOP)/final.gds:id_dict:final \
  id_dict.v:$(TOP)/final.v:id_dict:final \
  id_dict.spef:$(TOP)/final.spef:id_dict:final \
  dict_bank.gds:$(BANK)/final.gds:dict_bank:final \
  dict_bank.v:$(BANK)/final.v:dict_bank:final \
  dict_bank.lef:$(BANK_FINAL)/dict_bank.lef:dict_bank:final \
  $(foreach corner,SS TT FF,dict_bank_$(corner).lib:$(BANK_FINAL)/dict_bank_$(corner).lib:dict_bank:final) \
  $(foreach corner,SS TT FF,dict_bank_$(corner).spef:$(BANK_FINAL)/dict_bank_$(corner).spef:dict_bank:final) \
  $(foreach level,id_dict dict_bank,$(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc:$(HANDOFF_SDC)/$(level).$(mode).sdc:$(level):final)) \
  $(foreach level,id_dict dict_bank,$(level).upf:upf/$(level).upf:$(level):source) \
  pin_order.txt:flow/id_dict/pin_order.txt:id_dict:source

# The top must have been laid out against the bank views that are handed off. The
# folder is assembled in $(HANDOFF).new and replaces $(HANDOFF) once its SDC check passes.
handoff: $(foreach view,$(HANDOFF_VIEWS),$(word 2,$(subst :, ,$(view)))) \
  $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_CHECK)/$(pair).reference)
	@test "$(BANK_ABSTRACT)" = "$(BANK_FINAL)" || \
	  { echo "handoff: the top was built against $(BANK_ABSTRACT), not the routed bank's views in $(BANK_FINAL)"; exit 1; }
	$(PYTHON) scripts/handoff/collect.py --out $(HANDOFF) --stage-only --release "$(RELEASE)" \
	  --run dict_bank="$(HANDOFF_BANK_RUN)" --run id_dict="$(HANDOFF_TOP_RUN)" \
	  --database dict_bank=$(BANK)/final.odb --database id_dict=$(TOP)/final.odb \
	  --note "id_dict.gds holds dict_bank.gds as the cell dict_bank. The SRAM and register file macros are empty cells." \
	  --note "The kit has one set of RC rules, so the three SPEF files of the bank carry the same parasitics." \
	  --note "The SDC files are plain SDC and read no other file. scripts/handoff/write_sdc.tcl wrote each from the project's SDC" \
	  --note "of its mode, read as sign-off reads it on the level's final database, so each port delay counts from one named" \
	  --note "register clock pin, the one nearest the mean register clock arrival at SS, TT and FF. scripts/handoff/check_sdc.tcl" \
	  --note "then read each back with OpenSTA from this folder and the kit's Liberty and compared its port delays and port" \
	  --note "timing at the three corners with those of the project's SDC on the final database (within 0.05 ps)." \
	  $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_CHECK_FOLDER=$(HANDOFF).new
	$(PYTHON) scripts/handoff/collect.py --out $(HANDOFF) --publish $(HANDOFF_CHECK)/results.txt

# $(call check_handoff_sdc,LEVEL,MODE,SDC,folder,log): one PASS or FAIL line in the log
check_handoff_sdc = LEVEL=$(1) MODE=$(2) SDC=$(3) HANDOFF_DIR=$(4) REFERENCE=$(HANDOFF_CHECK)/$(1).$(2).reference \
  TABLE=$(5).table timeout 1800 $(STA) -no_init -no_splash -exit scripts/handoff/check_sdc.tcl > $(5) 2>&1

# Each level and mode read back from the hand-off folder, one PASS or FAIL line each
HANDOFF_CHECK_FOLDER ?= $(HANDOFF)
.PHONY: check-handoff-sdc check-handoff-sdc-cases
check-handoff-sdc: $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_CHECK)/$(pair).reference)
	@rm -f $(HANDOFF_CHECK)/results.txt; failed=; \
	for pair in $(HANDOFF_PAIRS); do \
	  level=$${pair%%.*}; mode=$${pair#*.}; log=$(HANDOFF_CHECK)/$$pair.log; \
	  $(call check_handoff_sdc,$$level,$$mode,$(HANDOFF_CHECK_FOLDER)/$$pair.sdc,$(HANDOFF_CHECK_FOLDER),$$log); \
	  status=$$?; line=$$(grep -m1 -E '^(PASS|FAIL) ' $$log); \
	  line="$${line:-FAIL handoff sdc $$level $$mode: no result, see $$log}"; \
	  echo "$$line" | tee -a $(HANDOFF_CHECK)/results.txt; \
	  case "$$status:$$line" in 0:PASS*) ;; *) failed=1 ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL handoff sdc: see $(HANDOFF_CHECK)"; exit 1; fi

# Every file in tests/cases/handoff (LEVEL.MODE.NAME.sdc) is broken on purpose and must
# fail with the text on its expect line, read with the views of the hand-off folder
# (HANDOFF_CHECK_FOLDER=build/handoff.new for one that was not published)
HANDOFF_SDC_CASES := $(wildcard tests/cases/handoff/*.sdc)
check-handoff-sdc-cases: $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_CHECK)/$(pair).reference)
	@test -n "$(HANDOFF_SDC_CASES)" || { echo "FAIL handoff sdc cases: none in tests/cases/handoff"; exit 1; }; \
	failed=; for file in $(HANDOFF_SDC_CASES); do \
	  name=$$(basename $$file .sdc); level=$${name%%.*}; mode=$${name#*.}; mode=$${mode%%.*}; \
	  log=$(HANDOFF_CHECK)/case.$$name.log; expect=$$(sed -n 's/^# expect: //p' $$file); \
	  $(call check_handoff_sdc,$$level,$$mode,$$file,$(HANDOFF_CHECK_FOLDER),$$log); status=$$?; \
	  line=$$(grep -m1 '^FAIL ' $$log); \
	  if [ $$status -ne 0 ] && [ -n "$$expect" ] && printf '%s\n' "$$line" | grep -qF -- "$$expect" \
	      && ! grep -q '^PASS ' $$log; then \
	    echo "$$file: $$line"; \
	  else \
	    echo "$$file: not caught as expected ($${expect:-no expect line}), see $$log"; failed=1; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL handoff sdc cases: a broken SDC was not caught as expected"; exit 1; fi; \
	echo "PASS handoff sdc cases: every file in tests/cases/handoff failed as expected"

# Sign-off: both levels to GDS, the command at each level (bank first, since the top's
# levels check reads the bank's report), then the own checks. Every step runs, and the
# target fails at the end if any of them failed. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from the run, as a release run does.
SIGNOFF_FLAGS ?=
signoff: handoff
	@failed=; \
	signoff run signoff/dict_bank.toml $(SIGNOFF_FLAGS) || failed="$$failed dict_bank"; \
	signoff run signoff/id_dict.toml $(SIGNOFF_FLAGS) || failed="$$failed id_dict"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# SHA-1 of every stage's database and view, to compare two builds of one commit
.PHONY: stage-hashes
stage-hashes:
	scripts/stage_hashes.sh $(BUILD) > $(BUILD)/stage_hashes.txt

# Rewrite latency survey for the run records (runs/latency_survey.rst): repeats, and the
# latency run's tables with other seeds. A measurement, not part of sign-off or CI.
.PHONY: latency-survey
latency-survey: $(CHECK_CELLS)
	$(PYTHON) scripts/latency_survey.py --out $(BUILD)/latency_survey --cells $(CHECK_CELLS) --jobs $(THREADS)
