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

# Hand-off views for chip integration
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := \
  $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef \
  $(BANK)/final.gds $(BANK_FINAL)/dict_bank.lef $(BANK_FINAL)/dict_bank.v \
  $(foreach corner,SS TT FF,$(BANK_FINAL)/dict_bank_$(corner).lib $(BANK_FINAL)/dict_bank_$(corner).spef)

handoff: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF)
	cp $(TOP)/final.gds $(HANDOFF)/id_dict.gds
	cp $(TOP)/final.v $(HANDOFF)/id_dict.v
	cp $(TOP)/final.spef $(HANDOFF)/id_dict.spef
	cp $(BANK)/final.gds $(HANDOFF)/dict_bank.gds
	cp $(BANK_FINAL)/dict_bank.lef $(BANK_FINAL)/dict_bank.v $(BANK_FINAL)/dict_bank_*.lib $(BANK_FINAL)/dict_bank_*.spef $(HANDOFF)/
	cp constraints/*.sdc upf/*.upf flow/id_dict/pin_order.txt $(HANDOFF)/
	@ls $(HANDOFF)

# Sign-off: both levels to GDS, the command at each level (bank first, since the top's
# levels check reads the bank's report), then the own checks. Every step runs, and the
# target fails at the end if any of them failed.
signoff: handoff
	@failed=; \
	signoff run signoff/dict_bank.toml || failed="$$failed dict_bank"; \
	signoff run signoff/id_dict.toml || failed="$$failed id_dict"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi
