# Stage procedures

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] channels.tcl]

set flow_dir $::env(FLOW_DIR)
set_thread_count $thread_count

# Read the technology, cell and macro views, which every stage needs, with
# the libraries of the slow corner alone or of every corner named.
proc read_views {{corners slow}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [set ::[lindex $corners 0]_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the constraints as the flow times them, with scan_en left untied.
proc read_constraints {} {
  set ::MODE func
  set ::sdc_scan_free 1
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells

  # The platform gives M8 and M9 no resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

# Start a stage from the database of the stage before.
proc load_stage {name {corners slow}} {
  read_views $corners
  read_db $::flow_dir/$name.odb
  read_constraints
  puts "flow: loaded $name"
}

# Save a stage's database.
proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  puts "flow: saved $name"
}

# Convert microns to database units.
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
