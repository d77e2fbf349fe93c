# Fill and final views

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 11_route {slow fast}

set final_dir $flow_dir/final
set report_dir $flow_dir/reports
file mkdir $final_dir $report_dir
set block [ord::get_db_block]

# fill every gap in the rows
# The fillers carry only the rails, so they need no routing.
filler_placement $fill_cells
global_connect
check_placement

# Write the database and the DEF before extraction, which drops the
# router's patches.
save_stage 12_final
write_db $final_dir/ceiba_tnr.odb
write_def $final_dir/ceiba_tnr.def
write_verilog -remove_cells $physical_cells $final_dir/ceiba_tnr.v
puts "flow: wrote $final_dir/ceiba_tnr.def, .odb and .v"

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/ceiba_tnr.spef
read_spef $final_dir/ceiba_tnr.spef
set summary [open $report_dir/final_summary.txt w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  set tns [sta::total_negative_slack -max -corner $corner]
  puts $summary [format "%s_setup_ps %.1f" $corner $setup]
  puts $summary [format "%s_tns_ps %.1f" $corner $tns]
  puts $summary [format "%s_hold_ps %.1f" $corner $hold]
  puts [format "flow: %s corner, setup %.1f ps (TNS %.1f), hold %.1f ps" $corner $setup $tns $hold]
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $report_dir/final_hold_$corner.rpt
}
report_clock_skew -digits 1 > $report_dir/final_skew.rpt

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
  if {[string match clkbuf* [$inst getName]] || [string match sram_clock_buffer* [$inst getName]]} {
    dict incr counts clock_buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $summary
puts "flow: [dict get $counts cells] cells, [format %.0f $area] um2, [dict get $counts taps] taps, [dict get $counts fill] fillers"
