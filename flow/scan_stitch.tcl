# Scan chain stitch

set block [ord::get_db_block]
set units [$block getDefUnits]
set column_width [expr {round(4.0 * $units)}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc port_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops along columns, up one column and down the next
proc snake {flops eastward} {
  global column_width
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set column [expr {$x / $column_width}]
    if {!$eastward} {
      set column [expr {-$column}]
    }
    set rise [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $rise $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Collect the scan flops of each clock
proc scan_flops {clock_name} {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [scan_flops clk_core]
set reg_flops [scan_flops clk_reg]
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr all_scan
  }
}
if {$all_scan != [llength $core_flops] + [llength $reg_flops]} {
  error "scan_stitch: $all_scan scan flops, but [llength $core_flops] in clk_core and [llength $reg_flops] in clk_reg"
}

# Cut the core flops into runs of equal length from west to east
# Two runs fall on each slice pitch, and a run crosses at most one slice
# border as long as every slice holds more flops than a run. A crossing hop
# joins leaves of two slice trees, whose hold the repairs cover through the
# scan inputs. Each run is ordered along 4 um columns here and again by
# clock leaf once the tree stands.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set slice_width [expr {double([$core dx]) / $bank_count}]
if {$core_chains != 2 * $bank_count} {
  error "scan_stitch: $core_chains core chains, but two a slice pitch need [expr {2 * $bank_count}]"
}
set placed {}
set slice_counts [dict create]
foreach inst $core_flops {
  lassign [center $inst] x y
  lappend placed [list $x $y $inst]
  dict incr slice_counts [expr {min($bank_count - 1, max(0, int(($x - $core_x0) / $slice_width)))}]
}
set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
set run_length [expr {[llength $placed] / $core_chains}]
set longer [expr {[llength $placed] % $core_chains}]
set longest [expr {$run_length + ($longer > 0)}]
for {set slice 0} {$slice < $bank_count} {incr slice} {
  if {![dict exists $slice_counts $slice] || [dict get $slice_counts $slice] <= $longest} {
    error "scan_stitch: slice $slice holds [expr {[dict exists $slice_counts $slice] ? [dict get $slice_counts $slice] : 0}] scan flops, not more than a run of $longest"
  }
}

# Give the runs to the chains in the order of their scan_in pins
set chain_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_order [list [port_y "scan_in\[$chain\]"] $chain]
}
set chain_order [lmap item [lsort -integer -index 0 $chain_order] {lindex $item 1}]
set chains {}
set first 0
for {set run 0} {$run < $core_chains} {incr run} {
  set last [expr {$first + $run_length + ($run < $longer) - 1}]
  set members [lmap item [lrange $placed $first $last] {lindex $item 2}]
  dict set chains [lindex $chain_order $run] [snake $members 1]
  set west [lindex $placed $first 0]
  set east [lindex $placed $last 0]
  puts [format "scan_stitch: run %2d from x = %6.1f to %6.1f um, slices %d to %d" $run \
    [expr {double($west) / $units}] [expr {double($east) / $units}] \
    [expr {min($bank_count - 1, int(($west - $core_x0) / $slice_width))}] \
    [expr {min($bank_count - 1, int(($east - $core_x0) / $slice_width))}]]
  set first [expr {$last + 1}]
}

# The register clock has one chain of its own
dict set chains $reg_chain [snake $reg_flops 1]

# Wire each chain from scan_in to scan_out
set tie_masters {}
dict for {chain flops} $chains {
  if {![llength $flops]} {
    error "scan_stitch: chain $chain has no flops"
  }
  set previous [port_net "scan_in\[$chain\]"]
  set index 0
  foreach inst $flops {
    odb::dbIntProperty_create $inst scan_chain $chain
    odb::dbIntProperty_create $inst scan_index $index
    incr index
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getId]_qn"]
      $output connect $previous
    }
  }

  # Drive scan_out from the last flop
  # The netlist ties each scan_out low, through a port buffer or directly.
  set out_net [port_net "scan_out\[$chain\]"]
  set buffer {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set driver_name [[$driver getMaster] getName]
    if {[string match BUF* $driver_name]} {
      set buffer $driver
    } elseif {[string match TIE* $driver_name]} {
      $iterm disconnect
      odb::dbInst_destroy $driver
    } else {
      error "scan_stitch: scan_out\[$chain\] is driven by $driver_name"
    }
  }
  if {$buffer eq {}} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
    lassign [center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }

  # Keep the buffer through repair
  # Setup repair once swapped a scan_out buffer for an inverter pair, and the
  # chain order after the clock tree needs a buffer at the port to move.
  $buffer setDoNotTouch 1
  puts [format "scan_stitch: chain %2d has %5d flops" $chain [llength $flops]]
}

# Buffer the scan enable
# The sinks are split at the median of the wider side until a group holds at
# most scan_en_fanout pins, and each group gets a buffer at its centre. The
# buffers are grouped the same way until the port drives few enough.
proc split_groups {loads} {
  global scan_en_fanout
  if {[llength $loads] <= $scan_en_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

set scan_en_net [port_net scan_en]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_en_net
  }
}

# Move the test enables of inferred clock gates from their tie to scan_en
# Synthesis ties SE low on the gates it infers, which would stop the clock
# of every register behind them while the chains shift.
set freed_nets {}
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set old_net [$enable getNet]
  if {$old_net ne "NULL" && [$old_net getName] eq [$scan_en_net getName]} {
    continue
  }
  if {$old_net ne "NULL"} {
    $enable disconnect
    lappend freed_nets $old_net
  }
  $enable connect $scan_en_net
  incr gate_count
}
puts "scan_stitch: $gate_count inferred clock gates now take scan_en"

# Remove the tie cells that drove nothing else
set tie_count 0
foreach net [lsort -unique $freed_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr tie_count
    }
    odb::dbNet_destroy $net
  }
}
puts "scan_stitch: $tie_count tie cells removed"
set buffer_master [[ord::get_db] findMaster $scan_en_buffer]
set loads [lmap iterm [$scan_en_net getITerms] {concat [center [$iterm getInst]] [list $iterm]}]
set sink_count [llength $loads]
set level 0
while {[llength $loads] > $scan_en_fanout} {
  incr level
  set next {}
  set index 0
  foreach group [split_groups $loads] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_en_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan_stitch: scan_en level $level has $index buffers"
  set loads $next
}
puts "scan_stitch: scan_en reaches $sink_count pins through $level levels of buffers"
