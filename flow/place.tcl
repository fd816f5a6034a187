# Placement and scan

source [file join [file dirname [info script]] settings.tcl]

# Read the grid
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/grid.odb
read_sdc $func_sdc

# Budget the AXI outputs for their late launch while the clocks are ideal
# The AXI manager's output registers sit behind clock gates near the end of
# the built tree. On the layout of commit d494eb1 the AW address registers
# launched 88.5 ps after the register that the port budgets count from
# (34.0 ps of it shared), and placement, timing them on ideal clocks with
# over 50 ps to spare, had left them 150 to 230 um from their pins, which
# the routed layout missed by up to 79 ps after repair. Placement therefore
# gives the AXI outputs 100 ps less of the cycle; the later stages read the
# constraints as written.
set axi_output_place_margin 100
set_output_delay {*}[at_mean_arrival clk_core] -max [expr {500 + $axi_output_place_margin}] \
  [get_ports -filter "direction == output" axi_*]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $flow_dir/reports

# Swap the flops for their scan twins
source [file join [file dirname [info script]] scan_swap.tcl]

# Buffer every data port that meets logic directly
# A port that reaches gates rather than one buffer or the registers of its
# interface gets a buffer of its own, so that the load and drive at the
# edge do not depend on the logic behind it. Clocks, tied outputs and the
# scan ports, which the stitch wires later, are left. The buffers are kept
# from the later repairs, which removed some of them in an earlier layout.
set block [ord::get_db_block]
set port_buffer_count 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL" || [string match clk_* $name] || [string match scan_* $name]} {
    continue
  }
  set buffered 0
  set tied 0
  set others 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match TIE* $master_name]} {
      incr tied
    } elseif {[string match {[SD][DF]F*} $master_name] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {D QN}} {
      continue
    } elseif {[string match BUF* $master_name] && [llength [$net getITerms]] == 1} {
      incr buffered
    } else {
      incr others
    }
  }
  if {$tied || $buffered || !$others} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $name]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffer_count
}
puts "place: $port_buffer_count ports buffered"

# Thin out the cells before the macros' pin edges
# Every signal pin of a macro sits on one vertical edge, and the wires into
# them meet the buses that leave the macro row there on M6. A partial
# blockage beside each pin edge keeps the cell density there at half
# during global placement. It is lifted before legalization, since the
# taps and row ends under it are fixed.
set pin_channel 4.0
set pin_channel_density 50
set blocked_edges 0
set pin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm addr_in\[0\]] getBBox]
  set units [$block getDefUnits]
  set reach [expr {round(($macro_halo + $pin_channel) * $units)}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $reach}]
  }
  set core [$block getCoreArea]
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity $pin_channel_density
  lappend pin_blockages $blockage
  incr blocked_edges
}
puts "place: $blocked_edges macro pin edges thinned to $pin_channel_density%"

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the chains by location and buffer the scan enable
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -timing_driven -density $place_density

foreach blockage $pin_blockages {
  odb::dbBlockage_destroy $blockage
}

# Place the spare clusters, fixed and kept from the repairs
source [file join [file dirname [info script]] spares.tcl]

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Join the supply pins of the cells added since the grid
global_connect

# Report area and timing at SS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $flow_dir/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/place_electrical.txt

# Report the loops that the architecture fixes at one cycle
proc report_loop {name args} {
  global flow_dir
  set file_name $flow_dir/reports/place_$name.txt
  if {[catch {report_checks -path_delay max -digits 1 {*}$args > $file_name} message]} {
    puts "place: $name: $message"
    return
  }
  set text [read [set handle [open $file_name]]]
  close $handle
  if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    puts "place: $name worst slack $slack ps"
  } else {
    puts "place: $name matches no path"
  }
}
report_loop request_grant -from [get_cells u_core?.*] -to [get_cells {u_core?.* u_req_xbar.*}]
report_loop response_grant -from [get_cells g_bank*.u_bank.u_response_queue.*] \
  -to [get_cells {g_bank*.u_bank.u_response_queue.* u_rsp_xbar.*}]
report_loop execute -from [get_cells {g_bank*.u_bank.row_register* g_bank*.u_bank.execute_stage_*}]
report_loop hold -from [get_cells g_bank*.u_bank.row_register*] -to [get_cells g_bank*.u_bank.row_register*]

# Group the endpoints near or past the limit by register
# Bit and generate indices are replaced by *, so that a group names one
# register of every bank or core and the RTL change it needs.
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_} $name {} name
  regsub {/(D|SI|SE|QN|Q|CLK)$} $name {} name
  return $name
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $report_slack] {
  set key "[register_group [get_property $path startpoint]] -> [register_group [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 0.0]
  }
  lassign [dict get $groups $key] worst count total
  dict set groups $key [list [expr {min($worst, $slack)}] [incr count] [expr {$total + $slack}]]
}
set ranked [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 0] [lindex $value 1] [lindex $value 2]}]]
set report [open $flow_dir/reports/place_path_groups.txt w]
puts $report [format "%8s %6s %10s  %s" "worst ps" ends "total ps" "start -> end"]
foreach item $ranked {
  lassign $item key worst count total
  puts $report [format "%8.1f %6d %10.1f  %s" $worst $count $total $key]
}
close $report
puts "place: [dict size $groups] groups of endpoints under $report_slack ps in $flow_dir/reports/place_path_groups.txt"

# Judge congestion at global route
global_route -verbose -congestion_report_file $flow_dir/reports/place_congestion.rpt -allow_congestion

# Save the placement
write_db $flow_dir/place.odb
write_def $flow_dir/place.def
puts "place: wrote $flow_dir/place.odb"
