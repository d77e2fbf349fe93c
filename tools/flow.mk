# Synthesis and placement rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

# Outlines: the standard one builds in build/flow with flow/settings.tcl.
# Another outline builds in build/OUTLINE (scripts/outline.mk) from the same
# synthesized netlist, with flow/OUTLINE/settings.tcl read after the standard
# settings. Its own files join every stage's hash, and no standard stage
# reads them.
include scripts/outline.mk
SYNTH_BUILD = build/flow
ifeq ($(OUTLINE),standard)
FLOW_OUTLINE_FILES =
FLOW_OUTLINE_SETTINGS =
else
FLOW_OUTLINE_FILES = $(sort $(wildcard flow/$(OUTLINE)/*.tcl flow/$(OUTLINE)/*.txt))
FLOW_OUTLINE_SETTINGS = flow/$(OUTLINE)/settings.tcl
ifeq ($(wildcard $(FLOW_OUTLINE_SETTINGS)),)
$(error flow: outline $(OUTLINE) has no $(FLOW_OUTLINE_SETTINGS))
endif
endif
FLOW_CHECK_SETTINGS = --settings flow/settings.tcl $(if $(FLOW_OUTLINE_SETTINGS),--settings $(FLOW_OUTLINE_SETTINGS))

FLOW_SDC ?= constraints/ceiba_tnr.sdc
FLOW_TOP ?= ceiba_tnr
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_NETLIST = $(SYNTH_BUILD)/synth/$(FLOW_TOP).v
SYNTH_LOGS = $(SYNTH_BUILD)/logs
SYNTH_HASH = $(SYNTH_BUILD)/hash
FLOW_NETLIST ?= $(SYNTH_NETLIST)

FLOW_COMMON = flow/common.tcl flow/settings.tcl flow/channels.tcl $(FLOW_SDC) $(FLOW_OUTLINE_FILES)
FLOW_FINAL = $(FLOW_BUILD)/final
KLAYOUT ?= klayout
CONVERT ?= convert
FLOW_PLATFORM ?= /opt/orfs/flow/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram_256x64.lef $(FLOW_PLATFORM)/lef/fakeram7_256x32.lef
FLOW_CELL_GDS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_HASH = $(FLOW_BUILD)/hash
FLOW_ENV = FLOW_DIR=$(abspath $(FLOW_BUILD)) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
  $(if $(FLOW_OUTLINE_SETTINGS),FLOW_OUTLINE_SETTINGS=$(abspath $(FLOW_OUTLINE_SETTINGS))) \
  $(if $(FLOW_UNSHIFTED),FLOW_UNSHIFTED=1)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-groute flow-route flow-final flow-eco flow-close flow-gds flow-report flow-picture flow-check flow-check-final flow-early flow-all flow-clean FORCE

flow-all: flow-report flow-picture flow-check flow-gds flow-check-final
flow-synth: $(SYNTH_NETLIST)
flow-floorplan: $(FLOW_BUILD)/5_power.odb
flow-place: $(FLOW_BUILD)/8_detail.def
flow-cts: $(FLOW_BUILD)/9_cts.odb
flow-groute: $(FLOW_BUILD)/10_groute.odb
flow-route: $(FLOW_BUILD)/11_route.odb
flow-final flow-eco: $(FLOW_FINAL)/$(FLOW_TOP).def
flow-gds: $(FLOW_FINAL)/$(FLOW_TOP).gds $(FLOW_BUILD)/reports/routed.png
flow-report: $(FLOW_BUILD)/reports/summary.txt
flow-picture: $(FLOW_BUILD)/reports/placed.png

$(sort $(FLOW_LOGS) $(FLOW_HASH) $(SYNTH_LOGS) $(SYNTH_HASH)):
	@mkdir -p $@

# Write a stage's input hash: $(1) stage, $(2) input files, $(3) earlier hash.
# The file is rewritten only when the hash differs, and a stage's database
# depends on it alone, so a stage is redone when the content of its inputs
# changes and never for a date. The database of the stage before need only
# exist, since its own hash is part of this one.
define stage_hash
$(or $(4),$(FLOW_HASH))/$(1).sha: FORCE $(3) | $(or $(4),$(FLOW_HASH))
	@cat $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

# Run one laypnr stage: $(1) stage database name, $(2) script.
define run_stage
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(LAYPNR) -exit $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s, $$(grep -o 'peak [0-9]* MB' $(FLOW_LOGS)/$(1).log | sort -k2 -n | tail -1)"
endef

# synthesis, shared by every outline
$(eval $(call stage_hash,synth,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC),,$(SYNTH_HASH)))
$(SYNTH_NETLIST): $(SYNTH_HASH)/synth.sha | $(SYNTH_LOGS)
	@echo "flow: synthesis started"
	$(GATESYN) tools/synth.tcl $(dir $@) $(FLOW_TOP) $(FLOW_SDC) $(RTL_FILES) > $(SYNTH_LOGS)/synth.log 2>&1 || { tail -30 $(SYNTH_LOGS)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|cpu|peak memory)' $(SYNTH_LOGS)/synth.log

# floorplan, macros, pins, taps, power grid, scan swap
$(eval $(call stage_hash,floorplan,$(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_COMMON),))
$(FLOW_HASH)/floorplan.sha: | $(FLOW_NETLIST)
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_HASH)/floorplan.sha | $(FLOW_LOGS)
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(eval $(call stage_hash,macros,flow/macros.tcl $(FLOW_COMMON),$(FLOW_HASH)/floorplan.sha))
$(FLOW_BUILD)/2_macros.odb: $(FLOW_HASH)/macros.sha | $(FLOW_BUILD)/1_floorplan.odb
	$(call run_stage,2_macros,flow/macros.tcl)

$(eval $(call stage_hash,pins,flow/pins.tcl $(wildcard flow/pins_*.txt) $(FLOW_COMMON),$(FLOW_HASH)/macros.sha))
$(FLOW_BUILD)/3_pins.odb: $(FLOW_HASH)/pins.sha | $(FLOW_BUILD)/2_macros.odb
	$(call run_stage,3_pins,flow/pins.tcl)

$(eval $(call stage_hash,taps,flow/taps.tcl $(FLOW_COMMON),$(FLOW_HASH)/pins.sha))
$(FLOW_BUILD)/4_taps.odb: $(FLOW_HASH)/taps.sha | $(FLOW_BUILD)/3_pins.odb
	$(call run_stage,4_taps,flow/taps.tcl)

$(eval $(call stage_hash,power,flow/power.tcl $(FLOW_COMMON),$(FLOW_HASH)/taps.sha))
$(FLOW_BUILD)/5_power.odb: $(FLOW_HASH)/power.sha | $(FLOW_BUILD)/4_taps.odb
	$(call run_stage,5_power,flow/power.tcl)

$(eval $(call stage_hash,scan,flow/scan_swap.tcl $(FLOW_COMMON),$(FLOW_HASH)/power.sha))
$(FLOW_BUILD)/6_scan.odb: $(FLOW_HASH)/scan.sha | $(FLOW_BUILD)/5_power.odb
	$(call run_stage,6_scan,flow/scan_swap.tcl)

# global placement with scan stitching, then detailed placement
$(eval $(call stage_hash,place,flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl $(FLOW_COMMON),$(FLOW_HASH)/scan.sha))
$(FLOW_BUILD)/7_place.odb: $(FLOW_HASH)/place.sha | $(FLOW_BUILD)/6_scan.odb
	$(call run_stage,7_place,flow/place.tcl)

$(eval $(call stage_hash,detail,flow/detail.tcl flow/spares.tcl $(FLOW_COMMON),$(FLOW_HASH)/place.sha))
$(FLOW_BUILD)/8_detail.odb $(FLOW_BUILD)/8_detail.def &: $(FLOW_HASH)/detail.sha | $(FLOW_BUILD)/7_place.odb
	$(call run_stage,8_detail,flow/detail.tcl)

# clock tree with repair at both corners
$(eval $(call stage_hash,cts,flow/cts.tcl flow/scan_order.tcl flow/scan_chains.tcl $(FLOW_COMMON),$(FLOW_HASH)/detail.sha))
$(FLOW_BUILD)/9_cts.odb: $(FLOW_HASH)/cts.sha | $(FLOW_BUILD)/8_detail.odb
	@mkdir -p $(FLOW_BUILD)/reports
	$(call run_stage,9_cts,flow/cts.tcl)

# global routing with repair, then detailed routing
$(eval $(call stage_hash,groute,flow/groute.tcl $(FLOW_COMMON),$(FLOW_HASH)/cts.sha))
$(FLOW_BUILD)/10_groute.odb: $(FLOW_HASH)/groute.sha | $(FLOW_BUILD)/9_cts.odb
	$(call run_stage,10_groute,flow/groute.tcl)

$(eval $(call stage_hash,route,flow/route.tcl $(FLOW_COMMON),$(FLOW_HASH)/groute.sha))
$(FLOW_BUILD)/11_route.odb: $(FLOW_HASH)/route.sha | $(FLOW_BUILD)/10_groute.odb
	$(call run_stage,11_route,flow/route.tcl)

# reports and picture
$(eval $(call stage_hash,report,flow/report.tcl $(FLOW_COMMON),$(FLOW_HASH)/detail.sha))
$(FLOW_BUILD)/reports/summary.txt: $(FLOW_HASH)/report.sha | $(FLOW_BUILD)/8_detail.odb
	$(call run_stage,report,flow/report.tcl)
	@cat $(FLOW_BUILD)/reports/regions.txt $(FLOW_BUILD)/reports/units.txt $@

# floorplan picture of the placed design: macros, unit groups and pins
$(eval $(call stage_hash,picture,scripts/layout_picture.py,$(FLOW_HASH)/detail.sha))
$(FLOW_BUILD)/reports/placed.png: $(FLOW_HASH)/picture.sha | $(FLOW_BUILD)/8_detail.def
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py --def $(FLOW_BUILD)/8_detail.def $(addprefix --lef ,$(wordlist 2,99,$(FLOW_LEFS))) \
	  --out $@ > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }
	@echo "flow: picture in $@, $$(stat -c %s $@) bytes"

# changes on the routed design and fill, with the extracted wires
$(eval $(call stage_hash,eco,flow/eco.tcl flow/eco_steps.tcl flow/vt_recovery.tcl $(FLOW_COMMON),$(FLOW_HASH)/route.sha))
$(FLOW_BUILD)/12_eco.odb: $(FLOW_HASH)/eco.sha | $(FLOW_BUILD)/11_route.odb
	$(call run_stage,12_eco,flow/eco.tcl)
	@cat $(FLOW_BUILD)/reports/route_summary.txt $(FLOW_BUILD)/reports/eco_summary.txt

# last repair on the extracted wires, final database, DEF, netlist and parasitics
$(eval $(call stage_hash,close,flow/close.tcl flow/eco_steps.tcl $(FLOW_COMMON),$(FLOW_HASH)/eco.sha))
$(FLOW_FINAL)/$(FLOW_TOP).def $(FLOW_FINAL)/$(FLOW_TOP).odb &: $(FLOW_HASH)/close.sha | $(FLOW_BUILD)/12_eco.odb
	$(call run_stage,13_close,flow/close.tcl)
	@cat $(FLOW_BUILD)/reports/final_summary.txt

# GDS merge of the routed DEF with the kit's cell layouts
$(eval $(call stage_hash,gds,flow/gds.py,$(FLOW_HASH)/close.sha))
$(FLOW_FINAL)/$(FLOW_TOP).gds: $(FLOW_HASH)/gds.sha | $(FLOW_FINAL)/$(FLOW_TOP).def
	@echo "flow: GDS merge started"
	$(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(FLOW_FINAL)/$(FLOW_TOP).def -rd gds_file=$@ \
	  -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(FLOW_LEFS)" -rd cell_gds="$(FLOW_CELL_GDS)" -rd black_boxes="fakeram.*" \
	  > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(FLOW_LOGS)/gds.log

$(eval $(call stage_hash,routed_picture,flow/picture.tcl flow/settings.tcl $(FLOW_OUTLINE_FILES),$(FLOW_HASH)/close.sha))
$(FLOW_BUILD)/reports/routed.png: $(FLOW_HASH)/routed_picture.sha | $(FLOW_FINAL)/$(FLOW_TOP).def
	$(FLOW_ENV) PICTURE_DEF=$(abspath $(FLOW_FINAL)/$(FLOW_TOP).def) PICTURE_FILE=$(abspath $@).full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_LOGS)/routed_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/routed_picture.log; exit 1; }
	$(CONVERT) $@.full.png -colors 32 PNG8:$@
	@rm -f $@.full.png
	@echo "flow: picture in $@, $$(stat -c %s $@) bytes"

# Hold at FF and setup at SS of each end of a state input path on the final
# layout, as the flow's last stages read them.
.PHONY: flow-state-slacks
flow-state-slacks: | $(FLOW_LOGS)
	$(FLOW_ENV) $(LAYPNR) -exit flow/state_slacks.tcl > $(FLOW_LOGS)/state_slacks.log 2>&1 || { tail -20 $(FLOW_LOGS)/state_slacks.log; exit 1; }

# Setup ends by class (ports, SRAM paths, clock gate enables, between and
# inside units) at one saved stage, each with its count under 0 and under 5 %
# of the period, on global routes.
CLASS_STAGE ?= 10_groute
.PHONY: flow-classes
flow-classes: | $(FLOW_LOGS)
	$(FLOW_ENV) CLASS_STAGE=$(CLASS_STAGE) $(LAYPNR) -exit flow/path_classes.tcl > $(FLOW_LOGS)/path_classes.log 2>&1 || { tail -20 $(FLOW_LOGS)/path_classes.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/path_classes_$(CLASS_STAGE).txt

# Check the placed design. FLOW_USED_SPARES names the spares that a
# metal-only change uses, which the check then takes as logic.
FLOW_USED_SPARES ?=
FLOW_CHECK_SPARES = $(if $(FLOW_USED_SPARES),--used-spares $(FLOW_USED_SPARES))
FLOW_CHECK_OPTIONS = $(FLOW_CHECK_SETTINGS) --flow flow $(FLOW_CHECK_SPARES)

flow-check: $(FLOW_BUILD)/8_detail.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/8_detail.def $(FLOW_CHECK_OPTIONS)

flow-check-final: $(FLOW_FINAL)/$(FLOW_TOP).def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_FINAL)/$(FLOW_TOP).def $(FLOW_CHECK_OPTIONS)

flow-early: $(FLOW_BUILD)/8_detail.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/8_detail.def

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_HASH) $(FLOW_LOGS) $(FLOW_BUILD)/reports $(FLOW_FINAL)

# Clock arrival of the port registers against the register mean, the port
# paths' slack, and the macro clock leads, slews and gate enable slacks, at
# one saved stage (or final), each corner in a session of its own.
CLOCK_STAGE ?= 9_cts
.PHONY: flow-port-clocks
flow-port-clocks: | $(FLOW_LOGS)
	@for corner in slow fast; do \
	  $(FLOW_ENV) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(LAYPNR) -exit flow/port_clocks.tcl \
	    > $(FLOW_LOGS)/port_clocks_$(CLOCK_STAGE)_$$corner.log 2>&1 || { tail -20 $(FLOW_LOGS)/port_clocks_$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	  sed -n '1,6p;$$p' $(FLOW_BUILD)/reports/port_clocks_$(CLOCK_STAGE)_$$corner.txt; \
	done
