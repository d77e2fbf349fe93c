# Detailed routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 10_groute {slow fast}

set report_dir $flow_dir/reports
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# The router's count of what is left decides the stage.
set markers [finish_route]
puts "flow: $markers router violations left"
if {$markers > 0} {
  save_stage 11_route_failed
  error "route: $markers router violations left, see $report_dir/route_drc.rpt"
}

save_stage 11_route
