# Routed design changes and final views

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 11_route {slow fast}

set final_dir $flow_dir/final
set report_dir $flow_dir/reports
file mkdir $final_dir $report_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract the routed wires and read them at both corners.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Write the slack and limit figures of the design as it stands.
proc write_figures {path} {
  set summary [open $path w]
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set tns [sta::total_negative_slack -max -corner $corner]
    puts $summary [format "%s_setup_ps %.1f" $corner $setup]
    puts $summary [format "%s_tns_ps %.1f" $corner $tns]
    puts $summary [format "%s_hold_ps %.1f" $corner $hold]
    puts [format "flow: %s corner, setup %.1f ps (TNS %.1f), hold %.1f ps" $corner $setup $tns $hold]
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts $summary "slew_violations $slew"
  puts $summary "capacitance_violations $capacitance"
  puts "flow: $slew slew and $capacitance capacitance violations"
  close $summary
}

# figures of the routed design
extract_corners $flow_dir/11_route.spef
write_figures $report_dir/route_summary.txt
report_sram_clocks $report_dir/sram_clocks_route.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/route_limits.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/route_setup.rpt

# note each cell's master and place before the changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the session of edits whose routes are updated at its end.
global_route -start_incremental

# buffer clock nets over their limits
# repair_design leaves clock nets alone. A clock net with a pin over its slew
# or capacitance limit therefore gets a strong buffer right behind its
# driver, which then drives the wire alone.
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_limits.rpt
set clock_nets {}
set limits [open $report_dir/eco_limits.rpt]
foreach line [split [read $limits] "\n"] {
  if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ![sta::is_clock $pin]} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[lsearch -exact $clock_nets $net] < 0} {
    lappend clock_nets $net
  }
}
close $limits
foreach net $clock_nets {
  set buffer [insert_buffer -net $net -buffer_cell $eco_clock_buffer -buffer_name eco_clock_buffer -net_name eco_clock_net]
  puts "flow: clock net $net buffered by [get_full_name $buffer]"
}

# The sign-off command times the port budgets against a reference register
# that it chooses at each corner alone, and the flow against one chosen for
# both corners. Where an outline's two differ by a steady amount at the
# state streams' inputs, this repair times those inputs against a reference
# eco_state_reference_shift ps earlier than the flow's, so that it pays
# setup and hold where sign-off will find them.
if {$eco_state_reference_shift != 0} {
  set shift $eco_state_reference_shift
  set_input_delay {*}$::core_outside -max [expr {$::state_budget - $shift}] $::state_inputs
  set_input_delay {*}$::core_outside -min [expr {-$shift}] $::state_inputs
  puts "flow: [llength $::state_inputs] state inputs timed against a reference $shift ps earlier"
}

# pad the capture pins that the outline's hold pad list names
# Where the flow still reads more hold than sign-off at a few state inputs,
# the list names their capture pins, taken from a sign-off run. The pads
# and the cells that drive them are held through the repair, which would
# otherwise buy back their delay for setup.
set held {}
if {$eco_hold_pads ne ""} {
  set handle [open [file join [file dirname [info script]] $eco_hold_pads]]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      error "flow: hold pad list names [lindex $line 0], which the design lacks"
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    lappend held [insert_buffer -load_pins $pin -buffer_cell $eco_hold_pad_cell -buffer_name hold_pad -net_name hold_pad_net] $driver
  }
  close $handle
  puts "flow: [expr {[llength $held] / 2}] hold pads of $eco_hold_pad_cell from $eco_hold_pads"
  set_dont_touch $held
}

# repair on the extracted wires
# The limits are repaired with a margin first, because sign-off extracts
# afresh and the new wires of this stage are only estimated here. Hold is
# padded with a small margin alone, since most ends that meet it narrowly
# are scan paths that a larger one fills with delay cells.
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization -max_buffer_percent $hold_buffer_percent
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
if {[llength $held]} {
  unset_dont_touch $held
}

# Lock every cell that the repair left alone, so that legalization moves
# only new and resized cells, and those that must leave a channel.
set leaving [hold_channel_fence $block]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && $inst ni $leaving} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
puts "flow: [llength $changed] cells added or resized"

# Remove the wires of every net on a changed or moved cell, so that the
# router connects it anew.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: [dict size $touched] nets to route again"
global_route -end_incremental

# route the touched nets
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set markers [finish_route]
puts "flow: $markers router violations left"
if {$markers > 0} {
  save_stage 12_eco_failed
  error "eco: $markers router violations left, see $report_dir/eco_drc.rpt"
}

# threshold recovery
source [file join [file dirname [info script]] vt_recovery.tcl]
recover_thresholds $vt_recovery_slack $vt_recovery_batch

# fill every gap in the rows
# The fillers carry only the rails, so they need no routing.
release_channel_fence $block
filler_placement $fill_cells
global_connect
check_placement

# Write the database and the DEF before extraction, which drops the
# router's patches.
save_stage 12_eco
write_db $final_dir/ceiba_tnr.odb
write_def $final_dir/ceiba_tnr.def
write_verilog -remove_cells $physical_cells $final_dir/ceiba_tnr.v
puts "flow: wrote $final_dir/ceiba_tnr.def, .odb and .v"

# timing and limits on extracted wires at both corners
extract_corners $final_dir/ceiba_tnr.spef
write_figures $report_dir/final_summary.txt
report_sram_clocks $report_dir/sram_clocks_final.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/final_limits.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $report_dir/final_hold_$corner.rpt
}
report_clock_skew -digits 1 > $report_dir/final_skew.rpt

# worst setup slack by unit at the slow corner
# Metal-only fixes can neither move nor resize a cell, so this is the margin
# that a later change to each unit has for its longer wires.
set unit_slack [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 100] {
  set unit [lindex [split [get_full_name [$path_end pin]] ./] 0]
  regsub {\[.*$} $unit {} unit
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $unit_slack $unit] || $slack < [dict get $unit_slack $unit]} {
    dict set unit_slack $unit $slack
  }
}
set unit_report [open $report_dir/final_units.txt w]
foreach unit [lsort [dict keys $unit_slack]] {
  puts $unit_report [format "%-22s %8.1f" $unit [dict get $unit_slack $unit]]
}
close $unit_report

# cells by kind
set counts [dict create cells 0 taps 0 fill 0 flops 0 clock_gates 0 hold_cells 0 slvt 0 clock_buffers 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  } elseif {[string match FILLER* $name]} {
    dict incr counts fill
    continue
  }
  dict incr counts cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match SDF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[string match HB* $name]} {
    dict incr counts hold_cells
  }
  if {[string match clkbuf* [$inst getName]]} {
    dict incr counts clock_buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set summary [open $report_dir/final_summary.txt a]
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $summary
puts "flow: [dict get $counts cells] cells, [format %.0f $area] um2, [dict get $counts taps] taps, [dict get $counts fill] fillers"
