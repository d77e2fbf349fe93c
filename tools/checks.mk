# Own sign-off checks (Poppy runs)
#
# Included by the top Makefile, or run alone: make -f tools/checks.mk own-checks

POPPY ?= poppy
OPENROAD ?= openroad
PYTHON ?= python3

include scripts/core_period.mk
include scripts/outline.mk

OWN_BUILD ?= $(OUTLINE_BUILD)/own_checks
OWN_SEED ?= 1
OWN_THREADS ?= 2

# The outline's final layout. Idle power extracts its parasitics unless
# OWN_SPEF names a file. Until the flow writes the final DEF, point OWN_DEF
# at a placed one, and read the idle power figure as an estimate.
OWN_DEF ?= $(FLOW_BUILD)/final/ceiba_tnr.def
OWN_SPEF ?=
OWN_NETLIST ?= $(OWN_BUILD)/netlist/ceiba_tnr.v
OWN_LAYOUT = $(OWN_BUILD)/netlist/ceiba_tnr.def

OWN_RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
OWN_MODEL_FILES ?= tests/models/fakeram_256x64.v tests/models/fakeram7_256x32.v tests/models/ICGx1_ASAP7_75t_R.v tests/models/TIEHIx1_ASAP7_75t_R.v tests/models/TIELOx1_ASAP7_75t_R.v
OWN_FOUR_STATE_FILES ?= $(OWN_MODEL_FILES) $(OWN_RTL_FILES)
OWN_SLVT_NETLIST ?= $(OWN_NETLIST)
OWN_SCAN_NETLIST ?= $(OWN_NETLIST)
OWN_POWER_NETLIST ?= $(OWN_NETLIST)
OWN_FETCH_WRAP ?=
OWN_BENCH_FILES ?= tb/files.f

# Spares that a metal-only change uses (eco/<change>/spares.txt); the scan
# check takes them into the chains. Left empty, every spare must be tied.
OWN_USED_SPARES ?=
OWN_CHECKS ?= check-slvt check-four-state check-fetch check-scan check-idle-power

.PHONY: own-checks own-checks-bad own-netlist idle-power-report $(OWN_CHECKS)

# Run every check, and count them so that one failure hides no other.
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f tools/checks.mk $$check; then passed=$$((passed + 1)); \
	  else echo "own checks: $$check FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Show that each check fails on its bad input.
own-checks-bad:
	@bash tests/unit/own_checks/run.sh

# Copy the layout and write its gate netlist, once for each new DEF. The
# checks read the copy, so that a flow run meanwhile cannot mix two layouts.
own-netlist:
	@test -f $(OWN_DEF) || { echo "own checks: FAIL: no layout $(OWN_DEF)"; exit 1; }
	@mkdir -p $(dir $(OWN_NETLIST))
	@if ! cmp -s $(OWN_DEF) $(OWN_LAYOUT) || [ ! -s $(OWN_NETLIST) ]; then \
	  echo "own checks: writing $(OWN_NETLIST) from $(OWN_DEF)"; \
	  cp $(OWN_DEF) $(OWN_LAYOUT).new && mv $(OWN_LAYOUT).new $(OWN_LAYOUT); \
	  DEF_FILE=$(OWN_LAYOUT) NETLIST_FILE=$(OWN_NETLIST) $(OPENROAD) -no_init -exit scripts/scan_shift/write_netlist.tcl \
	    > $(OWN_BUILD)/netlist.log 2>&1 || { rm -f $(OWN_NETLIST); tail -20 $(OWN_BUILD)/netlist.log; echo "own checks: FAIL: netlist not written"; exit 1; }; \
	fi

# SLVT share of the final netlist
check-slvt: $(if $(filter $(OWN_NETLIST),$(OWN_SLVT_NETLIST)),own-netlist)
	@$(PYTHON) scripts/slvt_share.py $(OWN_SLVT_NETLIST)

# No control output unknown after reset, in a four-state run of the RTL
check-four-state:
	@mkdir -p $(OWN_BUILD)/four_state
	@printf '%s\n' $(OWN_FOUR_STATE_FILES) tests/unit/own_checks/four_state_tb.sv > $(OWN_BUILD)/four_state/files.f
	@echo "four_state: simulating the RTL from unknown state, core_clk at $(CORE_PERIOD_NS) ns"
	@$(POPPY) sim -f $(OWN_BUILD)/four_state/files.f --top four_state_tb --seed $(OWN_SEED) \
	  --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) --cache $(OWN_BUILD)/four_state/cache \
	  +period_ns=$(CORE_PERIOD_NS) > $(OWN_BUILD)/four_state/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(four_state|FIGURE)' $(OWN_BUILD)/four_state/sim.log; \
	if [ $$status -eq 0 ] && grep -q '^four_state: PASS' $(OWN_BUILD)/four_state/sim.log; then exit 0; fi; \
	grep -q '^four_state: FAIL' $(OWN_BUILD)/four_state/sim.log \
	  || { tail -20 $(OWN_BUILD)/four_state/sim.log; echo "four_state: FAIL: the run ended with exit $$status"; }; \
	exit 1

# Warp fetch latency, measured in the workload run
check-fetch:
	@$(PYTHON) scripts/fetch_latency.py --build $(OWN_BUILD)/fetch$(if $(OWN_FETCH_WRAP),_wrapped) \
	  --jobs $(OWN_THREADS) --period-ns $(CORE_PERIOD_NS) --files $(OWN_BENCH_FILES) $(if $(OWN_FETCH_WRAP),--wrap $(OWN_FETCH_WRAP))

# Shift through every scan chain of the layout's netlist
check-scan: $(if $(filter $(OWN_NETLIST),$(OWN_SCAN_NETLIST)),own-netlist)
	@mkdir -p $(OWN_BUILD)/scan
	@$(PYTHON) scripts/scan_shift/scan_chains.py trace $(OWN_SCAN_NETLIST) \
	  --record $(OWN_BUILD)/scan/chains.json --plusargs $(OWN_BUILD)/scan/plusargs.f \
	  $(if $(OWN_USED_SPARES),--used-spares $(OWN_USED_SPARES))
	@$(PYTHON) scripts/scan_shift/scan_chains.py models $(OWN_SCAN_NETLIST) scripts/scan_shift/scan_shift_tb.sv \
	  --out $(OWN_BUILD)/scan/models --list $(OWN_BUILD)/scan/files.f
	@echo "scan_shift: simulating shift mode"
	@$(POPPY) sim -f $(OWN_BUILD)/scan/files.f -f $(OWN_BUILD)/scan/plusargs.f --top scan_shift_tb \
	  --seed $(OWN_SEED) -nospecify --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) \
	  --cache $(OWN_BUILD)/scan/cache > $(OWN_BUILD)/scan/sim.log 2>&1 \
	  || { tail -20 $(OWN_BUILD)/scan/sim.log; echo "scan_shift: FAIL: the simulation ended with an error"; exit 1; }
	@$(PYTHON) scripts/scan_shift/scan_chains.py judge --record $(OWN_BUILD)/scan/chains.json \
	  --log $(OWN_BUILD)/scan/sim.log

# Idle standard-cell power over full load, from the bench's blanking,
# preview and workload runs on the layout's netlist. Each run goes twice:
# once to find its window, once to count activity over that window alone.
# The runs and the constraints take the same core period, because the timer
# gives the clock pins the constraints' period and not the activity's.
OWN_POWER_RUNS = blanking preview workload
OWN_POWER_SCOPE ?= power_harness/bench/dut
OWN_POWER_TOP ?= ceiba_tnr
OWN_POWER_SDC ?= constraints/ceiba_tnr.sdc
OWN_POWER_LAYOUT ?= $(OWN_LAYOUT)
OWN_POWER_BLANKING ?= $(OWN_BUILD)/power/blanking.saif
OWN_POWER_PREVIEW ?= $(OWN_BUILD)/power/preview.saif
OWN_POWER_LOAD ?= $(OWN_BUILD)/power/workload.saif

check-idle-power: $(if $(filter $(OWN_NETLIST),$(OWN_POWER_NETLIST)),own-netlist)
	@mkdir -p $(OWN_BUILD)/power
	@$(PYTHON) scripts/scan_shift/scan_chains.py models $(OWN_POWER_NETLIST) tb/ceiba_tnr_tb.sv \
	  tests/unit/own_checks/power_harness.sv --out $(OWN_BUILD)/power/models --list $(OWN_BUILD)/power/files.f
	@for run in $(OWN_POWER_RUNS); do \
	  echo "idle_power: simulating the $$run run on the netlist, core_clk at $(CORE_PERIOD_NS) ns"; \
	  $(POPPY) sim -f $(OWN_BUILD)/power/files.f --top power_harness --seed $(OWN_SEED) -nospecify \
	    --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) --cache $(OWN_BUILD)/power/cache \
	    +test=$$run +period_ns=$(CORE_PERIOD_NS) > $(OWN_BUILD)/power/$$run.log 2>&1; \
	  $(PYTHON) scripts/idle_power.py window $(OWN_BUILD)/power/$$run.log --run $$run --period-ns $(CORE_PERIOD_NS) \
	    --options $(OWN_BUILD)/power/$$run.f --verdict $(OWN_BUILD)/power/$$run.verdict || exit 1; \
	  $(POPPY) sim -f $(OWN_BUILD)/power/files.f -f $(OWN_BUILD)/power/$$run.f --top power_harness \
	    --seed $(OWN_SEED) -nospecify --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) \
	    --cache $(OWN_BUILD)/power/cache --activity $(OWN_BUILD)/power/$$run.saif \
	    --activity-scope power_harness.bench.dut +test=$$run +period_ns=$(CORE_PERIOD_NS) \
	    > $(OWN_BUILD)/power/$$run.activity.log 2>&1; \
	  grep -q '^power_harness: stopped' $(OWN_BUILD)/power/$$run.activity.log && test -s $(OWN_BUILD)/power/$$run.saif \
	    || { tail -20 $(OWN_BUILD)/power/$$run.activity.log; echo "idle_power: FAIL: no activity from the $$run run"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -f tools/checks.mk idle-power-report
	@for run in $(OWN_POWER_RUNS); do \
	  grep -q pass $(OWN_BUILD)/power/$$run.verdict \
	    || { echo "idle_power: FAIL: the $$run run of the bench did not pass on the netlist, so its activity is not trusted"; exit 1; }; \
	done

# Power of the three activity files. The simulator counts activity on the
# top's nets, which the timer reads only at cell pins, so each net's
# activity is copied to the pins on it first.
idle-power-report:
	@mkdir -p $(OWN_BUILD)/power
	@$(PYTHON) scripts/idle_power.py cells $(OWN_POWER_BLANKING) --netlist $(OWN_POWER_NETLIST) --top $(OWN_POWER_TOP) \
	  --scope $(OWN_POWER_SCOPE) --out $(OWN_BUILD)/power/blanking.cells.saif
	@$(PYTHON) scripts/idle_power.py cells $(OWN_POWER_PREVIEW) --netlist $(OWN_POWER_NETLIST) --top $(OWN_POWER_TOP) \
	  --scope $(OWN_POWER_SCOPE) --out $(OWN_BUILD)/power/preview.cells.saif
	@$(PYTHON) scripts/idle_power.py cells $(OWN_POWER_LOAD) --netlist $(OWN_POWER_NETLIST) --top $(OWN_POWER_TOP) \
	  --scope $(OWN_POWER_SCOPE) --out $(OWN_BUILD)/power/workload.cells.saif
	@echo "idle_power: reading the design and the activity"
	@DEF_FILE=$(OWN_POWER_LAYOUT) NETLIST_FILE=$(OWN_POWER_NETLIST) DESIGN_TOP=$(OWN_POWER_TOP) \
	  SPEF_FILE=$(OWN_SPEF) SDC_FILE=$(OWN_POWER_SDC) CORE_PERIOD=$(CORE_PERIOD_PS) ACTIVITY_SCOPE=$(OWN_POWER_SCOPE) \
	  BLANKING_SAIF=$(OWN_BUILD)/power/blanking.cells.saif PREVIEW_SAIF=$(OWN_BUILD)/power/preview.cells.saif \
	  LOAD_SAIF=$(OWN_BUILD)/power/workload.cells.saif \
	  REPORT_DIR=$(OWN_BUILD)/power $(OPENROAD) -no_init -exit scripts/idle_power.tcl > $(OWN_BUILD)/power/power.log 2>&1; \
	status=$$?; \
	grep -E '^(idle_power|FIGURE|group|Sequential|Combinational|Clock|Macro|Pad|Total|cells|  )' $(OWN_BUILD)/power/power.log; \
	grep -q '^idle_power: \(PASS\|FAIL\)' $(OWN_BUILD)/power/power.log \
	  || { tail -20 $(OWN_BUILD)/power/power.log; echo "idle_power: FAIL: the power report did not finish"; exit 1; }; \
	test $$status -eq 0
