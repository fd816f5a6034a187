# Scan chain order by clock leaf

set block [ord::get_db_block]
set units [$block getDefUnits]

# Collect the chains that the stitch recorded
set members {}
foreach inst [$block getInsts] {
  set chain_property [odb::dbIntProperty_find $inst scan_chain]
  if {$chain_property eq "NULL"} {
    continue
  }
  set index [[odb::dbIntProperty_find $inst scan_index] getValue]
  dict lappend members [$chain_property getValue] [list $index $inst]
}
if {![dict size $members]} {
  error "scan_order: no chain was recorded by the stitch"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order points along columns, up one column and down the next
proc column_order {items column_width} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 == 0 ? $y : -$y}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Find the input of the cell that drives a chain's scan_out port
# Repair may have put buffers or inverter pairs between the last flop and
# the port that also serve functional loads of that flop, so only the cell
# at the port, which drives nothing else, is moved to the new last flop.
proc tail_input {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      error "scan_order: scan_out\[$chain\] also drives [[$iterm getInst] getName]"
    }
  }
  if {$driver eq {} || ![string match {[BH][UB]*} [[$driver getMaster] getName]]} {
    error "scan_order: scan_out\[$chain\] is not driven by a buffer of its own"
  }
  return [$driver findITerm A]
}

# Find the slice tap above a clock net, or -1 above none
proc leaf_tap {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clk_core_tap_([0-9]+)$} [$net getName] -> tap]} {
      return $tap
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return -1
}

# Order each core chain by tap, by leaf, and along columns within a leaf
# Flops on one leaf net share their clock edge, so a hop between them needs
# no hold padding. The leaves follow their buffers' places in 10 um columns.
# A chain that crosses a slice border takes the leaves of the western tap
# first, so that it hops between the two slice trees once.
set column_width [expr {round(10.0 * $units)}]
set flop_column [expr {round(4.0 * $units)}]
set rewired 0
set hops_across 0
dict for {chain entries} $members {
  if {$chain >= $core_chains} {
    continue
  }
  set entries [lsort -integer -index 0 $entries]
  set old_first [lindex $entries 0 1]
  set head_net [[$old_first findITerm SI] getNet]
  set tail [tail_input $chain]
  set leaves {}
  foreach entry $entries {
    set inst [lindex $entry 1]
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$clock_net getName] $inst
  }
  set tap_points [dict create]
  dict for {leaf flops} $leaves {
    set net [$block findNet $leaf]
    set driver [[$net getFirstOutput] getInst]
    dict lappend tap_points [leaf_tap $net] [concat [inst_center $driver] [list $leaf]]
  }
  set order {}
  foreach tap [lsort -integer [dict keys $tap_points]] {
    foreach point [column_order [dict get $tap_points $tap] $column_width] {
      set points [lmap inst [dict get $leaves [lindex $point 2]] {concat [inst_center $inst] [list $inst]}]
      foreach item [column_order $points $flop_column] {
        lappend order [lindex $item 2]
      }
    }
  }
  if {[llength $order] != [llength $entries]} {
    error "scan_order: chain $chain has [llength $order] flops after ordering, [llength $entries] before"
  }
  set previous $head_net
  set previous_leaf {}
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
      incr rewired
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne {} && $leaf ne $previous_leaf} {
      incr hops_across
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
  }
  set tail_buffer [$tail getInst]
  $tail_buffer setDoNotTouch 0
  $tail disconnect
  $tail connect $previous
  $tail_buffer setDoNotTouch 1
  puts [format "scan_order: chain %2d has %5d flops on %4d leaves under taps %s" $chain [llength $order] \
    [dict size $leaves] [join [lsort -integer [dict keys $tap_points]] " and "]]
}
puts "scan_order: $rewired scan inputs rewired, $hops_across hops between leaves"

# Remove the buffers that now drive nothing
# Fixed and dont-touch buffers stay, since the spare buffers drive nothing
# by design.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "scan_order: $removed buffers without loads removed"
