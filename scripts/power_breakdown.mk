# Power breakdown

include scripts/core_period.mk
include scripts/outline.mk

.PHONY: power-breakdown power-breakdown-bad

# A signed-off layout with the sign-off run's parasitics and workload
# activity, and the idle check's blanking and preview activity on the same
# layout (make check-idle-power). The constraints take the grade's core
# period. Both runs must have had it too, because the timer holds the clock
# pins' activity within 1 % of the files'.
POWER_BUILD ?= $(OUTLINE_BUILD)/power_breakdown
POWER_SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_NAME)
POWER_LAYOUT ?= $(FLOW_BUILD)/final/ceiba_tnr.def
POWER_SPEF ?= $(POWER_SIGNOFF_DIR)/parasitics/SS.spef
POWER_SDC ?= constraints/ceiba_tnr.sdc
POWER_ACTIVITY ?= $(POWER_SIGNOFF_DIR)/activity/activity.tcl
POWER_SIGNOFF_REPORT ?= $(POWER_SIGNOFF_DIR)/report.json
POWER_IDLE_DIR ?= $(OUTLINE_BUILD)/own_checks/power
POWER_BLANKING ?= $(POWER_IDLE_DIR)/blanking.cells.saif
POWER_PREVIEW ?= $(POWER_IDLE_DIR)/preview.cells.saif
POWER_SCOPE ?= power_harness/bench/dut
POWER_LIMITS ?= signoff/ceiba_tnr.limits.toml
POWER_THREADS ?= 4
OPENROAD ?= openroad
PYTHON ?= python3

power-breakdown:
	@mkdir -p $(POWER_BUILD)
	@missing=0; \
	for file in $(POWER_LAYOUT) $(POWER_SPEF) $(POWER_SDC) $(POWER_ACTIVITY) $(POWER_SIGNOFF_REPORT) \
	  $(POWER_BLANKING) $(POWER_PREVIEW) $(POWER_LIMITS); do \
	  test -s $$file || { echo "power_breakdown: FAIL: no file $$file"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0
	@$(PYTHON) scripts/power_breakdown.py activity $(POWER_ACTIVITY) --out $(POWER_BUILD)/workload.pins.tsv
	@$(PYTHON) scripts/power_breakdown.py activity $(POWER_BLANKING) --scope $(POWER_SCOPE) \
	  --out $(POWER_BUILD)/blanking.pins.tsv
	@$(PYTHON) scripts/power_breakdown.py activity $(POWER_PREVIEW) --scope $(POWER_SCOPE) \
	  --out $(POWER_BUILD)/preview.pins.tsv
	@echo "power_breakdown: reading the layout and the three states' activity, core_clk at $(CORE_PERIOD_PS) ps"
	@LAYOUT_FILE=$(POWER_LAYOUT) SPEF_FILE=$(POWER_SPEF) SDC_FILE=$(POWER_SDC) CORE_PERIOD=$(CORE_PERIOD_PS) OUT_DIR=$(POWER_BUILD) \
	  STATES="workload $(POWER_BUILD)/workload.pins.tsv blanking $(POWER_BUILD)/blanking.pins.tsv preview $(POWER_BUILD)/preview.pins.tsv" \
	  $(OPENROAD) -no_init -threads $(POWER_THREADS) -exit scripts/power_breakdown.tcl > $(POWER_BUILD)/timer.log 2>&1; \
	status=$$?; \
	grep '^power_breakdown' $(POWER_BUILD)/timer.log; \
	grep -q '^power_breakdown: timer finished' $(POWER_BUILD)/timer.log && [ $$status -eq 0 ] \
	  || { tail -5 $(POWER_BUILD)/timer.log; echo "power_breakdown: FAIL: the timer ended with exit $$status"; exit 1; }
	@$(PYTHON) scripts/power_breakdown.py report --dir $(POWER_BUILD) --states workload blanking preview \
	  --limits $(POWER_LIMITS) --signoff $(POWER_SIGNOFF_REPORT) --layout $(POWER_LAYOUT)

# the breakdown on its bad inputs
power-breakdown-bad:
	@bash tests/unit/power_breakdown/run.sh
