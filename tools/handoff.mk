# Hand-off view rules

LAYPNR ?= laypnr
STA ?= sta
PYTHON ?= python3

HANDOFF_DIR ?= $(OUTLINE_BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_JOBS ?= 3
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_SOURCE = $(FLOW_BUILD)/final/$(FLOW_TOP)
HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  FINAL_DB=$(abspath $(HANDOFF_SOURCE).odb) FLOW_SDC=$(abspath $(FLOW_SDC))

HANDOFF_VIEWS = $(HANDOFF_DIR)/$(FLOW_TOP).gds $(HANDOFF_DIR)/$(FLOW_TOP).lef \
  $(HANDOFF_DIR)/$(FLOW_TOP).v $(HANDOFF_DIR)/$(FLOW_TOP)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(FLOW_TOP)_$(corner).lib $(HANDOFF_DIR)/$(FLOW_TOP)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(FLOW_TOP)_$(mode)_$(corner).sdc $(HANDOFF_LOGS)/read_$(mode)_$(corner).log))

.PHONY: handoff handoff-views handoff-check handoff-compare

# Run one session: $(1) name of its log, $(2) command.
define handoff_session
	@echo "handoff: $(1) started"
	@start=$$(date +%s); \
	$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: FAIL: $(1), see $(HANDOFF_LOGS)/$(1).log"; exit 1; }; \
	echo "handoff: $(1) done in $$(( $$(date +%s) - start )) s$$(grep -o 'peak [0-9]* MB' $(HANDOFF_LOGS)/$(1).log | sort -k2 -n | tail -1 | sed 's/^/, /')"
endef

# Build every view afresh from the final layout, then check them. The flow
# is not rerun from here, so that the views always match the layout that
# sign-off read.
handoff:
	@for file in $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).def $(HANDOFF_SOURCE).gds; do \
	  test -s $$file || { echo "handoff: FAIL: no $$file, run make flow-gds first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_LOGS)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	@$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_VIEWS)

handoff-check:
	$(PYTHON) scripts/check_handoff.py views $(HANDOFF_DIR) --def $(HANDOFF_SOURCE).def --logs $(HANDOFF_LOGS)

$(HANDOFF_DIR)/$(FLOW_TOP).gds:
	cp $(HANDOFF_SOURCE).gds $@

# abstract and netlists
$(HANDOFF_DIR)/$(FLOW_TOP).lef $(HANDOFF_DIR)/$(FLOW_TOP).v $(HANDOFF_DIR)/$(FLOW_TOP)_physical.v &:
	$(call handoff_session,layout,$(HANDOFF_ENV) $(LAYPNR) -exit flow/handoff/layout.tcl)

# parasitics, constraints and timing model of each corner
$(HANDOFF_DIR)/$(FLOW_TOP)_%.spef:
	$(call handoff_session,parasitics_$*,$(HANDOFF_ENV) HANDOFF_CORNER=$* $(LAYPNR) -exit flow/handoff/parasitics.tcl)

$(HANDOFF_DIR)/$(FLOW_TOP)_func_%.sdc: $(HANDOFF_DIR)/$(FLOW_TOP)_%.spef $(HANDOFF_DIR)/$(FLOW_TOP).v
	$(call handoff_session,constraints_func_$*,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=func $(STA) -no_init -exit flow/handoff/constraints.tcl)

$(HANDOFF_DIR)/$(FLOW_TOP)_shift_%.sdc: $(HANDOFF_DIR)/$(FLOW_TOP)_%.spef $(HANDOFF_DIR)/$(FLOW_TOP).v
	$(call handoff_session,constraints_shift_$*,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=shift $(STA) -no_init -exit flow/handoff/constraints.tcl)

$(HANDOFF_DIR)/$(FLOW_TOP)_%.lib: $(HANDOFF_DIR)/$(FLOW_TOP)_func_%.sdc $(HANDOFF_DIR)/$(FLOW_TOP)_%.spef
	$(call handoff_session,model_$*,$(HANDOFF_ENV) HANDOFF_CORNER=$* $(LAYPNR) -exit flow/handoff/model.tcl)

# each standalone file read by the timer with the netlist
$(HANDOFF_LOGS)/read_func_%.log: $(HANDOFF_DIR)/$(FLOW_TOP)_func_%.sdc $(HANDOFF_DIR)/$(FLOW_TOP).v
	@echo "handoff: reading $< with the netlist"
	@$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=func $(STA) -no_init -exit flow/handoff/read_check.tcl > $@ 2>&1 \
	  || { tail -20 $@; echo "handoff: FAIL: the timer did not read $<"; exit 1; }

$(HANDOFF_LOGS)/read_shift_%.log: $(HANDOFF_DIR)/$(FLOW_TOP)_shift_%.sdc $(HANDOFF_DIR)/$(FLOW_TOP).v
	@echo "handoff: reading $< with the netlist"
	@$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODE=shift $(STA) -no_init -exit flow/handoff/read_check.tcl > $@ 2>&1 \
	  || { tail -20 $@; echo "handoff: FAIL: the timer did not read $<"; exit 1; }

# SS timing model against flat timing of the routed block
handoff-compare:
	@for file in $(HANDOFF_DIR)/$(FLOW_TOP)_ss.lib $(HANDOFF_DIR)/$(FLOW_TOP)_ss.spef $(HANDOFF_DIR)/$(FLOW_TOP)_func_ss.sdc $(HANDOFF_DIR)/$(FLOW_TOP).v; do \
	  test -s $$file || { echo "compare: FAIL: no $$file, run make handoff first"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)/compare
	@$(PYTHON) scripts/compare_timing_model.py wrapper $(HANDOFF_DIR)/$(FLOW_TOP).v $(HANDOFF_DIR)/compare/model_top.v
	@echo "compare: timing the model, and the flat block with the standalone and the project's constraints"
	@pids=""; for side in model flat project; do \
	  $(HANDOFF_ENV) COMPARE_SIDE=$$side $(STA) -no_init -exit flow/handoff/compare.tcl > $(HANDOFF_LOGS)/compare_$$side.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for side in model flat project; do \
	  grep -q "^compare: wrote" $(HANDOFF_LOGS)/compare_$$side.log \
	    || { tail -20 $(HANDOFF_LOGS)/compare_$$side.log; echo "compare: FAIL: the $$side run ended early"; failed=1; }; \
	done; \
	test $$failed -eq 0
	@$(PYTHON) scripts/compare_timing_model.py table $(HANDOFF_DIR)/compare/project.txt $(HANDOFF_DIR)/compare/flat.txt \
	  $(HANDOFF_DIR)/compare/model.txt $(HANDOFF_DIR)/compare/timing_model.rst
