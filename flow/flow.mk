DESIGN ?= rinca_ufd
BUILD ?= build/$(DESIGN)
ENGINES ?= 4
THREADS ?= 8
# detailed routing takes half the run, so it gets more threads; results repeat at a fixed count
ROUTE_THREADS ?= 12
FLOW_DESIGN_JSON ?= design.json
FLOW_SDC ?= constraints/rinca_ufd_func.sdc constraints/rinca_ufd_crossings.sdc
FLOW_RTL ?= $(wildcard rtl/*.sv)
PYTHON_EXE ?= python3

FLOW_ENV = FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_SDC="$(FLOW_SDC)" \
  FLOW_DESIGN_JSON=$(FLOW_DESIGN_JSON) ENGINES=$(ENGINES) QT_QPA_PLATFORM=offscreen
FLOW_COMMON = flow/settings.tcl flow/load.tcl $(FLOW_SDC)
FLOW_LATE = flow/late_settings.tcl $(FLOW_COMMON)
OPENROAD = openroad -no_init -threads $(THREADS) -exit
# elapsed time and peak memory of each stage, for the run records
STAGE_TIME = /usr/bin/time -a -o $(BUILD)/stage_resources.txt -f "$(notdir $@) %e s %M kB"

.PHONY: unit-cells synth floorplan scan pdn place_global stitch place floorplan-check congestion \
  clock_tree cts route_global route_repair route extract eco final gds views FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place_global: $(BUILD)/place_global.odb
stitch: $(BUILD)/stitched.odb
place: $(BUILD)/placed.odb
congestion: $(BUILD)/congestion.rpt
clock_tree: $(BUILD)/clock_tree.odb
cts: $(BUILD)/cts.odb
route_global: $(BUILD)/route_global.odb
route_repair: $(BUILD)/route_repaired.odb
route: $(BUILD)/routed.odb
extract: $(BUILD)/routed.spef
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/views/done

# inputs of each stage
# a stage runs again when the content of its inputs changes, not their dates: each stage depends on a
# checksum file that is rewritten only when a sum differs, and a missing checksum file of a built stage
# counts as unchanged
INPUTS_synth = $(FLOW_DESIGN_JSON) $(FLOW_RTL) flow/synth.tcl flow/abc.script flow/settings.tcl
INPUTS_floorplan = flow/floorplan.tcl $(FLOW_COMMON)
INPUTS_scan = flow/scan.tcl $(FLOW_COMMON)
INPUTS_pdn = flow/pdn.tcl $(FLOW_COMMON)
INPUTS_place_global = flow/place_global.tcl $(FLOW_COMMON)
INPUTS_stitch = flow/stitch.tcl $(FLOW_COMMON)
INPUTS_place_detail = flow/place_detail.tcl $(FLOW_COMMON)
INPUTS_congestion = flow/congestion.tcl $(FLOW_COMMON)
INPUTS_clock_tree = flow/cts.tcl flow/clock_balance.tcl $(FLOW_LATE)
INPUTS_cts_repair = flow/cts_repair.tcl $(FLOW_LATE)
INPUTS_route_global = flow/route.tcl flow/far_loads.tcl flow/clock_balance.tcl $(FLOW_LATE)
INPUTS_route_repair = flow/route_repair.tcl $(FLOW_LATE)
INPUTS_route = flow/route_detail.tcl $(FLOW_LATE)
INPUTS_extract = flow/extract.tcl $(FLOW_LATE)
INPUTS_eco = flow/eco.tcl flow/far_loads.tcl $(FLOW_LATE)
INPUTS_final = flow/final.tcl $(FLOW_LATE)
INPUTS_gds = flow/gds.py
INPUTS_views = flow/views.tcl $(FLOW_LATE) constraints/rinca_ufd_shift.sdc

$(BUILD)/inputs/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo '$(FLOW_ENV) $(if $(filter route eco,$*),ROUTE_THREADS=$(ROUTE_THREADS))'; sha256sum $(INPUTS_$*); } > $@.new
	@if [ ! -e $@ ]; then mv $@.new $@; touch -d @0 $@; \
	elif cmp -s $@.new $@; then rm $@.new; \
	else mv $@.new $@; fi

$(BUILD)/synth.v: $(BUILD)/inputs/synth.sum
	mkdir -p $(BUILD)
	$(FLOW_ENV) $(STAGE_TIME) yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/inputs/floorplan.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb $(BUILD)/inputs/scan.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/scan.log flow/scan.tcl

$(BUILD)/pdn.odb: $(BUILD)/scan.odb $(BUILD)/inputs/pdn.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

$(BUILD)/place_global.odb: $(BUILD)/pdn.odb $(BUILD)/inputs/place_global.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/place_global.log flow/place_global.tcl

$(BUILD)/stitched.odb: $(BUILD)/place_global.odb $(BUILD)/inputs/stitch.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/stitch.log flow/stitch.tcl

$(BUILD)/placed.odb: $(BUILD)/stitched.odb $(BUILD)/inputs/place_detail.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/place_detail.log flow/place_detail.tcl

$(BUILD)/congestion.rpt: $(BUILD)/placed.odb $(BUILD)/inputs/congestion.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/congestion.log flow/congestion.tcl

$(BUILD)/clock_tree.odb: $(BUILD)/placed.odb $(BUILD)/inputs/clock_tree.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/clock_tree.log flow/cts.tcl

$(BUILD)/cts.odb: $(BUILD)/clock_tree.odb $(BUILD)/inputs/cts_repair.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/cts_repair.log flow/cts_repair.tcl

$(BUILD)/route_global.odb: $(BUILD)/cts.odb $(BUILD)/inputs/route_global.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/route_global.log flow/route.tcl

$(BUILD)/route_repaired.odb: $(BUILD)/route_global.odb $(BUILD)/inputs/route_repair.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/route_repair.log flow/route_repair.tcl

$(BUILD)/routed.odb: $(BUILD)/route_repaired.odb $(BUILD)/inputs/route.sum
	$(FLOW_ENV) FLOW_THREADS=$(ROUTE_THREADS) $(STAGE_TIME) openroad -no_init -threads $(ROUTE_THREADS) -exit \
	  -log $(BUILD)/route.log flow/route_detail.tcl
	cd $(BUILD) && sha256sum route_repaired.odb route.guide > route_inputs.sha

# repair against the parasitics extracted from the routed database, and a route of the nets it touched
$(BUILD)/routed.spef: $(BUILD)/routed.odb $(BUILD)/inputs/extract.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/extract.log flow/extract.tcl

# its router peaked near 45 GB on a route that starts clean (run R3), whatever the thread count, and
# routes every wire again where the touched nets do not route alone, so it runs at the detailed
# route's thread count
$(BUILD)/eco.odb: $(BUILD)/routed.odb $(BUILD)/routed.spef $(BUILD)/inputs/eco.sum
	$(FLOW_ENV) FLOW_THREADS=$(ROUTE_THREADS) $(STAGE_TIME) openroad -no_init -threads $(ROUTE_THREADS) -exit \
	  -log $(BUILD)/eco.log flow/eco.tcl

$(BUILD)/final.odb: $(BUILD)/eco.odb $(BUILD)/inputs/final.sum
	$(FLOW_ENV) $(STAGE_TIME) $(OPENROAD) -log $(BUILD)/final.log flow/final.tcl

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/inputs/gds.sum
	$(FLOW_ENV) $(STAGE_TIME) $(PYTHON_EXE) flow/gds.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

# cells of each unit, from a synthesis that keeps the hierarchy
unit-cells: $(BUILD)/unit_cells.txt

$(BUILD)/unit_cells.txt: $(BUILD)/inputs/synth.sum
	mkdir -p $(BUILD)/units
	$(FLOW_ENV) FLOW_BUILD=$(BUILD)/units SYNTH_UNITS_OUTPUT=$(BUILD)/units/stat.txt yosys -q -c flow/synth.tcl \
	  -l $(BUILD)/units/synth.log
	python3 scripts/unit_cells.py $(BUILD)/units/stat.txt > $@

floorplan-check: $(BUILD)/placed.odb scripts/check_floorplan.tcl
	$(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# hand-off views of the final database
$(BUILD)/views/done: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/inputs/views.sum
	mkdir -p $(BUILD)/views
	VIEW=liberty VIEW_CORNER=ss $(FLOW_ENV) $(OPENROAD) -log $(BUILD)/views_ss.log flow/views.tcl
	VIEW=liberty VIEW_CORNER=ff $(FLOW_ENV) $(OPENROAD) -log $(BUILD)/views_ff.log flow/views.tcl
	VIEW=sdc VIEW_MODE=func $(FLOW_ENV) $(OPENROAD) -log $(BUILD)/views_func.log flow/views.tcl
	VIEW=sdc VIEW_MODE=shift $(FLOW_ENV) FLOW_SDC="constraints/rinca_ufd_shift.sdc constraints/rinca_ufd_crossings.sdc" \
	  $(OPENROAD) -log $(BUILD)/views_shift.log flow/views.tcl
	cp $(BUILD)/final.gds $(BUILD)/views/$(DESIGN).gds
	cp $(BUILD)/final.spef $(BUILD)/views/$(DESIGN).spef
	touch $@
