# State input slacks as the flow reads them

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

# read the final layout as the last stages do, both corners in one session
read_views {slow fast}
read_db $flow_dir/final/ceiba_tnr.odb
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final/ceiba_tnr.spef
}
set report_dir $flow_dir/reports
file mkdir $report_dir

# worst hold at FF and setup at SS of each end of a state input path
set ports [get_ports {st_rd_valid st_rd_data[*] st_rd_sof st_rd_eol st_wr_ready}]
report_checks -path_delay min -corner fast -from $ports -group_path_count 2000 -endpoint_path_count 1 -format end -digits 2 \
  > $report_dir/state_hold_fast.rpt
report_checks -path_delay max -corner slow -from $ports -group_path_count 2000 -endpoint_path_count 1 -format end -digits 2 \
  > $report_dir/state_setup_slow.rpt
puts "flow: state input slacks in $report_dir/state_hold_fast.rpt and state_setup_slow.rpt"
