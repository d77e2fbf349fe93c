# Port register and macro clocks

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set stage_name [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "9_cts"}]
set corner $::env(CLOCK_CORNER)

# One corner a session, so that no arrival mixes the corners' delays.
read_views $corner
if {$stage_name eq "final"} {
  read_db $flow_dir/final/ceiba_tnr.odb
  read_constraints
  read_spef $flow_dir/final/ceiba_tnr.spef
} else {
  read_db $flow_dir/$stage_name.odb
  read_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[string match 9_* $stage_name]} {
    foreach {layer share} $route_adjustments {
      set_global_routing_layer_adjustment $layer $share
    }
    global_route
  }
  estimate_parasitics -global_routing
}
set report_dir $flow_dir/reports
file mkdir $report_dir
set report [open $report_dir/port_clocks_${stage_name}_$corner.txt w]

# reference: the mean clock arrival of the core_clk registers
set found [::clock_arrival::sinks core_clk]
if {[dict size $found] != 1} {
  error "port_clocks: expected the arrivals of one corner, got [dict keys $found]"
}
set sinks [lindex $found 1]
set reference [::clock_arrival::mean $sinks]
set arrival [dict create]
dict for {pin latency} $sinks {
  dict set arrival [get_full_name $pin] $latency
}
puts $report [format "stage %s, corner %s, core_clk register mean arrival %.1f ps over %d registers" \
  $stage_name $corner $reference [dict size $sinks]]

# Return the core_clk registers next to the ports that match a pattern: the
# ends of the paths from its inputs and the starts of the paths to its outputs.
proc port_registers {pattern} {
  set cells {}
  set inputs [filter_objs [get_ports $pattern] input]
  set outputs [filter_objs [get_ports $pattern] output]
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend cells [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    }
  }
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path_end startpoint]
      if {![get_property $start is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $start]]
      }
    }
  }
  return [lsort -unique $cells]
}

proc filter_objs {objects direction} {
  set kept {}
  foreach object $objects {
    if {[get_property $object direction] eq $direction} {
      lappend kept $object
    }
  }
  return $kept
}

# port registers against the reference, and the port paths' slack
puts $report [format "%-10s %6s %10s %10s %10s %10s %10s" ports regs "min ps" "mean ps" "max ps" "setup ps" "hold ps"]
foreach {group pattern} {state_read st_rd_* state_write st_wr_* pixel_in pix_in_* bayer_out bay_out_*} {
  set offsets {}
  foreach cell [port_registers $pattern] {
    if {[dict exists $arrival $cell/CLK]} {
      lappend offsets [expr {[dict get $arrival $cell/CLK] - $reference}]
    }
  }
  if {![llength $offsets]} {
    error "port_clocks: no core_clk register next to $pattern"
  }
  set offsets [lsort -real $offsets]
  set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set setup ""
  set hold ""
  foreach {side ports} [list -from [filter_objs [get_ports $pattern] input] -to [filter_objs [get_ports $pattern] output]] {
    if {![llength $ports]} {
      continue
    }
    foreach {kind delay} {setup max hold min} {
      set slack [get_property [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] 0] slack]
      if {[set $kind] eq "" || $slack < [set $kind]} {
        set $kind $slack
      }
    }
  }
  puts $report [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f %10.1f" $group [llength $offsets] \
    [lindex $offsets 0] $mean [lindex $offsets end] $setup $hold]
}

# macro clocks: lead over the register mean, slew and gate enable slack
set leads {}
puts $report [format "%-44s %9s %9s %10s %10s" macro "lead ps" "slew ps" "ENA setup" "ENA hold"]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getName]
  regsub {\.u_macro$} $macro {.u_macro_gate.u_icg} gate
  set clock_pin [get_pins $macro/$sram_clock_pin]
  set lead [expr {$reference - ([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2}]
  lappend leads $lead
  puts $report [format "%-44s %9.1f %9.1f %10.1f %10.1f" $macro $lead [get_property $clock_pin slew_max] \
    [get_property [get_pins $gate/ENA] slack_max] [get_property [get_pins $gate/ENA] slack_min]]
}
set leads [lsort -real $leads]
puts $report [format "macro clock lead %.1f to %.1f ps, median %.1f ps" \
  [lindex $leads 0] [lindex $leads end] [lindex $leads [expr {[llength $leads] / 2}]]]
close $report
puts "flow: port and macro clocks in $report_dir/port_clocks_${stage_name}_$corner.txt"
