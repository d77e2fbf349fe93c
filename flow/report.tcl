# Placement reports

source [file join [file dirname [info script]] common.tcl]
load_stage 8_detail

set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# timing at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 300 -slack_max 0 -fields {fanout cap} -digits 1 > $report_dir/setup_violations.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/hold_end.rpt
report_design_area > $report_dir/area.rpt

# worst setup slack by unit
# The unit is the first part of the endpoint's name, so that a miss can be
# traced to the unit whose RTL or placement owns it.
set unit_slack [dict create]
set unit_count [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 50] {
  set endpoint [get_full_name [$path_end pin]]
  set unit [lindex [split $endpoint ./] 0]
  regsub {\[.*$} $unit {} unit
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $unit_slack $unit] || $slack < [dict get $unit_slack $unit]} {
    dict set unit_slack $unit $slack
  }
  dict incr unit_count $unit
}
set unit_report [open $report_dir/units.txt w]
puts $unit_report [format "%-22s %10s %8s" unit worst_ps ends<50ps]
foreach unit [lsort [dict keys $unit_slack]] {
  puts $unit_report [format "%-22s %10.1f %8d" $unit [dict get $unit_slack $unit] [dict get $unit_count $unit]]
}
close $unit_report

# utilisation by region
# Each region is a band of the core. Its utilisation counts standard cells,
# taps included, over the area of its rows, which leave out the macros and
# their halos.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set regions [list \
  west_band 0 $west_band_end \
  west_field $west_band_end $west_field_end \
  spine $west_field_end $spine_end \
  east_field $spine_end $east_field_end \
  east_band $east_field_end [expr {($core_x1 - $core_x) / 1000.0}]]

# Return the overlap in square dbu of two boxes given as lists.
proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

# The rows, cut around the macros and their halos, give the free area.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set region_report [open $report_dir/regions.txt w]
puts $region_report [format "%-12s %8s %8s %10s %10s %7s" region x0 x1 free_um2 cells_um2 util_%]
foreach {name x0 x1} $regions {
  set box [list [expr {$core_x + [dbu $x0]}] $core_y [expr {$core_x + [dbu $x1]}] $core_y1]
  set free 0.0
  foreach row $row_boxes {
    set free [expr {$free + [overlap $box $row]}]
  }
  set used 0.0
  foreach cell $cell_boxes {
    set used [expr {$used + [overlap $box $cell]}]
  }
  set line [format "%-12s %8.2f %8.2f %10.1f %10.1f %7.1f" $name $x0 $x1 [expr {$free / 1e6}] [expr {$used / 1e6}] [expr {100.0 * $used / $free}]]
  puts $region_report $line
  puts "flow: $line"
}
close $region_report

# summary
set cells 0
set taps 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    if {[string match SDF* [$master getName]]} {
      incr flops
    }
  }
}
set summary [open $report_dir/summary.txt w]
foreach {key value} [list \
  cells $cells \
  taps $taps \
  flip_flops $flops \
  setup_wns_ps [format %.1f [expr {min(0.0, $wns)}]] \
  setup_worst_slack_ps [format %.1f $wns] \
  setup_tns_ps [format %.1f $tns] \
  hold_worst_slack_ps [format %.1f $hold]] {
  puts $summary "$key $value"
  puts "flow: $key $value"
}
close $summary
