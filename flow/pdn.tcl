# Power grid and feed points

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

# Lay out the nominal feed rows and columns
# Each rail takes its own row next to every nominal row, on the centre of
# its own M6 strap, once the straps are drawn.
set x_nodes {}
for {set column 0} {$column < $feed_count_x} {incr column} {
  lappend x_nodes [expr {$feed_x0 + $column * $feed_pitch}]
}
set y_nodes {}
for {set row 0} {$row < $feed_count_y} {incr row} {
  lappend y_nodes [expr {$feed_y0 + $row * $feed_pitch}]
}
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
if {[lindex $x_nodes 0] > 20.0 || $die_x1 - [lindex $x_nodes end] > 20.0 ||
    [lindex $y_nodes 0] > 20.0 || $die_y1 - [lindex $y_nodes end] > 20.0 || [lindex $x_nodes end] > $die_x1 ||
    [lindex $y_nodes end] > $die_y1} {
  error "grid: the feed grid leaves an edge more than 20 um from a feed point or lies outside the die"
}
if {[lindex $y_nodes 0] >= $row_y0 || [lindex $y_nodes end] <= $row_y1} {
  error "grid: a logic strip has no feed row"
}

# Rails and the lower mesh
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap m5_width m5_spacing m5_pitch
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_pitch / 2}]

# M6 straps by band
# Each band repeats at a pitch that divides feed_pitch. A VDD strap lies on
# every nominal feed row and the VSS strap of its pair m6_separation below,
# so that each rail's feed row is the centre of its own strap and V6 takes
# a feed point's current straight down into M6 of its rail. The crossing
# buses have only M6 over the data macros, which keeps the straps there
# sparser than in the strips.
proc m6_band {strap band_y0 band_y1} {
  global core_y0 y_nodes m6_separation
  lassign $strap width pitch
  set spacing [expr {$m6_separation - $width}]
  set phase [lindex $y_nodes 0]
  set low [expr {$band_y0 + $m6_separation + $width / 2}]
  set first [expr {$phase + ceil(($low - $phase) / $pitch) * $pitch}]
  set count [expr {int(floor(($band_y1 - $width / 2 - $first) / $pitch)) + 1}]
  set offset [expr {$first - $m6_separation - $width / 2 - $core_y0}]
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count -snap_to_grid
}
m6_band $m6_strap $core_y0 $row_y0
m6_band $m6_strap_macro_row $row_y0 $row_y1
m6_band $m6_strap $row_y1 $core_y1

# Widen each rail's M6 strap along its feed rows
# A feed point's whole current enters through the V6 cuts where its M7
# strap crosses one M6 strap, so a taller strap there gives it more cuts
# and reaches more M7 straps of the rail within a few microns.
if {$feed_strap_width > 0} {
  foreach net_name {VSS VDD} shift [list $m6_separation 0.0] {
    add_pdn_stripe -grid core -layer M6 -nets $net_name -width $feed_strap_width -pitch $feed_pitch \
      -offset [expr {[lindex $y_nodes 0] - $shift - $feed_strap_width / 2 - $core_y0}] \
      -number_of_straps [llength $y_nodes] -snap_to_grid
  }
}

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

# Collect the M6 straps of each rail
set m6_rows [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDX] < [$box getDY]} {
        continue
      }
      dict lappend m6_rows $net_name [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set m6_rows $net_name [lsort -real -unique [dict get $m6_rows $net_name]]
}

# Write the feed points
# Each point lies where the rail's M7 strap nearest to the column crosses
# the rail's M6 strap nearest to the row.
set feed_file [open $flow_dir/power_sources.toml w]
puts $feed_file "\[power.sources\]"
foreach net_name {VDD VSS} {
  set points {}
  set rows {}
  foreach y_node $y_nodes {
    if {$net_name eq "VSS"} {
      set y_node [expr {$y_node - $m6_separation}]
    }
    set y {}
    foreach strap_y [dict get $m6_rows $net_name] {
      if {$y eq {} || abs($strap_y - $y_node) < abs($y - $y_node)} {
        set y $strap_y
      }
    }
    if {$y eq {} || abs($y - $y_node) > 0.3} {
      error "grid: no $net_name M6 strap within 0.3 um of the feed row at $y_node (nearest at $y)"
    }
    lappend rows $y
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
  puts [format "grid: %s fed at x = %s and y = %s um, %d points" $net_name \
    [join [lmap x $x_nodes {format %.1f $x}] " "] [join [lmap y $rows {format %.3f $y}] " "] [llength $points]]
}
close $feed_file
puts "grid: feed points in $flow_dir/power_sources.toml"

# Add the M6 pairs in the tag channels
source [file join [file dirname [info script]] tag_straps.tcl]
lassign [add_tag_straps $block $tag_strap_boxes [lindex $m6_strap_macro_row 1]] tag_straps tag_counts
puts [format "grid: %d M6 straps added in the tag channels, with %d V5 and %d V6 cuts" \
  [dict get $tag_counts M6] [dict get $tag_counts V5] [dict get $tag_counts V6]]
