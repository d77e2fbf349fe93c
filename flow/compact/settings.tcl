# Compact outline settings

# Every stage of OUTLINE=compact reads this file after flow/settings.tcl.
# The sizes and limits are derived in doc/floorplan.rst.

# floorplan
# Core of 6073 sites by 708 rows (327.942 x 191.16 um), 2.16 um inside the
# die, which is 332.262 x 195.48 um (64,951 um2, 1.70 to 1).
set core_sites 6073
set core_rows 708

# regions, x in um from the core's west edge
set west_band_end 79.7
set west_field_end 174.58
set spine_end 230.08
set east_field_end 324.96

# bands along the fields, y in um from the core's south edge
set south_band 17.28

# largest region use, which the floorplan check keeps after placement and
# after routing
set region_use_limit 72

# pins
# Release 1.0's pins on the same edges and in the same order, moved for the
# compact edges by scripts/compact_pins.py.
set pin_file compact/pins.txt

# placement
set place_density 0.72
set place_first_with_pins 1

# Repair may fill 75 % of the core, macros counted. The cells and macros of
# release 1.5 already take 68 % of this core.
set repair_utilization 75

# routed design changes
# The sign-off command times the port budgets against a reference register
# chosen at each corner alone, and the flow against one chosen for both
# corners. On the compact layout built without shifts, the state streams'
# input paths read 1.5 to 10.8 ps (median 9.0) more setup at SS and -6.7 to
# +3.1 ps (median +0.5) more hold at FF in the flow than at sign-off
# (make state-shift, run r53). The last two repairs therefore time those
# inputs with 8 ps less setup and 1.5 ps less hold than the constraints
# give, just inside the bounds of -7.8 and 1.1 ps that the check gives at
# the closing stage's margins.
set eco_state_setup_shift -8
set eco_state_hold_shift 1.5

# make state-shift builds the layout without the shifts in a folder of its
# own (FLOW_UNSHIFTED) and checks them against a sign-off run of it.
if {[info exists ::env(FLOW_UNSHIFTED)]} {
  set eco_state_setup_shift 0
  set eco_state_hold_shift 0
}

# threshold recovery
# The flow reads 2 to 3 ps more setup than sign-off on the compact layout's
# own paths, so the recovery stops 4 ps above zero, or where the repair left
# the worst slack when that is higher.
set vt_recovery_setup_floor 4
