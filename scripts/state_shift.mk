# State input shifts of an outline

# The outline's layout is built without the shifts, in a folder of its own.
# The flow's hold at FF and setup at SS of each end of a state input path
# are then compared with a sign-off run's, and the outline's shifts must pay
# both at the closing stage's margins. Any change to a stage up to routing
# needs a new check.
STATE_SHIFT_BUILD = build/$(OUTLINE)_unshifted
STATE_SHIFT_OUT = build/signoff/$(SIGNOFF_NAME)-unshifted
setting = $(shell sed -n 's/^set $(1) \(-\{0,1\}[0-9.]*\)$$/\1/p' $(2) | tail -1)
STATE_SETUP_SHIFT = $(call setting,eco_state_setup_shift,flow/settings.tcl $(FLOW_OUTLINE_SETTINGS))
STATE_HOLD_SHIFT = $(call setting,eco_state_hold_shift,flow/settings.tcl $(FLOW_OUTLINE_SETTINGS))

.PHONY: state-shift
state-shift:
	@test -n "$(STATE_SETUP_SHIFT)" -a -n "$(STATE_HOLD_SHIFT)" || { echo "state_shift: FAIL: the settings give no state input shifts"; exit 1; }
	$(MAKE) --no-print-directory flow-gds flow-state-slacks OUTLINE=$(OUTLINE) FLOW_BUILD=$(STATE_SHIFT_BUILD) FLOW_UNSHIFTED=1
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack -D layout=$(STATE_SHIFT_BUILD) -j $(SIGNOFF_JOBS) --out $(STATE_SHIFT_OUT) || true
	$(PYTHON) scripts/state_shift.py --flow-hold $(STATE_SHIFT_BUILD)/reports/state_hold_fast.rpt \
	  --flow-setup $(STATE_SHIFT_BUILD)/reports/state_setup_slow.rpt --timing $(STATE_SHIFT_OUT)/timing/func \
	  --setup-shift $(STATE_SETUP_SHIFT) --hold-shift $(STATE_HOLD_SHIFT) \
	  --hold-margin $(call setting,close_hold_margin,flow/settings.tcl) --setup-margin $(call setting,close_setup_margin,flow/settings.tcl)
