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

# largest region use after placement, which the floorplan check keeps
set region_use_limit 70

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

# clock tree
# The sign-off command times the port budgets against a reference register
# chosen at each corner alone, and the flow against one chosen for both
# corners. On the compact layout the state streams' inputs then read about
# 7.3 ps less hold at FF at sign-off than in the flow, so every hold repair
# treats them as if their budget held the data 8 ps longer.
set port_hold_margin 8
set port_hold_ports {st_rd_valid st_rd_data[*] st_rd_sof st_rd_eol st_wr_ready}
