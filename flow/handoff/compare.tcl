# Port timing of the flat block or of its timing model

source [file join [file dirname [info script]] corners.tcl]
set side $::env(COMPARE_SIDE)
set handoff_dir $::env(HANDOFF_DIR)
set compare_dir $handoff_dir/compare
set corner ss

# read the design
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {$side ne "model"} {
  read_verilog $handoff_dir/ceiba_tnr.v
  link_design ceiba_tnr
  read_spef $handoff_dir/ceiba_tnr_$corner.spef
} else {
  read_liberty $handoff_dir/ceiba_tnr_$corner.lib
  read_verilog $compare_dir/model_top.v
  link_design model_top
}

# read the project's constraints or the standalone ones
# The model stands in a wrapper of another name, so the design line goes.
if {$side eq "project"} {
  set ::MODE func
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set sdc ""
} else {
  set sdc $compare_dir/func_${corner}_$side.sdc
}
if {$sdc ne ""} {
  set input [open $handoff_dir/ceiba_tnr_func_$corner.sdc]
  set output [open $sdc w]
  foreach line [split [read $input] "\n"] {
    if {![string match "current_design *" $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  read_sdc $sdc
}

# Return the slack and the data arrival of the worst path of a kind.
proc worst_path {direction port delay} {
  set ends [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    return {- -}
  }
  set path_end [lindex $ends 0]
  set points [get_property $path_end points]
  set arrival [get_property [lindex $points end] arrival]
  return [list [format %.1f [get_property $path_end slack]] [format %.1f $arrival]]
}

# measure every port of the interfaces but the clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set figures [open $compare_dir/$side.txt w]
puts $figures "# port direction setup_slack hold_slack max_arrival min_arrival"
foreach pattern {pix_in_* bay_out_* st_rd_* st_wr_* apb_*} {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      lassign [worst_path from $port max] setup late
      lassign [worst_path from $port min] hold early
      puts $figures "$name input $setup $hold - -"
    } else {
      lassign [worst_path to $port max] setup late
      lassign [worst_path to $port min] hold early
      puts $figures "$name output $setup $hold $late $early"
    }
  }
}
close $figures
puts "compare: wrote $compare_dir/$side.txt"
