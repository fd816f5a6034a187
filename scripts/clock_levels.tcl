# Clock tree by level

source [file join [file dirname [info script]] .. flow settings.tcl]

# Take the inputs from the environment
# CLOCK_LEVELS_SPEF may be empty only for a layout that is not routed, and
# the wire load is then not split out.
foreach name {CLOCK_LEVELS_DEF CLOCK_LEVELS_SPEF CLOCK_LEVELS_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock_levels: FAIL $name is not set"
    exit 2
  }
}
set def_file $::env(CLOCK_LEVELS_DEF)
set spef_file $::env(CLOCK_LEVELS_SPEF)
set out_dir $::env(CLOCK_LEVELS_OUT)
set corner TT
if {[info exists ::env(CLOCK_LEVELS_CORNER)]} {
  set corner $::env(CLOCK_LEVELS_CORNER)
}
foreach file [concat [list $def_file] [expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "clock_levels: FAIL no file $file"
    exit 2
  }
}
file mkdir $out_dir

# Refuse a DEF cut short, which the reader would take in part
set handle [open $def_file]
seek $handle [expr {max(0, [file size $def_file] - 64)}]
set tail [string trim [read $handle]]
close $handle
if {![string match "*END DESIGN" $tail]} {
  puts "clock_levels: FAIL $def_file does not end with END DESIGN"
  exit 2
}

# Read the layout at the power corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_def $def_file
puts "clock_levels: read $def_file with the $corner libraries"

# Read the extracted parasitics
# A flat layout whose names hold a slash is extracted with another divider,
# which the reader must be told before it reads the names.
if {$spef_file ne ""} {
  set handle [open $spef_file]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
  puts "clock_levels: read $spef_file with divider $divider"
} else {
  puts "clock_levels: no SPEF given, so every wire load is written as 0"
}

set block [ord::get_db_block]
set units [$block getDefUnits]

# Name the tree cells that the clock tree stage places by hand
set trunk_patterns {clk_core_feed_* clk_core_trunk_* clk_core_delay_buffer_*}
set tap_patterns {clk_core_tap_*}
set copy_patterns {clk_core_macro_*}
set gate_pattern ICG*
set flop_pattern {^(SDF|DFF|ASYNC_DFF)}
set clocks {clk_core clk_reg}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Read a pin's capacitance from Liberty, once a cell and pin
set pin_caps [dict create]
proc pin_cap {master pin} {
  set key $master/$pin
  if {![dict exists $::pin_caps $key]} {
    set lib_pins [get_lib_pins -quiet */$key]
    if {![llength $lib_pins]} {
      dict set ::pin_caps $key {}
    } else {
      dict set ::pin_caps $key [get_property [lindex $lib_pins 0] capacitance]
    }
  }
  return [dict get $::pin_caps $key]
}

# Find the single output of a cell
proc output_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

set nets_file [open $out_dir/clock_nets.tsv w]
puts $nets_file [join {clock net driver driver_cell level gate depth x y flops macros gates buffers others \
  pin_ff wire_ff flop_pin_ff macro_pin_ff gate_pin_ff buffer_pin_ff other_pin_ff} \t]
set sinks_file [open $out_dir/clock_sinks.tsv w]
puts $sinks_file [join {clock sink cell kind output gate driver x y} \t]

set missing_caps {}
set unextracted {}
set net_count 0
set sink_count 0

foreach clock $clocks {
  set root [$block findNet $clock]
  if {$root eq "NULL"} {
    puts "clock_levels: FAIL no net $clock"
    exit 2
  }

  # Walk the clock down to its sinks, one net at a time
  # Each entry holds the net, the nearest clock gate above it and the
  # number of cells from the port.
  set pending [list [list $root - 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gate depth
    set pending [lrange $pending 1 end]
    incr net_count

    # Name the net's driver and its level
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set driver_name port
      set driver_cell -
      set level port
      lassign [list - -] x y
    } else {
      set inst [$driver getInst]
      set driver_name [plain [$inst getName]]
      set driver_cell [[$inst getMaster] getName]
      lassign [center $inst] x y
      set x [format %.2f $x]
      set y [format %.2f $y]
      if {[string match $gate_pattern $driver_cell]} {
        set level gate
      } elseif {[matches $driver_name $trunk_patterns]} {
        set level trunk
      } elseif {[matches $driver_name $tap_patterns]} {
        set level tap
      } elseif {[matches $driver_name $copy_patterns]} {
        set level copy
      } else {
        set level buffer
      }
    }

    # Sort the loads
    set counts [dict create flop 0 macro 0 gate 0 buffer 0 other 0]
    set caps [dict create flop 0.0 macro 0.0 gate 0.0 buffer 0.0 other 0.0]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      set outputs [output_of $load]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[string match $gate_pattern $cell]} {
        set kind gate
        lappend pending [list [[$load findITerm GCLK] getNet] [plain [$load getName]] [expr {$depth + 1}]]
      } elseif {[regexp $flop_pattern $cell]} {
        set kind flop
      } elseif {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL" && [regexp {^(BUF|INV|HB)} $cell]} {
        set kind buffer
        lappend pending [list [[lindex $outputs 0] getNet] $gate [expr {$depth + 1}]]
      } else {
        set kind other
      }
      dict incr counts $kind
      set cap [pin_cap $cell $pin]
      if {$cap eq {}} {
        lappend missing_caps $cell/$pin
        set cap 0.0
      }
      dict set caps $kind [expr {[dict get $caps $kind] + $cap}]
      if {$kind in {flop macro other}} {
        set output -
        if {[llength $outputs]} {
          set output [[[lindex $outputs 0] getMTerm] getName]
        }
        lassign [center $load] sink_x sink_y
        puts $sinks_file [join [list $clock [plain [$load getName]]/$pin $cell $kind $output $gate $driver_name \
          [format %.2f $sink_x] [format %.2f $sink_y]] \t]
        incr sink_count
      }
    }

    # Take the pin and wire load of the net from the timer
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      puts "clock_levels: FAIL the timer has no net [$net getName]"
      exit 2
    }
    set scene [sta::cmd_scene]
    set pin_ff [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
    set wire_ff [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    if {$spef_file ne "" && $wire_ff <= 0.0} {
      lappend unextracted [$net getName]
    }
    puts $nets_file [join [list $clock [plain [$net getName]] $driver_name $driver_cell $level $gate $depth $x $y \
      {*}[dict values $counts] [format %.4f $pin_ff] [format %.4f $wire_ff] \
      {*}[lmap value [dict values $caps] {format %.4f $value}]] \t]
  }
}
close $nets_file
close $sinks_file
puts "clock_levels: $net_count clock nets and $sink_count sinks written to $out_dir"

# Fail on loads that the report could not price
set faults 0
if {[llength $missing_caps]} {
  puts "clock_levels: FAIL no Liberty capacitance for [lsort -unique $missing_caps]"
  incr faults
}
if {[llength $unextracted]} {
  puts "clock_levels: FAIL [llength $unextracted] clock nets carry no extracted wire, such as [lindex $unextracted 0]"
  incr faults
}
if {$faults} {
  exit 1
}
puts "clock_levels: done"
