# Hand-off session setup

source [file join [file dirname [info script]] corners.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir
set_thread_count $::env(HANDOFF_THREADS)

# Read the kit's views, the libraries of one corner alone and the final
# database. The layout's own views need no libraries, so corner may be empty.
proc load_final {corner} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {$corner ne ""} {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  read_db $::env(FINAL_DB)
  puts "handoff: loaded $::env(FINAL_DB)[expr {$corner eq "" ? "" : " at $corner"}]"
}
