# Clock tree

source [file join [file dirname [info script]] common.tcl]
load_stage 8_detail {slow fast}

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, where the trunks go, in place of the
# platform's average, which is more than twice as resistive.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# inferred clock gates
# Synthesis infers RVT ICGx1 gates. Behind the LVT tree their slow corner
# delay is out of step with the rest of the tree, so each goes to the LVT
# gate of the tree's drive.
set inferred_master [[ord::get_db] findMaster $inferred_gate_cell]
set inferred_count 0
foreach inst [$block getInsts] {
  if {[string match {clockgate$_*} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $inferred_master
    incr inferred_count
  }
}
puts "flow: $inferred_count inferred clock gates now $inferred_gate_cell"

# SRAM clock gates
# Each macro's clock comes from a gate of its own, which the RTL opens with
# the macro's ce. The gate goes in the channel in front of the clock pin
# and drives that pin alone. The wrapper's ICGx1 gives the 25 fF pin far
# too slow an edge, so each gate gets the smallest SLVT gate whose edge at
# the pin stays within sram_gate_slew.
set gate_candidates {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp $sram_gate_pattern [$master getName]]} {
      lappend gate_candidates $master
    }
  }
}
set gate_candidates [lsort -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $gate_candidates]
if {[llength $gate_candidates] == 0} {
  error "cts: no cell matches $sram_gate_pattern"
}

set halo [dbu $macro_halo]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || ![string match *u_macro_gate.u_icg [$gate getName]]} {
    error "cts: [$inst getName] is not clocked by its own macro gate"
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    error "cts: the gate of [$inst getName] drives more than the macro"
  }
  $net setSigType CLOCK
  lappend sram_gates [list $inst $gate]
}

# Place a macro gate in the channel in front of its macro's clock pin.
proc place_sram_gate {inst gate} {
  set pin_box [[$inst findITerm $::sram_clock_pin] getBBox]
  set macro_box [$inst getBBox]
  set master [$gate getMaster]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$inst getOrient] eq "MY"} {
    set gate_x [expr {[$macro_box xMax] + $::halo}]
  } else {
    set gate_x [expr {[$macro_box xMin] - $::halo - [$master getWidth]}]
  }
  $gate setLocation $gate_x [expr {$pin_y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  if {[odb::dbBoolProperty_find $gate $::sram_gate_property] eq "NULL"} {
    odb::dbBoolProperty_create $gate $::sram_gate_property 1
  }
  set group [$gate getGroup]
  if {$group ne "NULL"} {
    $group removeInst $gate
  }
}

# size the gates by the edge at the macro pin
# Before the tree is built, a unit gate drives its whole unit, so the macro
# gates are sized with the edge that the tree aims to give them.
set sizing_slew [expr {0.8 * $clock_max_sink_slew}]
foreach entry $sram_gates {
  foreach scene {slow fast} {
    set_assigned_transition -scene $scene -rise -fall $sizing_slew [get_pins [[lindex $entry 1] getName]/CLK]
  }
}
set unsized $sram_gates
foreach master $gate_candidates {
  foreach entry $unsized {
    lassign $entry inst gate
    $gate swapMaster $master
    place_sram_gate $inst $gate
  }
  estimate_parasitics -placement
  set still {}
  set worst 0.0
  foreach entry $unsized {
    lassign $entry inst gate
    set slew [get_property [get_pins [$inst getName]/$sram_clock_pin] slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $sram_gate_slew} {
      lappend still $entry
    }
  }
  puts [format "flow: %s gives up to %.1f ps at the macro pins, %d gates take it" \
    [$master getName] $worst [expr {[llength $unsized] - [llength $still]}]]
  set unsized $still
  if {[llength $unsized] == 0} {
    break
  }
}
if {[llength $unsized] > 0} {
  error "cts: [llength $unsized] macro gates miss $sram_gate_slew ps at the macro pin with every candidate"
}
sta::remove_delay_slew_annotations
foreach entry $sram_gates {
  [lindex $entry 1] setDoNotTouch 1
}
global_connect
puts "flow: [llength $sram_gates] SRAM clock gates placed and sized"

# unit clock gates at the root
# The ten gates that the RTL instantiates drive whole units. They go next to
# the clock pin, so that each unit's whole tree, buffers included, stops
# when its gate closes in idle.
set clock_box [[[$block findBTerm core_clk] getBPins] getBBox]
set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set root_y [[$block getCoreArea] yMin]
set unit_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_gate_*.u_icg [$inst getName]]} {
    lappend unit_gates $inst
  }
}
# Each drives the root of a whole unit's tree, so it is sized up.
set unit_gate_master [[ord::get_db] findMaster $unit_gate_cell]
set column 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates] {
  $inst swapMaster $unit_gate_master
  set offset [expr {($column - [llength $unit_gates] / 2) * [dbu $unit_gate_pitch]}]
  $inst setLocation [expr {$root_x + $offset}] [expr {$root_y + [dbu $unit_gate_row]}]
  $inst setPlacementStatus PLACED
  incr column
}
hold_channel_fence [ord::get_db_block]
detailed_placement
puts "flow: [llength $unit_gates] unit clock gates placed at the root"

# build the trees, then fence again with the tree's buffers free
release_channel_fence $block
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -no_inverters \
  -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew
fence_channels $block

# Return the tree buffer that drives a net, or nothing.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# take the tree's buffers off the macro gates
# The tree builder balances each macro through its gate, and gives the
# gate's output net a root buffer of its own. The gate was sized to drive
# its macro alone, so that buffer goes again, which also brings the macro
# one buffer earlier.
set removed 0
foreach entry $sram_gates {
  lassign $entry inst gate
  set gate_net [[$gate findITerm GCLK] getNet]
  set pin [$inst findITerm $sram_clock_pin]
  while {[set driver [tree_driver [$pin getNet]]] ne ""} {
    set net [$pin getNet]
    $pin disconnect
    $pin connect [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {[$pin getNet] ne $gate_net} {
    error "cts: [$inst getName] is not on its gate's output after the tree"
  }
}
puts "flow: $removed tree buffers taken off the macro gates"

# mean arrival at the registers
estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "flow: mean register clock arrival %.1f ps over %d registers" $register_arrival [llength $arrivals]]

# Return the arrival at an instance pin, in ps.
proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Return the worst slew, in ps, over the pins of a net.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Return 1 when a clock gate drives the net.
proc gate_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Connect a gate's clock input to a net and time the result.
proc move_gate {gate net} {
  set input [$gate findITerm CLK]
  $gate setDoNotTouch 0
  $input disconnect
  $input connect $net
  $gate setDoNotTouch 1
  estimate_parasitics -placement
}

# move the SRAM clock gates up their branches
# Each level up saves the delay of one tree buffer, but the macro's gate
# and its wire then load a net further from the macro. Every step is
# therefore measured with the gate in place, and kept only while the macro
# comes closer to the lead and every pin of the new net stays within the
# sink slew limit. Nets that a clock gate drives are never taken, because a
# unit gate only drives the root buffer of its unit's tree.
set target [expr {$register_arrival - $sram_clock_lead}]
set moves 0
set refused 0
foreach entry $sram_gates {
  lassign $entry inst gate
  set net [[$gate findITerm CLK] getNet]
  set best_error [expr {abs([pin_arrival $inst $sram_clock_pin] - $target)}]
  for {set level 1} {$level <= $sram_clock_levels} {incr level} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    if {[gate_output $upper]} {
      break
    }
    move_gate $gate $upper
    set error [expr {abs([pin_arrival $inst $sram_clock_pin] - $target)}]
    if {$error >= $best_error || [net_slew $upper] > $clock_max_sink_slew} {
      move_gate $gate $net
      incr refused
      break
    }
    set best_error $error
    set net $upper
    incr moves
  }
}
puts "flow: SRAM clock gates moved $moves levels in all, $refused steps refused"
hold_channel_fence [ord::get_db_block]
detailed_placement

# report the macro clocks
estimate_parasitics -placement
set leads {}
foreach entry $sram_gates {
  lassign $entry inst gate
  set lead [expr {$register_arrival - [pin_arrival $inst $sram_clock_pin]}]
  lappend leads $lead
  puts [format "flow: %s clock %.1f ps ahead of the registers, gate %s fed from %s" \
    [$inst getName] $lead [[$gate getMaster] getName] [[[$gate findITerm CLK] getNet] getName]]
}
set leads [lsort -real $leads]
puts [format "flow: SRAM clock lead %.1f to %.1f ps, median %.1f ps" \
  [lindex $leads 0] [lindex $leads end] [lindex $leads [expr {[llength $leads] / 2}]]]

# order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]

# time with the built tree
# The port budgets count from the registers' mean arrival, which the
# constraints take from the tree once it is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $flow_dir/reports/cts_latency.rpt
report_sram_clocks $flow_dir/reports/sram_clocks_cts.txt

# repair at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization -max_buffer_percent $hold_buffer_percent

# A weak delay cell that hold repair puts on a long net can break the slew
# limit, so the limits are repaired once more.
repair_design
hold_channel_fence [ord::get_db_block]
detailed_placement

# Repair puts some buffers in the bank channels, and legalizing moves them
# out by up to 30 um, which once cost 65 ps of setup. Repair setup again
# from the legal places, then legalize what that repair added.
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $repair_utilization
hold_channel_fence [ord::get_db_block]
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

save_stage 9_cts
