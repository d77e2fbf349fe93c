# Routed design changes

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set ::clock_tree_built 1
load_stage 11_route {slow fast}

set final_dir $flow_dir/final
set report_dir $flow_dir/reports
file mkdir $final_dir $report_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# figures of the routed design
extract_corners $flow_dir/11_route.spef
write_figures $report_dir/route_summary.txt
report_sram_clocks $report_dir/sram_clocks_route.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/route_limits.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/route_setup.rpt

# note each cell's master and place before the changes
set before [note_cells $block]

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

# time the state inputs where sign-off finds them
time_state_inputs

# repair on the extracted wires
# The limits are repaired with a margin first, because sign-off extracts
# afresh and the new wires of this stage are only estimated here. Hold is
# padded with a small margin alone, since most ends that meet it narrowly
# are scan paths that a larger one fills with delay cells.
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization -max_buffer_percent $hold_buffer_percent
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin

# legalize and route the changed cells
legalize_changed $block $before
route_changed $block $before 12_eco eco

# threshold recovery
source [file join [file dirname [info script]] vt_recovery.tcl]
recover_thresholds $vt_recovery_slack $vt_recovery_batch

# fill the rows
release_channel_fence $block
fill_rows

# Save the stage before extraction, which drops the router's patches, and
# give the extracted wires to the last repair.
save_stage 12_eco
extract_corners $flow_dir/12_eco.spef
write_figures $report_dir/eco_summary.txt
