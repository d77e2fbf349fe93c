# Stage procedures

source [file join [file dirname [info script]] settings.tcl]

# An outline other than the standard one overrides settings from its own file.
if {[info exists ::env(FLOW_OUTLINE_SETTINGS)] && $::env(FLOW_OUTLINE_SETTINGS) ne ""} {
  source $::env(FLOW_OUTLINE_SETTINGS)
}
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

  # At 625 ps a few ends start far out, and the repair's default price of
  # period then stops it early on every other end. Speed is priced higher,
  # and the ends within reach are closed even while the worst is not. The
  # repair then also takes out port buffers that gain no time, such as the
  # one on apb_presetn, and every port must keep its buffer.
  set_opt_config -area_per_period $::area_per_period -close_reachable 1 -keep_port_buffers 1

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

# Return a pin's worst slew at one corner, in ps.
proc corner_slew {pin corner} {
  sta::redirect_string_begin
  sta::report_slews -corner $corner [get_pins $pin]
  set text [sta::redirect_string_end]
  set worst ""
  foreach {match value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "flow: no slew for $pin at $corner"
  }
  return $worst
}

# Write each macro's clock pin slew at both corners and its gate's enable
# slack, and return the worst of each.
proc report_sram_clocks {file_name} {
  set report [open $file_name w]
  puts $report [format "%-44s %-26s %9s %9s %9s %9s" macro gate "slew SS" "slew FF" "ENA setup" "ENA hold"]
  set worst [dict create slow 0.0 fast 0.0 setup "" hold ""]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getName]
    regsub {\.u_macro$} $macro {.u_macro_gate.u_icg} gate
    set clock_pin $macro/$::sram_clock_pin
    set slow [corner_slew $clock_pin slow]
    set fast [corner_slew $clock_pin fast]
    set setup [get_property [get_pins $gate/ENA] slack_max]
    set hold [get_property [get_pins $gate/ENA] slack_min]
    puts $report [format "%-44s %-26s %9.1f %9.1f %9.1f %9.1f" $macro [get_property [get_cells $gate] ref_name] $slow $fast $setup $hold]
    dict set worst slow [expr {max([dict get $worst slow], $slow)}]
    dict set worst fast [expr {max([dict get $worst fast], $fast)}]
    foreach {key value} [list setup $setup hold $hold] {
      if {[dict get $worst $key] eq "" || $value < [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
  }
  set line [format "worst macro clock slew %.1f ps SS, %.1f ps FF; worst gate enable slack %.1f ps setup, %.1f ps hold" \
    [dict get $worst slow] [dict get $worst fast] [dict get $worst setup] [dict get $worst hold]]
  puts $report $line
  close $report
  puts "flow: $line"
  return $worst
}
