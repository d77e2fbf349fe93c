# Global routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 9_cts {slow fast}

set report_dir $flow_dir/reports
file mkdir $report_dir

# layers and their capacity
# M2 and M3 carry most pin access in the rows, so they keep the most room
# back for the router.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# route, stopping on any overflow that remains
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# timing on the routes, before repair
estimate_parasitics -global_routing
set wns_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "flow: global route, setup %.1f ps, hold %.1f ps before repair" $wns_before $hold_before]

# Stop here rather than repair a far miss, which only moves the problem into
# detailed routing.
if {$wns_before < -$route_setup_limit} {
  report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/groute_setup.rpt
  error "groute: setup misses by [format %.1f [expr {-$wns_before}]] ps on the routes, over the limit of $route_setup_limit ps"
}

# incremental repair on the routes
global_route -start_incremental
repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization -max_buffer_percent $hold_buffer_percent
repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
hold_channel_fence [ord::get_db_block]
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/groute_hold.rpt

save_stage 10_groute
