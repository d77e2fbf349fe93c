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

# The crossing's lead assertion in four states: silent at the minimum lead of
# 10 cycles, and failing the run at 9. The simulator goes on after the
# assertion, so it fires at both frame ends of the short run.
POOR_LEAD_FILES = rtl/sync_2ff.v rtl/config_cdc.v tests/unit/poor_lead/tb_poor_lead.sv
POOR_LEAD_BUILD = $(POPPY_BUILD)/poor_lead
POOR_LEAD_MESSAGE = config_cdc: poor_seen copied 9 core cycles before frame_active_held fell, at least 10 needed

.PHONY: poor-lead-four-state

poor-lead-four-state: $(POOR_LEAD_FILES)
	@mkdir -p $(POOR_LEAD_BUILD)
	@log=$(POOR_LEAD_BUILD)/lead10.log; \
	poppy sim $(POOR_LEAD_FILES) --top tb_poor_lead --seed $(POPPY_SEED) +lead=10 > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^PASS$$' $$log && ! grep -q 'config_cdc:' $$log; then \
	  echo "poppy: poor_lead at lead 10 passed"; \
	else \
	  echo "poppy: poor_lead at lead 10 FAILED (exit $$status), see $$log"; exit 1; \
	fi
	@log=$(POOR_LEAD_BUILD)/lead9.log; \
	poppy sim $(POOR_LEAD_FILES) --top tb_poor_lead --seed $(POPPY_SEED) +lead=9 > $$log 2>&1; \
	status=$$?; \
	fired=$$(grep -c -F '$(POOR_LEAD_MESSAGE)' $$log); \
	if [ $$status -eq 1 ] && [ $$fired -eq 2 ]; then \
	  echo "poppy: poor_lead at lead 9 fired at both frame ends and failed the run, as it must"; \
	else \
	  echo "poppy: poor_lead at lead 9 FAILED: exit $$status, fired $$fired times, see $$log"; exit 1; \
	fi
