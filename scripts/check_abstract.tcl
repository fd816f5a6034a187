# Check of the hand-off abstract

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {HANDOFF_LEF CHECK_DIE CHECK_PINS} {
  if {![info exists ::env($name)]} {
    puts "handoff: FAIL lef: $name is not set"
    exit 1
  }
}
set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "handoff: pass  lef $name: $detail"
  } else {
    puts "handoff: FAIL  lef $name: $detail"
    incr failures
  }
}

# Read the technology and the abstract alone
read_lef $tech_lef
read_lef $::env(HANDOFF_LEF)
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "handoff: FAIL  lef read: no macro $top in $::env(HANDOFF_LEF)"
  exit 1
}
proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# Compare the size with the routed die
lassign [lmap size $::env(CHECK_DIE) {expr {round($size * $units)}}] die_width die_height
set width [$master getWidth]
set height [$master getHeight]
verdict size [expr {[$master getType] eq "BLOCK" && $width == $die_width && $height == $die_height}] \
  "[$master getType] [microns $width] x [microns $height] um against the die [microns $die_width] x [microns $die_height] um"

# Find the planned edge of a port
# Core ports 0 to 3 lie on the north edge and 4 to 7 on the south edge, each
# core within its own quarter. The AXI manager owns the east edge, and the
# register port, clocks, resets and scan the west edge.
proc planned_edge {name} {
  if {[regexp {^core([0-7])_} $name -> core]} {
    return [list [expr {$core < 4 ? "north" : "south"}] [expr {$core % 4}]]
  }
  if {[string match axi_* $name]} {
    return [list east {}]
  }
  foreach prefix {reg_ clk_ rst_ scan_} {
    if {[string match $prefix* $name]} {
      return [list west {}]
    }
  }
  return {}
}

# Check each pin's edge and layer
set signal_pins 0
set misplaced {}
set supplies {}
array set edge_count {north 0 south 0 east 0 west 0}
set quarter [expr {double($width) / 4}]
set corner_space [expr {round($pin_corner_space * $units)}]
set pin_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
      if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend pin_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name "[$mterm getSigType] [llength $boxes]"
    continue
  }
  incr signal_pins
  set plan [planned_edge $name]
  if {![llength $plan]} {
    lappend misplaced "$name is in no part of the pin plan"
    continue
  }
  lassign $plan edge core_quarter
  if {![llength $boxes]} {
    lappend misplaced "$name has no shape"
    continue
  }
  set fault {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    switch $edge {
      north {set on_edge [expr {[$box yMax] == $height}]}
      south {set on_edge [expr {[$box yMin] == 0}]}
      east {set on_edge [expr {[$box xMax] == $width}]}
      west {set on_edge [expr {[$box xMin] == 0}]}
    }
    set layers [expr {$edge in {north south} ? $pin_layers_vertical : $pin_layers_horizontal}]
    set in_quarter 1
    if {$core_quarter ne {}} {
      set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set in_quarter [expr {$center >= $core_quarter * $quarter + $corner_space &&
                            $center <= ($core_quarter + 1) * $quarter - $corner_space}]
    }
    if {!$on_edge || $layer ni $layers || !$in_quarter} {
      set fault [format "%s on %s at (%s %s), planned on the %s edge%s in %s" $name $layer \
        [microns [$box xMin]] [microns [$box yMin]] $edge \
        [expr {$core_quarter ne {} ? " in quarter $core_quarter" : ""}] [join $layers /]]
    }
  }
  if {$fault ne {}} {
    lappend misplaced $fault
  } else {
    incr edge_count($edge)
  }
}
verdict pins [expr {$signal_pins + [dict size $supplies] == $::env(CHECK_PINS)}] \
  "$signal_pins signal and [dict size $supplies] supply pins against $::env(CHECK_PINS) in the routed layout"
foreach line [lrange $misplaced 0 9] {
  puts "handoff: lef pin $line"
}
verdict edges [expr {![llength $misplaced]}] \
  "$edge_count(north) north, $edge_count(south) south, $edge_count(east) east, $edge_count(west) west, [llength $misplaced] off the plan"
verdict supplies [expr {[dict exists $supplies VDD] && [lindex [dict get $supplies VDD] 0] eq "POWER" &&
                        [dict exists $supplies VSS] && [lindex [dict get $supplies VSS] 0] eq "GROUND"}] \
  "[join [lmap {name kind} $supplies {string cat "$name " [lindex $kind 0] " with " [lindex $kind 1] " shapes"}] {, }]"

# Collect the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether the rectangles spanning x0 to x1 cover y0 to y1
proc covers {rects x0 y0 x1 y1} {
  set spans {}
  foreach rect $rects {
    lassign $rect left bottom right top
    if {$left <= $x0 && $right >= $x1 && $top > $y0 && $bottom < $y1} {
      lappend spans [list $bottom $top]
    }
  }
  set reach $y0
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reach} {
      return 0
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  return [expr {$reach >= $y1}]
}

# Check M1 to M6 blocked over the whole block
for {set level 1} {$level <= 6} {incr level} {
  set rects [expr {[dict exists $obstructions M$level] ? [dict get $obstructions M$level] : {}}]
  verdict M$level [covers $rects 0 0 $width $height] \
    "[llength $rects] obstructions, [expr {[covers $rects 0 0 $width $height] ? "the whole block covered" : "not the whole block covered"}]"
}

# Check the reserved tracks open and the rest of M7 blocked
# Each reserved track must stay open by its half width and one spacing, so
# that a top-level wire on it keeps its spacing to the block.
set layer [$tech findLayer $reserved_layer]
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set offset [expr {round($reserved_offset * $units)}]
set pitch [expr {round($reserved_pitch * $units)}]
set track_count [expr {($width - $offset + $pitch - 1) / $pitch}]
set rects [expr {[dict exists $obstructions $reserved_layer] ? [dict get $obstructions $reserved_layer] : {}}]
set blocked {}
foreach rect [concat $rects $pin_shapes] {
  lassign $rect left bottom right top
  set track [expr {max(0, int(floor(double($left - $clearance - $offset) / $pitch)) + 1)}]
  while {$track < $track_count && $offset + $track * $pitch - $clearance < $right} {
    dict set blocked $track 1
    incr track
  }
}
set first_blocked [expr {[dict size $blocked] ? [microns [expr {$offset + [lindex [lsort -integer [dict keys $blocked]] 0] * $pitch}]] : "none"}]
verdict reserved_open [expr {![dict size $blocked]}] \
  "[expr {$track_count - [dict size $blocked]}] of $track_count $reserved_layer tracks at x = $reserved_offset + $reserved_pitch k open by [microns $clearance] um on each side (first blocked: $first_blocked)"
set gaps_open 0
set gap_count 0
for {set track 0} {$track <= $track_count} {incr track} {
  set gap_left [expr {$track == 0 ? 0 : $offset + ($track - 1) * $pitch + $clearance}]
  set gap_right [expr {$track == $track_count ? $width : $offset + $track * $pitch - $clearance}]
  if {$gap_right <= $gap_left} {
    continue
  }
  incr gap_count
  if {![covers $rects $gap_left 0 $gap_right $height]} {
    incr gaps_open
  }
}
verdict reserved_between [expr {!$gaps_open}] \
  "[llength $rects] $reserved_layer obstructions, [expr {$gap_count - $gaps_open}] of $gap_count stretches between the reserved tracks blocked"

if {$failures} {
  puts "handoff: lef: $failures checks failed"
  exit 1
}
puts "handoff: lef: all checks passed"
