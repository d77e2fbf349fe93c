# Equivalence of the flow's netlists and the RTL
#
# Included by the top Makefile, or run alone: make -f tools/equivalence.mk equivalence

PYTHON ?= python3

include scripts/outline.mk

EQ_RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
EQ_FINAL_NETLIST ?= $(FLOW_BUILD)/final/ceiba_tnr.v
EQ_SYNTH_NETLIST ?= build/flow/synth/ceiba_tnr.v
EQ_HINTS ?= build/flow/synth/hints
EQ_THREADS ?= 4
EQ_WALL ?= 480
EQ_NAME ?= netlist
EQ_NETLIST ?= $(EQ_FINAL_NETLIST)

export EQ_THREADS EQ_WALL

.PHONY: equivalence equivalence-synth equivalence-netlist equivalence-bad

# the outline's routed netlist, with no fallback to an earlier one, in
# build/equivalence/final or build/equivalence/OUTLINE_final
EQ_FINAL_NAME = $(if $(filter standard,$(OUTLINE)),final,$(OUTLINE)_final)

equivalence:
	@bash tools/eqcheck/prove.sh $(EQ_FINAL_NAME) $(EQ_FINAL_NETLIST) $(EQ_HINTS) $(EQ_RTL_FILES)

# the synthesized netlist
equivalence-synth:
	@bash tools/eqcheck/prove.sh synth $(EQ_SYNTH_NETLIST) $(EQ_HINTS) $(EQ_RTL_FILES)

# any netlist of the flow, in build/equivalence/$(EQ_NAME)
equivalence-netlist:
	@bash tools/eqcheck/prove.sh $(EQ_NAME) $(EQ_NETLIST) $(EQ_HINTS) $(EQ_RTL_FILES)

# Show that the proof fails on a netlist with one gate changed.
equivalence-bad:
	@bash tests/unit/equivalence/run.sh $(EQ_FINAL_NETLIST)
