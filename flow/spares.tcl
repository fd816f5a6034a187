# Spare cells

source [file join [file dirname [info script]] spare_clusters.tcl]

set block [ord::get_db_block]
set units [$block getDefUnits]

# Hold the lattice to the committed table
set table [read_spare_table $spare_table]
set lattice [spare_clusters $block]
set differences 0
foreach cluster $lattice {
  lassign $cluster name x y
  set want [list $x $y [spare_instances $name]]
  if {![dict exists $table $name] || [dict get $table $name] ne $want} {
    puts "spares: cluster $name at $x $y differs from $spare_table"
    incr differences
  }
}
if {$differences || [dict size $table] != [llength $lattice]} {
  error "spares: $spare_table lists [dict size $table] clusters and the lattice [llength $lattice], $differences differ; run make spare-table"
}

# Find the fixed cells in each row
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Find the row piece under a point
proc spare_row {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "spares: no row under [expr {double($x) / $::units}] [expr {double($y) / $::units}] um"
}

# Place each cluster along its row, centred on its lattice point
# A cell that would overlap a tap or end cap moves past it.
set masters [dict create]
foreach {kind name} $spare_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  dict set masters $kind $master
}
set half_width [expr {round($spare_half_width * $units)}]
set placed 0
set area 0
dict for {name entry} $table {
  lassign $entry x y pairs
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  set row [spare_row $x $y]
  set row_box [$row getBBox]
  set site_width [$row getSpacing]
  set width 0
  foreach pair $pairs {
    incr width [[dict get $masters [lindex $pair 0]] getWidth]
  }
  set origin_x [[$row getBBox] xMin]
  set cursor [expr {$origin_x + round(double($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
  set blocked [expr {[dict exists $fixed [$row_box yMin]] ? [dict get $fixed [$row_box yMin]] : {}}]

  # Tie nets of the cluster
  set low [odb::dbNet_create $block "spare_${name}_low"]
  set high [odb::dbNet_create $block "spare_${name}_high"]
  foreach pair $pairs {
    lassign $pair kind inst_name
    set master [dict get $masters $kind]
    set cell_width [$master getWidth]
    foreach span $blocked {
      lassign $span x0 x1
      if {$cursor < $x1 && $cursor + $cell_width > $x0} {
        set cursor [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $site_width)) * $site_width}]
      }
    }
    if {$cursor < $x - $half_width || $cursor + $cell_width > $x + $half_width || $cursor + $cell_width > [$row_box xMax]} {
      error "spares: $inst_name does not fit within $spare_half_width um of its cluster's point"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr cursor $cell_width
    incr area [expr {$cell_width * [$master getHeight]}]
    incr placed

    # Tie the inputs, the B side high and the rest low
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {$kind eq "tiehi" && [$iterm isOutputSignal]} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal] && [string match B* [$mterm getName]]} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
puts [format "spares: %d cells in %d clusters placed and fixed, %.2f um2" $placed [dict size $table] \
  [expr {double($area) / $units / $units}]]
