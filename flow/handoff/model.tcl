# Timing model of one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(HANDOFF_CORNER)
load_final $corner
read_spef $handoff_dir/ceiba_tnr_$corner.spef

# func constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the integrator's own driver then comes on top, so the model is
# written with ideal inputs.
set lines {}
foreach line [read_commands $handoff_dir/ceiba_tnr_func_$corner.sdc] {
  if {![string match "set_driving_cell*" $line]} {
    lappend lines $line
  }
}
set sdc $work_dir/model_$corner.sdc
write_lines $sdc $lines
read_sdc $sdc

# write the model
set lib $handoff_dir/ceiba_tnr_$corner.lib
write_timing_model -library_name ceiba_tnr_$corner -cell_name ceiba_tnr $lib
puts "handoff: wrote $lib"
