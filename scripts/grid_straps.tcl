# Extra supply straps on a grid database

source flow/settings.tcl

# Read the settings
foreach name {GRID_STRAPS_DB GRID_STRAPS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "grid_straps: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(GRID_STRAPS_DB)]} {
  puts "grid_straps: FAIL no file $::env(GRID_STRAPS_DB)"
  exit 1
}
set box_lists [dict create]
foreach layer_name {M6 M7} {
  set boxes {}
  if {[info exists ::env(GRID_STRAPS_$layer_name)]} {
    set boxes [string trim $::env(GRID_STRAPS_$layer_name)]
  }
  if {[llength $boxes] % 4 != 0} {
    puts "grid_straps: FAIL GRID_STRAPS_$layer_name holds [llength $boxes] numbers, not four for each box"
    exit 1
  }
  foreach {x0 y0 x1 y1} $boxes {
    foreach value [list $x0 $y0 $x1 $y1] {
      if {![string is double -strict $value]} {
        puts "grid_straps: FAIL GRID_STRAPS_$layer_name holds $value, not a number"
        exit 1
      }
    }
    if {$x0 >= $x1 || $y0 >= $y1} {
      puts "grid_straps: FAIL GRID_STRAPS_$layer_name box $x0 $y0 $x1 $y1 is empty"
      exit 1
    }
  }
  dict set box_lists $layer_name $boxes
}
if {![llength [dict get $box_lists M6]] && ![llength [dict get $box_lists M7]]} {
  puts "grid_straps: FAIL neither GRID_STRAPS_M6 nor GRID_STRAPS_M7 names a box"
  exit 1
}

# Read the grid
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(GRID_STRAPS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
proc dbu {value} {
  global units
  return [expr {int(round($value * $units))}]
}

# Collect the standing straps and the vias of each rail, and add the M6
# pairs with the flow's own procedure
source flow/tag_straps.tcl
lassign [supply_shapes $block] straps vias
if {[catch {add_tag_straps $block [dict get $box_lists M6] [lindex $m6_strap_macro_row 1]} result]} {
  puts "grid_straps: FAIL $result"
  exit 1
}
lassign $result new_m6 m6_counts
set added [dict create M6 [dict get $m6_counts M6] M7 0 V5 [dict get $m6_counts V5] V6 [dict get $m6_counts V6]]
set m6_layer [$tech findLayer M6]
proc crossing_via {net_name bottom lower upper} {
  if {[catch {strap_crossing_via $::vias $net_name $bottom $lower $upper} via]} {
    puts "grid_straps: FAIL $via"
    exit 1
  }
  return $via
}

# Add M7 straps on the free period beside each strap inside each box
# The grid leaves every second period of two free tracks to signals, so a new
# strap takes the same track of the next period, which is never reserved.
set m7_layer [$tech findLayer M7]
set reserved [dbu $reserved_pitch]
set m7_shift [dbu [expr {$m7_strap_pitch / 2}]]
foreach {x0 y0 x1 y1} [dict get $box_lists M7] {
  set box_x0 [dbu $x0]
  set box_y0 [dbu $y0]
  set box_x1 [dbu $x1]
  set box_y1 [dbu $y1]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    foreach strap [dict get $straps $net_name,M7] {
      lassign $strap sx0 sy0 sx1 sy1
      set nx0 [expr {$sx0 + $m7_shift}]
      set nx1 [expr {$sx1 + $m7_shift}]
      set x [expr {($nx0 + $nx1) / 2}]
      if {$x < $box_x0 || $x > $box_x1} {
        continue
      }
      set track [expr {($x - [dbu $reserved_offset]) / double([dbu [expr {$reserved_pitch / 3}]])}]
      if {abs($track - round($track)) > 1e-6 || int(round($track)) % 3 == 0} {
        puts "grid_straps: FAIL new $net_name M7 strap at x = [expr {$x / double($units)}] um is off the free tracks"
        exit 1
      }
      set ny0 [expr {max($sy0, $box_y0)}]
      set ny1 [expr {min($sy1, $box_y1)}]
      set new [list $nx0 $ny0 $nx1 $ny1]
      odb::dbSBox_create $swire $m7_layer $nx0 $ny0 $nx1 $ny1 STRIPE
      dict incr added M7
      foreach strap [concat [dict get $straps $net_name,M6] [dict get $new_m6 $net_name]] {
        lassign $strap mx0 my0 mx1 my1
        set y [expr {($my0 + $my1) / 2}]
        if {$my1 - $my0 > $mx1 - $mx0 || $y <= $ny0 || $y >= $ny1 || $mx0 > $nx0 || $mx1 < $nx1} {
          continue
        }
        odb::dbSBox_create $swire [crossing_via $net_name M6 $strap $new] $x $y STRIPE
        dict incr added V6
      }
    }
  }
}
puts [format "grid_straps: added %d M6 straps, %d M7 straps, %d V5 and %d V6 vias" \
  [dict get $added M6] [dict get $added M7] [dict get $added V5] [dict get $added V6]]
if {![dict get $added M6] && ![dict get $added M7]} {
  puts "grid_straps: FAIL no strap lies in the boxes"
  exit 1
}

# Save the candidate grid
set out_dir $::env(GRID_STRAPS_OUT)
file mkdir $out_dir
write_db $out_dir/grid.odb
write_def $out_dir/grid.def
puts "grid_straps: wrote $out_dir/grid.odb"
