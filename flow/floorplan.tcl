# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $func_sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Take the frozen outline
set width $die_width
set height $die_height
set margin $core_margin
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$width - $margin}]
set core_y1 [expr {$height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, utilization %.1f%%" \
  $width $height [expr {$width / $height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the rows and tracks
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064

# Leave the reserved M7 tracks out of the routing grid
set track_pitch [expr {$reserved_pitch / 3}]
foreach free {1 2} {
  make_tracks M7 -x_offset [expr {$reserved_offset + $free * $track_pitch}] -x_pitch $reserved_pitch \
    -y_offset 0.016 -y_pitch 0.064
}

# Find the macros of each bank
# The bank index is the first number after "bank" in the instance path.
set data_insts {}
set tag_insts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $data_macro && $master ne $tag_macro} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    error "floorplan: no bank index in macro [$inst getName]"
  }
  if {$master eq $data_macro} {
    dict lappend data_insts $bank $inst
  } else {
    dict lappend tag_insts $bank $inst
  }
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {![dict exists $data_insts $bank] || [llength [dict get $data_insts $bank]] != 1 ||
      ![dict exists $tag_insts $bank] || [llength [dict get $tag_insts $bank]] != 1} {
    error "floorplan: bank $bank needs exactly one $data_macro and one $tag_macro"
  }
}

# Grid for macro corners
# A macro's y is a multiple of 2.16 um, which keeps its M4 pins on M4 tracks
# and its edges on row boundaries, and its x is on the site grid.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set data_master [[ord::get_db] findMaster $data_macro]
set tag_master [[ord::get_db] findMaster $tag_macro]
set data_width [expr {double([$data_master getWidth]) / $units}]
set data_height [expr {double([$data_master getHeight]) / $units}]
set tag_width [expr {double([$tag_master getWidth]) / $units}]
set row_y [snap [expr {$core_y0 + ($core_height - $data_height) / 2}] 2.16]

# Raise the tag macros to the data macros' address pins
# Tag read data leaves at the foot of the tag macro and the data macro's
# address pins sit 78 to 84 um above its foot, so the tag macro stands
# tag_offset above the row, just below them.
set tag_y [expr {$row_y + $tag_offset}]

# Place the data macros in facing pairs and the tag macros in their channels
# Banks 2p and 2p+1 share one double slice: the even bank's data macro faces
# east (MY) from the slice's west edge, the odd bank's faces west (R0) from
# its east edge, and both tag macros stand back to back in the middle of the
# channel between, each turned towards its own data macro. Their halos keep
# them apart, because abutting obstructions of two macros count as too near.
set slice [expr {$core_width / $bank_count}]
set macro_places {}
for {set pair 0} {$pair < $bank_count / 2} {incr pair} {
  set west [snap [expr {$core_x0 + 2 * $pair * $slice}] 0.054]
  set east [snap [expr {$core_x0 + 2 * ($pair + 1) * $slice}] 0.054]
  set middle [snap [expr {$core_x0 + (2 * $pair + 1) * $slice}] 0.054]
  set even [expr {2 * $pair}]
  set odd [expr {2 * $pair + 1}]
  lappend macro_places [dict get $data_insts $even] $west $row_y MY
  lappend macro_places [dict get $data_insts $odd] [expr {$east - $data_width}] $row_y R0
  lappend macro_places [dict get $tag_insts $even] [expr {$middle - $macro_halo - $tag_width}] $tag_y R0
  lappend macro_places [dict get $tag_insts $odd] [expr {$middle + $macro_halo}] $tag_y MY
}
foreach {inst x y orient} $macro_places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-45s %s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

# Keep cells away from the macros
# Rows are cut around every macro, and each halo also gets a placement
# blockage so that the placer and later repairs leave it empty.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
set halo [expr {round($macro_halo * $units)}]
foreach {inst x y orient} $macro_places {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, round($core_x0 * $units))}]
  set y0 [expr {max([$box yMin] - $halo, round($core_y0 * $units))}]
  set x1 [expr {min([$box xMax] + $halo, round($core_x1 * $units))}]
  set y1 [expr {min([$box yMax] + $halo, round($core_y1 * $units))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Block the M7 tracks that the top level owns
set layer [$tech findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set reserved_count 0
for {set x [expr {round($reserved_offset * $units)}]} {$x < round($width * $units)} {incr x [expr {round($reserved_pitch * $units)}]} {
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] 0 [expr {$x + $half_width}] [expr {round($height * $units)}]
  incr reserved_count
}
puts "floorplan: $reserved_count reserved $reserved_layer tracks blocked"

# Record the edge of each port group
# Core ports 0 to 3 belong to the north edge and 4 to 7 to the south edge,
# each core in its own quarter. The AXI manager owns the east edge, and the
# register port, clocks, resets and scan the west edge. The east and west
# edges are closed where a data macro covers M4. No pin placer reads these
# regions now, but the database carries them into every later stage, as it
# did in release 1.1.
set quarter [expr {$width / 4}]
for {set core 0} {$core < 8} {incr core} {
  set edge [expr {$core < 4 ? "top" : "bottom"}]
  set x0 [expr {($core % 4) * $quarter + $pin_corner_space}]
  set x1 [expr {(($core % 4) + 1) * $quarter - $pin_corner_space}]
  set_io_pin_constraint -pin_names [get_ports core${core}_*] -region $edge:$x0-$x1
}
set_io_pin_constraint -pin_names [get_ports axi_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {reg_* clk_* rst_* scan_*}] -region left:*
set closed_y0 [expr {$row_y - $macro_halo}]
set closed_y1 [expr {$row_y + $data_height + $macro_halo}]
exclude_io_pin_region -region left:$closed_y0-$closed_y1
exclude_io_pin_region -region right:$closed_y0-$closed_y1

# Place the pins from the frozen table
# The table holds the pins of release 1.1. Placing them by edge rule would
# move them with every new netlist, and the cores abut the north and south
# edges. Each shape is made in odb, because place_pin centres a pin on its
# location and so cannot give the 0.069 um M6 pins their exact boxes.
set table_rows {}
set table_outline {}
set table_file [open $pin_table]
while {[gets $table_file line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    units {
      set table_units [lindex $fields 1]
    }
    die - core {
      dict set table_outline [lindex $fields 0] [lmap value [lrange $fields 1 end] {expr {round($value * $units)}}]
    }
    pin {
      if {[llength $fields] != 9 || [dict exists $table_rows [lindex $fields 1]]} {
        error "floorplan: pin row not understood or repeated in $pin_table: $line"
      }
      dict set table_rows [lindex $fields 1] [lrange $fields 2 end]
    }
  }
}
close $table_file

# Check the table against the outline and the netlist
if {![info exists table_units] || $table_units != $units} {
  error "floorplan: $pin_table gives no units or other units than $units"
}
foreach {key box} [list die [$block getDieArea] core [$block getCoreArea]] {
  if {![dict exists $table_outline $key] ||
      [dict get $table_outline $key] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    error "floorplan: the $key of $pin_table differs from this floorplan's"
  }
}
set unlisted {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && ![dict exists $table_rows [$port getName]]} {
    lappend unlisted [$port getName]
  }
}
set unknown [lmap name [dict keys $table_rows] {
  if {[$block findBTerm $name] eq "NULL"} {set name} else continue
}]
if {[llength $unlisted] || [llength $unknown]} {
  error "floorplan: [llength $unlisted] ports without a row in $pin_table ([lrange $unlisted 0 4]),\
    [llength $unknown] rows naming no port ([lrange $unknown 0 4])"
}

# Make each pin's shape
set edge_count {}
foreach port [$block getBTerms] {
  if {![dict exists $table_rows [$port getName]]} {
    continue
  }
  lassign [dict get $table_rows [$port getName]] direction layer_name edge x0 y0 x1 y1
  set pin_layer [$tech findLayer $layer_name]
  if {$direction ne [$port getIoType] || $pin_layer eq "NULL"} {
    error "floorplan: [$port getName] is [$port getIoType] in the netlist, $direction on $layer_name in $pin_table"
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $pin_layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
  $pin setPlacementStatus PLACED
  dict incr edge_count $edge
}
puts "floorplan: [dict size $table_rows] pins from $pin_table ([join [lmap {edge count} $edge_count {string cat $edge " " $count}] {, }])"

# Save the floorplan
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
puts "floorplan: wrote $flow_dir/floorplan.odb"
