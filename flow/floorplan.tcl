# Floorplan

source [file join [file dirname [info script]] common.tcl]

# read the netlist
read_views
read_verilog $::env(FLOW_NETLIST)
link_design ceiba_tnr
read_constraints

# outline and rows
initialize_floorplan \
  -site $site \
  -sites $core_sites \
  -rows $core_rows \
  -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set block [ord::get_db_block]
set core [$block getCoreArea]
puts [format "flow: core %.3f x %.3f um at (%.3f, %.3f)" \
  [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] \
  [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}]]

save_stage 1_floorplan
