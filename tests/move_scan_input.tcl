# Netlist with one scan input moved

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh tests/move_scan_input.tcl NETLIST OUTPUT_FILE"
  exit 2
}
lassign $argv netlist_file output_file

set handle [open $netlist_file]
set text [read $handle]
close $handle

# Find two scan inputs inside chains on different nets
set moved {}
set target {}
foreach {match net_range} [regexp -all -indices -inline {\.SI\(\s*([^()]*?)\s*\)} $text] {
  set net [string trim [string range $text {*}$net_range]]
  if {[string match scan_in* $net]} {
    continue
  }
  if {$moved eq ""} {
    set moved $net_range
    set moved_net $net
  } elseif {$net ne $moved_net} {
    set target $net
    break
  }
}
if {$target eq ""} {
  puts stderr "move_scan_input: fewer than two chained scan inputs in $netlist_file"
  exit 1
}

# Connect the first to the net of the second
set text [string replace $text {*}$moved "$target "]
set handle [open $output_file w]
puts -nonewline $handle $text
close $handle
puts "move_scan_input: moved the scan input on $moved_net to $target in $output_file"
