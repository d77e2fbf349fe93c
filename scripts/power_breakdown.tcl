# Power by instance for the breakdown

# Inputs come as environment variables: LAYOUT_FILE (DEF, ODB or a netlist
# named after its top), SPEF_FILE, SDC_FILE, STATES (state names and pin
# activity tables, in pairs) and OUT_DIR.
proc fail {message} {
  puts "power_breakdown: FAIL: $message"
  exit 1
}

foreach name {LAYOUT_FILE SPEF_FILE SDC_FILE STATES OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {LAYOUT_FILE SPEF_FILE SDC_FILE} {
  if {![file isfile $::env($name)]} {
    fail "$name names no file: $::env($name)"
  }
}
set states $::env(STATES)
if {[llength $states] == 0 || [llength $states] % 2 != 0} {
  fail "STATES must hold pairs of a state name and an activity table"
}
foreach {state table} $states {
  if {![file isfile $table]} {
    fail "no activity table $table for the $state state"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# read the slow corner and the layout
# The timer drops the activity of an output whose only arc is a clock edge
# and which has no function, so the macros' read data would switch nothing.
# Each macro view is read from a copy whose read arc is combinational, which
# changes no delay or power table.
source flow/settings.tcl
suppress_message STA 1212
set views [open $out_dir/macro_views.txt w]
foreach lib $slow_libs {
  if {![string match *fakeram* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set edges [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text "timing_type : combinational ;" text]
  if {$edges != 1} {
    fail "$lib has $edges clock-edge arcs, not the one read arc"
  }
  set copy $out_dir/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
  puts $views $lib
}
close $views
set layout $::env(LAYOUT_FILE)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} elseif {[file extension $layout] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $layout
  link_design [file rootname [file tail $layout]]
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
}
puts "power_breakdown: layout $layout"

# read the parasitics and the functional constraints
read_spef $::env(SPEF_FILE)
puts "power_breakdown: parasitics $::env(SPEF_FILE)"
set ::MODE func
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts $::errorInfo
  fail "cannot read $::env(SDC_FILE): $message"
}

# take the clock ports from the constraints
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {[llength [get_clocks -quiet core_clk]] != 1 || [llength $clock_ports] == 0} {
  fail "the constraints define no core_clk on a port"
}

# walk the clock tree from the clock ports
# Buffers, inverters and clock gates pass the walk on. Any other cell ends
# it, and is counted apart. Each cell on the walk, and each register and
# macro clock pin that it reaches, keeps the nearest clock gate above it, or
# the clock port where there is none.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set tree [dict create]
set above [dict create]
set sinks [dict create]
set queue {}
foreach port $clock_ports {
  set terminal [[ord::get_db_block] findBTerm $port]
  if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
    fail "the clock port $port has no net"
  }
  lappend queue [get_nets [[$terminal getNet] getName]] $port
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set gate [lindex $queue 1]
  set queue [lrange $queue 2 end]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$load instance]
    set name [get_full_name $inst]
    set lib_cell [$inst liberty_cell]
    if {[dict exists $tree $name] || $lib_cell eq "NULL"} {
      continue
    }
    if {[dict exists $registers $name] || [get_property $lib_cell is_memory]} {
      if {[get_property $load is_register_clock] || [get_property $lib_cell is_memory]} {
        dict set sinks $name [list $gate $load]
      }
      continue
    }
    dict set above $name $gate
    set next $gate
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      dict set tree $name clock_buffer
    } elseif {[string match ICG* [get_property $inst ref_name]]} {
      dict set tree $name clock_gate
      set next $name
    } else {
      dict set tree $name clock_other
      continue
    }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[$output net] ne "NULL"} {
        lappend queue [$output net] $next
      }
    }
  }
}

# Write the walk with the worst slew that each cell drives, in ps, and
# each clock pin's own.
set handle [open $out_dir/tree.tsv w]
puts $handle "instance\tclass\tgate\tloads\tslew_ps"
dict for {name class} $tree {
  set inst [get_cells $name]
  set worst 0.0
  set loads 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[$output net] eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [$output net] -filter "direction == input"] {
      incr loads
      set worst [expr {max($worst, [sta::time_ui_sta [get_property $load slew_max]] / 1e-12)}]
    }
  }
  puts $handle "[string map {\\ {}} $name]\t$class\t[string map {\\ {}} [dict get $above $name]]\t$loads\t[format %.2f $worst]"
}
foreach port $clock_ports {
  puts $handle "$port\tclock_port\t\t0\t0.00"
}
dict for {name sink} $sinks {
  lassign $sink gate load
  set class [expr {[dict exists $registers $name] ? "register" : "macro"}]
  set slew [expr {[sta::time_ui_sta [get_property $load slew_max]] / 1e-12}]
  puts $handle "[string map {\\ {}} $name]\t$class\t[string map {\\ {}} $gate]\t0\t[format %.2f $slew]"
}
close $handle
puts "power_breakdown: clock walk: [dict size $tree] tree cells, [dict size $sinks] registers and macros on a clock"

# sort the instances into classes
set instances {}
set classes [open $out_dir/classes.tsv w]
puts $classes "instance\tcell\tclass"
set counts [dict create]
foreach inst [get_cells -hierarchical *] {
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    dict incr counts physical
    continue
  }
  set name [get_full_name $inst]
  if {[get_property $lib_cell is_memory]} {
    set class macro
  } elseif {[dict exists $registers $name]} {
    set class register
  } elseif {[dict exists $tree $name]} {
    set class [dict get $tree $name]
  } else {
    set class logic
  }
  dict incr counts $class
  lappend instances $inst
  puts $classes "[string map {\\ {}} $name]\t[get_property $inst ref_name]\t$class"
}
close $classes
puts "power_breakdown: classes $counts"

# gather the pins once, and write which net each one is on
set pins {}
set handle [open $out_dir/pins.tsv w]
puts $handle "pin\tdirection\tnet"
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $pin]]
  lappend pins $pin $name
  puts $handle "$name\t[get_property $pin direction]\t[string map {\\ {}} [get_full_name [$pin net]]]"
}
close $handle
set ports {}
foreach port [get_ports *] {
  lappend ports $port [string map {\\ {}} [get_full_name $port]]
}
set macro_pins {}
foreach inst $instances {
  if {[get_property [$inst liberty_cell] is_memory]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "input"} {
        lappend macro_pins $pin
      }
    }
  }
}

# Sort each register's pins into its clock, its data input, its outputs and
# the rest.
set register_pins {}
foreach inst [all_registers -cells] {
  set clock ""
  set data ""
  set outputs {}
  set others {}
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      set clock $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      set data $pin
    } else {
      lappend others $pin
    }
  }
  lappend register_pins $inst $clock $data $outputs $others
}
set tree_outputs {}
dict for {name class} $tree {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    if {[$pin net] ne "NULL"} {
      lappend tree_outputs $name $pin
    }
  }
}

# Read a table of pin activity: name, transitions per second, duty.
proc read_activity {table} {
  set activity [dict create]
  set handle [open $table]
  gets $handle header
  if {$header ne "name\tdensity\tduty"} {
    fail "$table has no activity header"
  }
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
        || ![string is double -strict [lindex $fields 2]]} {
      fail "$table line $number is not an activity row"
    }
    dict set activity [lindex $fields 0] [lrange $fields 1 2]
  }
  close $handle
  if {[dict size $activity] == 0} {
    fail "$table holds no activity"
  }
  return $activity
}

# Return a pin's transitions per second, none for no pin.
proc density {pin} {
  if {$pin eq ""} {
    return 0.0
  }
  return [lindex [get_property $pin activity] 0]
}

# power of each state
foreach {state table} $states {
  set activity [read_activity $table]
  puts "power_breakdown: $state: [dict size $activity] activity rows from $table"

  # Set every pin from the table. A pin that the table lacks takes the
  # activity of another pin on its net, or else is reset, so that it keeps
  # nothing of an earlier state. Left unset, a macro's read data would
  # carry the clock's activity through its combinational arc.
  set found 0
  set borrowed 0
  foreach {pin name} $pins {
    if {[dict exists $activity $name]} {
      sta::set_power_pin_activity $pin {*}[dict get $activity $name]
      incr found
      continue
    }
    set mate ""
    foreach other [get_pins -quiet -of_objects [$pin net]] {
      set other_name [string map {\\ {}} [get_full_name $other]]
      if {[dict exists $activity $other_name]} {
        set mate $other_name
        break
      }
    }
    if {$mate ne ""} {
      sta::set_power_pin_activity $pin {*}[dict get $activity $mate]
      incr borrowed
    } else {
      sta::unset_power_pin_activity $pin
    }
  }
  foreach {port name} $ports {
    if {[dict exists $activity $name]} {
      sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    } else {
      sta::unset_power_input_port_activity $port
    }
  }
  set total_pins [expr {[llength $pins] / 2}]
  puts "power_breakdown: $state: $found of $total_pins pins take their activity from the table,\
    $borrowed more from another pin on their net"

  # Count where each pin's activity came from. The timer gives the pins
  # between a clock port and the first gate the clock's own activity in
  # place of the file's, which must stay within 1 % of it.
  set origins [dict create]
  set worst 0.0
  set handle [open $out_dir/$state.clock_pins.tsv w]
  puts $handle "pin\tfile_density\tdensity"
  foreach {pin name} $pins {
    lassign [get_property $pin activity] density duty origin
    dict incr origins $origin
    if {$origin eq "clock"} {
      set given [expr {[dict exists $activity $name] ? [lindex [dict get $activity $name] 0] : "none"}]
      puts $handle "$name\t$given\t$density"
      if {$given eq "none"} {
        continue
      }
      set off [expr {$given > 0 ? abs($density - $given) / $given : ($density > 0 ? 1.0 : 0.0)}]
      if {$off > $worst} {
        set worst $off
        set worst_pin $name
      }
    }
  }
  close $handle
  puts [format "power_breakdown: %s: the clock's activity differs from the file's by at most %.3f%%" \
    $state [expr {100.0 * $worst}]]
  if {$worst > 0.01} {
    fail "$state: the clock pins run more than 1% off the file's activity, $worst_pin the most"
  }
  set handle [open $out_dir/$state.annotation.tsv w]
  puts $handle "origin\tpins"
  set annotated 0
  dict for {origin count} $origins {
    puts $handle "$origin\t$count"
    if {$origin in {user constant}} {
      incr annotated $count
    }
  }
  close $handle
  puts "power_breakdown: $state: pins by origin of their activity: $origins"

  # Require most pins from the file. The rest take their driver's activity.
  if {$annotated < 0.95 * $total_pins} {
    fail "$state: only $annotated of $total_pins pins have activity from the file or a constant"
  }

  # each instance's power in W
  set handle [open $out_dir/$state.instances.tsv w]
  puts $handle "instance\tinternal_w\tswitching_w\tleakage_w"
  foreach inst $instances {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts $handle "[string map {\\ {}} [get_full_name $inst]]\t$internal\t$switching\t$leakage"
  }
  close $handle

  # Write the macro input pins and the clock port, with the file's own
  # figures where the timer took them from it, since it prints the duty
  # with three digits only.
  set handle [open $out_dir/$state.macro_pins.tsv w]
  puts $handle "pin\tdensity\tduty\torigin"
  foreach pin $macro_pins {
    set name [string map {\\ {}} [get_full_name $pin]]
    set used [get_property $pin activity]
    if {[lindex $used 2] eq "user" && [dict exists $activity $name]} {
      set used [concat [dict get $activity $name] file]
    }
    puts $handle "$name\t[join $used \t]"
  }
  close $handle
  set handle [open $out_dir/$state.clock.tsv w]
  puts $handle "port\tdensity\tduty\torigin"
  set used [get_property [get_ports core_clk] activity]
  if {[dict exists $activity core_clk]} {
    set used [concat [dict get $activity core_clk] file]
  }
  puts $handle "core_clk\t[join $used \t]"
  close $handle

  # Write the activity that each register's clock, data and outputs ran
  # with, and that of the tree's outputs.
  set handle [open $out_dir/$state.registers.tsv w]
  puts $handle "instance\tclock_density\tdata_density\toutput_density\tclock_only_w"
  set rows {}
  foreach {inst clock data outputs others} $register_pins {
    set output 0.0
    foreach pin $outputs {
      set output [expr {max($output, [density $pin])}]
    }
    lappend rows [string map {\\ {}} [get_full_name $inst]] [density $clock] [density $data] $output
  }
  set handle_tree [open $out_dir/$state.tree.tsv w]
  puts $handle_tree "instance\toutput_density"
  foreach {name pin} $tree_outputs {
    puts $handle_tree "[string map {\\ {}} $name]\t[density $pin]"
  }
  close $handle_tree

  # Stop every register pin but the clock, keeping its duty, so that each
  # register's internal power is that of its clock edges alone. The duties
  # are read before any pin is set, since each setting drops the timer's
  # activity of the whole design.
  set still {}
  foreach {inst clock data outputs others} $register_pins {
    foreach pin [concat [list $data] $outputs $others] {
      if {$pin ne ""} {
        lappend still $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  set index 0
  foreach {inst clock data outputs others} $register_pins {
    set internal [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    puts $handle "[join [lrange $rows $index [expr {$index + 3}]] \t]\t$internal"
    incr index 4
  }
  close $handle
  puts "power_breakdown: $state: instance power written"
}
puts "power_breakdown: timer finished"
