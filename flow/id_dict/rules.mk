# Top level: RTL to placed database, with the banks as the bank flow's abstract

TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv)) rtl/common/regfile_64x64.sv rtl/common/clock_gate.sv
TOP := $(BUILD)/id_dict

# The bank views: LEF and one Liberty file a corner
BANK_ABSTRACT ?= $(BUILD)/dict_bank/abstract
export BANK_ABSTRACT
BANK_VIEWS := $(addprefix $(BANK_ABSTRACT)/,dict_bank.lef dict_bank_SS.lib dict_bank_TT.lib dict_bank_FF.lib)

$(eval $(call synthesis,id_dict,$(TOP_RTL)))
$(eval $(call stage,id_dict,floorplan,$(TOP)/synth.v))
$(eval $(call stage,id_dict,grid,$(TOP)/floorplan.odb))
$(eval $(call stage,id_dict,gplace,$(TOP)/grid.odb))
$(eval $(call stage,id_dict,place,$(TOP)/gplace.odb))
$(eval $(call stage,id_dict,cts,$(TOP)/place.odb))
$(eval $(call image,id_dict,place))

# Inputs beyond the stage script, settings and constraints
$(TOP)/synth.v: $(TOP)/synth.views
$(TOP)/synth.views: FORCE $(BANK_VIEWS)
	$(call hash_inputs,$(BANK_VIEWS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.extra
$(TOP)/floorplan.extra: FORCE
	$(call hash_inputs,flow/id_dict/pins.tcl flow/id_dict/pin_order.txt)

$(TOP)/grid.odb: $(TOP)/grid.extra
$(TOP)/grid.extra: FORCE
	$(call hash_inputs,flow/id_dict/bumps.tcl flow/id_dict/power_sources.tcl)

$(TOP)/gplace.odb: $(TOP)/gplace.extra
$(TOP)/gplace.extra: FORCE
	$(call hash_inputs,flow/id_dict/scan_stitch.tcl)

.PHONY: top-synth top-floorplan top-grid top-gplace top-place top-cts top-image top-early top-pin-order top-power-sources
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-grid: $(TOP)/grid.odb
top-gplace: $(TOP)/gplace.odb
top-place: $(TOP)/place.odb $(TOP)/place.png
top-cts: $(TOP)/cts.odb
top-image: $(TOP)/place.png

top-early: $(TOP)/synth.v
	signoff run signoff/id_dict.toml --early $< --out $(BUILD)/early_top

# Committed files that a script writes
top-pin-order:
	tclsh flow/id_dict/pin_order.tcl

top-power-sources: $(TOP)/grid.odb
	cp $(TOP)/power_sources.toml flow/id_dict/power_sources.toml
