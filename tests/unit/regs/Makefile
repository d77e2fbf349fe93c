# Register side unit tests

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lane_regs
THREADS ?= 2
SEEDS ?= 1 2 3
VERILATE := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-WIDTH -Wno-UNUSED

REGS_SOURCES := $(ROOT)/tests/unit/regs/regs_tb.sv $(ROOT)/rtl/metal_revision.v $(ROOT)/rtl/apb_regs.v $(ROOT)/tests/models/TIEHIx1_ASAP7_75t_R.v $(ROOT)/tests/models/TIELOx1_ASAP7_75t_R.v $(ROOT)/rtl/config_cdc.v $(ROOT)/rtl/sync_2ff.v
WRAPPERS_SOURCES := $(ROOT)/tests/unit/regs/wrappers_tb.sv $(ROOT)/rtl/sync_2ff.v $(ROOT)/rtl/clock_gate.v $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v

.PHONY: test lint regs wrappers clean

test: lint regs wrappers

lint:
	@echo "linting the register side"
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module apb_regs $(ROOT)/rtl/apb_regs.v $(ROOT)/rtl/metal_revision.v $(ROOT)/tests/models/TIEHIx1_ASAP7_75t_R.v $(ROOT)/tests/models/TIELOx1_ASAP7_75t_R.v
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module config_cdc $(ROOT)/rtl/config_cdc.v $(ROOT)/rtl/sync_2ff.v
	verilator --lint-only -Wall --top-module clock_gate $(ROOT)/rtl/clock_gate.v $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v

# random start state, one run per seed
regs: $(BUILD)/regs/obj/Vregs_tb
	@for seed in $(SEEDS); do \
	  echo "running the register testbench, seed $$seed"; \
	  $(BUILD)/regs/obj/Vregs_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/regs/sim_$$seed.log; \
	  grep -E "transfers|passed" $(BUILD)/regs/sim_$$seed.log; \
	  grep -q "^1 passed, 0 failed" $(BUILD)/regs/sim_$$seed.log || exit 1; \
	done
	@echo "running the register testbench with a core clock of 0.625 ns"
	@$(BUILD)/regs/obj/Vregs_tb +verilator+rand+reset+2 +verilator+seed+11 +core_period_ns=0.625 > $(BUILD)/regs/sim_fast.log
	@grep -E "transfers|passed" $(BUILD)/regs/sim_fast.log
	@grep -q "^1 passed, 0 failed" $(BUILD)/regs/sim_fast.log
	@echo "running the register testbench with a core clock of 3.2 ns"
	@$(BUILD)/regs/obj/Vregs_tb +verilator+rand+reset+2 +verilator+seed+7 +core_period_ns=3.2 > $(BUILD)/regs/sim_slow.log
	@grep -E "transfers|passed" $(BUILD)/regs/sim_slow.log
	@grep -q "^1 passed, 0 failed" $(BUILD)/regs/sim_slow.log

wrappers: $(BUILD)/wrappers/obj/Vwrappers_tb
	@echo "running the synchronizer and clock gate testbench"
	$(BUILD)/wrappers/obj/Vwrappers_tb | tee $(BUILD)/wrappers/sim.log
	@grep -q "^1 passed, 0 failed" $(BUILD)/wrappers/sim.log

$(BUILD)/regs/obj/Vregs_tb: $(REGS_SOURCES)
	@mkdir -p $(BUILD)/regs
	$(VERILATE) --x-initial unique --top-module regs_tb -Mdir $(BUILD)/regs/obj $(REGS_SOURCES) > $(BUILD)/regs/build.log

$(BUILD)/wrappers/obj/Vwrappers_tb: $(WRAPPERS_SOURCES)
	@mkdir -p $(BUILD)/wrappers
	$(VERILATE) --top-module wrappers_tb -Mdir $(BUILD)/wrappers/obj $(WRAPPERS_SOURCES) > $(BUILD)/wrappers/build.log

clean:
	rm -rf $(BUILD)/regs $(BUILD)/wrappers
