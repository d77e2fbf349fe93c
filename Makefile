# Ceiba-TNR build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(subst -,_,$(SIGNOFF_NAME)).toml
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

.PHONY: all test ci ci-function ci-checks ci-flow ci-equivalence unit signoff signoff-1g475 clean
.PHONY: signoff-compact signoff-compact-1g475

all: flow-all

include scripts/core_period.mk
include tools/flow.mk
include tools/sim.mk
include tb/bench.mk
include tools/checks.mk
include scripts/bus_plan/bus_plan.mk
include scripts/power_breakdown.mk
include scripts/state_shift.mk
include tools/equivalence.mk
include tools/handoff.mk
include tools/eco.mk

# Give every bench run of make the grade's period. It goes last, as the
# sign-off command puts it, so that a +period_ns in BENCH_PLUSARGS wins,
# because the bench takes the first.
BENCH_GIVEN_PLUSARGS := $(BENCH_PLUSARGS)
override BENCH_PLUSARGS := $(BENCH_GIVEN_PLUSARGS) +period_ns=$(CORE_PERIOD_NS)

# Run the bench at the 1.475 GHz grade too, which ships from the same
# layout. make bench first runs every test at that period, on the same build
# and into logs of its own, and then at the grade's period. Set
# BENCH_1G475_PERIOD_NS empty to skip it.
CORE_PERIOD_1G475_NS := 0.6779
BENCH_1G475_PERIOD_NS ?= $(CORE_PERIOD_1G475_NS)

.PHONY: bench-1g475
bench: $(if $(BENCH_1G475_PERIOD_NS),bench-1g475)

bench-1g475: $(BENCH_BINARY)
	@echo "bench: every test at the 1.475 GHz grade, +period_ns=$(BENCH_1G475_PERIOD_NS), logs in $(BENCH_BUILD)/1g475/logs"
	@$(MAKE) --no-print-directory bench BENCH_1G475_PERIOD_NS= BENCH_BUILD=$(BENCH_BUILD)/1g475 \
	  BENCH_BINARY=$(BENCH_BINARY) BENCH_PLUSARGS="+period_ns=$(BENCH_1G475_PERIOD_NS) $(BENCH_GIVEN_PLUSARGS)"
	@echo "bench: every test at the grade's period, +period_ns=$(CORE_PERIOD_NS)"

# Add the frame time at the run's period to make full-frame. tb/bench.mk
# runs the whole frame with the command in FULL_FRAME_BINARY, which it
# expands only when the recipe runs, so scripts/frame_time.sh is put in
# front of the built bench here.
FULL_FRAME_BENCH := $(FULL_FRAME_BINARY)
FULL_FRAME_BINARY = scripts/frame_time.sh $(FULL_FRAME_BENCH)

# function checks: lock, design, bench and mutants
ci-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

# flow at full size to GDS, then the floorplan check and the early sign-off
# run; the rebuilt base must match its recorded sums, take the trial
# metal-only change to its sums, and refuse changes that it cannot make.
# The compact base is then built to GDS and judged in the same way, with
# its own sums, trial and refusals. Last, the released change of each base
# is made again and checked against its sums.
ci-flow:
	$(MAKE) --no-print-directory ci-flow-outline
	$(MAKE) --no-print-directory eco-base-check ECO_BASE_BUILD=0
	$(MAKE) --no-print-directory eco-sums-check ECO=trial ECO_BASE_BUILD=0
	bash tests/unit/metal_eco/run.sh
	$(MAKE) --no-print-directory ci-flow-outline OUTLINE=compact
	$(MAKE) --no-print-directory eco-base-check OUTLINE=compact ECO_BASE_BUILD=0
	$(MAKE) --no-print-directory eco-sums-check ECO=compact_trial OUTLINE=compact ECO_BASE_BUILD=0
	bash tests/unit/metal_eco/compact.sh
	$(MAKE) --no-print-directory eco-sums-check ECO=drain_wait ECO_BASE_BUILD=0
	$(MAKE) --no-print-directory eco-sums-check ECO=compact_drain_wait OUTLINE=compact ECO_BASE_BUILD=0

# one outline's layout to GDS, its flow result, floorplan check and
# early sign-off run
.PHONY: ci-flow-outline
ci-flow-outline: flow-gds flow-report flow-check-final
	$(PYTHON) scripts/check_flow_result.py --reports $(FLOW_BUILD)/reports --name $(SIGNOFF_NAME) --pending signoff/pending
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/8_detail.def $(FLOW_CHECK_OPTIONS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/8_detail.def -j $(SIGNOFF_JOBS) --out build/signoff/ci-early-$(OUTLINE)

# the last netlist of the flow proved equal to the RTL
ci-equivalence:
	$(MAKE) --no-print-directory equivalence

# own checks that stand beside the sign-off command, each on its bad input
# too, and every bench test at the periods of both grades, on the base RTL
# and on the patched copy of each released change
ci-checks:
	$(MAKE) --no-print-directory own-checks-bad
	$(MAKE) --no-print-directory power-breakdown-bad
	bash tests/unit/flow_result/run.sh
	bash tests/unit/state_shift/run.sh
	bash tests/unit/handoff/run.sh
	bash tests/unit/floorplan_check/run.sh
	bash tests/unit/poor_lead/run.sh
	bash tests/unit/outline_readers/run.sh
	$(MAKE) --no-print-directory read-stall
	$(MAKE) --no-print-directory bench-change ECO=drain_wait
	$(MAKE) --no-print-directory bench-change ECO=compact_drain_wait OUTLINE=compact
	$(MAKE) --no-print-directory bench-change-bad ECO=drain_wait
	$(MAKE) --no-print-directory check-four-state check-fetch poor-lead-four-state
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory bench-lanes1 bench-bad-sums

# whole sign-off from a clean build: layout to GDS, the sign-off command
# with its record, then the own checks and the bus plan on the final layout.
# Every step runs, so that one failure hides no other. OUTLINE picks the
# layout, its configuration and its readers' folders.
#
# The sub-makes are named through STEP_MAKE, because make runs a line that
# names the MAKE variable itself even under -n, and here that line also
# starts the sign-off command.
STEP_MAKE = $(MAKE) --no-print-directory

signoff: flow-gds
	$(SIGNOFF) lock
	@failed=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record $(SIGNOFF_FLAGS) || { echo "signoff: the sign-off command FAILED"; failed=$$((failed + 1)); }; \
	$(STEP_MAKE) own-checks || { echo "signoff: own checks FAILED"; failed=$$((failed + 1)); }; \
	$(STEP_MAKE) bus-plan || { echo "signoff: bus plan FAILED"; failed=$$((failed + 1)); }; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# The compact outline's sign-off. Its figures are recorded in
# runs/signoff.csv under ceiba_tnr-compact, beside the standard rows.
signoff-compact:
	$(MAKE) --no-print-directory signoff OUTLINE=compact

# The same layout at the 1.475 GHz grade: timing, power and the goals,
# with the bench and placement for the goals' figures. The sdc check is
# left out, because it also holds the period to design.json's target_ns,
# which only the 1.6 GHz grade meets, and its other items do not depend on
# the core period. The sign-off command also gives the workload
# design.json's period, so its log must show that the bench took the
# grade's own. Every step runs, so that one failure hides no other.
SIGNOFF_1G475_CONFIG = signoff/$(subst -,_,$(SIGNOFF_NAME))_1g475.toml
SIGNOFF_1G475_OUT = build/signoff/$(SIGNOFF_NAME)-1g475
SIGNOFF_1G475_VARS =
SIGNOFF_1G475_CHECKS = corners,parasitics,slack,clocks,electrical,constrained,exceptions,power,placement,bench,goals

signoff-1g475: flow-gds
	@failed=0; \
	$(SIGNOFF) run $(SIGNOFF_1G475_CONFIG) $(SIGNOFF_1G475_VARS) --only $(SIGNOFF_1G475_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_1G475_OUT) $(SIGNOFF_FLAGS) || { echo "signoff-1g475: the sign-off command FAILED"; failed=$$((failed + 1)); }; \
	log=$(SIGNOFF_1G475_OUT)/activity/run.log; \
	period=$$(sed -n 's/^bench: core_clk period \([0-9.]*\) ns$$/\1/p' $$log 2>/dev/null | head -1); \
	if awk -v seen="$$period" -v wanted=$(CORE_PERIOD_1G475_NS) 'BEGIN { exit !(seen != "" && (seen - wanted) ^ 2 < 1e-8) }'; then \
	  echo "signoff-1g475: the workload ran at $$period ns"; \
	else \
	  echo "signoff-1g475: FAIL: $$log does not show core_clk at $(CORE_PERIOD_1G475_NS) ns"; failed=$$((failed + 1)); \
	fi; \
	echo "signoff-1g475: $$failed steps failed"; \
	test $$failed -eq 0

signoff-compact-1g475:
	$(MAKE) --no-print-directory signoff-1g475 OUTLINE=compact

# A metal-only change at the 1.475 GHz grade, with the patched copy's
# design description and the change's layout (make eco-1g475 ECO=<change>).
.PHONY: eco-1g475
eco-1g475: eco
	$(STEP_MAKE) signoff-1g475 SIGNOFF_1G475_VARS="-D source=$(ECO_SRC) -D synthesis=$(ECO_BUILD) -D layout=$(ECO_BUILD)" \
	  SIGNOFF_1G475_OUT=build/signoff/$(ECO_SIGNOFF_NAME)-1g475

# unit tests of the blocks
unit:
	bash tests/unit/state_path/run.sh
	bash tests/unit/matcher/run.sh
	bash tests/unit/pipeline/run.sh
	bash tests/unit/poor_lead/run.sh
	$(MAKE) -C tests/unit/lane
	$(MAKE) -C tests/unit/regs

# The state read stream held near a frame's end, on the RTL of the
# released change drain_wait, where every run must pass, and on the base
# RTL, whose drain does not wait for the prefetch and must fail.
.PHONY: read-stall
read-stall:
	$(MAKE) --no-print-directory eco-src ECO=drain_wait
	RTL_DIR=build/eco_drain_wait/src/rtl BUILD_DIR=build/read_stall/drain_wait bash tests/unit/read_stall/run.sh
	@echo "read-stall: the base RTL, which must fail"
	@if RTL_DIR=rtl BUILD_DIR=build/read_stall/base bash tests/unit/read_stall/run.sh; then \
	  echo "read-stall: FAIL: the base RTL passed every hold"; exit 1; \
	else \
	  echo "read-stall: the base RTL failed, as it must"; \
	fi

# The locked bench on the patched copy of a metal-only change, built with
# the change's metal revision, which its check of ID expects (make
# bench-change ECO=<change>). Every test runs at both grades' periods, as
# make bench runs them on the base RTL.
.PHONY: bench-change bench-change-bad
BENCH_CHANGE_BUILD = build/bench_change/$(ECO)
BENCH_CHANGE_JOBS ?= 6

bench-change: eco-bench-files
	@echo "bench-change: the bench on $(ECO_SRC), expecting metal revision $(ECO_REVISION)"
	$(STEP_MAKE) bench BENCH_BUILD=$(BENCH_CHANGE_BUILD) BENCH_FILES=$(ECO_BENCH_FILES) BENCH_JOBS=$(BENCH_CHANGE_JOBS)

# The same build on the base RTL, whose ID reads revision 0, must fail the
# register test's check of ID.
BENCH_CHANGE_BAD = build/bench_change/base_as_$(ECO)

bench-change-bad:
	@test -n "$(ECO_REVISION)" || { echo "bench-change: FAIL: $(ECO) has no metal revision"; exit 1; }
	@rm -rf $(BENCH_CHANGE_BAD)
	@mkdir -p $(BENCH_CHANGE_BAD)
	@echo '`define BENCH_METAL_REVISION $(ECO_REVISION)' > $(BENCH_CHANGE_BAD)/revision.vh
	@{ echo $(BENCH_CHANGE_BAD)/revision.vh; cat tb/files.f; } > $(BENCH_CHANGE_BAD)/files.f
	@echo "bench-change: the base RTL with the bench expecting metal revision $(ECO_REVISION), which must fail"
	@if $(STEP_MAKE) bench BENCH_BUILD=$(BENCH_CHANGE_BAD) BENCH_FILES=$(BENCH_CHANGE_BAD)/files.f BENCH_TESTS=apb BENCH_JOBS=$(BENCH_CHANGE_JOBS) \
	  BENCH_1G475_PERIOD_NS= > $(BENCH_CHANGE_BAD)/bench.log 2>&1; then \
	  echo "bench-change: FAIL: the base RTL passed the check of ID"; exit 1; \
	elif grep -q '^ERROR.*ID metal revision (bits 15:12) reads 0, expected $(ECO_REVISION)' $(BENCH_CHANGE_BAD)/logs/apb.log; then \
	  echo "bench-change: the base RTL failed the check of ID, as it must"; \
	else \
	  tail -20 $(BENCH_CHANGE_BAD)/bench.log; echo "bench-change: FAIL: the base RTL failed, but not the check of ID"; exit 1; \
	fi

# every check of a landing, with a count of the steps at the end
ci:
	@passed=0; failed=0; \
	for step in ci-function ci-checks ci-flow ci-equivalence; do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "ci: $$step FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: ci

clean:
	rm -rf build/*
