# Netlist copy without some output ports

# arguments: netlist, copy, port names
lassign $argv netlist_file copy_file
set port_names [lrange $argv 2 end]

set channel [open $netlist_file r]
set text [read $channel]
close $channel

# split off the first module header
set header_end [string first ");" $text]
if {[string first "module" $text] < 0 || $header_end < 0} {
  puts "remove_ports: FAIL: no module header in $netlist_file"
  exit 1
}
set header [string range $text 0 [expr {$header_end + 1}]]
set body [string range $text [expr {$header_end + 2}] end]

foreach port $port_names {
  # drop the name from the port list with one of its commas
  set count [regsub -- "\[ \t\n\]*,\[ \t\n\]*$port\\M" $header "" header]
  if {$count == 0} {
    set count [regsub -- "\\m$port\[ \t\n\]*,\[ \t\n\]*" $header "" header]
  }
  if {$count != 1} {
    puts "remove_ports: FAIL: $port is not in the port list of $netlist_file"
    exit 1
  }

  # keep its drivers on a wire that nothing reads
  set count [regsub -line -- "^(\[ \t\]*)output(\[ \t\]+(\\\[\[^\]\]*\\\]\[ \t\]*)?)$port\[ \t\]*;" $body "\\1wire\\2$port;" body]
  if {$count != 1} {
    puts "remove_ports: FAIL: no single output declaration of $port in $netlist_file"
    exit 1
  }
  puts "remove_ports: $port is now a wire"
}

set channel [open $copy_file w]
puts -nonewline $channel "$header$body"
close $channel
puts "remove_ports: wrote $copy_file"
