# Scan chain procedures

# Follow a clock net back through clock gates and buffers to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the cell that drives a net, or nothing.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the flip-flop that drives a net, through buffers and inverters, or a
# port name.
proc data_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set inst [net_driver $net]
    if {$inst eq ""} {
      return {}
    }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Return the flip-flops whose D a net reaches through a few gates. A second
# stage with a synchronous reset takes its D through the reset's gate.
proc data_readers {net {depth 0}} {
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend readers $inst
      }
    } elseif {$depth < 4 && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      foreach out_term [$inst getITerms] {
        if {[$out_term isOutputSignal] && [$out_term getNet] ne "NULL"} {
          lappend readers {*}[data_readers [$out_term getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $readers
}

# Return the net on a flip-flop's QN, made if the pin is open.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Return an instance's centre.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group the scan flip-flops into units by clock domain. A unit is one
# flip-flop, or the first stage of a synchronizer with its second stage.
# A first stage takes a port without timing or a flip-flop of the other
# domain, or is a synchronizer's sync_meta, whose data may come through its
# reset gate. It is kept right ahead of its second stage, so that its output
# feeds that flip-flop alone and never ends a chain.
proc scan_units {block} {
  set domains [dict create]
  set domain_of [dict create]
  set clock_roots [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_roots $clock_net]} {
      dict set clock_roots $clock_net [clock_root $clock_net]
    }
    set root [dict get $clock_roots $clock_net]
    if {$root eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $root $inst
    dict set domain_of $inst $root
  }

  # find the synchronizer first stages
  set second_of [dict create]
  set is_second [dict create]
  foreach inst [dict keys $domain_of] {
    set source [data_source [[$inst findITerm D] getNet]]
    set foreign 0
    if {[string match *.sync_meta* [$inst getName]]} {
      set foreign 1
    } elseif {[lindex $source 0] eq "port" && [lindex $source 1] in {core_rst_n apb_presetn}} {
      set foreign 1
    } elseif {[lindex $source 0] eq "flop" && [dict get $domain_of [lindex $source 1]] ne [dict get $domain_of $inst]} {
      set foreign 1
    }
    if {!$foreign} {
      continue
    }
    set second ""
    foreach reader [data_readers [output_net $inst]] {
      if {[dict exists $domain_of $reader] && [dict get $domain_of $reader] eq [dict get $domain_of $inst]} {
        set second $reader
        break
      }
    }
    if {$second eq ""} {
      error "scan: synchronizer stage [$inst getName] feeds no second stage"
    }
    dict set second_of $inst $second
    dict set is_second $second 1
  }
  puts "flow: [dict size $second_of] synchronizer first stages kept ahead of their second stage"

  set units [dict create]
  dict for {domain insts} $domains {
    dict set units $domain {}
    foreach inst $insts {
      if {[dict exists $is_second $inst]} {
        continue
      }
      if {[dict exists $second_of $inst]} {
        dict lappend units $domain [list $inst [dict get $second_of $inst]]
      } else {
        dict lappend units $domain [list $inst]
      }
    }
  }
  return $units
}

# Share the chains out between the domains in proportion to their
# flip-flops, at least one each.
proc chain_shares {units chains} {
  set sizes [dict create]
  set total 0
  dict for {domain list} $units {
    set size [llength [concat {*}$list]]
    dict set sizes $domain $size
    incr total $size
  }
  set shares [dict create]
  set given 0
  set largest ""
  dict for {domain size} $sizes {
    set count [expr {max(1, round(double($chains) * $size / $total))}]
    dict set shares $domain $count
    incr given $count
    if {$largest eq "" || $size > [dict get $sizes $largest]} {
      set largest $domain
    }
  }
  dict incr shares $largest [expr {$chains - $given}]
  return $shares
}

# Order a domain's clusters along strips. A cluster is {x y units}. The
# clusters are cut by x into one strip for each chain, of about equal
# flip-flop counts, and the path runs north along the west half of each
# strip and back south along its east half, so that every chain starts and
# ends near the south edge, where its ports are.
proc strip_clusters {clusters count} {
  set total 0
  foreach cluster $clusters {
    incr total [llength [concat {*}[lindex $cluster 2]]]
  }
  set clusters [lsort -integer -index 0 $clusters]
  set per_strip [expr {double($total) / $count}]
  set strips {}
  set strip {}
  set filled 0
  foreach cluster $clusters {
    lappend strip $cluster
    incr filled [llength [concat {*}[lindex $cluster 2]]]
    if {$filled >= [llength $strips] * $per_strip + $per_strip - 0.5 && [llength $strips] < $count - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  set path {}
  foreach strip $strips {
    set half [expr {[llength $strip] / 2}]
    lappend path {*}[lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    lappend path {*}[lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  }
  return $path
}

# Return the units of clusters in the order given. Within a cluster each
# next unit is the nearest one left.
proc order_units {clusters} {
  set ordered {}
  set here {}
  foreach cluster $clusters {
    set left {}
    foreach unit [lindex $cluster 2] {
      lappend left [list $unit [inst_centre [lindex $unit 0]] [inst_centre [lindex $unit end]]]
    }
    if {$here eq ""} {
      set here [lrange $cluster 0 1]
    }
    while {[llength $left] > 0} {
      set best 0
      set best_distance ""
      set index 0
      foreach entry $left {
        lassign [lindex $entry 1] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered [lindex $entry 0]
      set here [lindex $entry 2]
    }
  }
  return $ordered
}

# Cut a domain's ordered units into chains whose lengths differ by at most
# one flip-flop. A synchronizer pair that would straddle a cut swaps places
# with the single flip-flop ahead of it. Each chain then ends on a
# flip-flop that is no first stage and drives no port.
proc cut_chains {units count} {
  set sequence {}
  set pair_start [dict create]
  foreach unit $units {
    if {[llength $unit] == 2} {
      dict set pair_start [llength $sequence] 1
    }
    lappend sequence {*}$unit
  }
  set total [llength $sequence]
  set chains {}
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {($total * ($chain + 1)) / $count - 1}]
    if {[dict exists $pair_start $last]} {
      # swap the pair with the single flip-flop ahead of it
      set single [lindex $sequence [expr {$last - 1}]]
      if {[dict exists $pair_start [expr {$last - 2}]] || $last - 1 < $first} {
        error "scan: no single flip-flop ahead of the pair at [[lindex $sequence $last] getName]"
      }
      set sequence [lreplace $sequence [expr {$last - 1}] [expr {$last + 1}] \
        [lindex $sequence $last] [lindex $sequence [expr {$last + 1}]] $single]
      dict unset pair_start $last
      dict set pair_start [expr {$last - 1}] 1
    }
    set order [lrange $sequence $first $last]

    # The last flip-flop drives scan_out, so it may be no first stage and
    # may not drive a port already.
    set chain_pairs [dict create]
    dict for {start value} $pair_start {
      if {$start >= $first && $start <= $last} {
        dict set chain_pairs [expr {$start - $first}] 1
      }
    }
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      set candidate [lindex $order $index]
      set paired [expr {[dict exists $chain_pairs $index] || ($index < $end && [dict exists $chain_pairs [expr {$index - 1}]])}]
      if {[llength [[output_net $candidate] getBTerms]] == 0 && !$paired} {
        break
      }
    }
    if {$index < 0} {
      error "scan: no flip-flop can end chain $chain"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains $order
    set first [expr {$last + 1}]
  }
  return $chains
}

# Return the net that feeds the first flip-flop of a chain: the scan input's
# net, or the net behind its port buffers.
proc chain_head {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $bterm connect $net
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^(BUF|HB)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

# Return the pin that takes a chain's end: the input of the first buffer on
# the way from the chain to scan_out, or the port itself. A buffer that
# synthesis tied low counts as the end buffer.
proc chain_tail {block index} {
  set reader [$block findBTerm "scan_out\[$index\]"]
  set net [$reader getNet]
  if {$net eq "NULL"} {
    return $reader
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $reader
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return $reader
    }

    # Stop at a net that feeds other pins too. Repair after the first
    # stitch can hang functional loads on the buffers in front of scan_out,
    # and moving such a buffer to a new chain end would change the logic.
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      return $reader
    }
    set reader [$driver findITerm A]
    set net [$reader getNet]
    if {$net eq "NULL"} {
      return $reader
    }
  }
  return $reader
}

# Connect the chains to the scan ports, west to east by first flip-flop.
# Buffers and inverters that fed a scan input before and now drive nothing
# are removed.
proc connect_chains {block chains} {
  set scan_ports {}
  set index 0
  foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set box [$bterm getBBox]
    lappend scan_ports [list [$box xMin] $index]
    incr index
  }
  set scan_ports [lsort -integer -index 0 $scan_ports]
  set placed {}
  foreach chain $chains {
    lappend placed [list [lindex [inst_centre [lindex $chain 0]] 0] $chain]
  }
  set placed [lsort -integer -index 0 $placed]

  # note the chain ends before any pin moves
  set ends [dict create]
  foreach port $scan_ports {
    set index [lindex $port 1]
    dict set ends $index [list [chain_head $block $index] [chain_tail $block $index]]
  }

  set old_drivers [dict create]
  set stitched 0
  foreach entry $placed port $scan_ports {
    set order [lindex $entry 1]
    set index [lindex $port 1]
    lassign [dict get $ends $index] previous tail
    foreach inst $order {
      set scan_in [$inst findITerm SI]
      set old [$scan_in getNet]
      if {$old ne "NULL" && $old ne $previous} {
        set driver [net_driver $old]
        if {$driver ne ""} {
          dict set old_drivers $driver 1
        }
        $scan_in disconnect
      }
      if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect $previous
      }
      set previous [output_net $inst]
    }
    if {[$tail getNet] ne $previous} {
      $tail disconnect
      $tail connect $previous
    }
    incr stitched [llength $order]
  }

  # remove buffers left without loads
  set removed 0
  set candidates [dict keys $old_drivers]
  while {[llength $candidates] > 0} {
    set next {}
    foreach inst $candidates {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      if {$input ne "NULL"} {
        set driver [net_driver $input]
        if {$driver ne ""} {
          lappend next $driver
        }
      }
    }
    set candidates $next
  }
  if {$removed > 0} {
    puts "flow: removed $removed buffers left without loads on the old chains"
  }
  return $stitched
}

