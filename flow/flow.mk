DESIGN ?= rinca_ufd
BUILD ?= build/$(DESIGN)
ENGINES ?= 4
THREADS ?= 8
FLOW_DESIGN_JSON ?= design.json
FLOW_SDC ?= constraints/rinca_ufd_func.sdc constraints/rinca_ufd_crossings.sdc
FLOW_RTL ?= $(wildcard rtl/*.sv)

FLOW_ENV = FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_SDC="$(FLOW_SDC)" \
  FLOW_DESIGN_JSON=$(FLOW_DESIGN_JSON) ENGINES=$(ENGINES) QT_QPA_PLATFORM=offscreen
FLOW_COMMON = flow/flow.mk flow/settings.tcl flow/load.tcl $(FLOW_SDC)
OPENROAD = openroad -no_init -threads $(THREADS) -exit

.PHONY: synth floorplan scan pdn place_global stitch place floorplan-check congestion

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place_global: $(BUILD)/place_global.odb
stitch: $(BUILD)/stitched.odb
place: $(BUILD)/placed.odb
congestion: $(BUILD)/congestion.rpt

$(BUILD)/synth.v: $(FLOW_DESIGN_JSON) $(FLOW_RTL) flow/synth.tcl flow/abc.script flow/settings.tcl flow/flow.mk
	mkdir -p $(BUILD)
	$(FLOW_ENV) yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD)/scan.log flow/scan.tcl

$(BUILD)/pdn.odb: $(BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

$(BUILD)/place_global.odb: $(BUILD)/pdn.odb flow/place_global.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD)/place_global.log flow/place_global.tcl

$(BUILD)/stitched.odb: $(BUILD)/place_global.odb flow/stitch.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD)/stitch.log flow/stitch.tcl

$(BUILD)/placed.odb: $(BUILD)/stitched.odb flow/place_detail.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD)/place_detail.log flow/place_detail.tcl

$(BUILD)/congestion.rpt: $(BUILD)/placed.odb flow/congestion.tcl $(FLOW_COMMON)
	$(FLOW_ENV) $(OPENROAD) -log $(BUILD)/congestion.log flow/congestion.tcl

floorplan-check: $(BUILD)/placed.odb scripts/check_floorplan.tcl
	$(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl
