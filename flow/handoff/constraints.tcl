# Standalone constraints of one mode and corner

source [file join [file dirname [info script]] corners.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
file mkdir $work_dir

# read the routed netlist at one corner
# This runs in OpenSTA, as sign-off's timing does, because the flow's own
# timer picks another reference register for the port budgets.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $handoff_dir/ceiba_tnr.v
link_design ceiba_tnr
read_spef $handoff_dir/ceiba_tnr_$corner.spef

# read the project's constraints on the built tree
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set raw $work_dir/${mode}_${corner}_raw.sdc
write_sdc -digits 4 $raw
foreach clock [all_clocks] {
  set name [get_property $clock name]
  puts [format "handoff: %s mean arrival %.1f ps" $name [mean_clock_arrival $name]]
}

# Return the early and late arrival of a clock's rising edge at a pin.
proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "handoff: no rising arrival of $clock at $pin"
  }
  return [list $early $late]
}

# resolve the port budgets
# The project's budgets count from the clock arrival at a reference register
# near the mean. Each delay gets that register's arrival added as the timer
# applies it, late for input -max and output -min and early for the other
# two, so the file is never looser than the project's. An output delay
# subtracts it, because it counts back from the capture edge.
set lines {}
set resolved 0
foreach line [read_commands $raw] {
  if {[string match "#*" $line]} {
    continue
  }
  if {![string match "*-reference_pin*" $line]} {
    lappend lines $line
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{(\S+)\}\] (.*)$} $line -> kind value clock options pin ports]} {
    error "handoff: unparsed port delay in $raw: $line"
  }
  if {[string match "*-max*" $options]} {
    set late_side [expr {$kind eq "input"}]
  } elseif {[string match "*-min*" $options]} {
    set late_side [expr {$kind eq "output"}]
  } else {
    error "handoff: port delay without -max or -min in $raw: $line"
  }
  lassign [rising_arrival $clock $pin] early late
  set arrival [expr {$late_side ? $late : $early}]
  set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
  lappend lines [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s%s" $kind $value $clock $options $ports]
  incr resolved
  if {![info exists reported($clock)]} {
    set reported($clock) 1
    puts [format "handoff: %s arrives at %s from %.4f to %.4f" $clock $pin $early $late]
  }
}

# write the standalone file
set sdc $handoff_dir/ceiba_tnr_${mode}_$corner.sdc
set header [list \
  "# ceiba_tnr constraints, mode $mode, corner $corner, in ps and fF" \
  "# Port delays count from the clock edge at the port. The clock arrival at a" \
  "# register near the mean at this corner is added in, late or early as the" \
  "# check needs, so the file holds for this layout only." \
  "set_units -time ps -capacitance fF"]
write_lines $sdc [concat $header $lines]
puts "handoff: wrote $sdc, $resolved port delays resolved"
