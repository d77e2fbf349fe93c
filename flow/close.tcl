# Last repair on the extracted wires and final views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set ::clock_tree_built 1
load_stage 12_eco {slow fast}

set final_dir $flow_dir/final
set report_dir $flow_dir/reports
file mkdir $final_dir $report_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# read the wires that the last stage extracted
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/12_eco.spef
}
time_state_inputs
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flow: extracted, setup %.1f ps, hold %.1f ps" $setup $hold]

# repair what the extracted wires still miss
# The changes before were timed with estimates for the nets that they
# touched, which can read a few picoseconds long. The stage repairs only a
# design under one of the floors. Setup is repaired again after hold, whose
# delay cells may take what the first repair left in hand.
if {$setup < $close_setup_floor || $hold < $close_hold_floor} {
  set before [note_cells $block]
  remove_fillers
  fence_channels $block
  global_route -start_incremental
  repair_timing -setup -setup_margin $close_setup_margin -max_utilization $repair_utilization
  repair_timing -hold -hold_margin $close_hold_margin -max_utilization $repair_utilization -max_buffer_percent $hold_buffer_percent
  repair_timing -setup -setup_margin $close_setup_margin -max_utilization $repair_utilization
  legalize_changed $block $before
  route_changed $block $before 13_close close
  release_channel_fence $block
  fill_rows
} else {
  puts "flow: nothing under the floors of $close_setup_floor ps setup and $close_hold_floor ps hold"
}

# Write the database and the DEF before extraction, which drops the
# router's patches.
save_stage 13_close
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
