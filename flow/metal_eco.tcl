# Metal-only change on the base layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. eco settings.tcl]
set ::clock_tree_built 1

set start_dir $::env(ECO_START)
set start_sums $::env(ECO_START_SUMS)
set change_file $::env(ECO_CHANGE)
set final_dir $flow_dir/final
set report_dir $flow_dir/reports
file mkdir $final_dir $report_dir
set reach $eco_default_reach
if {[info exists spare_reach]} {
  set reach $spare_reach
}

# Stop with a message that names the stage.
proc stop {message} {
  puts "eco: FAIL: $message"
  error "eco: $message"
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Find an instance by its name in the netlist, with or without the escapes
# that the database keeps before brackets.
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\[ \[ \\] \]} $name]]
  }
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  return $inst
}

proc output_of {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    stop "[$inst getName] has [llength $outputs] signal outputs, and an edit needs exactly one"
  }
  return [lindex $outputs 0]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc kind_of {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} kind
  return $kind
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A spare is unused while every input stays on a spare tie and its output
# drives nothing.
proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match $::eco_spare_tie_pattern [[$other getInst] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [loads_of $net]] > 0} {
      return 0
    }
  }
  return 1
}

proc is_eco_cell {inst} {
  set name [$inst getName]
  return [expr {[string match $::eco_spare_pattern $name] || [string match $::eco_revision_pattern $name]}]
}

# Read the cell statements of the base's synthesized netlist that mention a
# name, as {instance master {pin net ...}}. Names lose their escapes.
proc synth_cells {text name} {
  set cells {}
  set start 0
  while {[set at [string first $name $text $start]] >= 0} {
    set begin [expr {[string last ";" $text $at] + 1}]
    set end [string first ";" $text $at]
    set start [expr {$end + 1}]
    set statement [string trim [string range $text $begin $end-1]]
    if {![regexp {^(\S+)\s+\\?(\S+)\s*\((.*)\)$} $statement -> master inst body]} {
      continue
    }
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s)]+)\s*\)} $body] {
      lappend pins $pin $net
    }
    lappend cells [list $inst $master $pins]
  }
  return $cells
}

proc driver_of {net} {
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  return {}
}

proc plain_name {name} {
  return [string map {\\[ \[ \\] \]} $name]
}

# Find the loads that synthesis gave a tie cell's output and that the
# layout's tie repair has since moved onto a copy of that tie, so that a
# change of the tie's loads reaches them too.
proc tie_copy_loads {tie where} {
  if {![info exists ::synth_text]} {
    set ::synth_text [read_file $::env(ECO_BASE_SYNTH)]
  }
  set name [plain_name [$tie getName]]
  set master [[$tie getMaster] getName]
  set pin [[[output_of $tie] getMTerm] getName]
  set net {}
  foreach cell [synth_cells $::synth_text $name] {
    lassign $cell inst cell_master pins
    if {$inst eq $name && [dict exists $pins $pin]} {
      set net [dict get $pins $pin]
    }
  }
  if {$net eq ""} {
    stop "$where: the synthesized netlist has no cell $name driving $pin"
  }
  set followed {}
  foreach cell [synth_cells $::synth_text $net] {
    lassign $cell inst cell_master pins
    if {$inst eq $name} {
      continue
    }
    dict for {load_pin load_net} $pins {
      if {$load_net ne $net} {
        continue
      }
      set load [find_instance $inst]
      if {$load eq "NULL"} {
        stop "$where: $inst, a load of $name in the synthesized netlist, is not in the layout"
      }
      set iterm [$load findITerm $load_pin]
      set driver [driver_of [$iterm getNet]]
      if {$driver eq $tie} {
        continue
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne $master} {
        stop "$where: $inst/$load_pin, a load of $name in the synthesized netlist, is driven by something other than a $master in the layout"
      }
      lappend followed $iterm
    }
  }
  return $followed
}

# An edit names an instance, or the label of a spare taken by an earlier edit.
proc resolve {name where} {
  if {[dict exists $::labels $name]} {
    return [dict get $::labels $name]
  }
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    stop "$where: there is no instance $name"
  }
  return $inst
}

# Lift dont_touch from a spare or its tie net for an edit. It is set again
# once every edit is made.
proc unlock {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::unlocked $object
  }
}

# Move an input pin onto another net.
proc move_pin {iterm net} {
  unlock [$iterm getInst]
  unlock [$iterm getNet]
  unlock $net
  $iterm disconnect
  $iterm connect $net
}

# Give a driver's output a net of its own where it has none.
proc driven_net {driver} {
  set output [output_of $driver]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $::eco_net_prefix[incr ::new_nets]]
    unlock $driver
    $output connect $net
  }
  return $net
}

# read the layout that the change starts from: the base, or an earlier change
read_views {slow fast}
read_db $start_dir/ceiba_tnr.odb
read_constraints
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check that the database is the recorded start: its DEF, written again,
# must have the recorded sum of the start's DEF.
set recorded {}
foreach line [split [read_file $start_sums] "\n"] {
  if {[regexp {^([0-9a-f]{64}) [ *](\S*ceiba_tnr\.def)$} $line -> sum]} {
    set recorded $sum
  }
}
if {$recorded eq ""} {
  stop "$start_sums records no sum of a DEF"
}
write_def $flow_dir/start.def
set start_sum [lindex [exec sha256sum $flow_dir/start.def] 0]
file delete $flow_dir/start.def
if {$start_sum ne $recorded} {
  stop "$start_dir/ceiba_tnr.odb is not the layout recorded in $start_sums (its DEF sums to $start_sum)"
}
puts "eco: start database matches the DEF recorded in [file tail $start_sums]"

# note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $before] cells noted"

# spares by kind
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $eco_spare_pattern $name] && ![string match $eco_spare_tie_pattern $name]} {
    dict lappend spares [kind_of [[$inst getMaster] getName]] $inst
  }
}
set counts {}
dict for {kind cells} $spares {
  lappend counts "$kind [llength $cells]"
}
puts "eco: spares [join $counts {, }]"

# Read the change as data: each line is a list of a verb and its names,
# and nothing in it is run.
set edits {}
set number 0
foreach line [split [read_file $change_file] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![string is list $line]} {
    stop "$change_file:$number is not a list of words"
  }
  lappend edits [list $number {*}$line]
}
if {[llength $edits] == 0} {
  stop "$change_file holds no edit"
}

# Resolve every edit before anything changes, so that a change that cannot
# be made stops before routing.
set labels [dict create]
set taken [dict create]
set new_nets 0
set plan {}
set chosen {}
foreach edit $edits {
  set words [lassign $edit number verb]
  set where "$change_file:$number"
  switch -- $verb {
    use_spare {
      if {[llength $words] != 3} {
        stop "$where: use_spare takes a label, a kind and an instance"
      }
      lassign $words label kind near
      set kind [kind_of $kind]
      set anchor [resolve $near $where]
      if {![dict exists $spares $kind]} {
        stop "$where: no spare cluster holds $kind (kinds: [join [lsort [dict keys $spares]] {, }])"
      }
      lassign [centre_of $anchor] x y
      set best {}
      set best_distance {}
      foreach spare [dict get $spares $kind] {
        if {[dict exists $taken [$spare getName]] || ![spare_unused $spare]} {
          continue
        }
        lassign [centre_of $spare] spare_x spare_y
        set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / $units}]
        if {$best eq "" || $distance < $best_distance} {
          set best $spare
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        stop "$where: every spare $kind is used"
      }
      if {$best_distance > $reach} {
        stop [format "%s: the nearest unused spare %s, %s, lies %.1f um from %s, beyond the reach of %.1f um" \
          $where $kind [$best getName] $best_distance $near $reach]
      }
      dict set taken [$best getName] $label
      dict set labels $label $best
      lappend chosen [format "%s %s %s %.1f um from %s" $label $kind [$best getName] $best_distance $near]
      puts "eco: [lindex $chosen end]"
    }
    take_spare {
      if {[llength $words] != 4} {
        stop "$where: take_spare takes a label, a kind, a spare and an instance"
      }
      lassign $words label kind name near
      set kind [kind_of $kind]
      set anchor [resolve $near $where]
      set spare [find_instance $name]
      if {$spare eq "NULL" || ![string match $eco_spare_pattern [$spare getName]] || [string match $eco_spare_tie_pattern [$spare getName]]} {
        stop "$where: $name is not a spare cell"
      }
      set spare_kind [kind_of [[$spare getMaster] getName]]
      if {$spare_kind ne $kind} {
        stop "$where: $name is a spare $spare_kind, not the $kind that the edit asks for"
      }
      if {[dict exists $taken [$spare getName]]} {
        stop "$where: $name is already taken by this change, as [dict get $taken [$spare getName]]"
      }
      if {![spare_unused $spare]} {
        stop "$where: $name is already used by an earlier change (an input is off its ties or its output drives a load)"
      }
      lassign [centre_of $anchor] x y
      lassign [centre_of $spare] spare_x spare_y
      set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / $units}]
      if {$distance > $reach} {
        stop [format "%s: %s lies %.1f um from %s, beyond the reach of %.1f um" $where $name $distance $near $reach]
      }
      dict set taken [$spare getName] $label
      dict set labels $label $spare
      lappend chosen [format "%s %s %s %.1f um from %s" $label $kind $name $distance $near]
      puts "eco: [lindex $chosen end]"
    }
    move_loads {
      if {[llength $words] != 2} {
        stop "$where: move_loads takes two instances"
      }
      set from [resolve [lindex $words 0] $where]
      set to [resolve [lindex $words 1] $where]
      if {![is_eco_cell $to]} {
        stop "$where: loads may move only onto a spare or revision cell, and [$to getName] is neither"
      }
      set copies {}
      if {[string match TIE* [[$from getMaster] getName]]} {
        set copies [tie_copy_loads $from $where]
        foreach iterm $copies {
          puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] follows [$from getName] through the tie copy [[driver_of [$iterm getNet]] getName]"
        }
      }
      lappend plan [list move_loads $where $from $to $copies]
    }
    connect {
      if {[llength $words] != 3} {
        stop "$where: connect takes an instance, an input pin and a driving instance"
      }
      lassign $words name pin source
      set inst [resolve $name $where]
      set driver [resolve $source $where]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        stop "$where: [$inst getName] has no input $pin"
      }
      if {![is_eco_cell $inst] && ![is_eco_cell $driver]} {
        stop "$where: neither [$inst getName] nor [$driver getName] is a spare or revision cell"
      }
      lappend plan [list connect $where $iterm $driver]
    }
    default {
      stop "$where: unknown edit $verb"
    }
  }
}

# Note the nets that the change loads: those of the logic, clock and scan
# drivers that an edit connects to a spare. Their slack is taken on the
# start layout's parasitics now and on the new extraction at the end.
set tapped {}
foreach step $plan {
  lassign $step verb where iterm driver
  if {$verb eq "connect" && ![is_eco_cell $driver]} {
    set net [[output_of $driver] getNet]
    if {$net eq "NULL"} {
      stop "$where: [$driver getName] drives no net to tap"
    }
    if {[lsearch -exact $tapped [$net getName]] < 0} {
      lappend tapped [$net getName]
    }
  }
}

# Worst slack of the paths that a tapped net carries, or of the registers
# that a tapped clock net clocks.
proc worst_of {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc tap_slack {name corner delay} {
  set net [get_nets $name]
  if {[string match clknet_* $name]} {
    set cells [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
    set from [worst_of -from $cells -path_delay $delay -corner $corner]
    set to [worst_of -to $cells -path_delay $delay -corner $corner]
    if {$from eq "" || ($to ne "" && $to < $from)} {
      return $to
    }
    return $from
  }
  return [worst_of -through $net -path_delay $delay -corner $corner]
}

proc tap_slacks {} {
  set result [dict create]
  foreach name $::tapped {
    foreach corner {slow fast} {
      foreach delay {max min} {
        dict set result $name $corner $delay [tap_slack $name $corner $delay]
      }
    }
  }
  return $result
}

# Slack of every end below zero at one corner, by pin.
proc violations {corner delay} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path endpoint]]
    if {$slack < 0 && (![dict exists $ends $pin] || $slack < [dict get $ends $pin])} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# Time the start on its own parasitics. A base that is not yet closed has
# ends below zero, which a change may keep but not make worse.
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/ceiba_tnr.spef
}
set start_ends [dict create]
foreach corner {slow fast} {
  foreach delay {max min} {
    dict set start_ends $corner $delay [violations $corner $delay]
  }
}
if {[llength $tapped] > 0} {
  set slack_before [tap_slacks]
  puts "eco: slack of [llength $tapped] tapped nets taken on the start layout"
}

# Open the session of edits whose routes are updated at its end.
set route_start [clock milliseconds]
global_route -start_incremental

# apply the edits
set touched [dict create]
set unlocked {}
set moved 0
foreach step $plan {
  set rest [lassign $step verb where]
  switch -- $verb {
    move_loads {
      lassign $rest from to copies
      set old [[output_of $from] getNet]
      set loads $copies
      if {$old ne "NULL"} {
        set loads [concat [loads_of $old] $copies]
      }
      if {[llength $loads] == 0} {
        stop "$where: [$from getName] drives nothing to move"
      }
      set new [driven_net $to]
      foreach iterm $loads {
        set net [$iterm getNet]
        move_pin $iterm $new
        incr moved
        dict set touched [$net getName] $net
        puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$net getName] to [$new getName]"
      }
      dict set touched [$new getName] $new
    }
    connect {
      lassign $rest iterm driver
      set old [$iterm getNet]
      set new [driven_net $driver]
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
      }
      move_pin $iterm $new
      incr moved
      dict set touched [$new getName] $new
      puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] connected to [$new getName]"
    }
  }
}

foreach object $unlocked {
  $object setDoNotTouch 1
}

# Remove the wires of every touched net, so that the router connects it
# anew.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: routing [dict size $touched] touched nets"
global_route -end_incremental

# route the touched nets
detailed_route -output_drc $report_dir/metal_eco_drc.rpt -verbose 1 {*}$eco_route_options
set markers [finish_route]
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
puts [format "eco: routed in %.1f s, %d router violations left" $route_seconds $markers]
if {$markers > 0} {
  stop "$markers router violations left, see $report_dir/metal_eco_drc.rpt"
}

# Compare every cell with its master and place at the start.
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend changes "$name added as $now"
  } elseif {[dict get $before $name] ne $now} {
    lappend changes "$name was [dict get $before $name], is $now"
  }
  dict unset before $name
}
dict for {name was} $before {
  lappend changes "$name removed, was $was"
}
if {[llength $changes] > 0} {
  puts [join [lrange $changes 0 19] "\n"]
  stop "[llength $changes] cells changed master or place"
}
puts "eco: every cell keeps its master and place"

# Write the database and the DEF before extraction, which drops the
# router's patches. They join the final folder only once timing is met.
write_db $flow_dir/metal_eco.odb
write_def $flow_dir/metal_eco.def
write_verilog -remove_cells $physical_cells $flow_dir/metal_eco.v

# extract and time both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/metal_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/metal_eco.spef
}
set summary [open $report_dir/metal_eco.txt w]
puts $summary "change $change_file"
foreach line $chosen {
  puts $summary "spare $line"
}
puts $summary "pins_moved $moved"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary [format "route_s %.1f" $route_seconds]
set negative {}
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts $summary [format "%s_setup_ps %.1f" $corner $setup]
  puts $summary [format "%s_hold_ps %.1f" $corner $hold]
  puts [format "eco: %s corner, setup %.1f ps, hold %.1f ps" $corner $setup $hold]

  # Compare the ends below zero with the start's. Extraction after the
  # change moves an untouched end by up to a few thousandths of a ps, so an
  # end that was already below zero fails only when it lost more than
  # eco_slack_tolerance.
  foreach delay {max min} check {setup hold} {
    set before [dict get $start_ends $corner $delay]
    set added {}
    set worse {}
    dict for {pin slack} [violations $corner $delay] {
      if {![dict exists $before $pin]} {
        lappend added [format "%s %.1f ps" $pin $slack]
      } elseif {$slack < [dict get $before $pin] - $eco_slack_tolerance} {
        lappend worse [format "%s %.1f ps, was %.1f ps" $pin $slack [dict get $before $pin]]
      }
    }
    puts $summary "${corner}_${check}_ends_below_zero_at_start [dict size $before]"
    puts $summary "${corner}_${check}_ends_added [llength $added]"
    puts $summary "${corner}_${check}_ends_worse [llength $worse]"
    if {[dict size $before] > 0} {
      puts [format "eco: %s corner, %d %s ends below zero at the start" $corner [dict size $before] $check]
    }
    foreach line [concat [lrange $added 0 4] [lrange $worse 0 4]] {
      puts "eco: $corner $check: $line"
    }
    if {[llength $added] > 0} {
      lappend negative "$check at $corner, new ends below zero: [llength $added]"
    }
    if {[llength $worse] > 0} {
      lappend negative "$check at $corner, ends worse than at the start: [llength $worse]"
    }
  }
}
close $summary

# tapped nets, before and after, and the routed length of each touched net
set taps [open $report_dir/metal_eco_taps.txt w]
puts $taps [format "%-28s %-6s %10s %10s %10s %10s" net corner setup_was setup_now hold_was hold_now]
if {[llength $tapped] > 0} {
  set slack_after [tap_slacks]
  foreach name $tapped {
    foreach corner {slow fast} {
      set row [list $name $corner]
      foreach delay {max min} {
        foreach table [list $slack_before $slack_after] {
          set value [dict get $table $name $corner $delay]
          if {$value eq ""} {
            lappend row -
          } else {
            lappend row [format %.1f $value]
          }
        }
      }
      lassign $row net corner setup_was setup_now hold_was hold_now
      puts $taps [format "%-28s %-6s %10s %10s %10s %10s" $net $corner $setup_was $setup_now $hold_was $hold_now]
    }
  }
}

# the paths that the change adds, through the outputs of the spares it uses
puts $taps ""
puts $taps [format "%-28s %-20s %-6s %10s %10s" net driver corner setup hold]
foreach label [lsort [dict keys $labels]] {
  set spare [dict get $labels $label]
  set net [[output_of $spare] getNet]
  if {$net eq "NULL" || [llength [loads_of $net]] == 0} {
    continue
  }
  foreach corner {slow fast} {
    set row {}
    foreach delay {max min} {
      set value [tap_slack [$net getName] $corner $delay]
      lappend row [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
    puts $taps [format "%-28s %-20s %-6s %10s %10s" [$net getName] $label $corner {*}$row]
  }
}
puts $taps ""
puts $taps [format "%-28s %10s %6s" net length_um pins]
dict for {name net} $touched {
  set wire [$net getWire]
  set length 0.0
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($units)}]
  }
  puts $taps [format "%-28s %10.1f %6d" $name $length [llength [$net getITerms]]]
}
close $taps
puts "eco: tapped nets and wire lengths in $report_dir/metal_eco_taps.txt"

if {[llength $negative] > 0} {
  foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -digits 1 > $report_dir/metal_eco_$corner.rpt
  }
  stop "negative slack: [join $negative {, }]"
}

# final views
foreach suffix {odb def v spef} {
  file rename -force $flow_dir/metal_eco.$suffix $final_dir/ceiba_tnr.$suffix
}
puts "eco: wrote $final_dir/ceiba_tnr.odb, .def, .v and .spef"
