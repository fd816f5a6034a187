# Clock tree power at other cell sizes

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {POWER_SIZES_DEF POWER_SIZES_SPEF POWER_SIZES_SIGNOFF POWER_SIZES_LEVELS POWER_SIZES_OUT} {
  if {![info exists ::env($name)]} {
    puts "power_sizes: FAIL $name is not set"
    exit 2
  }
}
set def_file $::env(POWER_SIZES_DEF)
set spef_file $::env(POWER_SIZES_SPEF)
set signoff_dir $::env(POWER_SIZES_SIGNOFF)
set levels_dir $::env(POWER_SIZES_LEVELS)
set out_dir $::env(POWER_SIZES_OUT)
file mkdir $out_dir

# Fail on a missing input
proc input {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "power_sizes: FAIL no file $path"
    exit 2
  }
  return $path
}

# Take the libraries that the power check read
# Its script lists them on one line, and the copies that it changed
# are among them, so that each cell draws the power of the power table.
set handle [open [input $signoff_dir/power/power.tcl]]
set libs {}
while {[gets $handle line] >= 0} {
  if {[string match {set ::so::libs *} $line]} {
    foreach {match path} [regexp -all -inline {"([^"]+)"} $line] {
      lappend libs $path
    }
  }
}
close $handle
if {![llength $libs]} {
  puts "power_sizes: FAIL $signoff_dir/power/power.tcl lists no libraries"
  exit 2
}

# Read the layout with its parasitics
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty [input $lib]
}
read_def [input $def_file]
set handle [open [input $spef_file]]
set divider /
while {[gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $handle
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /
puts "power_sizes: read $def_file, $spef_file and [llength $libs] libraries"

# Drive and load the ports as the power check did
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [input $signoff_dir/power/ports.sdc]

# Read the activity of the workload
set handle [open [input $signoff_dir/activity/activity.tcl]]
set entries 0
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
    set activity([subst -nocommands -novariables $key]) [list $rate $duty]
    incr entries
  }
}
close $handle
puts "power_sizes: $entries pins with activity"

# Read a table of the clock walk
proc read_table {path} {
  set handle [open [input $path]]
  set header [split [gets $handle] \t]
  set rows {}
  while {[gets $handle line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  return $rows
}

# Sort the tree cells and flops into levels
set level_of [dict create]
foreach row [read_table $levels_dir/clock_nets.tsv] {
  set level [dict get $row level]
  if {$level eq "port"} {
    continue
  }
  if {$level eq "buffer"} {
    set level [expr {[dict get $row flops] > 0 ? "leaf" : "branch"}]
    if {[dict get $row gate] ne "-"} {
      set level "gated $level"
    }
  }
  if {$level eq "gate" && [dict get $row macros] > 0} {
    set level "macro gate"
  }
  dict set level_of [dict get $row driver] $level
}
foreach row [read_table $levels_dir/clock_sinks.tsv] {
  if {[dict get $row kind] eq "flop"} {
    dict set level_of [lindex [split [dict get $row sink] /] 0] flop
  }
}

# Add the repair buffers and the drivers of their inputs
# The names and cells are those that scripts/power_groups.py counts as
# repair buffers. A smaller buffer changes its driver's load, so the
# drivers are measured too.
set repair_names {^(rebuffer|split|load_slew|wire|max_length|buf)}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cell [[$inst getMaster] getName]
  if {([dict exists $level_of $name] && [dict get $level_of $name] ne "repair driver")
      || ![regexp $repair_names $name] || ![regexp {^(BUF|INV)} $cell]} {
    continue
  }
  dict set level_of $name "repair buffer"
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_name [string map {\\ {}} [[$driver getInst] getName]]
    if {![dict exists $level_of $driver_name]} {
      dict set level_of $driver_name "repair driver"
    }
  }
}

# Annotate the pins of every cell taken
set cells [dict create]
set annotated 0
dict for {name level} $level_of {
  set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {$inst eq ""} {
    puts "power_sizes: FAIL the layout has no instance $name"
    exit 2
  }
  dict set cells $name $inst
  foreach pin [get_pins -of_objects $inst] {
    set key "$name.[get_property $pin lib_pin_name]"
    if {[info exists activity($key)]} {
      sta::set_power_pin_activity $pin {*}$activity($key)
      incr annotated
    }
  }
}
puts "power_sizes: [dict size $cells] cells, $annotated pins annotated"

set table [open $out_dir/sizes.tsv w]
puts $table [join {case level cells internal_w switching_w leakage_w total_w worst_slew_ps mean_slew_ps} \t]

# Find the clock input of each cell, whose slew each case reports
set clock_pins [dict create]
dict for {name inst} $cells {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in {CLK A}} {
      dict set clock_pins $name $pin
    }
  }
}

# Sum the power of each level for one case
proc measure {case} {
  set sums [dict create]
  set slews [dict create]
  dict for {name inst} $::cells {
    set level [dict get $::level_of $name]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    if {![dict exists $sums $level]} {
      dict set sums $level [list 0 0.0 0.0 0.0 0.0]
      dict set slews $level {}
    }
    set sum [dict get $sums $level]
    dict set sums $level [list [expr {[lindex $sum 0] + 1}] {*}[lmap a [lrange $sum 1 end] b $power {expr {$a + $b}}]]
    if {[dict exists $::clock_pins $name]} {
      dict lappend slews $level [get_property [dict get $::clock_pins $name] slew_max]
    }
  }
  set total 0.0
  dict for {level sum} $sums {
    set values [dict get $slews $level]
    if {[llength $values]} {
      set worst [format %.1f [expr {1e3 * [tcl::mathfunc::max {*}$values]}]]
      set mean [format %.1f [expr {1e3 * [tcl::mathop::+ {*}$values] / [llength $values]}]]
    } else {
      lassign {- -} worst mean
    }
    puts $::table [join [list $case $level {*}$sum $worst $mean] \t]
    set total [expr {$total + [lindex $sum 4]}]
  }
  flush $::table
  puts [format "power_sizes: %s: %.3f mW in the tree and the flops" $case [expr {$total * 1e3}]]
}

# Swap the cells of some levels by a map of cell names
proc swap {levels mapping} {
  set swapped {}
  dict for {name inst} $::cells {
    if {[dict get $::level_of $name] ni $levels} {
      continue
    }
    set cell [get_property $inst ref_name]
    set new [string map $mapping $cell]
    if {$new eq $cell} {
      continue
    }
    set lib_cell [get_lib_cells -quiet */$new]
    if {![llength $lib_cell]} {
      puts "power_sizes: FAIL no cell $new"
      exit 2
    }
    replace_cell $inst [lindex $lib_cell 0]
    lappend swapped [list $inst $cell]
  }
  return $swapped
}

proc restore {swapped} {
  foreach pair $swapped {
    lassign $pair inst cell
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
  }
}

# Measure the layout as it stands
# Each cell's power is written too, for comparison with the power table.
measure layout
set handle [open $out_dir/layout_cells.tsv w]
puts $handle [join {instance cell total_w} \t]
dict for {name inst} $cells {
  puts $handle [join [list $name [get_property $inst ref_name] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]] \t]
}
close $handle

# Give the flop gates the cell that synthesis chose
set gates_small {ICGx8DC_ASAP7_75t_SL ICGx1_ASAP7_75t_R}
set swapped [swap {gate} $gates_small]
measure "gates ICGx1"
restore $swapped

# Take the buffers behind the gates one size down in LVT
# BUFx24 and BUFx16f go one step down the tree builder's list, which ends at
# BUFx16f, and BUFx12f goes to BUFx8.
set buffers_down {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_L}
set swapped [swap {{gated branch} {gated leaf}} $buffers_down]
measure "gated buffers down"
set swapped [concat $swapped [swap {gate} $gates_small]]
measure "gates ICGx1, gated buffers down"
restore $swapped

# Take every repair buffer to the smallest buffer or inverter of its VT
set swapped {}
dict for {name inst} $cells {
  if {[dict get $level_of $name] ne "repair buffer"} {
    continue
  }
  set cell [get_property $inst ref_name]
  set new [regsub {^INVx[0-9p]+_} [regsub {^BUFx[0-9]+f?_} $cell BUFx2_] INVx1_]
  if {$new ne $cell} {
    replace_cell $inst [lindex [get_lib_cells */$new] 0]
    lappend swapped [list $inst $cell]
  }
}
measure "repair buffers smallest"
restore $swapped

close $table
puts "power_sizes: wrote $out_dir/sizes.tsv"
