# Bus plan check

include scripts/outline.mk

.PHONY: bus-plan bus-plan-bad

# The outline (OUTLINE=compact) picks the routed layout, the plan's size
# that it is held to and the output folder.
BUS_PLAN_LAYOUT ?= $(FLOW_BUILD)/final
BUS_PLAN_OUT ?= $(OUTLINE_BUILD)/bus_plan

# plan against the RTL and the outline's routed layout
bus-plan:
	bash scripts/bus_plan/check.sh --outline $(OUTLINE) --def $(BUS_PLAN_LAYOUT)/ceiba_tnr.def \
	  --spef $(BUS_PLAN_LAYOUT)/ceiba_tnr.spef --out $(BUS_PLAN_OUT)

# the check on its bad inputs, which it must reject
bus-plan-bad:
	bash tests/unit/bus_plan/run.sh
