# Bus plan check

.PHONY: bus-plan bus-plan-bad

# Give the outline as the flow does (OUTLINE=compact), so that the check
# reads build/OUTLINE/final and writes build/OUTLINE/bus_plan.
BUS_PLAN_OUTLINE = $(or $(OUTLINE),standard)

# plan against the RTL and the outline's routed layout
bus-plan:
	bash scripts/bus_plan/check.sh --outline $(BUS_PLAN_OUTLINE)

# the check on its bad inputs, which it must reject
bus-plan-bad:
	bash tests/unit/bus_plan/run.sh
