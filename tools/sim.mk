# Four-state runs of the testbench in Poppy

include scripts/core_period.mk

POPPY_BUILD ?= build/bench/poppy
POPPY_TESTS ?= workload blanking stalls resets apb markers pan edges exact preview
POPPY_SEED ?= 1

.PHONY: bench-four-state

# Poppy compiles and runs in one step, and exits 1 on $error or a failed assertion
bench-four-state: $(shell cat tb/files.f)
	@mkdir -p $(POPPY_BUILD)
	@passed=0; failed=0; \
	for test in $(POPPY_TESTS); do \
	  log=$(POPPY_BUILD)/$$test.log; \
	  poppy sim -f tb/files.f --top ceiba_tnr_tb --seed $(POPPY_SEED) --cache $(POPPY_BUILD)/cache \
	    +test=$$test +seed=$(POPPY_SEED) +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "poppy: $$test passed at $(CORE_PERIOD_NS) ns"; passed=$$((passed + 1)); \
	  else \
	    echo "poppy: $$test FAILED (exit $$status), see $$log"; grep -m 5 '^ERROR' $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
