# Bank partition: RTL to placed database and abstract

BANK_RTL ?= $(sort $(wildcard rtl/bank/*.sv)) rtl/common/sram_256x128.sv rtl/common/clock_gate.sv
BANK := $(BUILD)/dict_bank

$(eval $(call synthesis,dict_bank,$(BANK_RTL)))
$(eval $(call stage,dict_bank,floorplan,$(BANK)/synth.v))
$(eval $(call stage,dict_bank,grid,$(BANK)/floorplan.odb))
$(eval $(call stage,dict_bank,gplace,$(BANK)/grid.odb))
$(eval $(call stage,dict_bank,place,$(BANK)/gplace.odb))
$(eval $(call image,dict_bank,place))
$(eval $(call stage,dict_bank,cts,$(BANK)/place.odb))

.PHONY: bank-synth bank-floorplan bank-grid bank-gplace bank-place bank-cts bank-abstract bank-ci-flow bank-check-floorplan
bank-synth: $(BANK)/synth.v
bank-floorplan: $(BANK)/floorplan.odb
bank-grid: $(BANK)/grid.odb
bank-gplace: $(BANK)/gplace.odb
bank-place: $(BANK)/place.odb $(BANK)/place.png
bank-cts: $(BANK)/cts.odb

# Abstract for the top, each corner in a session of its own: with several corners
# loaded, every view gets the slow clock-to-output.
BANK_ABSTRACT_SOURCE ?= place
BANK_ABSTRACT := $(BANK)/abstract
bank-abstract: $(BANK_ABSTRACT)/dict_bank.lef $(BANK_ABSTRACT)/dict_bank_SS.lib $(BANK_ABSTRACT)/dict_bank_FF.lib

$(BANK_ABSTRACT)/dict_bank_%.lib: $(BANK)/$(BANK_ABSTRACT_SOURCE).odb flow/dict_bank/abstract.tcl constraints/dict_bank.func.sdc
	@mkdir -p $(@D)
	LEVEL=dict_bank BUILD_DIR=$(BUILD) THREADS=$(THREADS) CORNER=$* SOURCE_STAGE=$(BANK_ABSTRACT_SOURCE) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(BANK)/logs/abstract_$*.log \
	  flow/dict_bank/abstract.tcl > /dev/null

$(BANK_ABSTRACT)/dict_bank.lef: $(BANK_ABSTRACT)/dict_bank_TT.lib

# CI stops at global placement
bank-ci-flow: $(BANK)/ci_placed.odb

$(BANK)/ci_placed.odb: $(BANK)/gplace.odb
	cp $< $@

bank-check-floorplan: $(BANK)/ci_placed.odb
	LEVEL=dict_bank BUILD_DIR=$(BUILD) THREADS=$(THREADS) DATABASE=$< $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(THREADS) scripts/check_floorplan.tcl
