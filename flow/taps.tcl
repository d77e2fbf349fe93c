# Well taps

source [file join [file dirname [info script]] common.tcl]
load_stage 3_pins

# cut the rows around the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# stock taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Short row pieces in the macro channels can be left without a tap, which
# breaks the well rule for every station placed there. Walk each row piece
# and add a tap wherever a stretch is farther than the tap distance from one.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set site_dbu [dbu $site_width]
set reach [dbu $tap_distance]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

set added 0
set rows_checked 0
foreach row [$block getRows] {
  incr rows_checked
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  if {$row_x1 - $row_x0 < $tap_width} {
    continue
  }
  set centres {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach centre [dict get $taps_by_row [$box yMin]] {
      if {$centre >= $row_x0 && $centre <= $row_x1} {
        lappend centres $centre
      }
    }
  }
  set centres [lsort -integer $centres]

  # find the stretches that no tap reaches
  set wanted {}
  set previous [expr {$row_x0 - $reach}]
  foreach centre [concat $centres [list [expr {$row_x1 + $reach}]]] {
    while {$centre - $previous > 2 * $reach} {
      set previous [expr {min($previous + 2 * $reach, $row_x1 - $tap_width / 2)}]
      lappend wanted $previous
    }
    set previous $centre
  }

  # place the missing taps on the row's sites
  foreach centre $wanted {
    set sites [expr {($centre - $tap_width / 2 - $row_x0) / $site_dbu}]
    set x [expr {min($row_x0 + $sites * $site_dbu, $row_x1 - $tap_width)}]
    set name "TAP_CHANNEL_$added"
    set inst [odb::dbInst_create $block $tap_master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
  }
}
puts "flow: checked $rows_checked row pieces, added $added taps"

save_stage 4_taps
