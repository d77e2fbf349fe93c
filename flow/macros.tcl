# Macro placement

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set row_origin_y $core_y

# M4 track grid, which the macro pins must sit on
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [expr {[lindex [$m4_grid getGridY] 0] / 1000.0}]
set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / 1000.0}]

# Snap a core x to the site grid.
proc snap_x {x} {
  set sites [expr {round($x / $::site_width)}]
  return [expr {$::core_x + $sites * $::site_width}]
}

# Snap a core x up to the site grid, so that a channel keeps its width.
proc snap_x_up {x} {
  set sites [expr {int(ceil($x / $::site_width - 1e-6))}]
  return [expr {$::core_x + $sites * $::site_width}]
}

# Snap a core y to the nearest row edge whose first pin lands on an M4 track.
proc snap_y {y pin_offset} {
  set row [expr {round($y / $::row_height)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$row + $step}] [expr {$row - $step}]] {
      set die_y [expr {$::row_origin_y + $candidate * $::row_height}]
      set offset [expr {fmod($die_y + $pin_offset - $::m4_origin, $::m4_pitch)}]
      if {$offset < 0.0005 || $::m4_pitch - $offset < 0.0005} {
        return $die_y
      }
    }
  }
  error "macros: no row edge near $y puts pins on M4 tracks"
}

# Place one macro with its lower-left corner at die coordinates.
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Return the first index found in an instance name after a key.
proc name_index {name key} {
  if {[regexp [string map [list KEY $key] {KEY\\?\[(\d+)\\?\]}] $name -> index]} {
    return $index
  }
  error "macros: no $key index in $name"
}

# find the macros by cell and name
set window_macros {}
set line_macros {}
set reference_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    lappend window_macros [list [name_index $name bank] [name_index $name macro] $inst]
  } elseif {$master eq "fakeram7_256x32" && [string match *line_buffer* $name]} {
    lappend line_macros [list [name_index $name macro] $inst]
  } elseif {$master eq "fakeram7_256x32" && [string match *ref_builder* $name]} {
    lappend reference_macros [list [name_index $name macro] $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: $name ($master) belongs to no group"
  }
}
if {[llength $window_macros] != 32 || [llength $line_macros] != 8 || [llength $reference_macros] != 4} {
  error "macros: found [llength $window_macros] window, [llength $line_macros] line buffer and [llength $reference_macros] reference macros, expected 32, 8 and 4"
}

set window_master [[lindex $window_macros 0 2] getMaster]
set bank_width [expr {[$window_master getWidth] / 1000.0}]
set bank_height [expr {[$window_master getHeight] / 1000.0}]
set line_master [[lindex $line_macros 0 1] getMaster]
set line_width [expr {[$line_master getWidth] / 1000.0}]
set line_height [expr {[$line_master getHeight] / 1000.0}]

# The first pin sits 0.060 um above the macro's lower edge.
set pin_offset 0.060
set column_bottom [snap_y $south_band $pin_offset]
set gap [expr {2 * $macro_halo + $bank_channel}]

# Macros of a column stand macro_stack_gap apart, a whole number of M4
# tracks, because the lowest pin of a macro lies 48 nm from its edge, too
# close to the obstruction of the macro below for a wire to reach it.

# state window banks
# Each field holds two pairs of banks. In a pair the west bank is mirrored
# (pins east) and the east bank is not (pins west), so both face their
# channel. The pairs stand back to back.
set field_width [expr {4 * $bank_width + 2 * $gap + 2 * $macro_halo}]
set west_field_start [expr {$west_band_end + $macro_halo}]
set east_field_start [expr {$spine_end + $macro_halo}]
if {$west_band_end + $field_width > $west_field_end + 0.001 || $spine_end + $field_width > $east_field_end + 0.001} {
  error "macros: a bank field needs $field_width um"
}
# The back-to-back columns abut exactly, off the site grid if need be,
# because a sliver between two macros breaks the spacing rules on every
# layer of their obstructions. No rows fit there anyway.
set column_orients {MY R0 MY R0}
foreach field_start [list $west_field_start $east_field_start] {
  set column_x [snap_x $field_start]
  lappend column_x [snap_x_up [expr {[lindex $column_x 0] - $core_x + $bank_width + $gap}]]
  lappend column_x [expr {[lindex $column_x 1] + $bank_width}]
  lappend column_x [snap_x_up [expr {[lindex $column_x 2] - $core_x + $bank_width + $gap}]]
  dict set field_columns $field_start $column_x
}
foreach entry $window_macros {
  lassign $entry bank macro inst
  set field_start [expr {$bank < 4 ? $west_field_start : $east_field_start}]
  set column [expr {$bank % 4}]
  set x [lindex [dict get $field_columns $field_start] $column]
  set y [expr {$column_bottom + $macro * ($bank_height + $macro_stack_gap)}]
  put_macro $inst $x $y [lindex $column_orients $column]
}

# raw line buffer
# Macros 2p and 2p+1 hold one line and are read together, so they face each
# other across the line buffer channel at the same height.
set line_gap [expr {2 * $macro_halo + $line_buffer_channel}]
foreach entry $line_macros {
  lassign $entry macro inst
  set row [expr {$macro / 2}]
  set y [expr {$column_bottom + $row * ($line_height + $macro_stack_gap)}]
  if {$macro % 2 == 0} {
    put_macro $inst [snap_x $line_buffer_x] $y MY
  } else {
    put_macro $inst [snap_x_up [expr {$line_buffer_x + $line_width + $line_gap}]] $y R0
  }
}

# binned reference
# One column behind the line buffer, pins east toward the matcher.
# It abuts the line buffer's east column exactly unless a gap is set.
set line_east_x [snap_x_up [expr {$line_buffer_x + $line_width + $line_gap}]]
if {$reference_gap > 0} {
  set reference_x [snap_x_up [expr {$line_east_x - $core_x + $line_width + $reference_gap}]]
} else {
  set reference_x [expr {$line_east_x + $line_width}]
}
foreach entry $reference_macros {
  lassign $entry macro inst
  put_macro $inst $reference_x [expr {$column_bottom + $macro * ($line_height + $macro_stack_gap)}] MY
}

# report the placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "flow: %-48s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
}

save_stage 2_macros
