# Bus plan check

.PHONY: bus-plan bus-plan-bad

# plan against the RTL and the routed layout in build/flow/final
bus-plan:
	bash scripts/bus_plan/check.sh

# the check on its bad inputs, which it must reject
bus-plan-bad:
	bash tests/unit/bus_plan/run.sh
