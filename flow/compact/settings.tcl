# Compact outline settings
#
# Read after flow/settings.tcl by every stage of the compact outline
# (OUTLINE=compact), which builds in build/compact from the standard
# outline's synthesized netlist. Only what differs is set here. The sizes are
# derived in doc/floorplan.rst.

# floorplan
# Core of 5889 sites by 729 rows (318.006 x 196.83 um), 2.16 um inside the
# die, which is 322.326 x 201.15 um (64,836 um2).
set core_sites 5889
set core_rows 729

# regions, x in um from the core's west edge
set west_band_end 72.8
set west_field_end 167.68
set spine_end 220.18
set east_field_end 315.06

# bands along the fields, y in um from the core's south edge
set south_band 22.4

# pins
# Release 1.0's pins on the same edges and in the same order, moved for the
# compact edges by scripts/compact_pins.py.
set pin_file compact/pins.txt

# placement
set place_density 0.66
set repair_utilization 75
