# Layout picture

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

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

# size the picture by its width
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / $picture_width}]
file mkdir [file dirname $::env(PICTURE_FILE)]
save_image -resolution $resolution $::env(PICTURE_FILE)
puts "flow: wrote $::env(PICTURE_FILE)"
