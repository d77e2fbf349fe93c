# Hold pad list of an outline

# The list names the capture pins that the sign-off command finds short of
# hold at the state inputs, in the outline's layout built without pads and
# without the state inputs' reference shift, in a folder of its own. Any
# change to a stage up to routing needs a new list.
HOLD_PAD_BUILD = build/$(OUTLINE)_unpadded
HOLD_PAD_OUT = build/signoff/$(SIGNOFF_NAME)-unpadded
HOLD_PAD_LIST = flow/$(OUTLINE)/hold_pads.txt

.PHONY: hold-pads
hold-pads:
	$(MAKE) --no-print-directory flow-gds OUTLINE=$(OUTLINE) FLOW_BUILD=$(HOLD_PAD_BUILD) FLOW_UNPADDED=1
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack -D layout=$(HOLD_PAD_BUILD) -j $(SIGNOFF_JOBS) --out $(HOLD_PAD_OUT) || true
	test -f $(HOLD_PAD_OUT)/report.json
	$(PYTHON) scripts/hold_pads.py --timing $(HOLD_PAD_OUT)/timing/func \
	  --source "the sign-off command's slack check of $(HOLD_PAD_BUILD), make hold-pads OUTLINE=$(OUTLINE)" \
	  --out $(HOLD_PAD_LIST)
