# Netlist without an output port

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh tests/remove_output.tcl NETLIST PORT OUTPUT_FILE"
  exit 2
}
lassign $argv netlist_file port output_file

set handle [open $netlist_file]
set text [read $handle]
close $handle

# Take the port out of the module header
if {![regexp -indices {\mmodule\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
  puts stderr "remove_output: no module header in $netlist_file"
  exit 1
}
lassign $list_range first last
set ports [lmap name [split [string range $text $first $last] ","] {string trim $name}]
set kept [lsearch -all -inline -exact -not $ports $port]
if {[llength $kept] != [llength $ports] - 1} {
  puts stderr "remove_output: no port $port in the header of $netlist_file"
  exit 1
}
set text [string replace $text $first $last [join $kept ",\n    "]]

# Declare the port as a wire
# The cells that drove the port keep a net to drive, so the netlist stays legal.
set pattern "\\moutput\\s+((\\\[\[0-9\]+:\[0-9\]+\\\]\\s*)?)$port\\s*;"
if {![regsub $pattern $text "wire \\1$port;" text]} {
  puts stderr "remove_output: no output declaration of $port in $netlist_file"
  exit 1
}

set handle [open $output_file w]
puts -nonewline $handle $text
close $handle
puts "remove_output: wrote $output_file without the output $port"
