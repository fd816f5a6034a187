# Extra M6 straps in the tag channels
#
# Sourced by pdn.tcl once pdngen has built the grid and the feed points are
# written, and by scripts/grid_straps.tcl for grid studies. Each new strap
# pair lies halfway between two standing pairs of the macro row, so the M6
# pitch there halves from 5.0 to 2.5 um, and it is cut to its box. It gets
# the V5 and V6 cuts that pdngen gave the same crossings of the standing
# straps. No feed point and no M7 strap moves.

# Straps and vias of each rail: straps by net and layer as {x0 y0 x1 y1}
# in database units, vias by net, bottom layer and size
proc supply_shapes {block} {
  set straps [dict create]
  set vias [dict create]
  foreach net_name {VDD VSS} {
    foreach layer_name {M5 M6 M7} {
      dict set straps $net_name,$layer_name {}
    }
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set bottom [[$via getBottomLayer] getName]
          set size [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
          if {![dict exists $vias $net_name $bottom $size]} {
            dict set vias $net_name $bottom $size $via
          }
          continue
        }
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name in {M5 M6 M7}} {
          dict lappend straps $net_name,$layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [list $straps $vias]
}

# The via of a crossing of an M6 strap with an M5 (below) or M7 (above) strap
proc strap_crossing_via {vias net_name bottom lower upper} {
  if {$bottom eq "M5"} {
    set width [expr {[lindex $lower 2] - [lindex $lower 0]}]
    set height [expr {[lindex $upper 3] - [lindex $upper 1]}]
  } else {
    set width {}
    set height [expr {[lindex $lower 3] - [lindex $lower 1]}]
  }
  foreach {size via} [dict get $vias $net_name $bottom] {
    if {($width eq {} || [lindex $size 0] == $width) && [lindex $size 1] == $height} {
      return $via
    }
  }
  error "tag straps: no $net_name via from $bottom for a crossing [expr {$width eq {} ? "" : "$width by "}]$height dbu"
}

# Add the M6 pairs inside each box {x0 y0 x1 y1 ...} in microns
# pitch is the standing pitch of the macro row's M6 pairs in microns.
# Returns the new straps by net and the counts of straps and cuts.
proc add_tag_straps {block boxes pitch} {
  set tech [[$block getDataBase] getTech]
  set units [$block getDefUnits]
  lassign [supply_shapes $block] straps vias
  set m6_layer [$tech findLayer M6]
  set m6_track [$m6_layer getPitch]
  set m6_shift [expr {int(round($pitch * $units / 2.0 / $m6_track)) * $m6_track}]
  set new_m6 [dict create VDD {} VSS {}]
  foreach {x0 y0 x1 y1} $boxes {
    set box_x0 [expr {int(round($x0 * $units))}]
    set box_x1 [expr {int(round($x1 * $units))}]
    foreach net_name {VDD VSS} {
      foreach strap [dict get $straps $net_name,M6] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy1 - $sy0 > $sx1 - $sx0} {
          continue
        }
        set ny0 [expr {$sy0 + $m6_shift}]
        set ny1 [expr {$sy1 + $m6_shift}]
        set centre [expr {($ny0 + $ny1) / 2.0 / $units}]
        if {$centre < $y0 || $centre > $y1 || $sx0 > $box_x0 || $sx1 < $box_x1} {
          continue
        }
        set new [list $box_x0 $ny0 $box_x1 $ny1]
        if {$new ni [dict get $new_m6 $net_name]} {
          dict lappend new_m6 $net_name $new
        }
      }
    }
  }

  # Check the new straps against every standing M6 shape
  set spacing [$m6_layer getSpacing]
  foreach net_name {VDD VSS} {
    foreach new [dict get $new_m6 $net_name] {
      lassign $new nx0 ny0 nx1 ny1
      foreach other_net {VDD VSS} {
        foreach strap [dict get $straps $other_net,M6] {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sx1 <= $nx0 || $sx0 >= $nx1} {
            continue
          }
          if {$sy0 < $ny1 + $spacing && $sy1 > $ny0 - $spacing} {
            error "tag straps: a new $net_name M6 strap at y = [expr {$ny0 / double($units)}] um comes within spacing of a $other_net strap"
          }
        }
      }
    }
  }

  # Draw the straps and their cuts
  set counts [dict create M6 0 V5 0 V6 0]
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach new [dict get $new_m6 $net_name] {
      lassign $new nx0 ny0 nx1 ny1
      odb::dbSBox_create $swire $m6_layer $nx0 $ny0 $nx1 $ny1 STRIPE
      dict incr counts M6
      set y [expr {($ny0 + $ny1) / 2}]
      foreach {layer_name bottom} {M5 M5 M7 M6} {
        foreach strap [dict get $straps $net_name,$layer_name] {
          lassign $strap sx0 sy0 sx1 sy1
          set x [expr {($sx0 + $sx1) / 2}]
          if {$x <= $nx0 || $x >= $nx1 || $sy0 > $ny0 || $sy1 < $ny1} {
            continue
          }
          if {$bottom eq "M5"} {
            set via [strap_crossing_via $vias $net_name M5 $strap $new]
          } else {
            set via [strap_crossing_via $vias $net_name M6 $new $strap]
          }
          odb::dbSBox_create $swire $via $x $y STRIPE
          dict incr counts [expr {$bottom eq "M5" ? "V5" : "V6"}]
        }
      }
    }
  }
  return [list $new_m6 $counts]
}
