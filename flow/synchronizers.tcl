# Synchronizer flops

# Find the synchronizer instances in the source
# Their flops stay plain and out of the chains, so that no chain passes
# through or ends on a synchronizer stage.
set design_file [open $design_json]
set design_text [read $design_file]
close $design_file
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list]} {
  error "synchronizers: no file list in $design_json"
}
set sync_names {}
foreach {quoted source} [regexp -all -inline {"([^"]+)"} $file_list] {
  set source_file [open $source]
  set text [read $source_file]
  close $source_file
  foreach {match name} [regexp -all -inline {\m(?:sync_cell|reset_sync)\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_names $name
  }
}
if {![llength $sync_names]} {
  error "synchronizers: no reset_sync or sync_cell instance found in the source"
}
puts "synchronizers: instances [lsort -unique $sync_names]"

proc is_synchronizer {inst_name} {
  global sync_names
  foreach part [split $inst_name "./"] {
    regsub {(\\?\[[0-9]+\\?\])+$} $part {} part
    if {$part in $sync_names} {
      return 1
    }
  }
  return 0
}
