# Hand-off corners and files

source [file join [file dirname [info script]] .. settings.tcl]

# libraries by corner
# The slow and fast lists are the flow's own. The typical list is built
# the same way, and the SRAMs' one typical view serves all three.
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend typical_libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}
lappend typical_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib

set corner_libs [dict create ss $slow_libs tt $typical_libs ff $fast_libs]

# Return the libraries of a corner named ss, tt or ff.
proc corner_libs {corner} {
  if {![dict exists $::corner_libs $corner]} {
    error "handoff: unknown corner '$corner', expected one of [dict keys $::corner_libs]"
  }
  return [dict get $::corner_libs $corner]
}

# Read a file of Tcl commands as lines, each continued line joined to its
# first.
proc read_commands {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [split [string map [list "\\\n" " "] $text] "\n"]
}

# Write lines to a file.
proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}
