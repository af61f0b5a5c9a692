.PHONY: bus-plan

BUS_PLAN_DOC ?= doc/bus_plan.rst
BUS_PLAN_LOG ?= $(BUILD)/bus_plan.log

# the committed plan, from the database of a run that went through sign-off; it names the run
# and never starts the flow, so the database is read as it stands
bus-plan:
	@test -n "$(RUN_NAME)" || { echo "bus-plan: name the run whose database this is, as RUN_NAME=R5"; exit 1; }
	@test -f $(BUILD)/final.odb -a -f $(BUILD)/final.spef || { echo "bus-plan: no final.odb and final.spef in $(BUILD)"; exit 1; }
	$(FLOW_ENV) BUS_PLAN_OUTPUT=$(BUS_PLAN_DOC) RUN_NAME="$(RUN_NAME)" \
	  $(OPENROAD) -log $(BUS_PLAN_LOG) scripts/bus_plan.tcl

# the plan of the build itself, for make signoff
# final.spef comes with final.odb and has no rule of its own, so the script checks for it
$(BUILD)/bus_plan.rst: $(BUILD)/final.odb scripts/bus_plan.tcl $(FLOW_COMMON)
	$(FLOW_ENV) BUS_PLAN_OUTPUT=$@ $(if $(RUN_NAME),RUN_NAME="$(RUN_NAME)") \
	  $(OPENROAD) -log $(BUILD)/bus_plan.log scripts/bus_plan.tcl
