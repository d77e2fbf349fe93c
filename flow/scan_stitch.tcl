# Scan chain stitching

source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]
set units [scan_units $block]
set shares [chain_shares $units $scan_chains]

# order each domain by position and cut it into chains
# These chains serve timing-driven placement only. The clock tree stage
# orders them again by clock leaf.
set chains {}
dict for {domain list} $units {
  set clusters {}
  foreach unit $list {
    lappend clusters [concat [inst_centre [lindex $unit 0]] [list [list $unit]]]
  }
  set count [dict get $shares $domain]
  foreach chain [cut_chains [order_units [strip_clusters $clusters $count]] $count] {
    lappend chains $chain
    puts "flow: chain in $domain, [llength $chain] flip-flops"
  }
}

# connect the chains
set stitched [connect_chains $block $chains]

# remove tie cells left without loads
# The revision ties keep both values, one of them unloaded, for a later
# metal-only change.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match $revision_ties [$inst getName]]} {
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
set total [llength [concat {*}[concat {*}[dict values $units]]]]
if {$stitched != $total} {
  error "scan: stitched $stitched of $total flip-flops"
}
puts "flow: stitched $stitched flip-flops into [llength $chains] chains"
