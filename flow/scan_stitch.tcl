# Scan chain stitching

# Chains are cut from the placed flip-flops of each clock domain, in strips
# across the die, so that each chain is short and all chains are about as
# long. Sourced by the placement stage after its first placement.

set block [ord::get_db_block]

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

# Return the flip-flop that drives a net, through buffers and inverters, or a
# port name.
proc data_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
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

# group the scan flip-flops by clock domain
set domains [dict create]
set domain_of [dict create]
set clock_roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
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
# A first stage takes a port without timing or a flip-flop of the other
# domain. It is kept right ahead of its second stage, so that its output
# feeds that flip-flop alone and never ends a chain.
set second_of [dict create]
set is_second [dict create]
foreach inst [dict keys $domain_of] {
  set source [data_source [[$inst findITerm D] getNet]]
  set foreign 0
  if {[lindex $source 0] eq "port" && [lindex $source 1] in {core_rst_n apb_presetn}} {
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

# share the chains out between the domains
set total [dict size $domain_of]
set shares [dict create]
set given 0
foreach domain [dict keys $domains] {
  set count [expr {max(1, round(double($scan_chains) * [llength [dict get $domains $domain]] / $total))}]
  dict set shares $domain $count
  incr given $count
}
set largest [lindex [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]] 0]
dict incr shares $largest [expr {$scan_chains - $given}]

# Return a unit's place: its first flip-flop's centre.
proc unit_place {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cut each domain into strips and order each strip
set chains {}
dict for {domain insts} $domains {
  set units {}
  foreach inst $insts {
    if {[dict exists $is_second $inst]} {
      continue
    }
    if {[dict exists $second_of $inst]} {
      set unit [list $inst [dict get $second_of $inst]]
    } else {
      set unit [list $inst]
    }
    lappend units [concat [unit_place $unit] [list $unit]]
  }
  set units [lsort -integer -index 0 $units]
  set count [dict get $shares $domain]
  set per_chain [expr {double([llength $units]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    set strip [lrange $units $first $last]

    # Go north along the west half and back south along the east half, so
    # that a chain starts and ends near the south edge, where its ports are.
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order {*}[lindex $entry 2]
    }

    # The last flip-flop drives scan_out, so it may not drive a port already.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $order $index]
      if {[llength [[output_net $candidate] getBTerms]] == 0 && ![dict exists $second_of $candidate]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: no flip-flop can end a chain in $domain"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains [list [lindex [unit_place [list [lindex $order 0]]] 0] $domain $order]
  }
}

# match the chains to the scan ports from west to east
set scan_ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set box [$bterm getBBox]
  lappend scan_ports [list [$box xMin] $index]
}
set scan_ports [lsort -integer -index 0 $scan_ports]
set chains [lsort -integer -index 0 $chains]

# connect the chains
set stitched 0
foreach chain $chains port $scan_ports {
  lassign $chain place domain order
  set index [lindex $port 1]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # scan input into the first flip-flop
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  set previous $net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The scan output buffer that synthesis tied low now takes the chain end.
  set out_net [$scan_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    $scan_out disconnect
    $scan_out connect $previous
  }
  puts "flow: chain $index in $domain, [llength $order] flip-flops"
  incr stitched [llength $order]
}

# remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
if {$stitched != $total} {
  error "scan: stitched $stitched of $total flip-flops"
}
puts "flow: stitched $stitched flip-flops into [llength $chains] chains"
