# Make rules shared by both levels

OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_LIBRARY := flow/common/flow.tcl flow/common/scan.tcl flow/common/mirror.tcl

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

# Stage sessions run in a fixed environment. The tools' results depend on the heap's
# layout through containers ordered by address, and that layout follows the size of the
# environment: two builds of one commit whose make had other variables parted at the
# top's clock tree stage (Design review F36). PATH is a variable like any other, so it is
# fixed too, to the system's default, and a caller's own PATH does not reach the stages.
# A tool outside it is named by its full path (OPENROAD=/path/to/openroad).
STAGE_PATH := /usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin
STAGE_ENV = env -i PATH=$(STAGE_PATH) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp HOME=/tmp BANK_ABSTRACT=$(BANK_ABSTRACT)

# $(call stage,LEVEL,STAGE,previous database or netlist)
define stage
$(BUILD)/$(1)/$(2).inputs: FORCE
	$$(call hash_inputs,flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(FLOW_LIBRARY) $(wildcard constraints/$(1).*.sdc) constraints/scan_enable.tcl)

$(BUILD)/$(1)/$(2).odb: $(3) $(BUILD)/$(1)/$(2).inputs
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$$$(date +%s); \
	$$(STAGE_ENV) LEVEL=$(1) BUILD_DIR=$(BUILD) THREADS=$$(THREADS) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $$(THREADS) -log $(BUILD)/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null \
	  || { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1) $(2): $$$$(( $$$$(date +%s) - start )) s at $$(THREADS) threads" | tee -a $(BUILD)/$(1)/runtime.txt
endef

# $(call image,LEVEL,STAGE): a PNG of the stage's layout, drawn off screen
define image
$(BUILD)/$(1)/$(2).png: $(BUILD)/$(1)/$(2).odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/$(1)/logs/$(2).image.log 2>&1
endef

# $(call gds,LEVEL,STAGE,LEF files of the level's macros,macros without GDS): the
# stage's DEF streamed with the kit's cells by flow/common/stream.py. The .lyt is a copy
# of the platform's whose LEF paths count from the DEF's folder, as KLayout reads them;
# the GDS otherwise loses its vias with only a warning, so any warning fails the stage.
# Macros without a GDS stay empty cells.
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
KLAYOUT ?= klayout

define gds
$(BUILD)/$(1)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(CELL_LEFS) $(3) --reference-dir $(BUILD)/$(1)

$(BUILD)/$(1)/$(2).gds: $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/klayout.lyt flow/common/stream.py
	$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$$< -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	  -rd cell_gds="$(CELL_GDS)" -rd macro_gds= -rd allow_empty='$(4)' -rd out_file=$$@ \
	  -r flow/common/stream.py > $(BUILD)/$(1)/logs/$(2).gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/$(2).gds.log; rm -f $$@; exit 1; }
	@if grep -i "warn\|error" $(BUILD)/$(1)/logs/$(2).gds.log | grep -v "DEF UNITS does not match"; then \
	  echo "$(1): stream-out warnings, see $(BUILD)/$(1)/logs/$(2).gds.log"; rm -f $$@; exit 1; fi
endef
