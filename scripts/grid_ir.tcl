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
# The table comes from an earlier layout's sign-off, so each instance takes
# the mean of its cell type, and the standard cells are scaled to that
# layout's total, which also stands in for a clock tree not yet built.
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
set powers [dict create]
set assigned 0.0
set missing 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $cell_mean $cell]} {
    incr missing
    continue
  }
  set power [dict get $cell_mean $cell]
  dict set powers $inst $power
  if {![[$inst getMaster] isBlock]} {
    set assigned [expr {$assigned + $power}]
  }
}
set scale [expr {$assigned > 0 ? $cell_total / $assigned : 1.0}]
set total 0.0
dict for {inst power} $powers {
  if {![[$inst getMaster] isBlock]} {
    set power [expr {$power * $scale}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
puts [format "grid_ir: %d instances powered by cell type, %d of types not in the table, standard cells scaled by %.3f, %.1f mW in all" \
  [dict size $powers] $missing $scale [expr {1e3 * $total}]]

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

  # Find the worst pin
  set handle [open $out_dir/$net_name.voltage.csv]
  gets $handle
  set worst {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq {} || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst_name $x $y]
    }
  }
  close $handle
  if {$worst eq {}} {
    puts "grid_ir: FAIL no pin voltages for $net_name"
    exit 1
  }
  lassign $worst drop inst_name x y
  set pct [expr {100.0 * $drop / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts [format "grid_ir: %s worst drop %.1f mV (%.2f%%) at %s, %s um, from %d feed points" \
    $net_name [expr {1e3 * $drop}] $pct $inst_name "$x $y" [expr {[llength $points] / 3}]]
}
puts [format "grid_ir: worst %.2f%% against %.1f%%" $worst_pct 3.0]
