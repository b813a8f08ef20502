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
# manifest says that they are not named.
HANDOFF := $(BUILD)/handoff
HANDOFF_BANK_RUN ?=
HANDOFF_TOP_RUN ?=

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
  $(foreach level,id_dict dict_bank,$(foreach mode,func scan_shift,$(level).$(mode).sdc:constraints/$(level).$(mode).sdc:$(level):source)) \
  $(foreach level,id_dict dict_bank,$(level).upf:upf/$(level).upf:$(level):source) \
  pin_order.txt:flow/id_dict/pin_order.txt:id_dict:source

# The top must have been laid out against the bank views that are handed off
handoff: $(foreach view,$(HANDOFF_VIEWS),$(word 2,$(subst :, ,$(view))))
	@test "$(BANK_ABSTRACT)" = "$(BANK_FINAL)" || \
	  { echo "handoff: the top was built against $(BANK_ABSTRACT), not the routed bank's views in $(BANK_FINAL)"; exit 1; }
	$(PYTHON) scripts/handoff/collect.py --out $(HANDOFF) \
	  --run dict_bank="$(HANDOFF_BANK_RUN)" --run id_dict="$(HANDOFF_TOP_RUN)" \
	  --database dict_bank=$(BANK)/final.odb --database id_dict=$(TOP)/final.odb \
	  --note "id_dict.gds holds dict_bank.gds as the cell dict_bank. The SRAM and register file macros are empty cells." \
	  --note "The kit has one set of RC rules, so the three SPEF files of the bank carry the same parasitics." \
	  --note "The SDC files take at_mean_arrival from /opt/signoff/sdc.tcl (port budgets count from the mean register clock)." \
	  $(HANDOFF_VIEWS)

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
