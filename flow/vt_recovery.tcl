# Threshold recovery

# Return the LVT twin of an SLVT master, or nothing.
proc lvt_twin {master} {
  if {![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Return the cells of the clock network: the buffers, inverters and gates
# reached from a clock port through such cells alone.
proc clock_network {} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $found [$inst getName]]} {
        continue
      }
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Return the worst setup slack through an instance's outputs, in ps.
proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack ne "" && $slack < 1e29 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# swap SLVT logic cells with slack to spare
# Clock buffers and clock gates keep their threshold, because the tree was
# balanced with them. Each batch is kept only while the worst setup and
# hold slack stay at their floor, otherwise it is undone and tried again
# in halves.
proc recover_thresholds {min_slack batch_size} {
  set candidates {}
  set kept 0
  set clock_cells [clock_network]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [string match ICG* [$master getName]] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    set twin [lvt_twin $master]
    if {$twin eq "" || [$master getType] ne "CORE"} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack eq "" || $slack >= $min_slack} {
      lappend candidates [list $inst $master $twin [expr {$slack eq "" ? 1e9 : $slack}]]
    } else {
      incr kept
    }
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  set setup_floor [expr {max([sta::worst_slack -max], $::vt_recovery_setup_floor)}]
  set hold_floor [expr {min([sta::worst_slack -min], $::eco_hold_margin)}]
  puts [format "flow: %d clock network cells kept, %d SLVT cells may go to LVT, %d keep SLVT for slack; floors %.1f ps setup, %.1f ps hold" \
    [dict size $clock_cells] [llength $candidates] $kept $setup_floor $hold_floor]

  # A design already under its setup floor keeps every threshold.
  if {[sta::worst_slack -max] < $setup_floor} {
    puts "flow: worst setup slack under the floor, no SLVT cell moved"
    return
  }

  set queue {}
  for {set start 0} {$start < [llength $candidates]} {incr start $batch_size} {
    lappend queue [lrange $candidates $start [expr {$start + $batch_size - 1}]]
  }
  set swapped 0
  set tries 0
  while {[llength $queue] > 0} {
    set batch [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr tries
    foreach entry $batch {
      [lindex $entry 0] swapMaster [lindex $entry 2]
    }
    if {[sta::worst_slack -max] >= $setup_floor && [sta::worst_slack -min] >= $hold_floor} {
      incr swapped [llength $batch]
      continue
    }
    foreach entry $batch {
      [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    if {[llength $batch] > 1} {
      set half [expr {[llength $batch] / 2}]
      set queue [linsert $queue 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
    }
  }
  puts [format "flow: %d SLVT cells moved to LVT in %d tries, worst slack %.1f ps setup, %.1f ps hold" \
    $swapped $tries [sta::worst_slack -max] [sta::worst_slack -min]]
}
