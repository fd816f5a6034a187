# Spare cluster lattice

# List the clusters of a block as {name x y}, in um
# A lattice point is kept when the box of spare_half_width on either side
# and one row above and below lies inside the core and clear of every
# macro's halo.
proc spare_clusters {block} {
  global spare_pitch_x spare_pitch_y spare_half_width macro_halo
  set units [$block getDefUnits]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $units}]
  set y0 [expr {double([$core yMin]) / $units}]
  set x1 [expr {double([$core xMax]) / $units}]
  set y1 [expr {double([$core yMax]) / $units}]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]

  # Collect the macro halos
  set halos {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend halos [list [expr {double([$box xMin]) / $units - $macro_halo}] [expr {double([$box yMin]) / $units - $macro_halo}] \
      [expr {double([$box xMax]) / $units + $macro_halo}] [expr {double([$box yMax]) / $units + $macro_halo}]]
  }

  # Walk the lattice
  set clusters {}
  set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch_x - 1e-6))}]
  set rows [expr {int(ceil(($y1 - $y0) / $spare_pitch_y - 1e-6))}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + ($row + 0.5) * $spare_pitch_y}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $spare_pitch_x}]
      set left [expr {$x - $spare_half_width}]
      set right [expr {$x + $spare_half_width}]
      set bottom [expr {$y - $row_height}]
      set top [expr {$y + $row_height}]
      if {$left < $x0 || $right > $x1 || $bottom < $y0 || $top > $y1} {
        continue
      }
      set clear 1
      foreach halo $halos {
        lassign $halo hx0 hy0 hx1 hy1
        if {$right > $hx0 && $left < $hx1 && $top > $hy0 && $bottom < $hy1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend clusters [list [format "c%02d_%02d" $column $row] [format %.3f $x] [format %.3f $y]]
      }
    }
  }
  return $clusters
}

# Name the instances of one cluster, as {kind name} pairs
proc spare_instances {cluster} {
  global spare_kinds
  set counts [dict create]
  set names {}
  foreach kind $spare_kinds {
    dict incr counts $kind
    lappend names [list $kind "spare_${cluster}_${kind}_[dict get $counts $kind]"]
  }
  return $names
}

# Read the committed table as a dict of cluster -> {x y instances}
proc read_spare_table {file_name} {
  set handle [open $file_name]
  set table [dict create]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[string match #* $line] || $line eq "" || [string match cluster\t* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      close $handle
      error "spares: unparsed line $line_number of $file_name"
    }
    lassign $fields cluster x y kinds names
    set kinds [split $kinds ,]
    set names [split $names ,]
    if {[llength $kinds] != [llength $names]} {
      close $handle
      error "spares: line $line_number of $file_name has [llength $kinds] kinds and [llength $names] names"
    }
    dict set table $cluster [list $x $y [lmap kind $kinds name $names {list $kind $name}]]
  }
  close $handle
  return $table
}

# Find the point farthest from its nearest cluster, along x plus y
# Clusters are looked up around each point's lattice place, three pitches
# each way, so a point farther than that from every cluster reads as
# infinite.
proc spare_worst_reach {block clusters points} {
  global spare_pitch_x spare_pitch_y
  set units [$block getDefUnits]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $units}]
  set y0 [expr {double([$core yMin]) / $units}]
  set lattice [dict create]
  foreach cluster $clusters {
    lassign $cluster name x y
    regexp {^c([0-9]+)_([0-9]+)$} $name -> column row
    dict set lattice [scan $column %d],[scan $row %d] [list $x $y]
  }
  set worst 0.0
  set worst_point {}
  foreach point $points {
    lassign $point px py
    set column [expr {int(floor(($px - $x0) / $spare_pitch_x))}]
    set row [expr {int(floor(($py - $y0) / $spare_pitch_y))}]
    set best Inf
    for {set i [expr {$column - 3}]} {$i <= $column + 3} {incr i} {
      for {set j [expr {$row - 3}]} {$j <= $row + 3} {incr j} {
        if {[dict exists $lattice $i,$j]} {
          lassign [dict get $lattice $i,$j] cx cy
          set best [expr {min($best, abs($cx - $px) + abs($cy - $py))}]
        }
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_point $point
    }
  }
  return [list $worst $worst_point]
}
