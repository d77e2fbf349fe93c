# Idle power against full load

# Inputs come as environment variables: DEF_FILE (or NETLIST_FILE and
# DESIGN_TOP), SPEF_FILE, SDC_FILE, BLANKING_SAIF, PREVIEW_SAIF, LOAD_SAIF,
# ACTIVITY_SCOPE and REPORT_DIR.
set limit_pct 15.0
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
foreach name {BLANKING_SAIF PREVIEW_SAIF LOAD_SAIF SDC_FILE REPORT_DIR} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "idle_power: FAIL: $name is not set or names nothing"
    exit 1
  }
}
if {![info exists ::env(ACTIVITY_SCOPE)]} {
  puts "idle_power: FAIL: ACTIVITY_SCOPE is not set"
  exit 1
}
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : ""}]
set netlist_file [expr {[info exists ::env(NETLIST_FILE)] ? $::env(NETLIST_FILE) : ""}]
if {![file exists $def_file] && ![file exists $netlist_file]} {
  puts "idle_power: FAIL: neither DEF_FILE nor NETLIST_FILE names a file"
  exit 1
}

# slow corner views of every flavour and the macros
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
if {[file exists $def_file]} {
  read_def $def_file
} else {
  read_verilog $netlist_file
  link_design $::env(DESIGN_TOP)
}

# Parasitics come from the SPEF file when one is named, else they are
# extracted from a routed layout. A placed layout gets wires estimated from
# the placement, and a netlist none, and both figures are only estimates.
set estimate 1
set routed 0
if {[file exists $def_file]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {![file exists $::env(SPEF_FILE)]} {
    puts "idle_power: FAIL: no parasitics file $::env(SPEF_FILE)"
    exit 1
  }
  read_spef $::env(SPEF_FILE)
  set estimate 0
  puts "idle_power: parasitics from $::env(SPEF_FILE)"
} elseif {$routed} {
  # The extraction does not reach the timer until it is read back as SPEF.
  # Without that step every net counts its pins alone.
  set extracted [file join $::env(REPORT_DIR) extracted.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  set estimate 0
  puts "idle_power: parasitics extracted from the routed layout into $extracted"
} elseif {[file exists $def_file]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "idle_power: layout not routed, wires estimated from the placement"
} else {
  puts "idle_power: no layout, wires left out"
}

# Require wires on the nets with loads. Drivers without a load (spare
# cells, unused outputs) have no wire and are not counted.
if {!$estimate} {
  set report [file join $::env(REPORT_DIR) parasitics.rpt]
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
    puts "idle_power: FAIL: no count of unannotated drivers in $report"
    exit 1
  }
  set open_nets 0
  foreach line [lrange $lines 1 $listed] {
    set name [string trim $line]
    # A port's net carries the port's name.
    if {[string first / $name] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      incr open_nets
    }
  }
  set nets [llength [get_nets -hierarchical *]]
  puts "idle_power: parasitics leave $open_nets of $nets nets with loads without wires\
    ($listed drivers unannotated in all)"
  if {$open_nets > 0.01 * $nets} {
    puts "idle_power: FAIL: the parasitics leave $open_nets of $nets nets with loads without wires"
    exit 1
  }
}

# functional constraints
# Parasitics of the routed layout come with its clock tree, so its clocks
# are propagated.
set ::MODE func
set ::clock_tree_built [expr {!$estimate}]
read_sdc $::env(SDC_FILE)

# Return the power groups of the design in mW, from report_power.
proc power_groups {label} {
  set report [file join $::env(REPORT_DIR) power_$label.rpt]
  report_power -digits 6 > $report
  set handle [open $report]
  set groups [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [expr {$total * 1000.0}]
    }
  }
  close $handle
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      puts "idle_power: FAIL: no $group line in $report"
      exit 1
    }
  }
  return $groups
}

# Check that the activity reached the netlist, since a scope that matches
# nothing leaves every pin at the default activity.
proc check_annotation {label} {
  set report [file join $::env(REPORT_DIR) annotation_$label.rpt]
  report_activity_annotation > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  puts "idle_power: activity of the $label run"
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      puts "  $line"
    }
  }
  if {[regexp -line {^vcd\s+(\d+)} $text -> count] || [regexp -line {^saif\s+(\d+)} $text -> count]} {
    if {$count > 0} {
      return
    }
  }
  puts "idle_power: FAIL: no pin took its activity from the $label run"
  exit 1
}

# both idle states and full load
set power [dict create]
foreach {label name} {blanking BLANKING_SAIF preview PREVIEW_SAIF workload LOAD_SAIF} {
  read_saif -scope $::env(ACTIVITY_SCOPE) $::env($name)
  check_annotation $label
  dict set power $label [power_groups $label]
}

# Standard-cell power leaves out the macros and pads.
set labels {blanking preview workload}
puts [format "%-14s %12s %12s %12s" group blanking_mW preview_mW workload_mW]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set row [format "%-14s" $group]
  foreach label $labels {
    append row [format " %12.4f" [dict get $power $label $group]]
  }
  puts $row
}
set cells [dict create]
set row [format "%-14s" cells]
foreach label $labels {
  set groups [dict get $power $label]
  dict set cells $label [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  append row [format " %12.4f" [dict get $cells $label]]
}
puts $row
set load_cells [dict get $cells workload]
if {$load_cells <= 0.0} {
  puts "idle_power: FAIL: no standard-cell power in the workload run"
  exit 1
}

# Judge the worse idle state.
set worst_ratio -1.0
set worst_label ""
foreach label {blanking preview} {
  set ratio [expr {100.0 * [dict get $cells $label] / $load_cells}]
  puts [format "FIGURE idle_power_%s_pct %.2f" $label $ratio]
  if {$ratio > $worst_ratio} {
    set worst_ratio $ratio
    set worst_label $label
  }
}
set kind [expr {$estimate ? "estimate" : "final"}]
puts [format "FIGURE idle_power_pct %.2f" $worst_ratio]
set verdict [expr {$worst_ratio <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "idle_power: %s: idle standard-cell power %.2f%% of full load in %s against %.0f%% (%s)" \
  $verdict $worst_ratio $worst_label $limit_pct $kind]
if {$verdict ne "PASS"} {
  exit 1
}
