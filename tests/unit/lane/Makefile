# Update lane unit test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane_regs/lane
SOURCES := $(ROOT)/tests/unit/lane/update_lane_tb.sv $(ROOT)/rtl/update_lane.v
THREADS ?= 2

.PHONY: test lint clean

test: lint $(BUILD)/obj/Vupdate_lane_tb
	@echo "running the update lane testbench"
	$(BUILD)/obj/Vupdate_lane_tb | tee $(BUILD)/sim.log
	@grep -q "^1 passed, 0 failed" $(BUILD)/sim.log

lint:
	@echo "linting update_lane"
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM $(ROOT)/rtl/update_lane.v

$(BUILD)/obj/Vupdate_lane_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module update_lane_tb -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/build.log

clean:
	rm -rf $(BUILD)
