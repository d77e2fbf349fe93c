# Standalone constraints read with the netlist

source [file join [file dirname [info script]] corners.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)

# read the netlist with the corner's libraries
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $handoff_dir/ceiba_tnr.v
link_design ceiba_tnr

# read the mode's file
set sdc $handoff_dir/ceiba_tnr_${mode}_$corner.sdc
puts "read_check: reading $sdc"
read_sdc $sdc
puts "read_check: read $sdc"
