# Floorplan and scan check

source flow/settings.tcl

set def_file $flow_dir/place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $name: $detail"
  } else {
    puts "check_floorplan: FAIL  $name: $detail"
    incr failures
  }
}

# Read the placed design with the slow libraries and the constraints
if {![file exists $def_file]} {
  puts "check_floorplan: FAIL  no placed design at $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
read_sdc $func_sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

# Outline and utilization
set measured_width [microns [$die dx]]
set measured_height [microns [$die dy]]
set ratio [expr {$measured_width / $measured_height}]
verdict outline [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio &&
    abs($measured_width - $die_width) < 1e-3 && abs($measured_height - $die_height) < 1e-3}] \
  [format "die %.3f x %.3f um, %.3f:1, against the frozen %.3f x %.3f um at %.2f:1" \
    $measured_width $measured_height $ratio $die_width $die_height $aspect_ratio]
verdict settings [expr {$utilization == 0.58 && $aspect_ratio == 2.5 && $bank_count == 8}] \
  "starting utilization $utilization, aspect $aspect_ratio, $bank_count banks"
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$placed_utilization >= $utilization - 0.15 && $placed_utilization <= $utilization + 0.15}] \
  [format "placed cells and macros fill %.1f%% of the core (starting target %.0f%%, allowed within 15 points)" \
    [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]

# Macros: bank order, orientation, row and channels
set data {}
set tags {}
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    verdict macro_names 0 "no bank index in $name"
    continue
  }
  if {$master_name eq $data_macro} {
    dict set data $bank $inst
  } elseif {$master_name eq $tag_macro} {
    dict set tags $bank $inst
  } else {
    verdict macro_names 0 "unexpected macro $master_name ($name)"
  }
}
verdict macro_count [expr {[dict size $data] == $bank_count && [dict size $tags] == $bank_count}] \
  "[dict size $data] data and [dict size $tags] tag macros for $bank_count banks"
set grid [$tech getManufacturingGrid]
set row_y {}
set previous_x -1
for {set bank 0} {$bank < $bank_count && [dict size $data] == $bank_count && [dict size $tags] == $bank_count} {incr bank} {
  set inst [dict get $data $bank]
  set tag [dict get $tags $bank]
  set box [$inst getBBox]
  set tag_box [$tag getBBox]
  set want [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  set tag_want [expr {$bank % 2 == 0 ? "R0" : "MY"}]
  verdict orientation_$bank [expr {[$inst getOrient] eq $want && [$tag getOrient] eq $tag_want}] \
    "data [$inst getOrient] (want $want), tag [$tag getOrient] (want $tag_want)"
  verdict west_to_east_$bank [expr {[$box xMin] > $previous_x}] [format "data macro at x = %.3f um" [microns [$box xMin]]]
  set previous_x [$box xMin]
  lappend row_y [$box yMin]
  set on_grid 1
  foreach value [list [$box xMin] [$box yMin] [$tag_box xMin] [$tag_box yMin]] {
    if {$value % $grid != 0} {
      set on_grid 0
    }
  }
  verdict manufacturing_grid_$bank $on_grid "macro corners on the $grid nm grid"
  set partner [dict get $data [expr {$bank ^ 1}]]
  set partner_box [$partner getBBox]
  if {$bank % 2 == 0} {
    set channel [list [$box xMax] [$partner_box xMin]]
  } else {
    set channel [list [$partner_box xMax] [$box xMin]]
  }
  set inside [expr {[$tag_box xMin] >= [lindex $channel 0] && [$tag_box xMax] <= [lindex $channel 1]
    && [$tag_box yMin] >= [$box yMin] && [$tag_box yMax] <= [$box yMax]}]
  verdict tag_channel_$bank $inside [format "tag macro at %.3f %.3f in channel %.3f to %.3f um" \
    [microns [$tag_box xMin]] [microns [$tag_box yMin]] [microns [lindex $channel 0]] [microns [lindex $channel 1]]]
}
if {[llength $row_y]} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set row_middle [expr {[lindex $row_y 0] + [[[dict get $data 0] getMaster] getHeight] / 2.0}]
  verdict macro_row [expr {[llength [lsort -unique $row_y]] == 1 && abs($row_middle - $middle) <= 2.16 * $units}] \
    [format "one row at y = %.3f um, middle %.3f um from the core's" [microns [lindex $row_y 0]] [microns [expr {$row_middle - $middle}]]]
}

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $units)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
      if {$intruders <= 3} {
        puts "check_floorplan: [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
verdict macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Reserved M7 tracks: blocked over the whole height and free of our shapes
set layer [$tech findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set offset [expr {round($reserved_offset * $units)}]
set pitch [expr {round($reserved_pitch * $units)}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
set reserved_count 0
for {set x [expr {[$die xMin] + $offset}]} {$x < [$die xMax]} {incr x $pitch} {
  incr reserved_count
  if {![dict exists $blocked $x]} {
    incr missing
  }
}
verdict reserved_blockages [expr {$missing == 0}] "$missing of $reserved_count reserved $reserved_layer tracks lack a full-height blockage"
proc on_reserved {box} {
  global die offset pitch half_width
  set first [expr {int(ceil(double([$box xMin] - [$die xMin] - $offset - $half_width) / $pitch))}]
  set x [expr {[$die xMin] + $offset + $first * $pitch}]
  return [expr {$x - $half_width < [$box xMax] && $x + $half_width > [$box xMin]}]
}
set trespass 0
set upper 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set box_layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set box_layer [$via getTopLayer]
      }
      if {[$box_layer getRoutingLevel] > [$layer getRoutingLevel]} {
        incr upper
      }
      if {$box_layer eq $layer && [on_reserved $box]} {
        incr trespass
      }
    }
  }
}
verdict reserved_tracks [expr {$trespass == 0}] "$trespass supply shapes on reserved $reserved_layer tracks"
verdict top_layer [expr {$upper == 0}] "$upper supply shapes above $reserved_layer"

# Routing layers
# The reduced kit keeps its Pad layer, on which no block shape may lie (the
# supply check above covers it), so only metal above M7 counts here.
set upper_layers {}
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > [$layer getRoutingLevel] && [$tech_layer getName] ne "Pad"} {
    lappend upper_layers [$tech_layer getName]
  }
}
verdict stack [expr {![llength $upper_layers]}] "routing layers above $reserved_layer in the kit: [join $upper_layers {, }]"
verdict layer_settings [expr {$signal_layers eq "M2-M7" && [lindex [split $clock_layers -] 1] eq "M7"}] \
  "signals on $signal_layers, clocks on $clock_layers"

# Pins by edge, layer and core order
set edge_errors 0
set layer_errors 0
set core_x {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set box [$port getBBox]
  set pin_layer {}
  foreach pin [$port getBPins] {
    foreach pin_box [$pin getBoxes] {
      set pin_layer [$pin_box getTechLayer]
    }
  }
  if {$pin_layer eq {}} {
    if {[$port getSigType] ni {POWER GROUND}} {
      verdict pin_$name 0 "no pin shape"
    }
    continue
  }
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge {}
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  }
  if {[regexp {^core([0-9])_} $name -> core_index]} {
    set want [expr {$core_index < 4 ? "north" : "south"}]
    dict lappend core_x $core_index $x
  } elseif {[string match axi_* $name]} {
    set want east
  } elseif {[regexp {^(reg_|clk_|rst_|scan_)} $name]} {
    set want west
  } else {
    set want unknown
  }
  if {$edge ne $want} {
    incr edge_errors
    if {$edge_errors <= 3} {
      puts "check_floorplan: $name is on the $edge edge, not the $want edge"
    }
  }
  set direction [$pin_layer getDirection]
  set layer_ok [expr {($edge in {north south} && $direction eq "VERTICAL") || ($edge in {east west} && $direction eq "HORIZONTAL")}]
  if {!$layer_ok || [$pin_layer getRoutingLevel] >= [$layer getRoutingLevel]} {
    incr layer_errors
    if {$layer_errors <= 3} {
      puts "check_floorplan: $name is on [$pin_layer getName] at the $edge edge"
    }
  }
}
verdict pin_edges [expr {$edge_errors == 0}] "$edge_errors ports off their edge"
verdict pin_layers [expr {$layer_errors == 0}] "$layer_errors ports on a layer across their edge or on $reserved_layer"
set order_ok 1
foreach {first second} {0 1 1 2 2 3 4 5 5 6 6 7} {
  if {![dict exists $core_x $first] || ![dict exists $core_x $second] ||
      [tcl::mathfunc::max {*}[dict get $core_x $first]] >= [tcl::mathfunc::min {*}[dict get $core_x $second]]} {
    set order_ok 0
  }
}
verdict core_order $order_ok "cores 0 to 3 west to east on the north edge, 4 to 7 on the south edge"

# Scan chains: trace each from scan_in to scan_out
foreach clock {clk_core clk_reg} {
  set ::domain($clock) {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    dict set ::domain($clock) [[sta::sta_to_db_inst $register] getName] 1
  }
}
# A chain may pass repair buffers and inverter pairs between two flops, so
# each step searches the buffer tree behind a net for the next SI pin.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]
}
proc next_in_chain {net chain} {
  set nets [list $net]
  set found {}
  set reached 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_out\[$chain\]"} {
        set reached 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $reached]
}
set chained {}
set chain_lengths [dict create]
set chain_count [expr {$core_chains + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set want_clock [expr {$chain == $reg_chain ? "clk_reg" : "clk_core"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set mixed 0
  set forks 0
  set reached 0
  while {$net ne "NULL"} {
    lassign [next_in_chain $net $chain] found reached
    if {[llength $found] > 1} {
      incr forks
    }
    set inst [lindex $found 0]
    if {$inst eq {} || [dict exists $chained [$inst getName]]} {
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    if {![dict exists $::domain($want_clock) [$inst getName]]} {
      incr mixed
    }
    set net [[$inst findITerm QN] getNet]
  }
  dict set chain_lengths $chain $length
  verdict chain_$chain [expr {$length > 0 && $reached && $mixed == 0 && $forks == 0}] \
    "$length flops in $want_clock, $mixed in another clock, $forks forks, [expr {$reached ? {reaches} : {does not reach}}] scan_out\[$chain\]"
}

# Chain lengths: each clk_core chain within 2% of their mean
set chain_spread 0.02
set chain_most 2489
set core_lengths [lmap chain [lsort -integer [dict keys $chain_lengths]] {
  if {$chain == $reg_chain} continue
  dict get $chain_lengths $chain
}]
set mean_length [expr {double([tcl::mathop::+ {*}$core_lengths]) / [llength $core_lengths]}]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
set spread [expr {max($longest - $mean_length, $mean_length - $shortest) / $mean_length}]
verdict chain_balance [expr {$spread <= $chain_spread && $longest <= $chain_most}] \
  [format "%d clk_core chains of %d to %d flops, at most %.2f%% from their mean of %.2f (limits %.0f%% and %d flops)" \
    [llength $core_lengths] $shortest $longest [expr {100 * $spread}] $mean_length [expr {100 * $chain_spread}] $chain_most]

set scan_flops 0
set loose 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      incr loose
    }
  }
}
verdict chain_cover [expr {$loose == 0}] "$scan_flops scan flops, $loose outside the chains"
source flow/synchronizers.tcl
set plain 0
set synchronizers 0
foreach inst $cells {
  if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
    if {[is_synchronizer [$inst getName]]} {
      incr synchronizers
    } else {
      incr plain
    }
  }
}
verdict swap [expr {$plain == 0}] "$plain plain flops outside the synchronizers, $synchronizers synchronizer flops kept plain"

# Scan enable tree
set worst_fanout 0
set scan_en_net [[$block findBTerm scan_en] getNet]
set frontier [list $scan_en_net]
set tree_sinks 0
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        incr tree_sinks
      }
    }
  }
  set worst_fanout [expr {max($worst_fanout, $loads)}]
}
# The repair stage buffers the enable again on the routed design, so a
# final layout is held to reaching every scan flop, and its fanout to the
# sign-off's electrical limits.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
  verdict scan_en_tree [expr {$tree_sinks >= $scan_flops}] \
    "scan_en reaches $tree_sinks pins, at most $worst_fanout loads a net after the repairs (the limit of $scan_en_fanout holds for the placed design)"
} else {
  verdict scan_en_tree [expr {$worst_fanout <= $scan_en_fanout && $tree_sinks >= $scan_flops}] \
    "scan_en reaches $tree_sinks pins with at most $worst_fanout loads a net (limit $scan_en_fanout)"
}

# Spare clusters against the committed table
# Every cell that the table names must be in the layout with its kind's
# cell, fixed, in the row at its cluster's point and within
# spare_half_width of it, with its inputs on its cluster's tie nets and its
# output open. The table has no mark for a used spare yet, so the first
# metal-only change that takes one must add it.
source flow/spare_clusters.tcl
if {[catch {read_spare_table $spare_table} table]} {
  verdict spare_table 0 $table
  set table [dict create]
} else {
  set lattice [spare_clusters $block]
  set differing 0
  foreach cluster $lattice {
    lassign $cluster name x y
    if {![dict exists $table $name] || [dict get $table $name] ne [list $x $y [spare_instances $name]]} {
      incr differing
    }
  }
  verdict spare_table [expr {$differing == 0 && [dict size $table] == [llength $lattice] && [llength $lattice] > 0}] \
    "$spare_table lists [dict size $table] clusters, the lattice of this floorplan [llength $lattice], $differing differ"
}
set spare_masters_by_kind [dict create {*}$spare_masters]
set half_width [expr {round($spare_half_width * $units)}]
set listed 0
set missing 0
set wrong_cell 0
set misplaced 0
set loose 0
set wired 0
set found_kinds [dict create]
set full_clusters {}
dict for {name entry} $table {
  lassign $entry x y pairs
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  set complete 1
  foreach pair $pairs {
    lassign $pair kind inst_name
    incr listed
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      incr missing
      set complete 0
      if {$missing <= 3} {
        puts "check_floorplan: $inst_name of cluster $name is missing"
      }
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $spare_masters_by_kind $kind]} {
      incr wrong_cell
      set complete 0
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $y || [$box yMax] <= $y || [$box xMin] < $x - $half_width || [$box xMax] > $x + $half_width} {
      incr misplaced
      set complete 0
    }
    if {![$inst isFixed]} {
      incr loose
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match tie* $kind]} {
          set want [expr {$kind eq "tielo" ? "spare_${name}_low" : "spare_${name}_high"}]
          set tied [expr {$tied && $net ne "NULL" && [$net getName] eq $want}]
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set tied 0
        }
      } elseif {[$iterm isInputSignal]} {
        set want [expr {[string match B* [[$iterm getMTerm] getName]] ? "spare_${name}_high" : "spare_${name}_low"}]
        set tied [expr {$tied && $net ne "NULL" && [$net getName] eq $want}]
      }
    }
    if {!$tied} {
      incr wired
      set complete 0
    }
    dict incr found_kinds $kind
  }
  if {$complete} {
    lappend full_clusters [list $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
}
set extra 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]] && ![regexp {^spare_(c[0-9]+_[0-9]+)_} [$inst getName] -> cluster]} {
    incr extra
  } elseif {[string match spare_* [$inst getName]] && ![dict exists $table $cluster]} {
    incr extra
  }
}
verdict spare_cells [expr {$listed > 0 && $missing == 0 && $wrong_cell == 0 && $misplaced == 0 && $loose == 0 && $extra == 0}] \
  "[expr {$listed - $missing}] of $listed listed spare cells found, $missing missing, $wrong_cell of another cell, $misplaced out of place, $loose not fixed, $extra not listed"
verdict spare_kinds [expr {$listed > 0 && $missing == 0 && $wrong_cell == 0}] \
  [join [lmap kind [lsort -unique $spare_kinds] {format "%s %d" $kind [expr {[dict exists $found_kinds $kind] ? [dict get $found_kinds $kind] : 0}]}] ", "]
verdict spare_ties [expr {$listed > 0 && $wired == 0}] "$wired spare cells with an input off their cluster's tie nets or a loaded output"

# Reach of the whole clusters from every logic cell
set points {}
foreach inst $cells {
  if {![string match spare_* [$inst getName]] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
}
lassign [spare_worst_reach $block $full_clusters $points] worst point
verdict spare_reach [expr {[llength $full_clusters] > 0 && $worst <= $spare_reach}] \
  [format "%d logic cells within %.2f um (x plus y) of a whole cluster, worst at %s um, limit %.1f um, %d whole clusters" \
    [llength $points] $worst [join [lmap value $point {format %.1f $value}] " "] $spare_reach [llength $full_clusters]]

# Feed rows per strip and rail
# Each logic strip needs a feed row of each rail, and no die edge may lie
# more than 20 um from the nearest row or column of feed points.
set sources_file $flow_dir/power_sources.toml
if {![file exists $sources_file]} {
  verdict feed_rows 0 "no feed points at $sources_file"
} else {
  set text [read [set handle [open $sources_file]]]
  close $handle
  set macro_y0 [microns [$die yMax]]
  set macro_y1 0.0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $data_macro} {
      set macro_y0 [expr {min($macro_y0, [microns [[$inst getBBox] yMin]])}]
      set macro_y1 [expr {max($macro_y1, [microns [[$inst getBBox] yMax]])}]
    }
  }
  foreach net_name {VDD VSS} {
    set start [string first "$net_name = \[" $text]
    set end [string first "\n\]" $text $start]
    set xs {}
    set ys {}
    if {$start >= 0 && $end >= 0} {
      foreach {match x y} [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} [string range $text $start $end]] {
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      verdict feed_rows_$net_name 0 "no $net_name feed points in $sources_file"
      continue
    }
    set rows [lsort -real -unique $ys]
    set columns [lsort -real -unique $xs]
    set south [llength [lmap y $rows {if {$y < $macro_y0} {set y} else continue}]]
    set north [llength [lmap y $rows {if {$y > $macro_y1} {set y} else continue}]]
    set edge_gap [expr {max([lindex $rows 0], $measured_height - [lindex $rows end],
      [lindex $columns 0], $measured_width - [lindex $columns end])}]
    verdict feed_rows_$net_name [expr {$south >= 1 && $north >= 1 && $edge_gap <= 20.0}] \
      [format "%d rows at y = %s um, %d in the south strip and %d in the north strip, %d columns, edges at most %.1f um from a feed point" \
        [llength $rows] [join [lmap y $rows {format %.3f $y}] " "] $south $north [llength $columns] $edge_gap]
  }
}

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
