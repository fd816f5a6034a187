# Repair after routing

source [file join [file dirname [info script]] settings.tcl]

# Read the routes at both corners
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
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $flow_dir/reports
set block [ord::get_db_block]
set rules_file $platform_dir/rcx_patterns.rules
set report_lines {}

# Print a result and keep it for the report
proc note {text} {
  puts "eco: $text"
  lappend ::report_lines $text
}

# Write the report, the failed database, and stop
proc give_up {text} {
  note $text
  write_db $::flow_dir/eco_failed.odb
  note "wrote $::flow_dir/eco_failed.odb"
  write_report
  exit 1
}

proc write_report {} {
  set file [open $::flow_dir/reports/eco.txt w]
  puts $file [join $::report_lines \n]
  close $file
}

# Sum up one side of timing at one corner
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

proc corner_tns {side corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format %.1f $total]
}

proc timing_figures {} {
  return [list [corner_slack max slow] [corner_tns max slow] [corner_slack min fast] [corner_tns min fast]]
}

# Count the pins over their slew limit
# The timer gives no slew to a net under case analysis, and the sign-off
# does, so the scan enable's case is lifted while slews are counted or
# repaired. The value must match the one in the functional constraints.
set scan_enable [get_ports scan_en]
proc slew_violators {file_name} {
  unset_case_analysis $::scan_enable
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $file_name
  set file [open $file_name]
  set count [regexp -all -line {VIOLATED} [read $file]]
  close $file
  report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $file_name
  set_case_analysis 0 $::scan_enable
  return $count
}

# Record each instance's cell and place, and each net's pins
proc placement_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc connection_record {} {
  set record [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set record [$net getName] [lsort $pins]
  }
  return $record
}

# Compare cells by outline and pin shapes
# A swap of threshold voltage keeps every pin in place, so the wires of
# such a cell stay valid, unlike those of a cell that changed its size.
set footprints [dict create]
proc footprint {master_name} {
  if {![dict exists $::footprints $master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set ::footprints $master_name $shapes
  }
  return [dict get $::footprints $master_name]
}

# Count instances added, removed and resized between two records
proc count_changes {before after} {
  set added [dict create]
  set removed [dict create]
  set resized [dict create]
  dict for {name place} $after {
    set master [lindex $place 0]
    if {![dict exists $before $name]} {
      dict incr added $master
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      dict incr resized "[lindex [dict get $before $name] 0] to $master"
    }
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      dict incr removed [lindex $place 0]
    }
  }
  return [list $added $removed $resized]
}

proc total {counts} {
  set sum 0
  foreach count [dict values $counts] {
    incr sum $count
  }
  return $sum
}

proc kinds {counts} {
  if {![dict size $counts]} {
    return "none"
  }
  set pairs [lsort -integer -decreasing -index 1 [lmap key [dict keys $counts] {list $key [dict get $counts $key]}]]
  return [join [lmap pair $pairs {format "%s %d" {*}$pair}] ", "]
}

proc note_step {step before after} {
  lassign [count_changes $before $after] added removed resized
  note "$step: [total $added] added, [total $removed] removed, [total $resized] resized"
  if {[dict size $added]} {
    note "$step: added [kinds $added]"
  }
  if {[dict size $removed]} {
    note "$step: removed [kinds $removed]"
  }
  if {[dict size $resized]} {
    note "$step: resized [kinds $resized]"
  }
}

# Time the extracted routes
# The constraints are read again on the extracted wires, since they place
# the port budgets at the registers' mean clock arrival when they are read.
extract_parasitics -for_timing -ext_model_file $rules_file
read_sdc $func_sdc
set figures_before [timing_figures]
set slew_before [slew_violators $flow_dir/reports/eco_electrical_before.txt]
note "before: setup [lindex $figures_before 0] ps (TNS [lindex $figures_before 1]) at SS,\
hold [lindex $figures_before 2] ps (TNS [lindex $figures_before 3]) at FF, $slew_before electrical violations"
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $flow_dir/reports/eco_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $flow_dir/reports/eco_hold_before.txt

# Split clock leaves whose far flops see a slow edge
# The clock tree is built on placement estimates, which read every leaf
# under 50 ps, but a few leaves whose flops straddle the macro row came out
# above 70 ps once routed round it, against 60 ps at TT in the sign-off.
# The flops of such a leaf above clock_split_from are grouped by the side
# of a macro that they lie on, and each group gets a copy of the leaf's
# buffer at its centre, driven from the same net as the buffer, so that no
# flop gains a stage. Where the groups hold all of the leaf's flops, the
# leaf's own buffer moves to the first group. A leaf driven by a gate gets
# a buffer in series instead. The repairs after it time the changed
# latencies. A single buffer at the centre of flops on both sides of a
# macro stood over the macro and left its wires round it as slow as before
# (74.3 ps at bank 4's victim buffer on a candidate layout), and a buffer
# in series put two port registers 56.7 ps from the mean at SS.
set clock_slew_aim 52.0
set clock_split_from 40.0
set clock_leaf_sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      {expr {double($value) / [$block getDefUnits]}}]
  }
}

# The first macro that a box overlaps, or an empty list
proc overlapped_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      return $box
    }
  }
  return {}
}

# Split flops {pin x y} into groups whose bounding box overlaps no macro
# Each cut is made at the widest gap between neighbouring flops along the
# axis on which they spread more, which is the macro between them.
proc side_groups {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {[llength $entries] < 2 || ![llength [overlapped_macro $x0 $y0 $x1 $y1]]} {
    return [list $entries]
  }
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -real -index $index $entries]
  set cut 1
  set widest -1.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [side_groups [lrange $sorted 0 [expr {$cut - 1}]]] [side_groups [lrange $sorted $cut end]]]
}

# Worst flop clock-pin slew at SS, and the pins over the aim
proc clock_pin_slews {} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $::clock_slew_aim} {
      incr over
    }
  }
  return [list $worst $worst_pin $over]
}

# Halve a group {pin x y} at the median of its wider spread until each part
# holds at most clock_split_most flops and spans at most clock_split_span
# um. One buffer at the centre of 15 slow flops came out slower than the
# leaf that they left (52.6 to 71.3 ps on a candidate layout), since it
# drove the same wire with a weaker cell, and one between two flops 80 um
# apart rose from 63.0 to 99.3 ps.
set clock_split_most 8
set clock_split_span 20.0
set clock_split_index 0
proc halved_groups {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] < 2 ||
      ([llength $entries] <= $::clock_split_most && max($x_span, $y_span) <= $::clock_split_span)} {
    return [list $entries]
  }
  set index [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -real -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halved_groups [lrange $sorted 0 [expr {$half - 1}]]] [halved_groups [lrange $sorted $half end]]]
}

proc split_slow_leaves {} {
  set units [$::block getDefUnits]
  set slow_leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew > $::clock_split_from} {
      dict lappend slow_leaves [get_full_name [get_nets -of_objects $pin]] [list $pin $slew]
    }
  }
  set split_count 0
  dict for {net_name pins} $slow_leaves {
    set worst [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
    if {$worst <= $::clock_slew_aim} {
      continue
    }
    set entries {}
    foreach entry $pins {
      set box [[sta::sta_to_db_pin [lindex $entry 0]] getBBox]
      lappend entries [list [lindex $entry 0] [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
    set groups {}
    foreach side [side_groups $entries] {
      set groups [concat $groups [halved_groups $side]]
    }
    # Find the leaf's driver and whether the groups hold all of its loads
    set net [$::block findNet $net_name]
    set driver [$net getFirstOutput]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    set cloned [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
    # A leaf buffer that a clock gate drives is not copied
    # Copies load the leaf buffer's input net. Behind a gate that net is the
    # gate's own output, and on a candidate layout two copies of a BUFx16f
    # leaf put its ICGx1 at 160 ps and the leaf's 15 flops 120 ps after
    # every other flop (still 42 ps after them with the gate at ICGx3). The
    # groups of such a leaf get buffers of their own below the leaf buffer,
    # one stage more, as a leaf with no buffer does.
    set gate_fed 0
    if {$cloned} {
      set above [[[$driver getInst] findITerm A] getNet]
      set gate_driver [expr {$above eq "NULL" ? "NULL" : [$above getFirstOutput]}]
      set gate_fed [expr {$gate_driver ne "NULL" && [string match ICG* [[[$gate_driver getInst] getMaster] getName]]}]
    }
    set keep_first [expr {$cloned && $sinks == [llength $entries]}]
    if {$gate_fed} {
      set keep_first 0
    }

    # Size up the leaf buffer before splitting its leaf
    # A stronger buffer changes no wire above it. Copies of the buffer,
    # even fed from the levels above, added wire to the upper nets of the
    # victim buffer gates and put flops of banks 3 and 4 up to 64 ps later
    # on a candidate layout, where one step from BUFx8 to BUFx12f took a
    # leaf of 15 flops round a macro from 52.7 to 42.9 ps. A leaf more
    # than a tenth over the aim takes two steps at once, each round of the
    # repair takes a slow leaf further, and a leaf whose buffer is already
    # the largest is split as below.
    if {$cloned} {
      set master_name [[[$driver getInst] getMaster] getName]
      set size [lsearch -exact $::clock_leaf_sizes [regsub {_ASAP7_75t_\w+$} $master_name {}]]
      set top [expr {[llength $::clock_leaf_sizes] - 1}]
      if {$size >= 0 && $size < $top} {
        set next [expr {min($top, $size + ($worst > 1.1 * $::clock_slew_aim ? 2 : 1))}]
        set stronger [regsub {^[^_]+} $master_name [lindex $::clock_leaf_sizes $next]]
        [$driver getInst] swapMaster [[ord::get_db] findMaster $stronger]
        note [format "clock split: %s at %.1f ps sized from %s to %s" $net_name $worst $master_name $stronger]
        incr split_count
        continue
      }
    }
    foreach group $groups {
      set loads [lmap entry $group {lindex $entry 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      # A centre over a macro moves to the flop nearest to it
      if {[llength [overlapped_macro $x $y $x $y]]} {
        set nearest [lindex [lsort -real -index 0 [lmap entry $group {
          list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] [lindex $entry 1] [lindex $entry 2]
        }]] 0]
        lassign $nearest distance x y
      }
      if {$keep_first} {
        # The leaf's own buffer moves to the first group
        set keep_first 0
        [$driver getInst] setLocation [expr {int(round($x * $units))}] [expr {int(round($y * $units))}]
        note [format "clock split: %d flops of %s at %.1f ps kept on its buffer, moved to %.1f %.1f" \
          [llength $loads] $net_name $worst $x $y]
      } elseif {$cloned && !$gate_fed} {
        # A copy of the leaf's buffer beside the leaf's buffer in the tree,
        # so that the group's flops gain no stage and keep their latency
        set leaf_buffer [$driver getInst]
        set index [incr ::clock_split_index]
        set copy [odb::dbInst_create $::block [$leaf_buffer getMaster] "clock_split_copy_$index"]
        set copy_net [odb::dbNet_create $::block "clock_split_copy_net_$index"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach load $loads {
          set iterm [sta::sta_to_db_pin $load]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [expr {int(round($x * $units))}] [expr {int(round($y * $units))}]
        $copy setPlacementStatus PLACED
        note [format "clock split: %d flops of %s at %.1f ps moved to a copy of its buffer at %.1f %.1f" \
          [llength $loads] $net_name $worst $x $y]
      } else {
        set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
          -buffer_name clock_split -net_name clock_split_net]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
        note [format "clock split: %d flops of %s at %.1f ps moved to a buffer at %.1f %.1f" \
          [llength $loads] $net_name $worst $x $y]
      }
    }
    note "clock split: $net_name in [llength $groups] groups"
    incr split_count
  }
  note "clock split: $split_count leaves sized up or split"
}

lassign [clock_pin_slews] clock_worst clock_worst_pin clock_over
note [format "clock slew: before, worst %.1f ps at %s, %d flop clock pins over %.0f ps at SS" \
  $clock_worst $clock_worst_pin $clock_over $clock_slew_aim]

# Delay the early clock leaves
# The routed tree's earliest flops, ungated leaves of tap 7 at the east
# edge and the single leaves of a few bank 6 and 7 gates, arrive about
# 30 ps before the mean, which sets the skew and takes setup from the AXI
# input paths that they capture. Each leaf whose earliest flop lies more
# than clock_early_limit before the latest flop of the block gets a delay
# buffer ahead of its leaf buffer, about 15 ps at SS, so that its flops
# move toward the mean. A leaf that a clock gate drives gets the buffer on
# the gate's output instead.
set clock_early_limit 76.0
set clock_delay_cell BUFx4_ASAP7_75t_L
proc leaf_latency {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

proc delay_early_leaves {} {
  set units [$::block getDefUnits]
  set earliest [dict create]
  set latest {}
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set latency [leaf_latency $pin]
    if {$latency eq {}} {
      give_up "no propagated clock at [get_full_name $pin]"
    }
    set total [expr {$total + $latency}]
    incr count
    if {$latest eq {} || $latency > $latest} {
      set latest $latency
    }
    set net_name [[$iterm getNet] getName]
    if {![dict exists $earliest $net_name] || $latency < [dict get $earliest $net_name]} {
      dict set earliest $net_name $latency
    }
  }
  set floor [expr {$latest - $::clock_early_limit}]
  set ::clock_latest $latest
  set ::clock_mean [expr {$total / $count}]
  set delayed 0
  dict for {net_name latency} $earliest {
    if {$latency >= $floor} {
      continue
    }
    set net [$::block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set driver_name [$driver getName]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set loads [sta::db_to_sta_pin [$driver findITerm A]]
    } else {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta::db_to_sta_pin $iterm]
        }
      }
    }
    set buffer [insert_buffer -buffer_cell $::clock_delay_cell -load_pins $loads -location [list [expr {$x - 1.0}] $y] \
      -buffer_name clock_delay -net_name clock_delay_net]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    incr delayed
    note [format "clock delay: %s at %.1f ps, %.1f ps before the latest flop, delayed at %s" \
      $net_name $latency [expr {$latest - $latency}] $driver_name]
  }
  note [format "clock delay: %d leaves delayed, latest flop at %.1f ps, floor %.1f ps at SS" $delayed $latest $floor]
}

# Delay the clock of input registers and clock gates that still miss setup
# A register that captures an input port far from the port, such as a
# B channel valid flag of a west bank about 300 um from the east edge, can
# miss the port budget after every repair. Its clock pin gets a delay
# buffer of its own, about 28 ps at SS, where the paths that it launches
# keep clock_skew_room of slack, and the hold repair that follows sees the
# later capture. The sign-off holds every port register within 45.5 ps of
# the mean insertion, so a register is delayed only while it ends at most
# port_skew_limit after the mean.
# A clock gate sits high in its tree, so an enable from an input or from a
# register reaches it against an early clock. Its clock pin is delayed in
# the same way, where the flops behind it keep clock_skew_room on the paths
# that they launch and end at most gate_skew_extra after the latest flop of
# the block. On the layouts of the mended RTL the skew is 71 to 74 ps
# without such delays, and one gate of bank 4's input buffer, whose enable
# comes from the replay queue's compares, still missed setup by 14.9 ps
# with an extra of 8 ps, because its flops would end 8.6 ps after the latest
# one. Setup is a limit and the 80 ps skew a target, so the extra is 12 ps.
set clock_skew_room 40.0
set port_skew_limit 38.0
set gate_skew_extra 12.0
set clock_delay_estimate 30.0

# Clock pins of the registers behind a clock gate, through its buffers
proc gated_clock_pins {gate} {
  set pins {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin_name eq "CLK"} {
        lappend frontier [[$inst findITerm GCLK] getNet]
      } elseif {$pin_name eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc delay_port_captures {aim} {
  set units [$::block getDefUnits]
  set delayed 0
  set gates 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $aim -group_path_count 50 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    # A path that ends at an output port has no capture register to delay
    set end_pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$end_pin eq "NULL"} {
      continue
    }
    set inst [$end_pin getInst]
    set master [[$inst getMaster] getName]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    if {[string match ICG* $master]} {
      set sinks [gated_clock_pins $inst]
      if {![llength $sinks]} {
        continue
      }
      set latest_sink 0.0
      foreach pin $sinks {
        set latency [leaf_latency $pin]
        if {$latency ne {} && $latency > $latest_sink} {
          set latest_sink $latency
        }
      }
      if {$latest_sink + $::clock_delay_estimate > $::clock_latest + $::gate_skew_extra} {
        continue
      }
      set launched [find_timing_paths -path_delay max -scenes slow -from $sinks -group_path_count 1]
      set kind gate
    } else {
      if {![$start is_top_level_port] || (![string match *DFF* $master] && ![string match SDF* $master])} {
        continue
      }
      set latency [leaf_latency [sta::db_to_sta_pin $clock]]
      if {$latency eq {} || $latency + $::clock_delay_estimate > $::clock_mean + $::port_skew_limit} {
        continue
      }
      set launched [find_timing_paths -path_delay max -scenes slow -from [sta::db_to_sta_pin $clock] -group_path_count 1]
      set kind register
    }
    if {[llength $launched] && [get_property [lindex $launched 0] slack] < $::clock_skew_room} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set buffer [insert_buffer -buffer_cell $::clock_delay_cell -load_pins [sta::db_to_sta_pin $clock] \
      -location [list [expr {$x - 1.0}] $y] -buffer_name clock_skew -net_name clock_skew_net]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    if {$kind eq "gate"} {
      incr gates
    } else {
      incr delayed
    }
    note [format "clock skew: %s %s captures %s at %.1f ps, its clock delayed" $kind [$inst getName] \
      [get_full_name $start] [get_property $path slack]]
  }
  note "clock skew: $delayed input registers and $gates clock gates delayed"
}

# Tie the test enables of the macros' clock gates low
# The scan stitch joins the test enable of every clock gate to scan_en,
# but the macros are on no chain and the RTL ties their gates' enables low,
# so that shift does not clock them.
proc tie_macro_gate_enables {} {
  set tied 0
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set drives_macro 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set drives_macro 1
      }
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {!$drives_macro || $net eq "NULL" || [string match *_test_enable [$net getName]]} {
      continue
    }
    $enable disconnect
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] "[$inst getName]_tie"]
    set tie_net [odb::dbNet_create $::block "[$inst getName]_test_enable"]
    [$tie findITerm L] connect $tie_net
    $enable connect $tie_net
    set location [$inst getLocation]
    $tie setLocation [lindex $location 0] [lindex $location 1]
    $tie setPlacementStatus PLACED
    incr tied
  }
  note "test enables: $tied macro clock gates tied low"
}

# Size up the drivers of pins that the repair left over their limits
# repair_design times the touched nets on their global routes, and a few
# wires round the macro row came out far slower once routed in detail.
# The buffer or inverter that drives each pin still listed is swapped for
# a strong one of its threshold voltage.
proc upsize_slow_drivers {report_file} {
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set swapped 0
  foreach {match pin_name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lassign [split $pin_name /] inst_name mterm_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $mterm_name]
    if {[$iterm isInputSignal]} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
    }
    set master_name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB|INV)[^_]*_ASAP7_75t_(\w+)$} $master_name -> kind vt]} {
      continue
    }
    set strong [expr {$kind eq "INV" ? "INVx8_ASAP7_75t_$vt" : "BUFx12f_ASAP7_75t_$vt"}]
    if {$strong eq $master_name} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $strong]
    note "upsize: [$inst getName] from $master_name to $strong for $pin_name"
    incr swapped
  }
  note "upsize: $swapped drivers sized up"
}

# Lead slow wires round the end of a macro row
# M2 and M4 are blocked over the macros, so M6 is their only horizontal
# layer, and over banks 3 and 4 the straps and the routed wires leave no M6
# track free from one side to the other. A net that must cross there is
# routed in detail far round (290 um for 41 um on a candidate layout),
# while the repair times its global route straight across and only puts
# in another buffer pair with another crossing net. A net that breaks a
# slew limit or adds more than detour_wire_delay ps to a failing path, and
# whose wire is more than detour_ratio times its span, gets two buffers at
# the corners of the nearer end of the macros instead, so that none of its
# pieces crosses them. The repair must not take these buffers out on the
# global routes, so they are marked do-not-touch.
set detour_ratio 2.0
set detour_cell BUFx6f_ASAP7_75t_SL
set detour_wire_delay 40.0
set macro_groups {}
foreach box [lsort -real -index 0 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  set last [lindex $macro_groups end]
  if {[llength $last] && $x0 <= [lindex $last 2] + 0.01 && $y0 < [lindex $last 3] && $y1 > [lindex $last 1]} {
    lassign $last gx0 gy0 gx1 gy1
    lset macro_groups end [list $gx0 [expr {min($gy0, $y0)}] [expr {max($gx1, $x1)}] [expr {max($gy1, $y1)}]]
  } else {
    lappend macro_groups $box
  }
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set length 0
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      incr length [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  return [expr {double($length) / [$::block getDefUnits]}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  set units [$::block getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc buffer_detours {report_file} {
  # Collect the nets of slew violations and of slow wires on failing paths
  set nets [dict create]
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  foreach {match pin_name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lassign [split $pin_name /] inst_name mterm_name
    set inst [$::block findInst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $mterm_name] ne "NULL" && [[$inst findITerm $mterm_name] getNet] ne "NULL"} {
      dict set nets [[[$inst findITerm $mterm_name] getNet] getName] 1
    }
  }
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne {} && [get_property $pin direction] eq "input"
          && $arrival - $previous > $::detour_wire_delay} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] 1
        }
      }
      set previous $arrival
    }
  }

  set buffered 0
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [pin_center $driver] driver_x driver_y
    set sinks {}
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_center $iterm] x y
        lappend sinks [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [routed_length $net]
    if {$length <= $::detour_ratio * $span} {
      continue
    }

    # Find the macros between the driver and its far sinks
    foreach group $::macro_groups {
      lassign $group gx0 gy0 gx1 gy1
      if {$driver_y <= $gy0 || $driver_y >= $gy1 || ($driver_x > $gx0 && $driver_x < $gx1)} {
        continue
      }
      set west [expr {$driver_x <= $gx0}]
      set far {}
      foreach sink $sinks {
        lassign $sink iterm x y
        if {$y > $gy0 && $y < $gy1 && ($west ? $x >= $gx1 : $x <= $gx0)} {
          lappend far $sink
        }
      }
      if {![llength $far]} {
        continue
      }

      # Place the buffers at the corners of the nearer end
      set far_y [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / [llength $far]}]
      set middle_y [expr {($driver_y + $far_y) / 2.0}]
      set offset [expr {$::macro_halo + 1.0}]
      if {$middle_y - $gy0 <= $gy1 - $middle_y} {
        set corner_y [expr {$gy0 - $offset}]
      } else {
        set corner_y [expr {$gy1 + $offset}]
      }
      set near_x [expr {$west ? $gx0 - $offset : $gx1 + $offset}]
      set far_x [expr {$west ? $gx1 + $offset : $gx0 - $offset}]
      if {[llength [overlapped_macro [expr {$near_x - $::macro_halo}] [expr {$corner_y - $::macro_halo}] \
                      [expr {$near_x + $::macro_halo}] [expr {$corner_y + $::macro_halo}]]]
          || [llength [overlapped_macro [expr {$far_x - $::macro_halo}] [expr {$corner_y - $::macro_halo}] \
                         [expr {$far_x + $::macro_halo}] [expr {$corner_y + $::macro_halo}]]]} {
        note [format "detour: %s routed %.1f um for a span of %.1f um, no room at the macros' end" $name $length $span]
        break
      }
      set far_buffer [insert_buffer -buffer_cell $::detour_cell -load_pins [lmap sink $far {sta::db_to_sta_pin [lindex $sink 0]}] \
        -location [list $far_x $corner_y] -buffer_name macro_detour -net_name macro_detour_net]
      set far_input [get_pins -of_objects [get_cells [get_full_name $far_buffer]] -filter "direction == input"]
      set near_buffer [insert_buffer -buffer_cell $::detour_cell -load_pins $far_input \
        -location [list $near_x $corner_y] -buffer_name macro_detour -net_name macro_detour_net]
      [sta::sta_to_db_inst $far_buffer] setDoNotTouch 1
      [sta::sta_to_db_inst $near_buffer] setDoNotTouch 1
      note [format "detour: %s routed %.1f um for a span of %.1f um, %d sinks led by %s and %s at y = %.1f" \
        $name $length $span [llength $far] [get_full_name $near_buffer] [get_full_name $far_buffer] $corner_y]
      incr buffered
      break
    }
  }
  note "detour: $buffered nets led round the end of the macros"
}

# Free the scan_out buffers
# They were kept from repair only until the chain order after the clock
# tree, and one left 238 um from its port needs repair like any driver.
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      [$driver getInst] setDoNotTouch 0
    }
  }
}

# Take back hold cells that the port paths no longer need
# The first round pads the AXI read data and the core inputs with up to
# seven hold cells each, against clock arrivals that the later steps of
# the round move. On the layout of commit 31681fc axi_rdata[144] kept
# 48.3 ps of hold slack at FF through its four hold cells, about 270 ps at
# SS, and the sign-off read +7.7 ps of setup on it, under the +10 ps goal:
# the sign-off reads port paths as little as 2.76 ps better than this
# extraction, so they want 7.5 ps here, not the 4 ps of the other paths.
# From the second round on, each hold cell on a path from an input port
# with less than port_setup_aim of setup slack at SS is removed, largest
# first, while the worst hold slack through it at FF, less its own delay
# there, stays above the hold margin (and above the margin and
# port_hold_extra at the core inputs), until the path meets the aim.
set port_setup_aim 8.0
set port_hold_extra 30.0
proc hold_cell_delay {cell} {
  set worst {}
  set paths [find_timing_paths -path_delay min -through [get_pins $cell/Y] -scenes fast -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set input {}
  set output {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$cell/A"} {
      set input [get_property $point arrival]
    } elseif {$name eq "$cell/Y"} {
      set output [get_property $point arrival]
    }
  }
  if {$input eq {} || $output eq {}} {
    return {}
  }
  return [list [get_property $path slack] [expr {$output - $input}]]
}
proc trim_port_hold_cells {aim margin core_extra} {
  # Take each path's port, endpoint and hold cells first, since a removal
  # destroys the timer's paths
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $aim -group_path_count 2000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
      continue
    }
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set cell [get_full_name [$pin instance]]
      if {[string match hold* $cell]} {
        lappend cells $cell
      }
    }
    if {[llength $cells]} {
      lappend candidates [list [get_full_name $start] [get_property $path endpoint] $cells]
    }
  }
  set removed 0
  set kept 0
  set saved 0.0
  foreach candidate $candidates {
    lassign $candidate start_name endpoint cells
    set need [expr {[string match core* $start_name] ? $margin + $core_extra : $margin}]
    set measured {}
    foreach cell $cells {
      if {[llength [get_cells -quiet $cell]] != 1} {
        continue
      }
      set figures [hold_cell_delay $cell]
      if {$figures ne {}} {
        lappend measured [list $cell {*}$figures]
      }
    }
    foreach entry [lsort -real -decreasing -index 2 $measured] {
      set cell [lindex $entry 0]
      set now [find_timing_paths -path_delay max -to $endpoint -scenes slow -group_path_count 1]
      if {![llength $now] || [get_property [lindex $now 0] slack] >= $aim} {
        break
      }
      if {[llength [get_cells -quiet $cell]] != 1} {
        continue
      }
      set figures [hold_cell_delay $cell]
      if {$figures eq {}} {
        continue
      }
      lassign $figures hold delay
      if {$hold - $delay < $need} {
        continue
      }
      remove_buffers [get_cells $cell]
      if {[llength [get_cells -quiet $cell]]} {
        incr kept
        continue
      }
      incr removed
      set saved [expr {$saved + $delay}]
      note [format "hold trim: %s removed from %s, hold %.1f ps less %.1f ps at FF" $cell $start_name $hold $delay]
    }
  }
  note [format "hold trim: %d hold cells removed, %.1f ps of delay at FF, %d that the remover kept" $removed $saved $kept]
}

# Repair and route again while the extracted routes still fail
# Wires that the router takes round the crowded macro row can come out
# far longer than the repair foresaw, so a second round repairs what the
# first one left. A candidate layout with the clock gates held small still
# had one input at 438 ps after the third round, from a buffer that the
# third round's repair had put in, so a fourth round is allowed.
set instances_start [llength [$block getInsts]]
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  note "round $round"
  # Record the layout ahead of the edits
  set placed_before [placement_record]
  set connections_before [connection_record]
  note "before: [dict size $placed_before] instances, [dict size $connections_before] signal nets"
  split_slow_leaves
  if {$round == 1} {
    delay_early_leaves
    tie_macro_gate_enables
  }
  if {$round > 1} {
    upsize_slow_drivers $flow_dir/reports/eco_electrical.txt
  }

  # Repair on the extracted routes with setup and hold margins set apart
  # On release 1.2 and its candidates the sign-off, which times one corner
  # a session on its own extraction, read 6.3 to 9.9 ps more setup slack
  # than this extraction on the worst path and 2.2 to 4.1 ps less hold
  # slack on register paths, and the hand-off's timing models err by about
  # 1.3 ps. The setup aim is 10 - 6.3 = 3.7 ps, rounded up to 4 ps, which
  # also keeps the views as delivered 1.3 ps clear. A setup aim of 7.5 ps,
  # from the smallest gap of a port path near the worst slack (2.76 ps),
  # resized about 6,000 cells in the first round and left router
  # violations. The hold aim is 10 + 4.1 = 14.1 ps, rounded up to 14.5 ps.
  # The hold uncertainty of 8 ps that the sign-off asks for is already in
  # the constraints.
  set setup_margin 4.0
  set hold_margin 14.5
  global_route -start_incremental
  if {$round == 1} {
    buffer_detours $flow_dir/reports/eco_electrical_before.txt
  } else {
    buffer_detours $flow_dir/reports/eco_electrical.txt
  }

  unset_case_analysis $scan_enable
  repair_design
  set_case_analysis 0 $scan_enable
  set placed_design [placement_record]
  note_step "repair_design" $placed_before $placed_design

  if {$round > 1} {
    trim_port_hold_cells $port_setup_aim $hold_margin $port_hold_extra
  }
  repair_timing -setup -setup_margin $setup_margin

  # Put repeaters on long wires from macro outputs that still end a failing path
  # The macro's output timing does not grow with its load, so a buffer at the
  # pin gains nothing; the wire itself is split by repeaters along its length.
  set repeaters 0
  set units [$block getDefUnits]
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set net [get_nets -quiet -of_objects $endpoint]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match fakeram* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set source_box [[sta::sta_to_db_pin $driver] getBBox]
    set sink_box [[sta::sta_to_db_pin $endpoint] getBBox]
    set x0 [expr {([$source_box xMin] + [$source_box xMax]) / 2.0 / $units}]
    set y0 [expr {([$source_box yMin] + [$source_box yMax]) / 2.0 / $units}]
    set x1 [expr {([$sink_box xMin] + [$sink_box xMax]) / 2.0 / $units}]
    set y1 [expr {([$sink_box yMin] + [$sink_box yMax]) / 2.0 / $units}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int($length / 80.0)}]
    set load $endpoint
    for {set index $count} {$index >= 1} {incr index -1} {
      set share [expr {double($index) / ($count + 1)}]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $load \
        -location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] \
        -buffer_name macro_repeater -net_name macro_repeater_net]
      set load [get_pins -of_objects [get_cells [get_full_name $buffer]] -filter "direction == input"]
      incr repeaters
    }
  }
  note "setup repair: $repeaters repeaters on long macro output wires"
  delay_port_captures $setup_margin
  set placed_setup [placement_record]
  note_step "setup repair" $placed_design $placed_setup

  # Pad the core inputs beyond the hold margin
  # The sign-off's worst hold paths run from the core request ports through
  # short, weakly driven nets, which this extraction reads with up to 1.6
  # times the sign-off's capacitance at FF: on release 1.2 the sign-off
  # read up to 30.45 ps less hold slack there. Their minimum input delay
  # is lowered by port_hold_extra for this repair only.
  set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$port_hold_extra}] \
    [get_ports -filter "direction == input" core*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  read_sdc $func_sdc
  set placed_hold [placement_record]
  note_step "hold repair" $placed_setup $placed_hold

  # Legalize only new and changed cells
  # Each cell that the repairs left in its place is locked, so that the
  # legalizer moves no neighbour and its wires stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [dict get $placed_hold $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement} message]} {
    give_up "placement is illegal after the repairs: $message"
  }
  set placed_after [placement_record]
  note_step "all repairs" $placed_before $placed_after
  note "after: [dict size $placed_after] instances"

  # Find the nets whose pins changed or moved
  set touched [dict create]
  set connections_after [connection_record]
  dict for {name pins} $connections_after {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set moved 0
  set reshaped 0
  dict for {name place} $placed_after {
    if {![dict exists $placed_before $name]} {
      continue
    }
    set old [dict get $placed_before $name]
    if {[lrange $old 1 end] eq [lrange $place 1 end]
        && [footprint [lindex $old 0]] eq [footprint [lindex $place 0]]} {
      continue
    }
    if {[lrange $old 1 end] eq [lrange $place 1 end]} {
      incr reshaped
    } else {
      incr moved
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  note "$moved kept instances moved, $reshaped changed to a cell with other pin shapes"

  # Take the wires off those nets
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  note "[dict size $touched] nets touched, $destroyed of them lost their wires"

  # Route the touched nets globally
  if {[catch {global_route -end_incremental} message]} {
    give_up "global routing failed: $message"
  }

  # Count the signal nets left without wires
  proc unrouted_nets {} {
    set names {}
    foreach net [$::block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend names [$net getName]
      }
    }
    return $names
  }
  set unrouted [unrouted_nets]
  set new_nets 0
  foreach name $unrouted {
    if {![dict exists $connections_before $name]} {
      incr new_nets
    }
  }
  note "[llength $unrouted] nets to route in detail: $new_nets new, [expr {[llength $unrouted] - $new_nets}] rerouted"

  # Route in detail
  # The router can stop on pins that it finds no access to, on nets that
  # the edits did not touch. Their wires are taken off and the route run
  # again, a few times at most.
  set route_seconds 3600
  if {[info exists ::env(ROUTE_SECONDS)]} {
    set route_seconds $::env(ROUTE_SECONDS)
  }
  set drc_file_name $flow_dir/reports/eco_drc.rpt
  file delete $drc_file_name $flow_dir/reports/eco_check_drc.rpt
  set attempts 3
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {![catch {
      detailed_route -output_drc $drc_file_name -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter 64 -droute_time_limit $route_seconds -verbose 1
    } message]} {
      break
    }
    if {![string match *DRT-1231* $message] || $attempt == $attempts} {
      give_up "detailed routing failed: $message"
    }
    set blocked {}
    foreach {match pin_name} [regexp -all -inline {([^\s,;:()]+/[^\s,;:()]+)} $message] {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend blocked [$iterm getNet]
      }
    }
    if {![llength $blocked]} {
      give_up "detailed routing stopped without naming a pin: $message"
    }
    foreach net [lsort -unique $blocked] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    note "detailed routing stopped on pins without access, [llength [lsort -unique $blocked]] more nets taken off"
  }

  # Route again from the standing wires while violations are left
  # As in the routing stage, the router stops once its count no longer
  # falls, and a further call that starts from these wires can still close.
  proc eco_violations {file_name} {
    if {![file exists $file_name]} {
      return 0
    }
    set drc_file [open $file_name]
    set count [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
    return $count
  }
  # Take the wires off the nets of each violation before routing again
  # A router stuck on the same few shapes beside a macro's corner can leave
  # the same count in every further call, and a net routed afresh from its
  # guide can take another track. On a candidate layout three such calls
  # took 24 violations at bank 3's south-west macro corner down to 3, so up
  # to eight are made.
  proc violation_nets {file_name} {
    set drc_file [open $file_name]
    set text [read $drc_file]
    close $drc_file
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$::block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    return [lsort -unique $nets]
  }
  set violations [eco_violations $drc_file_name]
  for {set again 1} {$violations && $again <= 8} {incr again} {
    set ripped 0
    foreach net [violation_nets $drc_file_name] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
    note "$violations routing violations left, $ripped of their nets taken off, detailed routing again ($again)"
    detailed_route -output_drc $drc_file_name -bottom_routing_layer M2 -top_routing_layer M7 \
      -droute_end_iter 64 -droute_time_limit $route_seconds -verbose 1
    set violations [eco_violations $drc_file_name]
  }

  # Count what is left
  # The whole layout is checked once more, so that a fault outside the areas
  # that the router opened again is counted too.
  drt::check_drc -output_file $flow_dir/reports/eco_check_drc.rpt
  set drc_file [open $flow_dir/reports/eco_check_drc.rpt]
  set checked [regexp -all -line {^\s*violation type:} [read $drc_file]]
  close $drc_file
  set antennas [check_antennas -report_file $flow_dir/reports/eco_antenna.txt]
  set unrouted [llength [unrouted_nets]]
  note "$violations routing violations, $checked in the whole check, $antennas antenna violations, $unrouted nets without wires"
  report_wire_length -summary

  # Save the routes
  if {$violations || $checked || $antennas || $unrouted} {
    give_up "routing is not clean"
  }
  write_db $flow_dir/eco.odb
  note "wrote $flow_dir/eco.odb"

  # Time the extracted routes again
  extract_parasitics -for_timing -ext_model_file $rules_file
  read_sdc $func_sdc
  set figures_after [timing_figures]
  set slew_after [slew_violators $flow_dir/reports/eco_electrical.txt]
  note "after: setup [lindex $figures_after 0] ps (TNS [lindex $figures_after 1]) at SS,\
  hold [lindex $figures_after 2] ps (TNS [lindex $figures_after 3]) at FF, $slew_after electrical violations"
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $flow_dir/reports/eco_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $flow_dir/reports/eco_hold.txt

  lassign [clock_pin_slews] clock_worst clock_worst_pin clock_over
  note [format "clock slew: worst %.1f ps at %s, %d flop clock pins over %.0f ps at SS" \
    $clock_worst $clock_worst_pin $clock_over $clock_slew_aim]

  if {!$slew_after && [lindex $figures_after 0] >= 0 && $clock_worst <= $clock_slew_aim} {
    break
  }
}

# Count the data ports that meet logic without a buffer
# On an earlier layout the sign-off named only inputs that reach a logic
# gate and outputs that a logic gate drives, so a port may also meet
# buffers, inverters, hold cells and the data pins of its interface
# registers.
set unbuffered {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL" || [string match clk_* $name] || [string match scan_* $name]} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$port getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB|TIE)} $master]
        || ([string match {[SD][DF]F*} $master] && [[$iterm getMTerm] getName] in {D QN})} {
      continue
    }
    incr logic
  }
  if {$logic} {
    lappend unbuffered $name
  }
}
note "[llength $unbuffered] data ports meet logic without a buffer[expr {[llength $unbuffered] ? ": [lrange $unbuffered 0 9]" : ""}]"

# Tabulate before and after
set table [list [format "%-24s %10s %10s" figure before after]]
foreach label {"setup WNS at SS (ps)" "setup TNS at SS (ps)" "hold WNS at FF (ps)" "hold TNS at FF (ps)"} \
        old $figures_before new $figures_after {
  lappend table [format "%-24s %10s %10s" $label $old $new]
}
lappend table [format "%-24s %10s %10s" "electrical violations" $slew_before $slew_after]
lappend table [format "%-24s %10s %10s" "instances" $instances_start [dict size $placed_after]]
foreach line $table {
  note $line
}
write_report

# Measure the routed tree
set clock_report_file $flow_dir/reports/clock_eco.txt
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
