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
$(eval $(call stage,dict_bank,grt,$(BANK)/cts.odb))
$(eval $(call stage,dict_bank,route,$(BANK)/grt.odb))
$(eval $(call stage,dict_bank,eco,$(BANK)/route.odb))
$(eval $(call stage,dict_bank,close,$(BANK)/eco.odb))
$(eval $(call stage,dict_bank,final,$(BANK)/close.odb))
$(eval $(call image,dict_bank,final))
$(eval $(call gds,dict_bank,final,$(ASAP7)/lef/fakeram_256x128.lef,fakeram_256x128))

# The layout stages and views repeat exactly only at one thread count: eight
BANK_THREADS ?= 8
$(foreach stage,floorplan grid gplace place cts grt route eco close final,$(BANK)/$(stage).odb): THREADS = $(BANK_THREADS)

# Global placement also reads the bank's chain stitching
$(BANK)/gplace.odb: $(BANK)/gplace.extra
$(BANK)/gplace.extra: FORCE
	$(call hash_inputs,flow/dict_bank/scan_stitch.tcl)

# The routed stages also read the shared routing procedures
BANK_ROUTED := $(foreach stage,grt route eco close final,$(BANK)/$(stage).odb)
$(BANK_ROUTED): $(BANK)/route_library.inputs
$(BANK)/route_library.inputs: FORCE
	$(call hash_inputs,flow/common/route.tcl)

# The ECO also reads the clock pin split, the router retry and the stub and detour repairs
$(BANK)/eco.odb: $(BANK)/eco.extra
$(BANK)/eco.extra: FORCE
	$(call hash_inputs,flow/common/clock_split.tcl flow/common/eco_route.tcl flow/common/stub_wires.tcl flow/common/detour_buffers.tcl)

# The closing ECO also reads sign-off's corner timing and the router retry
$(BANK)/close.odb: $(BANK)/close.extra
$(BANK)/close.extra: FORCE
	$(call hash_inputs,flow/common/close.tcl flow/common/corner_slacks.tcl flow/common/eco_route.tcl)

$(BANK)/final.def $(BANK)/final.v $(BANK)/final.spef: $(BANK)/final.odb ;

.PHONY: bank-synth bank-floorplan bank-grid bank-gplace bank-place bank-cts bank-grt bank-route bank-eco bank-close bank-final \
  bank-gds bank-views bank-image bank-abstract bank-ci-flow bank-check-floorplan
bank-synth: $(BANK)/synth.v
bank-floorplan: $(BANK)/floorplan.odb
bank-grid: $(BANK)/grid.odb
bank-gplace: $(BANK)/gplace.odb
bank-place: $(BANK)/place.odb $(BANK)/place.png
bank-cts: $(BANK)/cts.odb
bank-grt: $(BANK)/grt.odb
bank-route: $(BANK)/route.odb
bank-eco: $(BANK)/eco.odb
bank-close: $(BANK)/close.odb
bank-final: $(BANK)/final.odb
bank-gds: $(BANK)/final.gds
bank-image: $(BANK)/final.png

# Views, each corner in a session of its own, in the stages' fixed environment: with
# several corners loaded, every view gets the slow clock-to-output. A routed source also
# gives each corner's SPEF and, with the typical corner, the netlist.
# $(call bank_views,folder,source stage)
define bank_views
$(1)/dict_bank_%.lib: $(BANK)/$(2).odb flow/dict_bank/abstract.tcl flow/common/route.tcl constraints/dict_bank.func.sdc
	@mkdir -p $$(@D)
	$$(STAGE_ENV) LEVEL=dict_bank BUILD_DIR=$(BUILD) THREADS=$(THREADS) CORNER=$$* SOURCE_STAGE=$(2) ABSTRACT_DIR=$(1) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(BANK)/logs/views_$(2)_$$*.log \
	  flow/dict_bank/abstract.tcl > /dev/null || { tail -n 20 $(BANK)/logs/views_$(2)_$$*.log; exit 1; }

$(1)/dict_bank_%.latency: $(1)/dict_bank_%.lib ;
$(1)/dict_bank.lef: $(1)/dict_bank_TT.lib
endef

# Early views for the top, from placement unless BANK_ABSTRACT_SOURCE names a later
# stage. CI builds and checks the top's netlist against these; the top's layout reads
# the routed bank's views (BANK_FINAL below).
BANK_ABSTRACT_SOURCE ?= place
BANK_EARLY := $(BANK)/abstract
bank-abstract: $(BANK_EARLY)/dict_bank.lef $(foreach corner,SS TT FF,$(BANK_EARLY)/dict_bank_$(corner).lib $(BANK_EARLY)/dict_bank_$(corner).latency)
$(eval $(call bank_views,$(BANK_EARLY),$(BANK_ABSTRACT_SOURCE)))

# Hand-off views of the routed bank
BANK_FINAL := $(BANK)/final
$(eval $(call bank_views,$(BANK_FINAL),final))
$(BANK_FINAL)/dict_bank.v: $(BANK_FINAL)/dict_bank_TT.lib
$(BANK_FINAL)/dict_bank_%.spef: $(BANK_FINAL)/dict_bank_%.lib ;
bank-views: $(BANK)/final.gds $(BANK_FINAL)/dict_bank.lef $(BANK_FINAL)/dict_bank.v \
  $(foreach corner,SS TT FF,$(BANK_FINAL)/dict_bank_$(corner).lib $(BANK_FINAL)/dict_bank_$(corner).spef \
  $(BANK_FINAL)/dict_bank_$(corner).latency)

# CI stops at global placement
bank-ci-flow: $(BANK)/ci_placed.odb

$(BANK)/ci_placed.odb: $(BANK)/gplace.odb
	cp $< $@

bank-check-floorplan: $(BANK)/ci_placed.odb
	LEVEL=dict_bank BUILD_DIR=$(BUILD) THREADS=$(THREADS) DATABASE=$< $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(THREADS) scripts/check_floorplan.tcl

# The final stage also reads the wire end check
$(BANK)/final.odb: $(BANK)/final.extra
$(BANK)/final.extra: FORCE
	$(call hash_inputs,flow/common/stub_wires.tcl flow/common/markers.tcl)
