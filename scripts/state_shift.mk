# State input reference shift of an outline

# The outline's layout is built without the shift, in a folder of its own.
# The flow's hold at FF and setup at SS of each end of a state input path
# are then compared with a sign-off run's, and the outline's shift must lie
# in the range that pays both at the closing stage's margins. Any change to
# a stage up to routing needs a new check.
STATE_SHIFT_BUILD = build/$(OUTLINE)_unshifted
STATE_SHIFT_OUT = build/signoff/$(SIGNOFF_NAME)-unshifted
STATE_SHIFT_VALUE = $(shell sed -n 's/^set eco_state_reference_shift \([0-9.]*\)$$/\1/p' $(FLOW_OUTLINE_SETTINGS) | head -1)
setting = $(shell sed -n 's/^set $(1) \([0-9.]*\)$$/\1/p' flow/settings.tcl)

.PHONY: state-shift
state-shift:
	@test -n "$(STATE_SHIFT_VALUE)" || { echo "state_shift: FAIL: $(FLOW_OUTLINE_SETTINGS) sets no eco_state_reference_shift"; exit 1; }
	$(MAKE) --no-print-directory flow-gds flow-state-slacks OUTLINE=$(OUTLINE) FLOW_BUILD=$(STATE_SHIFT_BUILD) FLOW_UNSHIFTED=1
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack -D layout=$(STATE_SHIFT_BUILD) -j $(SIGNOFF_JOBS) --out $(STATE_SHIFT_OUT) || true
	$(PYTHON) scripts/state_shift.py --flow-hold $(STATE_SHIFT_BUILD)/reports/state_hold_fast.rpt \
	  --flow-setup $(STATE_SHIFT_BUILD)/reports/state_setup_slow.rpt --timing $(STATE_SHIFT_OUT)/timing/func \
	  --shift $(STATE_SHIFT_VALUE) --hold-margin $(call setting,close_hold_margin) --setup-margin $(call setting,close_setup_margin)
