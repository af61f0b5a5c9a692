.PHONY: bus-plan

bus-plan: $(BUILD)/bus_plan.rst

# final.spef comes with final.odb and has no rule of its own, so the script checks for it
$(BUILD)/bus_plan.rst: $(BUILD)/final.odb scripts/bus_plan.tcl $(FLOW_COMMON)
	$(FLOW_ENV) BUS_PLAN_OUTPUT=$@ $(if $(RUN_NAME),RUN_NAME="$(RUN_NAME)") \
	  $(OPENROAD) -log $(BUILD)/bus_plan.log scripts/bus_plan.tcl
