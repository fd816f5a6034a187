# Routing

source [file join [file dirname [info script]] settings.tcl]

# Read the clock tree at both corners
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $slow_libs {
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# Report the worst slack of one side at one corner
proc corner_slack {side corner} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return "none"
  }
  return [format %.1f $worst]
}

# Count the reserved M7 tracks
# The floorplan blocks each track that the top level owns, and the
# routers treat the blockages as obstructions, so no wire or via of this
# block lands on them.
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    incr reserved
  }
}
if {!$reserved} {
  error "route: no $reserved_layer blockage found, so the reserved tracks are open"
}
puts "route: $reserved reserved $reserved_layer tracks blocked"

# Route globally
# The router fails when a gcell edge is left without a free track, and
# the stage then stops. Demand above the adjusted capacity alone goes to
# the congestion report and is judged by the detailed route.
set_global_routing_layer_adjustment M2-M7 0.25
set congestion_file $flow_dir/reports/route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_file -congestion_iterations 100 -verbose} message]} {
  puts "route: global routing failed: $message"
  write_db $flow_dir/route_failed.odb
  exit 1
}
estimate_parasitics -global_routing

# Place the port budgets at the clock arrivals of the global routes
# The constraints measure the registers' mean clock arrival when they are
# read, so they are read again once the wires have parasitics.
read_sdc $func_sdc
puts "route: after global routing, setup [corner_slack max slow] ps at SS, hold [corner_slack min fast] ps at FF"

# Repair on the global routes
# Wires are longer than the placement foretold, so setup and hold are
# repaired again and the touched nets routed anew.
set hold_margin 5.0
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing
puts "route: after repair, setup [corner_slack max slow] ps at SS, hold [corner_slack min fast] ps at FF"

# Check antennas on the global routes
set antennas [check_antennas -report_file $flow_dir/reports/route_antenna_global.txt]
puts "route: $antennas antenna violations on the global routes"

# Route in detail
# The time limit ends a route that does not converge, which then leaves
# violations behind and fails the stage below.
set route_seconds 5400
if {[info exists ::env(ROUTE_SECONDS)]} {
  set route_seconds $::env(ROUTE_SECONDS)
}
proc route_violations {} {
  set count 0
  if {[file exists $::flow_dir/reports/route_drc.rpt]} {
    set drc_file [open $::flow_dir/reports/route_drc.rpt]
    set count [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
  }
  return $count
}
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -droute_time_limit $route_seconds -verbose 1

# Route again from the standing wires while violations are left
# The router stops once its count no longer falls, and a further call that
# starts from these wires can still close the route.
set violations [route_violations]
for {set round 1} {$violations && $round <= 3} {incr round} {
  puts "route: $violations violations left, detailed routing again (round $round)"
  detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -droute_time_limit $route_seconds -verbose 1
  set violations [route_violations]
}
set antennas [check_antennas -report_file $flow_dir/reports/route_antenna.txt]
puts "route: $violations routing violations and $antennas antenna violations left"
report_wire_length -summary

# Save the routes
# The database is written before extraction, which drops the router's
# patches. A route with violations is kept apart for inspection.
if {$violations || $antennas} {
  write_db $flow_dir/route_failed.odb
  puts "route: wrote $flow_dir/route_failed.odb"
  exit 1
}
write_db $flow_dir/route.odb
puts "route: wrote $flow_dir/route.odb"

# Time the extracted routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "route: extracted, setup [corner_slack max slow] ps at SS, hold [corner_slack min fast] ps at FF and [corner_slack min slow] ps at SS"
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $flow_dir/reports/route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $flow_dir/reports/route_hold.txt

# Measure the routed tree
set clock_report_file $flow_dir/reports/clock_route.txt
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
