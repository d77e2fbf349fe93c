# Scan flip-flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage 5_power

# ASAP7's scan flip-flop SDFH has only QN, like DFFHQN, so each DFFHQN is
# replaced by its twin of the same size and threshold, keeping its name and
# connections. Chains then invert from one flip-flop to the next.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[regexp {^(DFF[HL]QNx[123])_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} {
    lappend flops [list $inst $base $vt]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "scan: $master_name ([$inst getName]) has no scan twin"
  }
}

set swapped 0
foreach entry $flops {
  lassign $entry inst base vt
  set scan_base [dict get $scan_flop_map $base]
  set scan_master [$db findMaster ${scan_base}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no ${scan_base}_ASAP7_75t_$vt"
  }

  # note the connections, then replace the cell under the same name
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "flow: swapped $swapped flip-flops for scan flip-flops"

# clock gate test enables
# Synthesis ties SE low on the gates that it infers, which would stop the
# chains behind them in shift. Every ICG's SE goes on scan_en, but for the
# spare gate's, which stays tied.
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr gates
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] ne $scan_en_net} {
    $test_pin disconnect
    $test_pin connect $scan_en_net
    incr moved
  }
}
puts "flow: $gates clock gates, $moved test enables moved to scan_en"

# Return what drives a net through buffers: a port name, a cell or a constant.
proc net_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return "constant"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return "constant"
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return "cell [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "constant"
}

# check every gate
set tied 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set net [[$inst findITerm SE] getNet]
    set source [expr {$net eq "NULL" ? "constant" : [net_source $net]}]
    if {$source ne "port scan_en"} {
      puts "flow: [$inst getName] has SE on $source"
      incr tied
    }
  }
}
if {$tied > 0} {
  error "scan: $tied clock gates have SE off scan_en"
}
global_connect

save_stage 6_scan
