# Netlist copy with one gate changed

# arguments: netlist, copy, start of the register names to look behind
lassign $argv netlist_file copy_file register_prefix

set channel [open $netlist_file r]
set text [read $channel]
close $channel

# find the nets that feed the D pins of the chosen registers
set data_nets [dict create]
foreach {match name pins} [regexp -all -inline {\n *SDFH\S+ +\\?(\S+) +\(([^;]*)\);} $text] {
  if {[string first $register_prefix $name] == 0 && [regexp {\.D\(([^)]+)\)} $pins -> net]} {
    dict set data_nets [string trim $net] $name
  }
}
puts "make_bad: [dict size $data_nets] registers start with $register_prefix"

# take the first AND2 that drives one of them
set found 0
foreach {match cell name pins} [regexp -all -indices -inline {\n *(AND2x2_ASAP7_75t_[A-Z]+) +(\S+) +\(([^;]*)\);} $text] {
  set pin_text [string range $text {*}$pins]
  if {[regexp {\.Y\(([^)]+)\)} $pin_text -> net] && [dict exists $data_nets [string trim $net]]} {
    set found 1
    break
  }
}
if {!$found} {
  puts "make_bad: FAIL: no AND2 drives the D pin of a register that starts with $register_prefix"
  exit 1
}

# turn it into an OR2, which has the same pins
set old_cell [string range $text {*}$cell]
set new_cell [string map {AND2 OR2} $old_cell]
puts "make_bad: [string range $text {*}$name] ($old_cell to $new_cell) drives the D pin of [dict get $data_nets [string trim $net]]"
set text [string replace $text {*}$cell $new_cell]

set channel [open $copy_file w]
puts -nonewline $channel $text
close $channel
puts "make_bad: wrote $copy_file"
