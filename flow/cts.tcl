# Clock tree

source [file join [file dirname [info script]] settings.tcl]

# Read the placement at both corners
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $slow_libs {
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $flow_dir/place.odb
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $flow_dir/reports

# Price clock wires on M5
# The platform prices clock wires at 51 ohm/um, more than any layer that the
# tree will use, and the tree builder would then buffer it too finely.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {double($value) / $::units}]
}
proc dbu {value} {
  return [expr {round($value * $::units)}]
}
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "cts: no cell $name"
  }
  return $found
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Cells of the tree
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_gate_pattern ICG*

# Cells of the branches behind the gates
# A gated branch drives 9.6 flops a leaf on average, yet the builder took
# 1,588 BUFx16f and 319 BUFx12f for them from the full list. With BUFx4 to
# BUFx8 alone it builds about a fifth more cells, and the workload drew
# 115.87 mW against 117.32 mW with the full list, on otherwise equal flows.
# The branches are slower, and the trees above are balanced to them.
set gated_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Aim the leaves at 70 ps of slew
# The libraries' own aim of 37.5 ps gave a leaf buffer for every ten
# registers, mostly BUFx12f, and a fifth of the block's power.
set clock_leaf_slew 70

# Find the centre line and the macro-free stretches along it
# A trunk buffer needs a site on the line, so every block and its halo is
# cut out of the core width there.
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set line_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
set free [list [list $core_x0 $core_x1]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {$line_y < [microns [$box yMin]] - $macro_halo || $line_y > [microns [$box yMax]] + $macro_halo} {
    continue
  }
  set cut_x0 [expr {[microns [$box xMin]] - $macro_halo}]
  set cut_x1 [expr {[microns [$box xMax]] + $macro_halo}]
  set pieces {}
  foreach piece $free {
    lassign $piece x0 x1
    if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
      lappend pieces $piece
      continue
    }
    if {$cut_x0 > $x0} {
      lappend pieces [list $x0 $cut_x0]
    }
    if {$cut_x1 < $x1} {
      lappend pieces [list $cut_x1 $x1]
    }
  }
  set free $pieces
}
if {![llength $free]} {
  error "cts: the centre line at y = $line_y has no free site"
}
puts "cts: centre line at y = [format %.2f $line_y], free from [join [lmap piece $free {format {%.1f to %.1f} {*}$piece}] {, }]"

# Move a point along the line to the nearest free site
proc on_free {x} {
  set inset 1.0
  set best {}
  foreach piece $::free {
    lassign $piece x0 x1
    set clamped [expr {min(max($x, $x0 + $inset), $x1 - $inset)}]
    if {$best eq {} || abs($clamped - $x) < abs($best - $x)} {
      set best $clamped
    }
  }
  return $best
}

# Make a trunk buffer that drives a new net of the given name
# The buffer takes a suffix, because a netlist reader rejects a cell and a
# net of one name.
proc clock_buffer {cell name x y} {
  set inst [odb::dbInst_create $::block [master $cell] ${name}_buffer]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_insts $inst
  return $inst
}

# Take the macros off the core clock
# The tree builder would give the SRAMs a tree of their own and clock them
# well before the flops, so the clock gate of each macro is hung on the
# register tree once it stands. Each gate drives its macro alone and is
# placed beside the macro's clock pin, sized up from the netlist's x1 for
# the pin's 25 fF.
set macro_gate_cell ICGx4_ASAP7_75t_L
set clock_net [$block findNet clk_core]
set macro_pins {}
set macro_sinks {}
set macro_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    error "cts: macro [$inst getName] is clocked without its clock gate"
  }
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  set macro_sink {}
  foreach sink [$gated getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    lappend sinks $sink
    if {[[[$sink getInst] getMaster] isBlock]} {
      set macro_sink $sink
    }
  }
  if {$macro_sink eq {}} {
    continue
  }
  if {[llength $sinks] != 1} {
    error "cts: the clock gate [$inst getName] of a macro drives [llength $sinks] pins"
  }
  lappend macro_pins $iterm
  lappend macro_sinks $macro_sink
  lappend macro_gates $inst
}
foreach iterm $macro_pins sink $macro_sinks {
  $iterm disconnect
  set gate [$iterm getInst]
  set macro [$sink getInst]
  lassign [$sink getAvgXY] placed pin_x pin_y
  set box [$macro getBBox]
  set side [expr {[microns $pin_x] - [microns [$box xMin]] < [microns [$box xMax]] - [microns $pin_x] ? -1 : 1}]
  set edge [expr {$side < 0 ? [microns [$box xMin]] : [microns [$box xMax]]}]
  $gate swapMaster [master $macro_gate_cell]
  $gate setLocation [dbu [expr {$edge + $side * ($macro_halo + 1.0)}]] $pin_y
  $gate setPlacementStatus PLACED

}
puts "cts: [llength $macro_pins] macro clock gates taken off clk_core"

set trunk_insts {}

# Split each clock gate whose sinks lie far apart
# Placement spreads some gated registers along their data paths, such as
# each bank's 512 victim rows along the way to the AXI write data. The tree
# builder balances a gate's whole branch to its farthest sink, and the
# builder of the tap above balances every other sink of the tap to the
# deepest branch: on the layout of commit e954764 the branch of bank 0's
# victim buffer gate spanned 272 um and was 298 ps deep, its tap's flops
# arrived 316 ps after the tap against 201 to 251 ps for the other taps,
# and every other tap was delayed to match. A gate whose sinks span more
# than gate_span (half the perimeter of their box) therefore gets copies:
# the sinks are halved at the median of the longer side of their box until
# each part fits, and each part after the first is driven by a copy of the
# gate on the same clock, enable and test enable, placed at the part's
# middle. The sign-off proves a copied gate as the same enable.
set gate_span 80.0
proc sink_parts {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $::gate_span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_parts [lrange $sorted 0 [expr {$half - 1}]]] [sink_parts [lrange $sorted $half end]]]
}
set split_gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]] && [lsearch -exact $macro_gates $inst] < 0} {
    lappend split_gates $inst
  }
}
set gates_split 0
set gate_copies 0
foreach inst $split_gates {
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[center [$iterm getInst]]]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set parts [sink_parts $sinks]
  if {[llength $parts] < 2} {
    continue
  }
  incr gates_split
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$index"]
    $net setSigType [$output getSigType]
    [$copy findITerm GCLK] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $part {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [dbu [expr {$sum_x / [llength $part]}]] [dbu [expr {$sum_y / [llength $part]}]]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "cts: $gates_split clock gates split into $gate_copies more copies, none of whose sinks span over $gate_span um"

# Move each clock gate to its flops
# The branch behind a gate starts at the gate, so a gate left far from
# its flops gets a long wire inside the branch, which the router detoured
# around the macro row by three times its length. Each gate farther than
# gate_reach from the middle of its sinks is moved there, and its enable
# is repaired with the other paths once the tree stands.
set gate_reach 10.0
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]] || [lsearch -exact $macro_gates $inst] >= 0} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [center $inst] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_reach} {
    $inst setLocation [dbu $x] [dbu $y]
    incr gates_moved
  }
}
detailed_placement
puts "cts: $gates_moved clock gates moved to their flops"

# Sort the sinks into the bank slices
set slice_width [expr {($core_x1 - $core_x0) / $bank_count}]
set slice_sinks [dict create]
for {set slice 0} {$slice < $bank_count} {incr slice} {
  dict set slice_sinks $slice {}
}
foreach iterm [$clock_net getITerms] {
  lassign [center [$iterm getInst]] x y
  set slice [expr {min($bank_count - 1, max(0, int(($x - $core_x0) / $slice_width)))}]
  dict lappend slice_sinks $slice $iterm
}

# Place one tap for each slice on the line, near its sinks
set taps {}
dict for {slice sinks} $slice_sinks {
  if {![llength $sinks]} {
    error "cts: bank slice $slice has no clock sink"
  }
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [lindex [center [$iterm getInst]] 0]}]
  }
  set x [on_free [expr {$sum / [llength $sinks]}]]
  set inst [clock_buffer $tap_buffer "clk_core_tap_$slice" $x $line_y]
  set net [[$inst findITerm Y] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend taps [list $x [$inst findITerm A]]
  puts [format "cts: tap %d at x = %6.1f drives %5d sinks" $slice $x [llength $sinks]]
}

# Join the taps in pairs up to one trunk root
# Every tap is then the same number of buffers from the port, and each
# node stands midway between the two it drives, so that the trunk is
# balanced up to the shift to a free site.
set level 0
set nodes $taps
while {[llength $nodes] > 1} {
  incr level
  set next {}
  for {set index 0} {$index < [llength $nodes]} {incr index 2} {
    set pair [lrange $nodes $index [expr {$index + 1}]]
    set sum 0.0
    foreach node $pair {
      set sum [expr {$sum + [lindex $node 0]}]
    }
    set x [on_free [expr {$sum / [llength $pair]}]]
    set inst [clock_buffer $trunk_buffer "clk_core_trunk_${level}_[expr {$index / 2}]" $x $line_y]
    foreach node $pair {
      [lindex $node 1] connect [[$inst findITerm Y] getNet]
    }
    lappend next [list $x [$inst findITerm A]]
  }
  set nodes $next
}
lassign [lindex $nodes 0] root_x root_input

# Run the feed from the port to the trunk root
# The feed runs east along the port's height and turns down to the line
# at the root, with a repeater every feed_span of its length.
set feed_span 120.0
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {max([microns [$port_box xMax]], $core_x0) + 1.0}]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set length [expr {abs($root_x - $port_x) + abs($port_y - $line_y)}]
set repeaters [expr {int(ceil($length / $feed_span))}]
set feed $clock_net
for {set index 0} {$index < $repeaters} {incr index} {
  set along [expr {$index * $length / $repeaters}]
  set x [expr {min($port_x + $along, $root_x)}]
  set y [expr {$port_y - max(0.0, $along - abs($root_x - $port_x)) * ($port_y > $line_y ? 1 : -1)}]
  set inst [clock_buffer $trunk_buffer "clk_core_feed_$index" $x $y]
  [$inst findITerm A] connect $feed
  set feed [[$inst findITerm Y] getNet]
}
$root_input connect $feed
puts [format "cts: trunk of %d levels, root at x = %.1f, feed of %.1f um with %d repeaters" \
  $level $root_x $length $repeaters]

# Legalize the trunk and hold it in place
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# Find the nets behind the clock gates, by depth
set top_nets {}
for {set slice 0} {$slice < $bank_count} {incr slice} {
  lappend top_nets "clk_core_tap_$slice"
}
lappend top_nets clk_reg
set gate_levels [list $top_nets]
set pending $top_nets
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [[$output getNet] getName]
        }
      }
    }
  }
  if {[llength $next]} {
    lappend gate_levels $next
  }
  set pending $next
}

# Hold a gate and the buffers behind it
# The tree builder balances the branches behind the gates by sizing their
# cells as well, and on release 1.1 it took every flop gate from ICGx1 to
# an SLVT ICGx8DC and every buffer behind one to SLVT BUFx12f to BUFx24.
# Held cells keep the sizes that their own call gave them, and the trees
# above are balanced to them instead.
proc hold_branch {gate} {
  set held [list $gate]
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::tree_buffers} {
        lappend held $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return $held
}

# Count the cells of the gates and of the branches behind them
proc gated_cells {} {
  set counts [dict create]
  foreach inst [$::block getInsts] {
    if {![string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set kind "flop gate"
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set kind "macro gate"
      }
    }
    dict incr counts "$kind [[$inst getMaster] getName]"
    if {$kind eq "macro gate"} {
      continue
    }
    set pending [list $output]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
          dict incr counts "buffer behind a gate [[$cell getMaster] getName]"
          lappend pending [[$cell findITerm Y] getNet]
        }
      }
    }
  }
  return $counts
}
proc report_gated_cells {when} {
  dict for {key count} [gated_cells] {
    puts "cts: $when, $key: $count"
  }
}

# Build the trees from the deepest gates up to the taps
# Each call counts the delay of the trees behind the gates when it
# balances its own, so that a gate's clock pin is reached early by as much
# as its branch takes. The branches of each depth are held once built.
set held_cells {}
for {set depth [expr {[llength $gate_levels] - 1}]} {$depth >= 0} {incr depth -1} {
  set nets [lindex $gate_levels $depth]
  puts "cts: trees on [llength $nets] nets at depth $depth"
  set buffers [expr {$depth > 0 ? $gated_buffers : $tree_buffers}]
  clock_tree_synthesis -clk_nets $nets -buf_list $buffers -max_skew 20 -max_slew $clock_leaf_slew
  if {$depth > 0} {
    foreach name $nets {
      set driver [[$block findNet $name] getFirstOutput]
      if {$driver eq "NULL"} {
        error "cts: the gated net $name has no driver"
      }
      set held_cells [concat $held_cells [hold_branch [$driver getInst]]]
    }
    puts "cts: [llength $held_cells] gates and buffers behind them held"
  }
}

# Free the held cells for the repairs
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
report_gated_cells "after the trees"

# Find the leaf buffers below each tap
# Only buffers that no clock gate precedes are taken, since a macro hung
# behind a gate would stop with that gate's enable.
set leaf_buffers {}
set tap_flops [dict create]
for {set slice 0} {$slice < $bank_count} {incr slice} {
  set flops {}
  set pending [list [list [$block findNet "clk_core_tap_$slice"] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    set drives_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match $clock_gate_pattern $master_name]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {$master_name in $tree_buffers} {
        lappend pending [list [[$inst findITerm Y] getNet] $gated]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend flops "[$inst getName]/[[$iterm getMTerm] getName]"
        set drives_flop 1
      }
    }
    if {$drives_flop && !$gated} {
      set driver [[$net getFirstOutput] getInst]
      if {[lsearch -exact $trunk_insts $driver] < 0} {
        lappend leaf_buffers $driver
      }
    }
  }
  dict set tap_flops $slice $flops
}
if {![llength $leaf_buffers]} {
  error "cts: the tree has no ungated leaf buffer to hang the macros on"
}

# Hang each macro on the register tree
# Each macro's clock gate gets a copy of the leaf buffer nearest to the
# macro's clock pin, driven from that buffer's own input, so that the macro
# sees the latency of the flops around it.
set index 0
foreach iterm $macro_pins sink $macro_sinks {
  lassign [$sink getAvgXY] placed pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set best {}
  set best_distance {}
  foreach leaf $leaf_buffers {
    lassign [center $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign [center [$iterm getInst]] gate_x gate_y
  set side [expr {$gate_x < $pin_x ? -1 : 1}]
  set name "clk_core_macro_$index"
  set inst [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$best findITerm A] getNet]
  [$inst findITerm Y] connect $net
  $iterm connect $net
  $inst setLocation [dbu [expr {$gate_x + $side * 2.0}]] [dbu $gate_y]
  $inst setPlacementStatus PLACED
  puts [format "cts: %s/%s on a copy of %s, %.1f um away" [[$sink getInst] getName] [[$sink getMTerm] getName] \
    [$best getName] $best_distance]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Read the latency of a clock pin at SS
proc slow_latency {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no clk_core arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

# Measure the depth of the tree below each tap
set tap_depths [dict create]
set target 0.0
dict for {slice flops} $tap_flops {
  set sum 0.0
  foreach pin $flops {
    set sum [expr {$sum + [slow_latency $pin]}]
  }
  set mean [expr {$sum / [llength $flops]}]
  set input [slow_latency "clk_core_tap_${slice}_buffer/A"]
  dict set tap_depths $slice [expr {$mean - $input}]
  set target [expr {max($target, $mean)}]
  puts [format "cts: tap %d reached at %.1f ps, its flops at %.1f ps on average" $slice $input $mean]
}

# Delay the early taps
# The trees below the taps differ in depth, so each tap gets delay buffers
# at its input until its flops meet the mean of the latest tap's flops.
set delay_buffer BUFx4_ASAP7_75t_L
dict for {slice depth} $tap_depths {
  set wanted [expr {$target - $depth}]
  set arrival [slow_latency "clk_core_tap_${slice}_buffer/A"]
  set added 0
  set step 20.0
  while {$wanted - $arrival > $step / 2 + 2.0} {
    lassign [center [$block findInst "clk_core_tap_${slice}_buffer"]] x y
    set inst [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins "clk_core_tap_${slice}_buffer/A"] \
      -location [list [expr {$x - 2.0}] $y] -buffer_name "clk_core_delay_buffer_$slice" -net_name "clk_core_delay_$slice"]
    estimate_parasitics -placement
    set before $arrival
    set arrival [slow_latency "clk_core_tap_${slice}_buffer/A"]
    set step [expr {$arrival - $before}]
    incr added
    if {$added > 12} {
      error "cts: tap $slice still [format %.1f [expr {$wanted - $arrival}]] ps early after $added delay buffers"
    }
  }
  puts [format "cts: tap %d delayed by %d buffers, %.1f ps from its aim" $slice $added [expr {$arrival - $wanted}]]
}

# Tune each macro to the flop mean
# A macro's clock gate adds its own delay behind the copy, so each copy
# tries the nets above its leaf and the sizes of the tree, and keeps the
# pair that brings the macro nearest the taps' aim.
for {set index 0} {$index < [llength $macro_pins]} {incr index} {
  set inst [$block findInst "clk_core_macro_${index}_buffer"]
  set iterm [lindex $macro_sinks $index]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set input [$inst findITerm A]
  set candidates {}
  set net [$input getNet]
  while {1} {
    lappend candidates $net
    set driver [[$net getFirstOutput] getInst]
    if {[lsearch -exact $trunk_insts $driver] >= 0 || [[$driver getMaster] getName] ni $tree_buffers} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set best {}
  foreach net $candidates {
    $input disconnect
    $input connect $net
    foreach cell $tree_buffers {
      $inst swapMaster [master $cell]
      estimate_parasitics -placement
      set error [expr {abs([slow_latency $pin_name] - $target)}]
      if {$best eq {} || $error < [lindex $best 0]} {
        set best [list $error $net $cell]
      }
    }
  }
  lassign $best error net cell
  $input disconnect
  $input connect $net
  $inst swapMaster [master $cell]
  puts [format "cts: %s on %s from %s, %.1f ps from the aim" $pin_name $cell [$net getName] $error]
}
estimate_parasitics -placement

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_core_delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Order the chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]

# Time with the tree built
# The port budgets count from the mean register arrival, which the
# constraints read only once the tree stands.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Report the worst slack of one side at one corner
proc corner_slack {side corner} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return "none"
  }
  return [format %.1f $worst]
}
puts "cts: before repair, setup [corner_slack max slow] ps at SS, hold [corner_slack min fast] ps at FF and [corner_slack min slow] ps at SS"

# Repair setup at SS and hold at FF
# Hold is repaired with a margin because the extracted sign-off reads
# the short paths a few ps worse than these placement estimates.
set hold_margin 10.0
repair_design
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: after repair, setup [corner_slack max slow] ps at SS, hold [corner_slack min fast] ps at FF and [corner_slack min slow] ps at SS"
report_gated_cells "after repair"
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $flow_dir/reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $flow_dir/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/cts_electrical.txt

# Measure the tree
set clock_report_file $flow_dir/reports/clock_cts.txt
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

# Save the tree
write_db $flow_dir/cts.odb
puts "cts: wrote $flow_dir/cts.odb"
