BUILD ?= build/rinca_ufd
THREADS ?= 8
FLOW_SDC ?= constraints/rinca_ufd_func.sdc constraints/rinca_ufd_crossings.sdc

.PHONY: targets

# targets outside the sign-off
# final.spef comes with final.odb and has no rule of its own, so the script checks for it
targets: $(BUILD)/floorplan.odb $(BUILD)/final.odb scripts/check_targets.tcl flow/load.tcl flow/settings.tcl
	FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) FLOW_SDC="$(FLOW_SDC)" \
	  TARGETS_FLOORPLAN_DB=$(BUILD)/floorplan.odb TARGETS_DB=$(BUILD)/final.odb TARGETS_SPEF=$(BUILD)/final.spef \
	  TARGETS_PATHS=$(BUILD)/targets_paths.rpt \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_targets.tcl > $(BUILD)/targets.rpt
