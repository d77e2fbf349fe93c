# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan

set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the scan order
# An outline may place the pins' nets from the start, so that a unit tied to
# an edge, such as the write stream's output stage, is not settled first on
# the far side of the core by its internal nets alone.
if {$place_first_with_pins} {
  global_placement -density $place_density
} else {
  global_placement -density $place_density -skip_io
}
source [file join [file dirname [info script]] scan_stitch.tcl]

# fence the logic units out of the bank channels
fence_channels [ord::get_db_block]

# timing-driven placement with the chains in
global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout, with the
# scan_en and reset trees
buffer_ports
repair_design

# setup at the slow corner
repair_timing -setup -setup_margin $place_setup_margin -max_utilization $repair_utilization
report_worst_slack -max -digits 1
report_tns -max -digits 1

save_stage 7_place
