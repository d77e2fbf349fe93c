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
  if {[regexp {^(DFF[HL]QNx[123])_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} {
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
global_connect
puts "flow: swapped $swapped flip-flops for scan flip-flops"

save_stage 6_scan
