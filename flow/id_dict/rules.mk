# Top level: RTL to placed database, with the banks as the bank flow's abstract

TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv)) rtl/common/regfile_64x64.sv rtl/common/clock_gate.sv
TOP := $(BUILD)/id_dict

# The bank views: LEF and one Liberty file a corner. The routed bank's hand-off views by
# default, since the top's tree is balanced to the bank's clock latency in them; CI
# sets BANK_ABSTRACT to the early views from the bank's placement.
BANK_ABSTRACT ?= $(BANK_FINAL)
export BANK_ABSTRACT
BANK_VIEWS := $(addprefix $(BANK_ABSTRACT)/,dict_bank.lef dict_bank_SS.lib dict_bank_TT.lib dict_bank_FF.lib)
BANK_LATENCY := $(addprefix $(BANK_ABSTRACT)/,dict_bank_SS.latency dict_bank_TT.latency dict_bank_FF.latency)

$(eval $(call synthesis,id_dict,$(TOP_RTL)))
$(eval $(call stage,id_dict,floorplan,$(TOP)/synth.v))
$(eval $(call stage,id_dict,grid,$(TOP)/floorplan.odb))
$(eval $(call stage,id_dict,gplace,$(TOP)/grid.odb))
$(eval $(call stage,id_dict,place,$(TOP)/gplace.odb))
$(eval $(call stage,id_dict,cts,$(TOP)/place.odb))
$(eval $(call stage,id_dict,grt,$(TOP)/cts.odb))
$(eval $(call stage,id_dict,route,$(TOP)/grt.odb))
$(eval $(call stage,id_dict,eco,$(TOP)/route.odb))
$(eval $(call stage,id_dict,close,$(TOP)/eco.odb))
$(eval $(call stage,id_dict,final,$(TOP)/close.odb))
$(eval $(call image,id_dict,place))
$(eval $(call image,id_dict,final))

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

# The layout stages repeat exactly only at one thread count: eight at each level
TOP_THREADS ?= 8
$(foreach stage,floorplan grid gplace place cts grt route eco close final,$(TOP)/$(stage).odb): THREADS = $(TOP_THREADS)

TOP_ROUTED := $(foreach stage,grt route eco close final,$(TOP)/$(stage).odb)
$(TOP)/cts.odb $(TOP_ROUTED): $(TOP)/clock.extra
# The bank views are prerequisites too, so that a parallel make hashes them only once
# they are built
$(TOP)/clock.extra: FORCE $(BANK_VIEWS) $(BANK_LATENCY)
	$(call hash_inputs,flow/id_dict/scan_stitch.tcl flow/id_dict/clock_balance.tcl $(BANK_VIEWS) $(BANK_LATENCY))
$(TOP_ROUTED): $(TOP)/route_library.extra
$(TOP)/route_library.extra: FORCE
	$(call hash_inputs,flow/common/route.tcl)

# The ECO also reads the clock pin split, the router retry, the stub and detour repairs
# and the input slice skew
$(TOP)/eco.odb: $(TOP)/eco.extra
$(TOP)/eco.extra: FORCE
	$(call hash_inputs,flow/common/clock_split.tcl flow/common/eco_route.tcl flow/common/stub_wires.tcl flow/common/detour_buffers.tcl flow/id_dict/input_skew.tcl)

# Placement also reads the bank pin buffers
$(TOP)/place.odb: $(TOP)/place.extra
$(TOP)/place.extra: FORCE
	$(call hash_inputs,flow/id_dict/bank_pins.tcl)

# The closing ECO also reads sign-off's corner timing and the router retry
$(TOP)/close.odb: $(TOP)/close.extra
$(TOP)/close.extra: FORCE
	$(call hash_inputs,flow/common/close.tcl flow/common/corner_slacks.tcl flow/common/eco_route.tcl)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

# GDS: the final DEF streamed with the kit's cells and the routed bank's GDS. The
# register files, and the SRAM macros inside the bank's GDS, have no layout and stay
# empty cells.
BANK_GDS ?= $(BUILD)/dict_bank/final.gds
TOP_MACRO_LEFS := $(ASAP7)/lef/fakeregfile_64x64.lef $(BANK_ABSTRACT)/dict_bank.lef

$(TOP)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt $(TOP_MACRO_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(TOP)

$(TOP)/final.gds: $(TOP)/final.def $(TOP)/klayout.lyt $(BANK_GDS) flow/common/stream.py
	$(KLAYOUT) -zz -rd design_name=id_dict -rd in_def=$< -rd tech_file=$(TOP)/klayout.lyt -rd cell_gds="$(CELL_GDS)" \
	  -rd macro_gds="$(BANK_GDS)" -rd allow_empty='fakeregfile_64x64|fakeram_256x128' -rd out_file=$@ \
	  -r flow/common/stream.py > $(TOP)/logs/final.gds.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/final.gds.log; rm -f $@; exit 1; }
	@if grep -i "warn\|error" $(TOP)/logs/final.gds.log | grep -v "DEF UNITS does not match"; then \
	  echo "id_dict: stream-out warnings, see $(TOP)/logs/final.gds.log"; rm -f $@; exit 1; fi

.PHONY: top-synth top-floorplan top-grid top-gplace top-place top-cts top-grt top-route top-eco top-close top-final top-gds \
  top-image top-early top-pin-order top-power-sources
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-grid: $(TOP)/grid.odb
top-gplace: $(TOP)/gplace.odb
top-place: $(TOP)/place.odb $(TOP)/place.png
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-close: $(TOP)/close.odb
top-final: $(TOP)/final.odb $(TOP)/final.png
top-gds: $(TOP)/final.gds
top-image: $(TOP)/place.png $(TOP)/final.png

top-early: $(TOP)/synth.v
	signoff run signoff/id_dict.toml --early $< --out $(BUILD)/early_top

# Committed files that a script writes
top-pin-order:
	tclsh flow/id_dict/pin_order.tcl

top-power-sources: $(TOP)/grid.odb
	cp $(TOP)/power_sources.toml flow/id_dict/power_sources.toml

# The final stage also reads the wire end check
$(TOP)/final.odb: $(TOP)/final.extra
$(TOP)/final.extra: FORCE
	$(call hash_inputs,flow/common/stub_wires.tcl flow/common/markers.tcl)
