# Metal-only ECO rules

# A change lives in eco/<change>/, or in the folder that ECO_DIR_<change>
# names, and the sums of its layout in that folder's name with .sha256.
ECO_DIR_trial = tests/cases/metal_eco/trial
ECO_DIR_compact_trial = tests/cases/metal_eco/compact_trial
ECO_DIR ?= $(or $(ECO_DIR_$(ECO)),eco/$(ECO))
ECO_BUILD ?= build/eco_$(ECO)
ECO_CHANGE ?= $(ECO_DIR)/change.tcl
ECO_SUMS ?= $(ECO_DIR).sha256
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_CONFIG = $(ECO_DIR)/ceiba_tnr.toml
ECO_SIGNOFF_NAME = $(FLOW_TOP)-$(ECO)
ECO_SIGNOFF_VARS = -D base=$(FLOW_BUILD) -D layout=$(ECO_BUILD)

# every rule of a change needs its name
ECO_GOALS = eco eco-layout eco-src eco-bench-files eco-synth eco-start-check eco-record eco-sums-check eco-signoff eco-release \
  eco-checks eco-picture eco-frozen-parent eco-clean
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error eco: name the change, as in make eco ECO=<change>)
endif
endif

# A change belongs to the base of one outline. ECO_OUTLINE_<change> names
# it, and a change that names none takes the outline of the run.
ECO_OUTLINE_trial = standard
ECO_OUTLINE_compact_trial = compact
ECO_OUTLINE_drain_wait = standard
ECO_OUTLINE_compact_drain_wait = compact
eco_outline = $(or $(ECO_OUTLINE_$(1)),$(OUTLINE))

# A change's metal revision: the number of metal-only changes made on its
# base up to and with it, which ID bits 15:12 read on its layout. The bench
# of its patched copy expects it (BENCH_METAL_REVISION).
ECO_REVISION_trial = 3
ECO_REVISION_compact_trial = 3
ECO_REVISION_drain_wait = 1
ECO_REVISION_compact_drain_wait = 1
ECO_REVISION = $(ECO_REVISION_$(ECO))
ifneq ($(ECO),)
ifneq ($(call eco_outline,$(ECO)),$(OUTLINE))
$(error eco: $(ECO) is a change of the $(call eco_outline,$(ECO)) base, run it with OUTLINE=$(call eco_outline,$(ECO)))
endif
endif

# Base layout, checked against the sums recorded at its release. The
# standard base's sums name its files within build/flow. Those of another
# outline name them from the checkout, since its synthesized netlist is the
# standard one in build/flow/synth, and must give that netlist the sum
# recorded for the standard base.
ECO_STANDARD_SUMS = eco/base.sha256
ECO_STANDARD_SYNTH = synth/$(FLOW_TOP).v
ifeq ($(OUTLINE),standard)
ECO_BASE_SUMS = $(ECO_STANDARD_SUMS)
ECO_BASE_ROOT = $(FLOW_BUILD)
ECO_BASE_FILES = final/$(FLOW_TOP).def final/$(FLOW_TOP).gds final/$(FLOW_TOP).v $(ECO_STANDARD_SYNTH)
ECO_BASE_PATHS = $(addprefix $(FLOW_BUILD)/,$(ECO_BASE_FILES))
ECO_BASE_SHARED =
else
ECO_BASE_SUMS = eco/base_$(OUTLINE).sha256
ECO_BASE_ROOT = .
ECO_BASE_FILES = $(FLOW_FINAL)/$(FLOW_TOP).def $(FLOW_FINAL)/$(FLOW_TOP).gds $(FLOW_FINAL)/$(FLOW_TOP).v $(SYNTH_NETLIST)
ECO_BASE_PATHS = $(ECO_BASE_FILES)
ECO_BASE_SHARED = $(PYTHON) scripts/eco_base_sums.py --files $(ECO_BASE_FILES) --synth $(SYNTH_NETLIST) \
  --standard $(ECO_STANDARD_SUMS) --standard-synth $(ECO_STANDARD_SYNTH) --sums
endif
ECO_BASE_BUILD ?= 1

ECO_SRC = $(ECO_BUILD)/src
ECO_SYNTH = $(ECO_BUILD)/synth/$(FLOW_TOP).v
ECO_FINAL = $(ECO_BUILD)/final
ECO_LOGS = $(ECO_BUILD)/logs
ECO_HASH = $(ECO_BUILD)/hash

# A change starts from the base, or from the change named as its parent
# (ECO_PARENT_<change> = <parent>, or ECO_PARENT on the command line),
# whose layout is made first in ECO_PARENT_BUILD and checked against the
# sums recorded for it.
ECO_PARENT = $(ECO_PARENT_$(ECO))
ifeq ($(ECO_PARENT),)
ECO_START_BUILD = $(FLOW_BUILD)
ECO_START_RECORD = $(ECO_BASE_SUMS)
ECO_START_CHECK = eco-base-check
else
ECO_PARENT_DIR = $(or $(ECO_DIR_$(ECO_PARENT)),eco/$(ECO_PARENT))
ECO_START_BUILD = $(or $(ECO_PARENT_BUILD),build/eco_$(ECO_PARENT))
ECO_START_RECORD = $(ECO_PARENT_DIR).sha256
ECO_START_CHECK = eco-start-check
ifneq ($(call eco_outline,$(ECO_PARENT)),$(OUTLINE))
$(error eco: the parent $(ECO_PARENT) is a change of the $(call eco_outline,$(ECO_PARENT)) base, not of the $(OUTLINE) one)
endif
endif
ECO_RECORD_FILES = final/$(FLOW_TOP).def final/$(FLOW_TOP).gds final/$(FLOW_TOP).v

# The stage reads ECO_START and checks it against ECO_START_SUMS. Both
# follow the start unless they are given, which only the stage's tests do.
ECO_STAGE_START = $(or $(ECO_START),$(ECO_START_BUILD)/final)
ECO_STAGE_SUMS = $(or $(ECO_START_SUMS),$(ECO_START_RECORD))

ECO_ENV = FLOW_DIR=$(abspath $(ECO_BUILD)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  $(if $(FLOW_OUTLINE_SETTINGS),FLOW_OUTLINE_SETTINGS=$(abspath $(FLOW_OUTLINE_SETTINGS))) \
  ECO_START=$(abspath $(ECO_STAGE_START)) ECO_START_SUMS=$(abspath $(ECO_STAGE_SUMS)) \
  ECO_BASE_SYNTH=$(abspath $(SYNTH_NETLIST)) ECO_CHANGE=$(abspath $(ECO_CHANGE))

# release 1.0, rebuilt from its commit for the outline comparison
RELEASE_COMMIT = 17b3cd2
RELEASE_TREE = build/release_1.0
RELEASE_DEF = $(RELEASE_TREE)/build/flow/final/$(FLOW_TOP).def
# The standard outline keeps release 1.0's outline, pins and pin order;
# another outline keeps each pin's edge and order.
FROZEN_CONFIG = signoff/$(subst -,_,$(SIGNOFF_NAME))_release_1.0.toml

.PHONY: eco eco-layout eco-src eco-bench-files eco-synth eco-base eco-base-check eco-base-record eco-spares eco-start-check eco-record eco-sums-check eco-signoff eco-release eco-checks eco-picture eco-frozen-parent eco-clean frozen-1.0

eco: $(ECO_FINAL)/$(FLOW_TOP).gds $(ECO_SYNTH)
eco-layout: $(ECO_FINAL)/$(FLOW_TOP).def
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)

$(ECO_LOGS) $(ECO_HASH):
	@mkdir -p $@

# Write an ECO step's input hash: $(1) step, $(2) input files, $(3) earlier
# hash. These hashes stay in the ECO's own folder, apart from the base's.
define eco_hash
$(ECO_HASH)/$(1).sha: FORCE $(3) | $(ECO_HASH)
	@cat $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: inputs of $(1) changed"; fi
endef

# The base is built first, unless ECO_BASE_BUILD=0 takes the one that
# stands in build/flow.
ifeq ($(ECO_BASE_BUILD),1)
eco-base: $(FLOW_FINAL)/$(FLOW_TOP).gds
else
eco-base:
	@for file in $(ECO_BASE_PATHS); do test -s $$file || { echo "eco: FAIL: no $$file"; exit 1; }; done
endif

eco-base-check: eco-base
	@test -s $(ECO_BASE_SUMS) || { echo "eco: FAIL: no $(ECO_BASE_SUMS), run make eco-base-record on the released base"; exit 1; }
	$(if $(ECO_BASE_SHARED),@$(ECO_BASE_SHARED) $(ECO_BASE_SUMS))
	@cd $(ECO_BASE_ROOT) && sha256sum --check --strict $(abspath $(ECO_BASE_SUMS)) | sed 's/^/eco: base /'; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "eco: FAIL: the base in $(FLOW_BUILD) is not the one recorded in $(ECO_BASE_SUMS)"; exit 1; }

ifeq ($(ECO_BASE_SHARED),)
eco-base-record: eco-base
	cd $(FLOW_BUILD) && sha256sum $(ECO_BASE_FILES) > $(abspath $(ECO_BASE_SUMS))
	@cat $(ECO_BASE_SUMS)
else
# The sums are kept only when the netlist is the standard base's.
eco-base-record: eco-base
	sha256sum $(ECO_BASE_FILES) > $(ECO_BASE_SUMS).new || { rm -f $(ECO_BASE_SUMS).new; exit 1; }
	@$(ECO_BASE_SHARED) $(ECO_BASE_SUMS).new || { rm -f $(ECO_BASE_SUMS).new; exit 1; }
	@mv $(ECO_BASE_SUMS).new $(ECO_BASE_SUMS)
	@cat $(ECO_BASE_SUMS)
endif

# Spares of a kind near an instance of the base, nearest first, to choose a
# change's spares from: make eco-spares ECO_NEAR=<instance> ECO_KIND=<kind>
eco-spares:
	@test -n '$(value ECO_NEAR)' -a -n '$(ECO_KIND)' || { echo "eco: FAIL: give ECO_NEAR=<instance> and ECO_KIND=<kind>"; exit 1; }
	$(PYTHON) scripts/eco_spares.py --def $(FLOW_FINAL)/$(FLOW_TOP).def $(addprefix --lef ,$(wordlist 2,4,$(FLOW_LEFS))) \
	  $(FLOW_CHECK_SETTINGS) --near '$(value ECO_NEAR)' --kind $(ECO_KIND)

# the parent change's layout, made on the same base and checked against
# the sums recorded at its release
eco-start-check: eco-base-check
	@$(MAKE) --no-print-directory ECO=$(ECO_PARENT) ECO_PARENT=$(ECO_PARENT_$(ECO_PARENT)) ECO_DIR=$(ECO_PARENT_DIR) \
	  ECO_BUILD=$(ECO_START_BUILD) ECO_CHANGE=$(ECO_PARENT_DIR)/change.tcl ECO_SUMS=$(ECO_START_RECORD) \
	  ECO_START= ECO_START_SUMS= ECO_PARENT_BUILD= ECO_BASE_BUILD=0 eco-sums-check

# a change's layout against the sums recorded for it
eco-sums-check: $(ECO_FINAL)/$(FLOW_TOP).gds
	@test -s $(ECO_SUMS) || { echo "eco: FAIL: no $(ECO_SUMS), record it with make eco-record ECO=$(ECO)$(if $(FLOW_OUTLINE_SETTINGS), OUTLINE=$(OUTLINE))"; exit 1; }
	@cd $(ECO_BUILD) && sha256sum --check --strict $(abspath $(ECO_SUMS)) | sed 's/^/eco: $(ECO) /'; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "eco: FAIL: the $(ECO) layout in $(ECO_BUILD) is not the one recorded in $(ECO_SUMS)"; exit 1; }

eco-record: $(ECO_FINAL)/$(FLOW_TOP).gds
	cd $(ECO_BUILD) && sha256sum $(ECO_RECORD_FILES) > $(abspath $(ECO_SUMS))
	@cat $(ECO_SUMS)

# patched copy of the RTL and bench, with a design description of its own
$(eval $(call eco_hash,src,$(sort $(wildcard rtl/* tb/*)) design.json $(ECO_PATCHES) tools/eco.mk,))
$(ECO_SRC)/design.json: $(ECO_HASH)/src.sha
	@test -n "$(ECO_REVISION)" || { echo "eco: FAIL: $(ECO) has no metal revision, set ECO_REVISION_$(ECO) in tools/eco.mk"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: FAIL: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) --metal-revision $(ECO_REVISION)

# The bench's list of files on the patched copy, led by a header that
# defines the change's metal revision for the bench. The list is also the
# bench build's list of inputs, so it holds no options.
ECO_BENCH_FILES = $(ECO_BUILD)/bench_files/files.f

eco-bench-files: $(ECO_SRC)/design.json
	@mkdir -p $(dir $(ECO_BENCH_FILES))
	@echo '`define BENCH_METAL_REVISION $(ECO_REVISION)' > $(dir $(ECO_BENCH_FILES))revision.vh.new
	@cmp -s $(dir $(ECO_BENCH_FILES))revision.vh.new $(dir $(ECO_BENCH_FILES))revision.vh \
	  && rm $(dir $(ECO_BENCH_FILES))revision.vh.new || mv $(dir $(ECO_BENCH_FILES))revision.vh.new $(dir $(ECO_BENCH_FILES))revision.vh
	@{ echo $(dir $(ECO_BENCH_FILES))revision.vh; sed -E 's#^(rtl|tb)/#$(ECO_SRC)/\1/#' tb/files.f; } > $(ECO_BENCH_FILES).new
	@cmp -s $(ECO_BENCH_FILES).new $(ECO_BENCH_FILES) && rm $(ECO_BENCH_FILES).new || mv $(ECO_BENCH_FILES).new $(ECO_BENCH_FILES)
	@echo "eco: $(ECO_BENCH_FILES) lists the patched copy for the bench, metal revision $(ECO_REVISION)"

# synthesis of the patched copy, which the sign-off's equivalence reads
$(eval $(call eco_hash,synth,tools/synth.tcl $(FLOW_SDC),$(ECO_HASH)/src.sha))
$(ECO_SYNTH): $(ECO_HASH)/synth.sha | $(ECO_SRC)/design.json $(ECO_LOGS)
	@echo "eco: synthesis of the patched copy started"
	$(GATESYN) tools/synth.tcl $(dir $@) $(FLOW_TOP) $(FLOW_SDC) \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))") \
	  > $(ECO_LOGS)/synth.log 2>&1 || { tail -30 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO_LOGS)/synth.log

# metal-only stage on the start's final database
$(eval $(call eco_hash,stage,flow/metal_eco.tcl eco/settings.tcl $(ECO_CHANGE) $(ECO_STAGE_SUMS) $(FLOW_COMMON),))
$(ECO_FINAL)/$(FLOW_TOP).def $(ECO_FINAL)/$(FLOW_TOP).odb &: $(ECO_HASH)/stage.sha | $(ECO_START_CHECK) $(ECO_LOGS)
	@rm -rf $(ECO_FINAL)
	@echo "eco: metal_eco started with $(ECO_CHANGE)"
	@start=$$(date +%s); \
	$(ECO_ENV) $(LAYPNR) -exit flow/metal_eco.tcl > $(ECO_LOGS)/metal_eco.log 2>&1 || { \
	  grep '^eco: ' $(ECO_LOGS)/metal_eco.log; tail -5 $(ECO_LOGS)/metal_eco.log; exit 1; }; \
	grep '^eco: ' $(ECO_LOGS)/metal_eco.log; \
	echo "eco: metal_eco done in $$(( $$(date +%s) - start )) s, $$(grep -o 'peak [0-9]* MB' $(ECO_LOGS)/metal_eco.log | sort -k2 -n | tail -1)"

# GDS merge, as for the base
$(eval $(call eco_hash,gds,flow/gds.py,$(ECO_HASH)/stage.sha))
$(ECO_FINAL)/$(FLOW_TOP).gds: $(ECO_HASH)/gds.sha | $(ECO_FINAL)/$(FLOW_TOP).def
	@echo "eco: GDS merge started"
	$(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(ECO_FINAL)/$(FLOW_TOP).def -rd gds_file=$@ \
	  -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(FLOW_LEFS)" -rd cell_gds="$(FLOW_CELL_GDS)" -rd black_boxes="fakeram.*" \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(ECO_LOGS)/gds.log

# whole sign-off of the changed layout, and its release bars and views
eco-signoff: eco
	$(SIGNOFF) lock
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --record $(SIGNOFF_FLAGS) --out build/signoff/$(ECO_SIGNOFF_NAME)

eco-release: eco
	$(SIGNOFF) lock
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_VARS) --release -j $(SIGNOFF_JOBS) --out build/signoff/$(ECO_SIGNOFF_NAME)-release
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(ECO_FINAL)/$(FLOW_TOP) HANDOFF_DIR=$(ECO_BUILD)/handoff

# Run the own checks, the floorplan check and the bus plan on the changed
# layout, with the patched RTL, the bench on it and the change's list of
# used spares.
ECO_USED_SPARES ?= $(wildcard $(ECO_DIR)/spares.txt)

eco-checks: eco eco-bench-files
	@failed=0; \
	$(MAKE) --no-print-directory own-checks OWN_DEF=$(ECO_FINAL)/$(FLOW_TOP).def OWN_BUILD=$(ECO_BUILD)/own_checks \
	  OWN_RTL_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")" \
	  OWN_BENCH_FILES=$(ECO_BENCH_FILES) \
	  OWN_USED_SPARES=$(ECO_USED_SPARES) \
	  || { echo "eco: own checks FAILED"; failed=$$((failed + 1)); }; \
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_FINAL)/$(FLOW_TOP).def $(FLOW_CHECK_SETTINGS) --flow flow \
	  $(if $(ECO_USED_SPARES),--used-spares $(ECO_USED_SPARES)) \
	  || { echo "eco: floorplan check FAILED"; failed=$$((failed + 1)); }; \
	bash scripts/bus_plan/check.sh --outline $(OUTLINE) --def $(ECO_FINAL)/$(FLOW_TOP).def --spef $(ECO_FINAL)/$(FLOW_TOP).spef --out $(ECO_BUILD)/bus_plan \
	  || { echo "eco: bus plan FAILED"; failed=$$((failed + 1)); }; \
	echo "eco: $$failed steps failed"; \
	test $$failed -eq 0

# picture of the change: its spares and the wires of their nets
eco-picture: $(ECO_FINAL)/$(FLOW_TOP).def
	$(PYTHON) scripts/eco_picture.py --def $(ECO_FINAL)/$(FLOW_TOP).def $(addprefix --lef ,$(wordlist 2,99,$(FLOW_LEFS))) \
	  --spares $(ECO_DIR)/spares.txt --out $(ECO_BUILD)/reports/$(ECO).png

# what a change altered over its parent's layout
eco-frozen-parent: eco
	@test -n "$(ECO_PARENT)" || { echo "eco: $(ECO) has no parent change"; exit 1; }
	$(SIGNOFF) run $(ECO_CONFIG) -D base=$(ECO_START_BUILD) -D layout=$(ECO_BUILD) --only frozen \
	  --out build/signoff/$(ECO_SIGNOFF_NAME)-frozen-$(ECO_PARENT)

eco-clean:
	rm -rf $(ECO_BUILD)

# Rebuild the release 1.0 layout in a worktree of its commit, with that
# commit's own flow and build folder.
$(RELEASE_DEF):
	@test -e $(RELEASE_TREE)/.git || git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT)
	@test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT))" || \
	  { echo "frozen: FAIL: $(RELEASE_TREE) is not at $(RELEASE_COMMIT)"; exit 1; }
	cd $(RELEASE_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) flow-gds

# outline, pins and pin order of the base against release 1.0
frozen-1.0: $(RELEASE_DEF) eco-base
	$(SIGNOFF) run $(FROZEN_CONFIG) -D base=$(FLOW_BUILD) -D release=$(RELEASE_TREE)/build/flow --only frozen --out $(OUTLINE_BUILD)/signoff_frozen
