# Layout outline folders

# The standard outline builds in build/flow, and the readers of its layout
# (own checks, power breakdown, hand-off views, bus plan) write to folders of
# their own under build. Another outline builds in build/OUTLINE, and its
# readers write inside that folder, so that a reader of one outline never
# takes the other's files. SIGNOFF_NAME names the outline's sign-off
# configuration, which stands in signoff/ under that name with underscores.
OUTLINE ?= standard
ifeq ($(OUTLINE),standard)
FLOW_BUILD ?= build/flow
OUTLINE_BUILD = build
SIGNOFF_NAME = ceiba_tnr
else
FLOW_BUILD ?= build/$(OUTLINE)
OUTLINE_BUILD = $(FLOW_BUILD)
SIGNOFF_NAME = ceiba_tnr-$(OUTLINE)
endif
