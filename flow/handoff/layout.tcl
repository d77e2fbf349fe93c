# Abstract and netlists of the final layout

source [file join [file dirname [info script]] common.tcl]
load_final ""
set block [ord::get_db_block]

# abstract
# Every routing layer in use is blocked over the whole outline. M8 and M9
# carry only the supply straps, which are pins, so their obstructions are
# dropped and the ISP's grid can pass over the block.
set raw $work_dir/abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set lines {}
set in_obstruction 0
set skip 0
foreach line [read_commands $raw] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skip 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer in {M8 M9}}]
  }
  if {!$skip} {
    lappend lines $line
  }
}
set lef $handoff_dir/ceiba_tnr.lef
write_lines $lef $lines
puts "handoff: wrote $lef"

# physical cells by master type
# Taps, fillers, end caps and decaps have no logic, so the logical netlist
# leaves them out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} \
      || [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    lappend physical $name
  }
}
puts "handoff: physical cells [lsort $physical]"

# netlists
set full $handoff_dir/ceiba_tnr_physical.v
write_verilog -include_pwr_gnd $full
set logical $handoff_dir/ceiba_tnr.v
write_verilog -remove_cells $physical $logical
puts "handoff: wrote $full and $logical"
