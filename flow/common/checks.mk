# The project's own checks: scan shift, four-state RTL, flat timing, targets and the
# gate-level power cut. Each prints one PASS or FAIL line and stops make on a FAIL.

CHECKS := $(BUILD)/checks
PYTHON ?= python3

# The scripts import each other from scripts/checks, which must stay free of caches
export PYTHONDONTWRITEBYTECODE := 1

# Inputs: the newest database of each level, and signoff's netlists and parasitics once
# a full run has written them
CHECK_BANK_DB ?= $(firstword $(wildcard $(BUILD)/dict_bank/final.odb $(BUILD)/dict_bank/cts.odb) $(BUILD)/dict_bank/place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(BUILD)/id_dict/final.odb $(BUILD)/id_dict/cts.odb) $(BUILD)/id_dict/place.odb)
CHECK_BANK_SIGNOFF ?= $(BUILD)/signoff/dict_bank
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/id_dict
CHECK_BANK_NETLIST ?= $(firstword $(wildcard $(CHECK_BANK_SIGNOFF)/layout/final.v) $(CHECKS)/netlists/dict_bank.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(CHECK_TOP_SIGNOFF)/layout/final.v) $(CHECKS)/netlists/id_dict.v)
# A % in a parasitics path stands for the corner (SS, FF)
CHECK_BANK_SPEF ?= $(CHECK_BANK_SIGNOFF)/parasitics/%.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_SIGNOFF)/parasitics/%.spef
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v

.PHONY: own-checks check-scan check-scan-bank check-scan-top check-xprop check-flat-timing check-targets check-power-cut

# Cell models from the kit's Liberty
$(CHECK_CELLS): scripts/checks/cell_models.py
	$(PYTHON) scripts/checks/cell_models.py --out $@

# Netlists of databases that signoff has not exported. They follow the database's
# content, so the checks never start the flow.
CHECK_DB_dict_bank = $(CHECK_BANK_DB)
CHECK_DB_id_dict = $(CHECK_TOP_DB)

$(CHECKS)/netlists/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha1sum $(CHECK_DB_$*) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(CHECKS)/netlists/%.v: $(CHECKS)/netlists/%.inputs scripts/checks/write_netlist.tcl
	DATABASE=$$(cut -d' ' -f3 $<) NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	  scripts/checks/write_netlist.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }

check-scan: check-scan-bank check-scan-top

check-scan-bank: $(CHECK_CELLS) $(CHECK_BANK_NETLIST)
	LEVEL=dict_bank NETLIST=$(CHECK_BANK_NETLIST) CELLS=$(CHECK_CELLS) OUT=$(CHECKS)/scan scripts/checks/scan_shift.sh

check-scan-top: $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	LEVEL=id_dict NETLIST=$(CHECK_TOP_NETLIST) BANK_NETLIST=$(CHECK_BANK_NETLIST) CELLS=$(CHECK_CELLS) \
	  OUT=$(CHECKS)/scan scripts/checks/scan_shift.sh

# XPROP_RTL replaces the RTL file list of designs/id_dict.json
check-xprop: $(CHECK_CELLS)
	CELLS=$(CHECK_CELLS) OUT=$(CHECKS)/xprop scripts/checks/xprop.sh

check-flat-timing: $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	TOP_NETLIST=$(CHECK_TOP_NETLIST) BANK_NETLIST=$(CHECK_BANK_NETLIST) TOP_SPEF='$(CHECK_TOP_SPEF)' \
	  BANK_SPEF='$(CHECK_BANK_SPEF)' OUT=$(CHECKS)/flat_timing scripts/checks/flat_timing.sh

# Parasitics at the slow corner for the clock insertion; estimated from placement without them
check-targets:
	$(PYTHON) scripts/checks/targets.py --bank-db $(CHECK_BANK_DB) --top-db $(CHECK_TOP_DB) \
	  --bank-parasitics $(subst %,SS,$(CHECK_BANK_SPEF)) --top-parasitics $(subst %,SS,$(CHECK_TOP_SPEF)) \
	  --bank-abstract $(BANK_ABSTRACT) --out $(CHECKS)/targets

# POWER_CUT_FAULT=open_clamp or model_mismatch runs it on a bad input, which must fail
POWER_CUT_FAULT ?=
check-power-cut: $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	TOP_NETLIST=$(CHECK_TOP_NETLIST) BANK_NETLIST=$(CHECK_BANK_NETLIST) CELLS=$(CHECK_CELLS) \
	  POWER_CUT_FAULT=$(POWER_CUT_FAULT) OUT=$(CHECKS)/power_cut$(if $(POWER_CUT_FAULT),_$(POWER_CUT_FAULT)) \
	  scripts/checks/power_cut.sh

# Every check runs, and the target fails at the end if any of them failed
# UPF of each level read by openroad against its synthesized netlist, and in full by
# check_upf_layout.tcl against its final layout. A level passes when both pass. Every
# file in tests/cases/upf is broken on purpose and must fail with the text on its expect
# line in one of the two.
CHECK_UPF_BANK_NETLIST ?= $(BUILD)/dict_bank/synth.v
CHECK_UPF_TOP_NETLIST ?= $(BUILD)/id_dict/synth.v
CHECK_UPF_BANK_DB ?= $(BUILD)/dict_bank/final.odb
CHECK_UPF_TOP_DB ?= $(BUILD)/id_dict/final.odb
CHECK_UPF_CASES := $(wildcard tests/cases/upf/*.upf)

# $(call check_upf,LEVEL,UPF,NETLIST,LOG)
check_upf = LEVEL=$(1) UPF=$(2) NETLIST=$(3) BANK_ABSTRACT=$(BANK_ABSTRACT) timeout 900 \
  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/checks/check_upf.tcl > $(4) 2>&1

# $(call check_upf_layout,LEVEL,UPF,DATABASE,LOG)
check_upf_layout = LEVEL=$(1) UPF=$(2) DATABASE=$(3) timeout 900 \
  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/checks/check_upf_layout.tcl > $(4) 2>&1

# Shell function: result STATUS LOG NAME prints the log's own lines and its result line,
# and fails unless the run passed
check_upf_result = result() { grep '^upf ' $$2; line=$$(grep -m1 -E '^(PASS|FAIL) ' $$2); \
  echo "$${line:-FAIL $$3: no result, see $$2}"; case "$$1:$$line" in 0:PASS*) ;; *) return 1 ;; esac; }

# $(call check_upf_level,LEVEL,UPF,NETLIST,DATABASE)
check_upf_level = $(check_upf_result); failed=; \
  $(call check_upf,$(1),$(2),$(3),$(CHECKS)/upf/$(1).log); \
  result $$? $(CHECKS)/upf/$(1).log "upf $(1)" || failed=1; \
  $(call check_upf_layout,$(1),$(2),$(4),$(CHECKS)/upf/$(1)_layout.log); \
  result $$? $(CHECKS)/upf/$(1)_layout.log "upf layout $(1)" || failed=1; \
  test -z "$$failed"

.PHONY: check-upf check-upf-bank check-upf-top check-upf-cases

# Each part runs even when another one fails
check-upf:
	@failed=; for check in check-upf-bank check-upf-top check-upf-cases; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL upf:$$failed"; exit 1; fi

check-upf-bank:
	@mkdir -p $(CHECKS)/upf
	@$(call check_upf_level,dict_bank,upf/dict_bank.upf,$(CHECK_UPF_BANK_NETLIST),$(CHECK_UPF_BANK_DB))

check-upf-top:
	@mkdir -p $(CHECKS)/upf
	@$(call check_upf_level,id_dict,upf/id_dict.upf,$(CHECK_UPF_TOP_NETLIST),$(CHECK_UPF_TOP_DB))

check-upf-cases:
	@mkdir -p $(CHECKS)/upf
	@test -n "$(CHECK_UPF_CASES)" || { echo "FAIL upf cases: none in tests/cases/upf"; exit 1; }; \
	caught() { line=$$(grep -m1 '^FAIL ' $$2); [ $$1 -ne 0 ] && [ -n "$$expect" ] \
	  && printf '%s\n' "$$line" | grep -qF -- "$$expect" && ! grep -q '^PASS ' $$2; }; \
	failed=; for file in $(CHECK_UPF_CASES); do \
	  name=$$(basename $$file .upf); log=$(CHECKS)/upf/case_$$name.log; layout_log=$(CHECKS)/upf/case_$${name}_layout.log; \
	  case $$name in \
	    dict_bank_*) level=dict_bank; netlist=$(CHECK_UPF_BANK_NETLIST); database=$(CHECK_UPF_BANK_DB) ;; \
	    *) level=id_dict; netlist=$(CHECK_UPF_TOP_NETLIST); database=$(CHECK_UPF_TOP_DB) ;; \
	  esac; \
	  expect=$$(sed -n 's/^# expect: //p' $$file); \
	  $(call check_upf,$$level,$$file,$$netlist,$$log); status=$$?; \
	  $(call check_upf_layout,$$level,$$file,$$database,$$layout_log); layout_status=$$?; \
	  if caught $$status $$log || caught $$layout_status $$layout_log; then \
	    echo "$$file: $$line"; \
	  else \
	    echo "$$file: not caught as expected ($${expect:-no expect line}), see $$log and $$layout_log"; failed=1; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL upf cases: a broken UPF was not caught as expected"; exit 1; fi; \
	echo "PASS upf cases: every file in tests/cases/upf failed as expected"

OWN_CHECKS := check-scan-bank check-scan-top check-xprop check-flat-timing check-targets check-power-cut check-upf check-handoff-sdc-cases
# Side by side within make's job slots (-j), each check's lines kept together; -k runs
# every check, and make names each one that failed
own-checks:
	@$(MAKE) --no-print-directory -k -Otarget -f $(firstword $(MAKEFILE_LIST)) $(OWN_CHECKS) \
	  || { echo "own checks failed: see the FAIL lines and make's errors above"; exit 1; }
	@echo "own checks: all passed"
