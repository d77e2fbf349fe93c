# Bus stations on the routed layout

package require json

set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/settings.tcl

set plan [json::json2dict [read [open $::env(BUS_PLAN)]]]
set out [open $::env(BUS_OUT) w]
set paths_per_stage 256

# read the routed design at the slow corner
if {![info exists ::bus_plan_loaded]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_def $::env(BUS_DEF)
  set ::MODE func
  set ::clock_tree_built 1
  read_sdc $::env(BUS_SDC)
  read_spef $::env(BUS_SPEF)
  set ::bus_plan_loaded 1
}

# Check that the constraints time core_clk at the period asked for, so that
# every stage's slack is taken against that cycle.
set core_period [format %.1f [get_property [get_clocks core_clk] period]]
puts "bus_plan: the constraints time core_clk at $core_period ps"
if {abs($core_period - $::env(BUS_PERIOD_PS)) > 0.05} {
  puts "bus_plan: FAIL, the constraints time core_clk at $core_period ps, not at $::env(BUS_PERIOD_PS) ps"
  exit 1
}

set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# index the instances by register name
# A register bit is named after its RTL register, with its indices and a
# type suffix appended, and DEF escapes the brackets.
set index [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {(\[[0-9]+\])*\$_.*$} $name {} base
  dict lappend index $base $inst
}
puts "bus_plan: [dict size $index] register and cell names indexed"

# Return the instances of a station, by its RTL name with * for any index.
proc station_insts {key} {
  set pieces {}
  foreach piece [split $key *] {
    lappend pieces [regsub -all {\W} $piece {\\&}]
  }
  set regex "^[join $pieces {[0-9]+}]\$"
  set found {}
  dict for {base insts} $::index {
    if {[regexp $regex $base]} {
      lappend found {*}$insts
    }
  }
  return $found
}

proc station_key {station} {
  foreach field {reg macro port} {
    if {[dict exists $station $field]} {
      return [dict get $station $field]
    }
  }
}

# Sum the routed length of a net by layer into the named dict, and count
# the nets that have no routed wire.
proc add_wire {net_name lengths_var} {
  upvar $lengths_var lengths
  set net [$::block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL" || $net eq ""} {
    incr ::missing_nets
    return 0.0
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    incr ::missing_nets
    return 0.0
  }
  set total 0.0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set layer [[$shape cget -layer] getName]
      set length [expr {max([$box getDX], [$box getDY]) / $::microns}]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      set total [expr {$total + $length}]
    }
  }
  return $total
}

# Return the centre of a cell or a port in microns.
proc location {pin} {
  if {[get_property $pin is_port]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set name [get_full_name [$pin instance]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]]
}

# Return the pins of a path from the launching station's output on.
proc data_pins {pins source_names} {
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[llength $source_names] == 0} {
      if {[get_property $pin is_port]} {
        return [lrange $pins $i end]
      }
    } elseif {[get_property $pin direction] eq "output" && ![get_property $pin is_port]
              && [dict exists $source_names [get_full_name [$pin instance]]]} {
      return [lrange $pins [expr {$i - 1}] end]
    }
  }
  return $pins
}

# Return the x and y distance between the two ends of a path.
proc span {pins} {
  set a [location [lindex $pins [expr {[get_property [lindex $pins 0] is_port] ? 0 : 1}]]]
  set b [location [lindex $pins end]]
  return [list [expr {abs([lindex $a 0] - [lindex $b 0])}] [expr {abs([lindex $a 1] - [lindex $b 1])}]]
}

# Measure one path: slack, delay from the launching clock pin, distance,
# routed length, longest net, repeaters, hold cells and logic cells. The
# routed length of each layer is added to the named dict.
proc measure_path {record source_names layers_var} {
  upvar $layers_var layers
  lassign $record end_slack end_arrival all_pins
  set pins [data_pins $all_pins $source_names]
  lassign [span $pins] span_x span_y
  set launch 0.0
  if {![get_property [lindex $pins 0] is_port]} {
    set launch [get_property [lindex $pins 0] arrival_max_rise]
    set pins [lrange $pins 1 end]
  }
  set nets {}
  set repeaters 0
  set hold_cells 0
  set logic_cells 0
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin is_port] && $pin ne [lindex $pins 0]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
    if {[get_property $pin is_port] || $pin eq [lindex $pins 0]} {
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    if {[string match HB* $cell]} {
      incr hold_cells
    } elseif {[string match BUF* $cell] || [string match INV* $cell]} {
      incr repeaters
    } else {
      incr logic_cells
    }
  }
  set routed 0.0
  set longest 0.0
  foreach net $nets {
    set length [add_wire $net layers]
    set routed [expr {$routed + $length}]
    set longest [expr {max($longest, $length)}]
  }
  return [format "%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%d\t%d" \
    [expr {$end_slack * 1e12}] [expr {$end_arrival * 1e12 - $launch}] $span_x $span_y \
    $routed $longest $repeaters $hold_cells $logic_cells]
}

# time every one-cycle stage of every bus
foreach bus [dict get $plan buses] {
  set bus_name [dict get $bus name]
  set stations [dict get $bus stations]
  set edges [dict create]
  set previous {}
  foreach station $stations {
    set key [station_key $station]
    dict set edges $key [dict get $station edge]
    if {$previous eq {}} {
      set previous $key
      continue
    }
    set before $previous
    if {[dict exists $station after]} {
      set before [dict get $station after]
    }
    set previous $key
    set hold 0
    if {[dict exists $station hold]} {
      set hold [dict get $station hold]
    }
    set stage "$bus_name\t$before\t$key"

    # skip a stage that runs through a unit's own pipeline
    if {[dict get $station edge] - [dict get $edges $before] - $hold > 1} {
      puts $out "$stage\tlocal"
      continue
    }

    # find both ends
    foreach source_station $stations {
      if {[station_key $source_station] eq $before} {
        break
      }
    }
    if {[dict exists $source_station port]} {
      set from [get_ports -quiet "[dict get $source_station port]*"]
      set source_names {}
    } else {
      set source_insts [station_insts $before]
      set from {}
      set source_names [dict create]
      foreach inst $source_insts {
        set name [string map {\\ {}} [$inst getName]]
        lappend from [sta::find_instance $name]
        dict set source_names $name 1
      }
    }
    if {[dict exists $station port]} {
      set to [get_ports -quiet "[dict get $station port]*"]
    } else {
      set insts {}
      foreach inst [station_insts $key] {
        lappend insts [sta::find_instance [string map {\\ {}} [$inst getName]]]
      }
      set to {}
      if {[llength $insts] > 0} {
        if {[dict exists $station macro]} {
          set to [get_pins -of_objects $insts -filter "direction == input && name =~ [dict get $station pin]*"]
        } else {
          set to [get_pins -of_objects $insts -filter "name == D"]
        }
      }
    }
    if {[llength $from] == 0} {
      puts $out "$stage\tmissing_source"
      continue
    }
    if {[llength $to] == 0} {
      puts $out "$stage\tmissing_sink"
      continue
    }

    set ends [find_timing_paths -from $from -to $to -path_delay max \
      -group_path_count $paths_per_stage -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $out "$stage\tno_path\t[llength $from]\t[llength $to]"
      continue
    }

    # Take everything from the path ends first, because a later arrival
    # query runs a new search, which frees them.
    set records {}
    foreach end $ends {
      lappend records [list [$end slack] [$end data_arrival_time] [lreverse [[$end path] pins]]]
    }

    # pick the worst path and the one whose ends lie farthest apart
    set far_index 0
    set far_span -1.0
    for {set i 0} {$i < [llength $records]} {incr i} {
      set pins [data_pins [lindex $records $i 2] $source_names]
      set span [expr {[lindex [span $pins] 0] + [lindex [span $pins] 1]}]
      if {$span > $far_span} {
        set far_index $i
        set far_span $span
      }
    }
    set layers [dict create]
    set ::missing_nets 0
    set worst [measure_path [lindex $records 0] $source_names layers]
    set far [measure_path [lindex $records $far_index] $source_names layers]
    set pins [data_pins [lindex $records 0 2] $source_names]
    set worst "$worst\t[get_full_name [lindex $pins 0]]\t[get_full_name [lindex $pins end]]"
    set layer_text {}
    foreach layer [lsort [dict keys $layers]] {
      lappend layer_text [format "%s:%.0f" $layer [dict get $layers $layer]]
    }
    puts $out "$stage\ttimed\t[llength $from]\t[llength $to]\t$worst\t[join $layer_text ,]\t[llength $ends]\t$far\t$::missing_nets"
    flush $out
    puts "bus_plan: $bus_name $before -> $key: [lindex [split $worst \t] 0] ps slack"
  }
}
close $out
puts "bus_plan: wrote $::env(BUS_OUT)"
