# Fill and final checks

source [file join [file dirname [info script]] settings.tcl]

# Read the routes
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/eco.odb
file mkdir $flow_dir/reports

# Fill the rows
# Only plain filler cells are used: a decap cell placed after routing can
# break the spacing to wires already drawn beside it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Check the supplies, the wiring and the antennas
set faults 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $flow_dir/reports/finish_grid_$net_name.txt} message]} {
    puts "finish: $net_name grid: $message"
    incr faults
  }
}
drt::check_drc -output_file $flow_dir/reports/finish_drc.rpt
set drc_file [open $flow_dir/reports/finish_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set antennas [check_antennas -report_file $flow_dir/reports/finish_antenna.txt]
puts "finish: $violations wiring violations, $antennas antenna violations"
incr faults [expr {$violations + $antennas}]

# Save the final layout and netlist
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
puts "finish: wrote $flow_dir/final.odb, final.def and final.v"
if {$faults} {
  puts "finish: $faults faults"
  exit 1
}
