# Steps of the routed design changes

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

# The sign-off command times the port budgets against a reference register
# that it chooses at each corner alone, and the flow against one chosen for
# both corners. Where an outline's two readings of the state streams'
# inputs differ, the repairs time those inputs with their setup budget
# eco_state_setup_shift ps looser and their hold budget eco_state_hold_shift
# ps tighter than the constraints, so that they pay setup and hold where
# sign-off will find them. make state-shift checks both against sign-off.
proc time_state_inputs {} {
  set setup_shift $::eco_state_setup_shift
  set hold_shift $::eco_state_hold_shift
  if {$setup_shift == 0 && $hold_shift == 0} {
    return
  }
  set_input_delay {*}$::core_outside -max [expr {$::state_budget - $setup_shift}] $::state_inputs
  set_input_delay {*}$::core_outside -min [expr {-$hold_shift}] $::state_inputs
  puts "flow: [llength $::state_inputs] state inputs timed with setup $setup_shift ps and hold $hold_shift ps shifted"
}

# Note each cell's master and place before a change.
proc note_cells {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Legalize the cells that a repair added or resized. Every cell that it
# left alone is locked, so that legalization moves only new and resized
# cells, and those that must leave a channel.
proc legalize_changed {block before} {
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
}

# Route again every net on a changed or moved cell, whose wires are removed
# first, and close the session of edits that global_route -start_incremental
# opened. A stage that leaves router violations stops with its database.
proc route_changed {block before stage tag} {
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

  set drc $::flow_dir/reports/${tag}_drc.rpt
  detailed_route -output_drc $drc -verbose 1
  set markers [finish_route]
  puts "flow: $markers router violations left"
  if {$markers > 0} {
    save_stage ${stage}_failed
    error "$tag: $markers router violations left, see $drc"
  }
}

# Fill every gap in the rows. The fillers carry only the rails, so they need
# no routing.
proc fill_rows {} {
  filler_placement $::fill_cells
  global_connect
  check_placement
}

