# Compact outline settings
#
# Read after flow/settings.tcl by every stage of the compact outline
# (OUTLINE=compact), which builds in build/compact from the standard
# outline's synthesized netlist. Only what differs is set here. The sizes are
# derived in doc/floorplan.rst.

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

# pins
# Release 1.0's pins on the same edges and in the same order, moved for the
# compact edges by scripts/compact_pins.py.
set pin_file compact/pins.txt

# placement
set place_density 0.72
set place_first_with_pins 1
set repair_utilization 75
