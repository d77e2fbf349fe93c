# Bank channel fence

# Return the bank channels as boxes in database units: the gaps narrower than
# a bank between neighbouring columns of window macros, over the columns'
# height.
proc bank_channels {block} {
  set columns {}
  set y_low ""
  set y_high ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::window_macro} {
      continue
    }
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    if {$y_low eq "" || [$box yMin] < $y_low} {
      set y_low [$box yMin]
    }
    if {$y_high eq "" || [$box yMax] > $y_high} {
      set y_high [$box yMax]
    }
  }
  set columns [lsort -integer -index 0 [lsort -unique $columns]]
  set channels {}
  set bank_width [expr {[lindex $columns 0 1] - [lindex $columns 0 0]}]
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > 0 && $gap < $bank_width} {
      lappend channels [list [lindex $left 1] $y_low [lindex $right 0] $y_high]
    }
  }
  return $channels
}

# Return 1 if an instance overlaps a channel.
proc in_channel {inst channels} {
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

# Return the unit of every logic cell as a dict. A cell named under a unit
# belongs to it. A gate that synthesis named by number takes the unit that
# most of its neighbours on nets of up to 40 pins had in the pass before,
# over four passes, with ties going to the first unit in the list.
proc cell_units {block} {
  set units [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]

    # Once placed in front of its macro's clock pin, a macro's clock gate
    # belongs to no unit, so that it may stay in a bank channel.
    if {[odb::dbBoolProperty_find $inst $::sram_gate_property] ne "NULL"} {
      continue
    }
    set found ""
    foreach unit $::unit_names {
      if {[string match "${unit}*" $name]} {
        set found $unit
        break
      }
    }
    if {$found ne ""} {
      dict set units $inst $found
    } elseif {[regexp {^_\d+_$} $name]} {
      lappend open $inst
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set found_now [dict create]
    set still {}
    foreach inst $open {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $units $neighbour]} {
            dict incr votes [dict get $units $neighbour]
          }
        }
      }
      set best ""
      set best_votes 0
      foreach unit $::unit_names {
        if {[dict exists $votes $unit] && [dict get $votes $unit] > $best_votes} {
          set best $unit
          set best_votes [dict get $votes $unit]
        }
      }
      if {$best ne ""} {
        dict set found_now $inst $best
      } else {
        lappend still $inst
      }
    }
    set units [dict merge $units $found_now]
    set open $still
  }
  return $units
}

# Fence the logic units out of the bank channels. Every movable cell joins
# the group of a region that covers the core less the channels, but for the
# cells in a channel that belong to a channel unit or to no unit (buffers).
# Those stay outside every group, which the placers read as the channels
# alone.
proc fence_channels {block} {
  set channels [bank_channels $block]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $::fence_name]
  $region setRegionType INCLUSIVE

  # cut the core around the channels
  set x0 [$core xMin]
  set x1 [$core xMax]
  set y_low [lindex $channels 0 1]
  set y_high [lindex $channels 0 3]
  odb::dbBox_create $region $x0 [$core yMin] $x1 $y_low
  odb::dbBox_create $region $x0 $y_high $x1 [$core yMax]
  set left $x0
  foreach channel $channels {
    odb::dbBox_create $region $left $y_low [lindex $channel 0] $y_high
    set left [lindex $channel 2]
  }
  odb::dbBox_create $region $left $y_low $x1 $y_high
  set group [odb::dbGroup_create $region $::fence_name]

  # join the cells
  set units [cell_units $block]
  set outside 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set unit [expr {[dict exists $units $inst] ? [dict get $units $inst] : ""}]
    if {[in_channel $inst $channels]} {
      if {$unit eq "" || $unit in $::channel_units} {
        continue
      }
      incr moved
    }
    $group addInst $inst
    incr outside
  }
  puts "flow: [llength $channels] bank channels fenced, $outside cells outside them, $moved unit cells to leave them"
}

# Bring the fence up to date before a legalization. Cells outside every
# group join it if they stand outside the channels, and so do cells in a
# channel whose unit, found again on the present netlist, must leave it.
# Returns the cells that must leave.
proc hold_channel_fence {block} {
  set group [$block findGroup $::fence_name]
  if {$group eq "NULL"} {
    error "flow: no group $::fence_name"
  }
  set channels [bank_channels $block]
  set units [cell_units $block]
  set joined 0
  set leaving {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {[in_channel $inst $channels]} {
      set unit [expr {[dict exists $units $inst] ? [dict get $units $inst] : ""}]
      if {$unit eq "" || $unit in $::channel_units} {
        continue
      }
      lappend leaving $inst
    }
    $group addInst $inst
    incr joined
  }
  puts "flow: $joined cells join the fence, [llength $leaving] of them to leave a channel"
  return $leaving
}

# Remove the fence. The tree builder and the filler placement put their new
# cells outside every group, so they would end up in the channels alone.
proc release_channel_fence {block} {
  set group [$block findGroup $::fence_name]
  set region [$block findRegion $::fence_name]
  if {$group eq "NULL" || $region eq "NULL"} {
    error "flow: no fence $::fence_name to release"
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "flow: fence released"
}
