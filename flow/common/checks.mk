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
# UPF of each level read against its synthesized netlist. Every file in tests/cases/upf
# is broken on purpose and must fail with the text on its expect line.
CHECK_UPF_BANK_NETLIST ?= $(BUILD)/dict_bank/synth.v
CHECK_UPF_TOP_NETLIST ?= $(BUILD)/id_dict/synth.v
CHECK_UPF_CASES := $(wildcard tests/cases/upf/*.upf)

# $(call check_upf,LEVEL,UPF,NETLIST,LOG)
check_upf = LEVEL=$(1) UPF=$(2) NETLIST=$(3) BANK_ABSTRACT=$(BANK_ABSTRACT) timeout 900 \
  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/checks/check_upf.tcl > $(4) 2>&1

.PHONY: check-upf check-upf-bank check-upf-top check-upf-cases

# Each part runs even when another one fails
check-upf:
	@failed=; for check in check-upf-bank check-upf-top check-upf-cases; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL upf:$$failed"; exit 1; fi

check-upf-bank:
	@mkdir -p $(CHECKS)/upf
	@$(call check_upf,dict_bank,upf/dict_bank.upf,$(CHECK_UPF_BANK_NETLIST),$(CHECKS)/upf/dict_bank.log); status=$$?; \
	grep '^upf ' $(CHECKS)/upf/dict_bank.log; \
	line=$$(grep -m1 -E '^(PASS|FAIL) ' $(CHECKS)/upf/dict_bank.log); \
	echo "$${line:-FAIL upf dict_bank: no result, see $(CHECKS)/upf/dict_bank.log}"; \
	case "$$status:$$line" in 0:PASS*) ;; *) exit 1 ;; esac

check-upf-top:
	@mkdir -p $(CHECKS)/upf
	@$(call check_upf,id_dict,upf/id_dict.upf,$(CHECK_UPF_TOP_NETLIST),$(CHECKS)/upf/id_dict.log); status=$$?; \
	grep '^upf ' $(CHECKS)/upf/id_dict.log; \
	line=$$(grep -m1 -E '^(PASS|FAIL) ' $(CHECKS)/upf/id_dict.log); \
	echo "$${line:-FAIL upf id_dict: no result, see $(CHECKS)/upf/id_dict.log}"; \
	case "$$status:$$line" in 0:PASS*) ;; *) exit 1 ;; esac

check-upf-cases:
	@mkdir -p $(CHECKS)/upf
	@test -n "$(CHECK_UPF_CASES)" || { echo "FAIL upf cases: none in tests/cases/upf"; exit 1; }; \
	failed=; for file in $(CHECK_UPF_CASES); do \
	  name=$$(basename $$file .upf); log=$(CHECKS)/upf/case_$$name.log; \
	  case $$name in \
	    dict_bank_*) level=dict_bank; netlist=$(CHECK_UPF_BANK_NETLIST) ;; \
	    *) level=id_dict; netlist=$(CHECK_UPF_TOP_NETLIST) ;; \
	  esac; \
	  expect=$$(sed -n 's/^# expect: //p' $$file); \
	  $(call check_upf,$$level,$$file,$$netlist,$$log); status=$$?; \
	  line=$$(grep -m1 '^FAIL ' $$log); \
	  if [ $$status -ne 0 ] && [ -n "$$expect" ] && printf '%s\n' "$$line" | grep -qF -- "$$expect" \
	      && ! grep -q '^PASS ' $$log; then \
	    echo "$$file: $$line"; \
	  else \
	    echo "$$file: not caught as expected ($${expect:-no expect line}), see $$log"; failed=1; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL upf cases: a broken UPF was not caught as expected"; exit 1; fi; \
	echo "PASS upf cases: every file in tests/cases/upf failed as expected"

OWN_CHECKS := check-scan-bank check-scan-top check-xprop check-flat-timing check-targets check-power-cut check-upf
# Side by side within make's job slots (-j), each check's lines kept together; -k runs
# every check, and make names each one that failed
own-checks:
	@$(MAKE) --no-print-directory -k -Otarget -f $(firstword $(MAKEFILE_LIST)) $(OWN_CHECKS) \
	  || { echo "own checks failed: see the FAIL lines and make's errors above"; exit 1; }
	@echo "own checks: all passed"
