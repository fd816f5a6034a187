# Taps and power grid

source [file join [file dirname [info script]] settings.tcl]

# Read the floorplan
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

# Place the well taps
# Row pieces shorter than row_min_width were dropped at the floorplan, so
# every piece left beside a macro gets a tap at each end.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the macro row
set row_y0 [$die yMax]
set row_y1 [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $data_macro} {
    set box [$inst getBBox]
    set row_y0 [expr {min($row_y0, [$box yMin])}]
    set row_y1 [expr {max($row_y1, [$box yMax])}]
  }
}
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set row_y0 [microns $row_y0]
set row_y1 [microns $row_y1]

# Place the feed grid
# Each rail is fed at every node of a feed_pitch grid whose outer nodes lie
# between feed_inset_min and feed_inset_max inside the die, on the rail's
# M7 strap nearest to the node.
proc feed_nodes {length} {
  global feed_pitch feed_inset_min feed_inset_max
  set steps [expr {int(floor(($length - 2 * $feed_inset_min) / $feed_pitch))}]
  set inset [expr {($length - $steps * $feed_pitch) / 2.0}]
  if {$steps < 0 || $inset > $feed_inset_max} {
    error "grid: no feed grid fits a side of $length um"
  }
  set nodes {}
  for {set step 0} {$step <= $steps} {incr step} {
    lappend nodes [expr {$inset + $step * $feed_pitch}]
  }
  return $nodes
}
set x_nodes [feed_nodes [microns [$die dx]]]
set y_nodes [feed_nodes [microns [$die dy]]]
# Rails and the lower mesh
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap m5_width m5_spacing m5_pitch
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_pitch / 2}]

# M6 straps by band
# Each band repeats at a pitch that divides feed_pitch, with a VSS and VDD
# pair straddling every feed row, so that the current of a feed point runs
# along its single-track M7 strap for a few tens of nanometres only before
# V6 takes it down to M6. The crossing buses have only M6 over the macro
# row, so the straps there are twice as far apart as in the strips.
proc m6_band {strap band_y0 band_y1} {
  global core_y0 y_nodes
  lassign $strap width spacing pitch
  set half_pair [expr {$width + $spacing / 2}]
  set phase [lindex $y_nodes 0]
  set first [expr {$phase + ceil(($band_y0 + $half_pair - $phase) / $pitch) * $pitch}]
  set count [expr {int(floor(($band_y1 - $half_pair - $first) / $pitch)) + 1}]
  set offset [expr {$first - ($width + $spacing) / 2 - $core_y0}]
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count -snap_to_grid
}
m6_band $m6_strap $core_y0 $row_y0
m6_band $m6_strap_macro_row $row_y0 $row_y1
m6_band $m6_strap $row_y1 $core_y1

# M7 straps on single free tracks
# Every third M7 track belongs to the top level, so a strap pair takes the
# two free tracks between reserved ones, one track wide each: a wider M7
# wire needs 0.072 um spacing, and V6 must be as wide as its M7.
set layer [$tech findLayer M7]
set track_width [microns [$layer getWidth]]
set track_pitch [expr {$reserved_pitch / 3}]
set core_x0 [microns [$core xMin]]
set first [expr {int(ceil(($core_x0 + $m7_strap_pitch / 2 - $reserved_offset) / $reserved_pitch))}]
set first_x [expr {$reserved_offset + $first * $reserved_pitch + $track_pitch}]
add_pdn_stripe -grid core -layer M7 -width $track_width -spacing [expr {$track_pitch - $track_width}] \
  -pitch $m7_strap_pitch -offset [expr {$first_x - $core_x0}]

# Vias between the layers
# V6 cuts stand 0.078 um apart so that neighbouring cuts keep 0.045 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Macro grid
# M5 straps cross the macros' M4 supply stripes and rise to the core M6.
# Its halo is half the row keep-out, so that the core straps still reach
# the rails of the rows next to the macro.
lassign $macro_m5_strap macro_width macro_spacing macro_pitch
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -macro -cells [list $data_macro $tag_macro] -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_width -spacing $macro_spacing -pitch $macro_pitch \
  -offset [expr {$macro_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Build the grid with the reserved tracks open
# pdngen keeps 0.072 um from an M7 obstruction, which would drop every strap
# beside a reserved track, so the blockages are lifted while it runs.
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend reserved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
pdngen
set layer [$tech findLayer $reserved_layer]
foreach box $reserved_boxes {
  odb::dbObstruction_create $block $layer {*}$box
}
puts "grid: [llength $reserved_boxes] reserved $reserved_layer tracks blocked again"

# Collect the M7 straps of each rail
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      dict lappend straps $net_name [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  puts "grid: $net_name has [llength [dict get $straps $net_name]] M7 straps"
}

# Check that no M7 strap is on a reserved track
foreach net_name {VDD VSS} {
  foreach strap [dict get $straps $net_name] {
    set track [expr {([lindex $strap 0] - $reserved_offset) / $track_pitch}]
    if {abs($track - round($track)) > 1e-6 || round($track) % 3 == 0} {
      error "grid: $net_name M7 strap at x = [lindex $strap 0] is off the free tracks"
    }
  }
}

# Write the feed points
set feed_file [open $flow_dir/power_sources.toml w]
puts $feed_file "\[power.sources\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach y $y_nodes {
    foreach x $x_nodes {
      set best {}
      foreach strap [dict get $straps $net_name] {
        lassign $strap strap_x strap_y0 strap_y1
        if {$y < $strap_y0 || $y > $strap_y1} {
          continue
        }
        if {$best eq {} || abs($strap_x - $x) < abs($best - $x)} {
          set best $strap_x
        }
      }
      if {$best eq {}} {
        error "grid: no $net_name M7 strap under the feed node at $x $y"
      }
      lappend points [format {["M7", %.3f, %.3f]} $best $y]
    }
  }
  puts $feed_file "$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $feed_file
puts [format "grid: feed points at x = %s and y = %s um, %d a rail, in %s" \
  [join [lmap x $x_nodes {format %.1f $x}] " "] [join [lmap y $y_nodes {format %.1f $y}] " "] \
  [expr {[llength $x_nodes] * [llength $y_nodes]}] $flow_dir/power_sources.toml]

# Save the grid
write_db $flow_dir/grid.odb
write_def $flow_dir/grid.def
puts "grid: wrote $flow_dir/grid.odb"
