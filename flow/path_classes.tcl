# Setup paths by class

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set stage_name [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "9_cts"}]
load_stage $stage_name

set report_dir $flow_dir/reports
file mkdir $report_dir
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics from global routes
# A stage before global routing gets its routes here, so that every stage is
# judged on the same estimate.
if {[string match 9_* $stage_name] || [string match 8_* $stage_name]} {
  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route
}
estimate_parasitics -global_routing

set period [get_property [get_clocks core_clk] period]
set deep_limit [expr {-0.05 * $period}]

# Return the unit that owns an instance name.
proc unit_of {name} {
  set unit [lindex [split $name ./] 0]
  regsub {\[.*$} $unit {} unit
  return $unit
}

# Return a point's kind and unit: port, sram, gate or register.
proc point_of {point} {
  if {[get_property $point is_port]} {
    return [list port [get_full_name $point]]
  }
  set cell [get_cells -of_objects $point]
  set master [get_property $cell ref_name]
  set unit [unit_of [get_full_name $cell]]
  if {[string match fakeram* $master]} {
    return [list sram $unit]
  }
  if {[string match ICG* $master]} {
    return [list gate $unit]
  }
  return [list register $unit]
}

# classify every endpoint within the window
set window [expr {0.10 * $period}]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $window]
set classes [dict create]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  lassign [point_of [get_property $path_end startpoint]] start_kind start_unit
  lassign [point_of [get_property $path_end endpoint]] end_kind end_unit
  if {$start_kind eq "port"} {
    set class "port to register"
  } elseif {$end_kind eq "port"} {
    set class "register to port"
  } elseif {$start_kind eq "sram"} {
    set class "SRAM read data"
  } elseif {$end_kind eq "sram"} {
    set class "SRAM address and write data"
  } elseif {$end_kind eq "gate"} {
    set class "clock gate enable, from $start_unit"
  } elseif {$start_unit ne $end_unit} {
    set class "between units, $start_unit to $end_unit"
  } else {
    set class "in unit, $end_unit"
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 below 0 deep 0 worst 1e9 path ""]
  }
  dict with classes $class {
    incr count
    if {$slack < 0} {
      incr below
    }
    if {$slack < $deep_limit} {
      incr deep
    }
    if {$slack < $worst} {
      set worst $slack
      set path "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
  }
}

# write the classes, worst first
set order [lsort -real -index 1 [lmap class [dict keys $classes] {list $class [dict get $classes $class worst]}]]
set report [open $report_dir/path_classes_$stage_name.txt w]
puts $report [format "stage %s, period %.1f ps, endpoints within %.1f ps: %d" $stage_name $period $window [llength $ends]]
puts $report [format "%-52s %8s %8s %8s %9s  %s" class ends "<0" [format "<%.1f" $deep_limit] worst_ps worst_path]
foreach item $order {
  set class [lindex $item 0]
  dict with classes $class {
    puts $report [format "%-52s %8d %8d %8d %9.1f  %s" $class $count $below $deep $worst $path]
  }
}
close $report
puts "flow: path classes in $report_dir/path_classes_$stage_name.txt"
