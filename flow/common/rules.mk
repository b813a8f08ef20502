# Make rules shared by both levels

OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_LIBRARY := flow/common/flow.tcl flow/common/scan.tcl

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# Each stage depends on a list of its inputs' hashes. The list is rewritten only when
# a hash changes, so a fresh checkout with new file dates redoes nothing.
define hash_inputs
@mkdir -p $(@D)
@sha1sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call synthesis,LEVEL,RTL files)
define synthesis
$(BUILD)/$(1)/synth.inputs: FORCE
	$$(call hash_inputs,synth/synth.tcl flow/$(1)/settings.tcl $(2))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) RTL_FILES="$(2)" NETLIST=$$@ $(YOSYS) -q -l $(BUILD)/$(1)/logs/synth.log -c synth/synth.tcl
	@grep -m1 -B1 -A0 "cells$$$$" $(BUILD)/$(1)/synth_stat.txt || true
endef

# $(call stage,LEVEL,STAGE,previous database or netlist)
define stage
$(BUILD)/$(1)/$(2).inputs: FORCE
	$$(call hash_inputs,flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(FLOW_LIBRARY) $(wildcard constraints/$(1).*.sdc))

$(BUILD)/$(1)/$(2).odb: $(3) $(BUILD)/$(1)/$(2).inputs
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null \
	  || { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1) $(2): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/runtime.txt
endef

# $(call image,LEVEL,STAGE): a PNG of the stage's layout, drawn off screen
define image
$(BUILD)/$(1)/$(2).png: $(BUILD)/$(1)/$(2).odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/$(1)/logs/$(2).image.log 2>&1
endef
