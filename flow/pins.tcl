# Pin placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]

# Collect the ports whose names start with one of the prefixes.
proc ports_of {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach prefix $args {
      if {[string match $prefix* $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Place every signal pin as the pin file gives it: name, layer, rectangle
# relative to the location, location, status. The file keeps the pins and
# their order of an earlier release, so that the integrator's abstract stays
# valid.
proc place_pins_from_file {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set handle [open $path]
  set placed {}
  set count 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 9} {
      error "pins: unreadable line in $path: $line"
    }
    lassign $line name layer_name xl yl xh yh x y status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $path names $name, which the design does not have"
    }
    if {[dict exists $placed $name]} {
      error "pins: $path names $name twice"
    }
    if {[llength [$bterm getBPins]] != 0} {
      error "pins: $name already has a pin"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pins: $path names layer $layer_name, which the technology lacks"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]
    # the database calls DEF's FIXED status FIRM
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    dict set placed $name 1
    incr count
  }
  close $handle
  puts "pins: $count pins placed from $path"
}

if {$pin_file ne ""} {
  place_pins_from_file [file join [file dirname [info script]] $pin_file]
} else {
  # clocks at the south edge, under the spine
  set spine_middle [expr {$core_x + ($west_field_end + $spine_end) / 2.0}]
  place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $spine_middle 0] -force_to_die_boundary
  place_pin -pin_name apb_pclk -layer $pin_layer_vertical \
    -location [list [expr {$spine_middle + $clock_pin_offset}] 0] -force_to_die_boundary

  # pixel input, west edge along the south band
  set pixel_ports [ports_of pix_in_]
  set_io_pin_constraint -pin_names $pixel_ports \
    -region [format "left:%.2f-%.2f" [expr {$core_y + 2}] [expr {$core_y + $south_band - 2}]]

  # Bayer output, east edge
  set bayer_ports [ports_of bay_out_]
  set_io_pin_constraint -pin_names $bayer_ports \
    -region [format "right:%.2f-%.2f" [expr {$core_y + $south_band}] [expr {$die_height - $core_y - $north_strip}]]

  # state streams, north edge over the fields and the spine
  set state_ports [ports_of st_rd_ st_wr_]
  set_io_pin_constraint -pin_names $state_ports \
    -region [format "top:%.2f-%.2f" [expr {$core_x + $west_band_end}] [expr {$core_x + $east_field_end}]]

  # APB, resets and scan, south edge
  set south_ports [ports_of apb_ core_rst scan_]
  set south_ports [lsearch -all -inline -not -exact $south_ports apb_pclk]
  set_io_pin_constraint -pin_names $south_ports \
    -region [format "bottom:%.2f-%.2f" [expr {$core_x + $west_band_end}] [expr {$core_x + $east_field_end}]]

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    error "pins: [$bterm getName] is not placed"
  }
}

save_stage 3_pins
