# Static IR drop of a grid candidate

source flow/settings.tcl

# Read the inputs
foreach name {GRID_IR_DB GRID_IR_POWER GRID_IR_SOURCES GRID_IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "grid_ir: FAIL $name is not set"
    exit 1
  }
}
foreach name {GRID_IR_DB GRID_IR_POWER GRID_IR_SOURCES} {
  if {![file exists $::env($name)]} {
    puts "grid_ir: FAIL no file $::env($name)"
    exit 1
  }
}
set out_dir $::env(GRID_IR_OUT)
file mkdir $out_dir

# Read the current and region settings
set current all
if {[info exists ::env(GRID_IR_CURRENT)] && $::env(GRID_IR_CURRENT) ne ""} {
  set current $::env(GRID_IR_CURRENT)
}
if {$current ni {all macros cells}} {
  puts "grid_ir: FAIL GRID_IR_CURRENT is $current, not all, macros or cells"
  exit 1
}
set boxes {}
if {[info exists ::env(GRID_IR_BOXES)]} {
  set boxes [string trim $::env(GRID_IR_BOXES)]
}
if {[llength $boxes] % 4 != 0} {
  puts "grid_ir: FAIL GRID_IR_BOXES holds [llength $boxes] numbers, not four for each box"
  exit 1
}
foreach {x0 y0 x1 y1} $boxes {
  foreach value [list $x0 $y0 $x1 $y1] {
    if {![string is double -strict $value]} {
      puts "grid_ir: FAIL GRID_IR_BOXES holds $value, not a number"
      exit 1
    }
  }
  if {$x0 >= $x1 || $y0 >= $y1} {
    puts "grid_ir: FAIL GRID_IR_BOXES box $x0 $y0 $x1 $y1 is empty"
    exit 1
  }
}
set box_scale 1.0
if {[info exists ::env(GRID_IR_BOX_SCALE)] && $::env(GRID_IR_BOX_SCALE) ne ""} {
  set box_scale $::env(GRID_IR_BOX_SCALE)
}
if {![string is double -strict $box_scale] || $box_scale < 0} {
  puts "grid_ir: FAIL GRID_IR_BOX_SCALE is $box_scale, not a number of 0 or more"
  exit 1
}
if {$box_scale != 1.0 && ![llength $boxes]} {
  puts "grid_ir: FAIL GRID_IR_BOX_SCALE is $box_scale but GRID_IR_BOXES names no box"
  exit 1
}
if {$box_scale != 1.0 && $current eq "macros"} {
  puts "grid_ir: FAIL GRID_IR_BOX_SCALE scales standard cells, which GRID_IR_CURRENT=macros leaves out"
  exit 1
}
set supply 0.7
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $::env(GRID_IR_DB)
set block [ord::get_db_block]

# Read the measured power of each cell type
# The table comes from an earlier layout's sign-off, so an instance that its
# instance table does not name takes the mean of its cell type, and the
# standard cells are scaled to that layout's total, which also stands in for
# a clock tree not yet built.
set table [open $::env(GRID_IR_POWER)]
set cell_mean [dict create]
set cell_total 0.0
set header_seen 0
while {[gets $table line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  if {!$header_seen} {
    if {$line ne "cell\tcount\tmean_w"} {
      puts "grid_ir: FAIL unexpected header in $::env(GRID_IR_POWER): $line"
      exit 1
    }
    set header_seen 1
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 1]] ||
      ![string is double -strict [lindex $fields 2]]} {
    puts "grid_ir: FAIL unparsed line in $::env(GRID_IR_POWER): $line"
    exit 1
  }
  lassign $fields cell count mean
  dict set cell_mean $cell $mean
  if {![string match fakeram* $cell]} {
    set cell_total [expr {$cell_total + $count * $mean}]
  }
}
close $table
if {![dict size $cell_mean]} {
  puts "grid_ir: FAIL no cell powers in $::env(GRID_IR_POWER)"
  exit 1
}

# Read the power of each instance, if a table is given
# A macro keeps the power that the sign-off adds to its cell type, which the
# instance table leaves out, as the difference of the two tables' means.
set inst_power [dict create]
set inst_type [dict create]
if {[info exists ::env(GRID_IR_INSTANCES)] && $::env(GRID_IR_INSTANCES) ne ""} {
  set path $::env(GRID_IR_INSTANCES)
  if {![file exists $path]} {
    puts "grid_ir: FAIL no file $path"
    exit 1
  }
  set table [open $path]
  if {[gets $table line] < 0 || $line ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "grid_ir: FAIL unexpected header in $path: $line"
    exit 1
  }
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      puts "grid_ir: FAIL unparsed line in $path: $line"
      exit 1
    }
    lassign $fields name cell
    set power [lindex $fields 5]
    dict set inst_power $name $power
    if {[dict exists $inst_type $cell]} {
      lassign [dict get $inst_type $cell] count sum
      dict set inst_type $cell [list [incr count] [expr {$sum + $power}]]
    } else {
      dict set inst_type $cell [list 1 $power]
    }
  }
  close $table
  if {![dict size $inst_power]} {
    puts "grid_ir: FAIL no instances in $path"
    exit 1
  }
}

# Give each instance its own power, else its cell type's mean
set powers [dict create]
set assigned 0.0
set missing 0
set own 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $inst_power $name]} {
    set power [dict get $inst_power $name]
    if {[$master isBlock]} {
      if {![dict exists $cell_mean $cell] || ![dict exists $inst_type $cell]} {
        puts "grid_ir: FAIL macro $name of $cell is missing from a power table"
        exit 1
      }
      lassign [dict get $inst_type $cell] count sum
      set power [expr {$power + [dict get $cell_mean $cell] - $sum / $count}]
    }
    incr own
  } elseif {[dict exists $cell_mean $cell]} {
    set power [dict get $cell_mean $cell]
  } else {
    incr missing
    continue
  }
  dict set powers $inst $power
  if {![$master isBlock]} {
    set assigned [expr {$assigned + $power}]
  }
}
set scale [expr {$assigned > 0 ? $cell_total / $assigned : 1.0}]

# Keep the current asked for
# The scale to the table's total is taken from every standard cell before a
# box scales some of them, so that a box removes power rather than moving it.
# Instances of types missing from the table keep the router's own power, and
# get 0 with macros alone, so that the parts still add up to the whole.
set units [$block getDefUnits]
set group_power [dict create macros 0.0 cells 0.0 box 0.0]
set box_count 0
set unset 0
foreach inst [$block getInsts] {
  set is_macro [[$inst getMaster] isBlock]
  if {![dict exists $powers $inst]} {
    if {$is_macro && $current ne "all"} {
      puts "grid_ir: FAIL macro [$inst getName] has no power in the table, so its part cannot be set"
      exit 1
    }
    if {$current eq "macros" && !$is_macro} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    } else {
      incr unset
    }
    continue
  }
  set power [dict get $powers $inst]
  if {$is_macro} {
    dict set group_power macros [expr {[dict get $group_power macros] + $power}]
    if {$current eq "cells"} {
      set power 0.0
    }
  } else {
    set power [expr {$power * $scale}]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {($x + [$master getWidth] / 2.0) / $units}]
    set y [expr {($y + [$master getHeight] / 2.0) / $units}]
    foreach {x0 y0 x1 y1} $boxes {
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set group_power box [expr {[dict get $group_power box] + $power}]
        incr box_count
        set power [expr {$power * $box_scale}]
        break
      }
    }
    dict set group_power cells [expr {[dict get $group_power cells] + $power}]
    if {$current eq "macros"} {
      set power 0.0
    }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
if {[llength $boxes] && !$box_count} {
  puts "grid_ir: FAIL no standard cell lies in GRID_IR_BOXES $boxes"
  exit 1
}
set total [expr {[dict get $group_power macros] + [dict get $group_power cells]}]
puts [format "grid_ir: %d instances powered, %d by their own power and %d by cell type, %d of types not in the table, standard cells scaled by %.3f, %.1f mW in all" \
  [dict size $powers] $own [expr {[dict size $powers] - $own}] $missing $scale [expr {1e3 * $total}]]
set carried [dict create all $total macros [dict get $group_power macros] cells [dict get $group_power cells]]
puts [format "grid_ir: current of %s, %.2f mW of macros %.2f mW and standard cells %.2f mW, %d instances at the router's own power" \
  $current [expr {1e3 * [dict get $carried $current]}] [expr {1e3 * [dict get $group_power macros]}] \
  [expr {1e3 * [dict get $group_power cells]}] $unset]
if {[llength $boxes]} {
  puts [format "grid_ir: %d standard cells of %.2f mW in the boxes %s, scaled by %s" \
    $box_count [expr {1e3 * [dict get $group_power box]}] $boxes $box_scale]
}
set handle [open $out_dir/power.tsv w]
puts $handle "current\t$current"
puts $handle [format "carried_mw\t%.4f" [expr {1e3 * [dict get $carried $current]}]]
puts $handle [format "macros_mw\t%.4f" [expr {1e3 * [dict get $group_power macros]}]]
puts $handle [format "cells_mw\t%.4f" [expr {1e3 * [dict get $group_power cells]}]]
puts $handle [format "box_mw\t%.4f" [expr {1e3 * [dict get $group_power box]}]]
puts $handle "box_scale\t$box_scale"
puts $handle "boxes\t$boxes"
puts $handle "router_power\t$unset"
close $handle

# Name the macros
set tag_names [dict create]
set handle [open $out_dir/macros.tsv w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    puts $handle "[$inst getName]\t$master"
  }
  if {$master eq $tag_macro} {
    dict set tag_names [$inst getName] 1
  }
}
close $handle

# Read the feed points of each rail
set text [read [set handle [open $::env(GRID_IR_SOURCES)]]]
close $handle
set worst_pct 0.0
foreach net_name {VDD VSS} {
  set start [string first "$net_name = \[" $text]
  set end [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} {
    puts "grid_ir: FAIL no $net_name sources in $::env(GRID_IR_SOURCES)"
    exit 1
  }
  set body [string range $text $start $end]
  set points [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $body]
  if {![llength $points]} {
    puts "grid_ir: FAIL no $net_name sources in $::env(GRID_IR_SOURCES)"
    exit 1
  }
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set source_file $out_dir/$net_name.vsrc
  set handle [open $source_file w]
  foreach {match x y} $points {
    puts $handle [format "%s, %s, 0.032, %s" $x $y $voltage]
  }
  close $handle
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $out_dir/$net_name.voltage.csv \
    -enable_em -em_outfile $out_dir/$net_name.current.csv

  # Find the worst pin and the drop at each tag macro
  set handle [open $out_dir/$net_name.voltage.csv]
  gets $handle
  set worst {}
  set tag_drops [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq {} || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst_name $x $y]
    }
    if {[dict exists $tag_names $inst_name] &&
        (![dict exists $tag_drops $inst_name] || $drop > [dict get $tag_drops $inst_name])} {
      dict set tag_drops $inst_name $drop
    }
  }
  close $handle
  if {$worst eq {}} {
    puts "grid_ir: FAIL no pin voltages for $net_name"
    exit 1
  }
  if {[dict size $tag_drops] != [dict size $tag_names]} {
    puts "grid_ir: FAIL $net_name voltages for [dict size $tag_drops] of [dict size $tag_names] tag macros"
    exit 1
  }
  foreach inst_name [lsort -dictionary [dict keys $tag_drops]] {
    puts [format "grid_ir: %s tag macro %s %.2f mV" $net_name $inst_name [expr {1e3 * [dict get $tag_drops $inst_name]}]]
  }
  lassign $worst drop inst_name x y
  set pct [expr {100.0 * $drop / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts [format "grid_ir: %s worst drop %.2f mV (%.2f%%) at %s, %s um, from %d feed points" \
    $net_name [expr {1e3 * $drop}] $pct $inst_name "$x $y" [expr {[llength $points] / 3}]]
}
puts [format "grid_ir: worst %.2f%% against %.1f%%" $worst_pct 3.0]
