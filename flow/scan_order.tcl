# Scan chain order by clock leaf

source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]
set units [scan_units $block]
set shares [chain_shares $units $scan_chains]

# Return the clock gate or port above a leaf net, through tree buffers.
proc leaf_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Gather the flip-flops under a clock net, and note for every net its own
# flip-flops, the nets that its buffers and clock gates drive, and the count
# and summed position of all flip-flops below it.
proc gather_tree {net} {
  set sinks {}
  set children {}
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set child ""
    if {[string match SDF* $master] && $pin eq "CLK"} {
      lappend sinks $inst
      lassign [inst_centre $inst] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set child [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
      set child [[$inst findITerm Y] getNet]
    }
    if {$child ne "" && $child ne "NULL"} {
      gather_tree $child
      lassign [lrange [dict get $::tree $child] 2 4] child_count child_x child_y
      if {$child_count > 0} {
        lappend children $child
        incr count $child_count
        incr sum_x $child_x
        incr sum_y $child_y
      }
    }
  }
  dict set ::tree $net [list $sinks $children $count $sum_x $sum_y]
}

# Walk the tree depth first and list its leaf nets, the net's own
# flip-flops first, then each branch in turn, taking the branch whose
# flip-flops lie nearest to the last leaf.
proc walk_tree {net} {
  lassign [dict get $::tree $net] sinks children count sum_x sum_y
  if {[llength $sinks] > 0} {
    lappend ::leaf_order $net
    set ::here [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  while {[llength $children] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach child $children {
      lassign [lrange [dict get $::tree $child] 2 4] child_count child_x child_y
      set distance [expr {abs($child_x / $child_count - [lindex $::here 0]) + abs($child_y / $child_count - [lindex $::here 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    walk_tree $child
  }
}

# order each domain's units by clock leaf and cut it into chains
# Neighbours on different leaves have clock paths that part high in the
# tree, and the derates on those paths cost hold buffers. The chains are
# therefore laid along the tree, so that each leaf's flip-flops follow one
# another and the next leaf is mostly a sibling of the last. Each chain
# is one piece of that order, all equal within one flip-flop.
set ::tree [dict create]
set leaf_of [dict create]
set chains {}
dict for {domain list} $units {
  set leaves [dict create]
  foreach unit $list {
    set net [[[lindex $unit end] findITerm CLK] getNet]
    dict lappend leaves $net $unit
    foreach inst $unit {
      dict set leaf_of $inst $net
    }
  }

  set root [[$block findBTerm $domain] getNet]
  gather_tree $root
  set ::leaf_order {}
  set ::here [inst_centre [lindex $list 0 0]]
  walk_tree $root
  set clusters {}
  foreach net $::leaf_order {
    if {[dict exists $leaves $net]} {
      lassign [lrange [dict get $::tree $net] 2 4] count sum_x sum_y
      lappend clusters [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [dict get $leaves $net]]
      dict unset leaves $net
    }
  }
  if {[dict size $leaves] > 0} {
    error "scan: [dict size $leaves] clock leaves of $domain lie outside its tree"
  }
  puts "flow: $domain has [llength $clusters] clock leaves for [llength $list] scan units"

  set count [dict get $shares $domain]
  foreach chain [cut_chains [order_units $clusters] $count] {
    lappend chains $chain
    puts "flow: chain in $domain, [llength $chain] flip-flops"
  }
}

# count the links that change leaf or clock gate
set leaf_steps 0
set gate_steps 0
set gates [dict create]
foreach chain $chains {
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set from [dict get $leaf_of [lindex $chain [expr {$index - 1}]]]
    set to [dict get $leaf_of [lindex $chain $index]]
    if {$from eq $to} {
      continue
    }
    incr leaf_steps
    foreach net [list $from $to] {
      if {![dict exists $gates $net]} {
        dict set gates $net [leaf_gate $net]
      }
    }
    if {[dict get $gates $from] ne [dict get $gates $to]} {
      incr gate_steps
    }
  }
}
puts "flow: $leaf_steps chain links change clock leaf, $gate_steps of them change clock gate"

# reconnect the chains
set stitched [connect_chains $block $chains]
set total [llength [concat {*}[concat {*}[dict values $units]]]]
if {$stitched != $total} {
  error "scan: ordered $stitched of $total flip-flops"
}
puts "flow: ordered $stitched flip-flops into [llength $chains] chains by clock leaf"

# legalize after the removed buffers and estimate the new scan wires
detailed_placement
check_placement
estimate_parasitics -placement
