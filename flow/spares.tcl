# Spare cell clusters

# Return the centre of a list of cells.
proc tile_centre {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $cells]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Place one cluster's cells in a block around a point, rows of cells side
# by side. Every input is tied low, a tie cell for each eight inputs, and
# every output is left open.
proc make_cluster {block index x y} {
  set group [$block findGroup $::fence_name]
  set cells {}
  foreach {master_name count} $::spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    regexp {^([A-Z]+[0-9]*)} $master_name -> kind
    for {set number 0} {$number < $count} {incr number} {
      lappend cells [odb::dbInst_create $block $master [format "spare_c%02d_%s_%d" $index [string tolower $kind] $number]]
    }
  }

  # tie the inputs
  set tie_master [[ord::get_db] findMaster $::spare_tie_cell]
  set ties {}
  set loads $::spare_tie_loads
  foreach inst [lrange $cells 0 end] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$loads == $::spare_tie_loads} {
        # The net takes a name of its own, since parasitic files that
        # give a net and a cell one name confuse their readers.
        set tie [odb::dbInst_create $block $tie_master [format "spare_c%02d_tie_%d" $index [llength $ties]]]
        set tie_net [odb::dbNet_create $block [format "spare_c%02d_low_%d" $index [llength $ties]]]
        [$tie findITerm L] connect $tie_net
        lappend ties $tie
        set loads 0
      }
      $iterm connect $tie_net
      incr loads
    }
  }
  foreach tie $ties {
    [[$tie findITerm L] getNet] setDoNotTouch 1
  }
  set cells [concat $ties $cells]

  # stack the cells in rows of the cluster's width
  set row_height [dbu $::row_height]
  set site [dbu $::site_width]
  set width [dbu $::spare_cluster_width]
  set left [expr {$x - $width / 2}]
  set cursor_x $left
  set cursor_y $y
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor_x + $cell_width > $left + $width} {
      set cursor_x $left
      set cursor_y [expr {$cursor_y + $row_height}]
    }
    $inst setLocation [expr {($cursor_x / $site) * $site}] $cursor_y
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + $cell_width}]
    $group addInst $inst
    # Gates and ties may be neither resized nor removed. The flip-flops and
    # the clock gate are held by their fixed placement alone, because the
    # tree builder refuses cells marked so.
    if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $cells]
}

# Cover the logic with clusters. The logic cells are counted in bins, those
# of the units where fixes are likely four times over. Each candidate place
# is the centre of the logic outside the channels in one tile. Clusters go
# one by one to the candidate that brings the most uncovered count within
# reach, until every bin is covered.
proc place_spares {block} {
  set core [$block getCoreArea]
  set x_origin [$core xMin]
  set y_origin [$core yMin]
  set bin [dbu $::spare_bin]
  set tile [dbu $::spare_tile]
  set reach [dbu [expr {$::spare_reach - $::spare_reach_margin}]]
  set channels [bank_channels $block]
  set units [cell_units $block]

  # count the logic in bins, and the candidates in tiles
  set weight [dict create]
  set tile_sum [dict create]
  set tile_points [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match TIE* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set count [expr {[dict exists $units $inst] && [dict get $units $inst] in $::spare_units ? 4 : 1}]
    dict incr weight [list [expr {($x - $x_origin) / $bin}] [expr {($y - $y_origin) / $bin}]] $count
    if {![in_channel $inst $channels]} {
      set key [list [expr {($x - $x_origin) / $tile}] [expr {($y - $y_origin) / $tile}]]
      lassign [expr {[dict exists $tile_sum $key] ? [dict get $tile_sum $key] : {0 0 0}}] sum_x sum_y cells
      dict set tile_sum $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$cells + 1}]]
      dict lappend tile_points $key [list $x $y]
    }
  }

  # bins within reach of each candidate
  set candidates {}
  dict for {key sums} $tile_sum {
    lassign $sums sum_x sum_y cells
    set centre_x [expr {$sum_x / double($cells)}]
    set centre_y [expr {$sum_y / double($cells)}]
    # The centre of a tile's logic can fall on a macro or in a channel,
    # from where legalization carried whole clusters up to 45 um away: take
    # the logic cell nearest to the centre, which stands on free rows.
    set nearest ""
    foreach point [dict get $tile_points $key] {
      lassign $point point_x point_y
      set distance [expr {abs($point_x - $centre_x) + abs($point_y - $centre_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        lassign $point x y
      }
    }
    set covered {}
    dict for {bin_key count} $weight {
      lassign $bin_key column row
      set bin_x [expr {$x_origin + $column * $bin + $bin / 2}]
      set bin_y [expr {$y_origin + $row * $bin + $bin / 2}]
      if {abs($bin_x - $x) + abs($bin_y - $y) <= $reach} {
        lappend covered $bin_key
      }
    }
    lappend candidates [list $x $y $covered]
  }

  # choose the clusters
  set index 0
  set total 0
  set open $weight
  set far_bins {}
  while {[dict size $open] > 0} {
    set best ""
    set best_gain 0
    foreach candidate $candidates {
      set gain 0
      foreach bin_key [lindex $candidate 2] {
        if {[dict exists $open $bin_key]} {
          incr gain [dict get $open $bin_key]
        }
      }
      if {$gain > $best_gain} {
        set best $candidate
        set best_gain $gain
      }
    }
    if {$best eq ""} {
      # No candidate reaches the open bins within the reach less its
      # margin, as in a bank channel far from the fields: take the
      # candidate nearest to the heaviest open bin, so that the margin
      # alone is spent on it.
      set heaviest ""
      dict for {bin_key count} $open {
        if {$heaviest eq "" || $count > [dict get $open $heaviest]} {
          set heaviest $bin_key
        }
      }
      lassign $heaviest column row
      set bin_x [expr {$x_origin + $column * $bin + $bin / 2}]
      set bin_y [expr {$y_origin + $row * $bin + $bin / 2}]
      set nearest ""
      foreach candidate $candidates {
        lassign $candidate x y
        set distance [expr {abs($bin_x - $x) + abs($bin_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $candidate
          set nearest_distance $distance
        }
      }
      lappend far_bins [format "%.1f" [expr {$nearest_distance / 1000.0}]]
      set best [list {*}[lrange $nearest 0 1] [concat [lindex $nearest 2] [list $heaviest]]]
    }
    foreach bin_key [lindex $best 2] {
      dict unset open $bin_key
    }
    lassign $best x y
    set row_height [dbu $::row_height]
    set y [expr {$y_origin + (($y - $y_origin) / $row_height) * $row_height}]
    incr total [make_cluster $block $index $x $y]
    incr index
  }
  puts "flow: $index spare clusters, $total spare cells, [llength $far_bins] of them for bins beyond the reach less its margin ([join $far_bins { }] um)"
}

# Fix the spares and the revision ties where the placer put them.
proc fix_spares {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [string match $::revision_ties [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "flow: $count spare cells fixed"
}

# Put each revision bit's unused tie beside the one in use, so that a
# metal-only change has a short way to it, and hold both in place.
proc place_revision_ties {block} {
  set pairs 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::revision_ties $name] || ![regexp {^(.*)\.u_low$} $name -> bit]} {
      continue
    }
    set high [$block findInst "$bit.u_high"]
    if {$high eq "NULL"} {
      error "spares: $bit has no high tie"
    }
    set box [$inst getBBox]
    $high setLocation [$box xMax] [$box yMin]
    $high setPlacementStatus PLACED
    foreach tie [list $inst $high] {
      $tie setDoNotTouch 1
    }
    incr pairs
  }
  puts "flow: $pairs revision bits with both ties side by side"
}
