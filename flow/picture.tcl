# Layout picture

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/8_detail.def

# Drop the supply wires in this session only, since the grid would hide the
# cells. The display controls are not open to a session without a window.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}
file mkdir $flow_dir/reports
save_image -resolution 0.25 $flow_dir/reports/placed.png
puts "flow: wrote $flow_dir/reports/placed.png"
