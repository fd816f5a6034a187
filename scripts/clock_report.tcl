# Clock latency and skew

# Load a saved stage when no design is open
# Run alone, the script times CLOCK_REPORT_DB (default: the tree stage) at
# both corners from placement estimates, and exits 1 when a limit is missed.
set clock_report_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$clock_report_alone} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set database $flow_dir/cts.odb
  if {[info exists ::env(CLOCK_REPORT_DB)]} {
    set database $::env(CLOCK_REPORT_DB)
  }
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
  read_db $database
  set ::clock_tree_built 1
  read_sdc $func_sdc
  source $rc_script
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set clock_report_file $flow_dir/reports/clock_[file rootname [file tail $database]].txt
}
if {![info exists clock_report_file]} {
  set clock_report_file $flow_dir/reports/clock.txt
}
file mkdir [file dirname $clock_report_file]

# Limits of the sign-off on ASAP7
# Registers on port paths must lie within the larger of these of the mean
# register arrival of their clock.
set port_share 0.05
set port_least 30.0

# Find the registers on port paths
# These start or end a timed path at a port: the port budgets count from
# the mean arrival, so their own arrival enters those budgets.
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set port_pins [dict create]
foreach end [find_timing_paths -from $inputs -path_delay max -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint] {
  if {![$end is_path_delay] && [$end is_check]} {
    dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set port_pins [get_full_name $pin] 1
}

# Read the latency of a clock pin at one corner
# The latency is taken midway between the early and late arrival of the
# rising edge, as the sign-off takes it.
proc pin_latency {pin clock_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

set report [open $clock_report_file w]
proc say {text} {
  puts $text
  puts $::report $text
}
set misses 0

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set bar [expr {max($port_share * $period, $port_least)}]

  # Sort the clock pins into flops, gates and macros
  set flops {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend flops $pin
    }
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin] && [lsearch -exact [lmap one [get_property $pin clocks] {get_name $one}] $clock_name] >= 0} {
        lappend macros $pin
      }
    }
  }
  if {![llength $flops]} {
    say "clock_report: $clock_name reaches no flop"
    incr misses
    continue
  }

  foreach corner {slow fast} {
    # Measure every flop and macro
    set latencies [dict create]
    foreach pin $flops {
      set latency [pin_latency $pin $clock_name $corner]
      if {$latency ne {}} {
        dict set latencies [get_full_name $pin] $latency
      }
    }
    if {![dict size $latencies]} {
      say "clock_report: $clock_name at $corner has no propagated arrival"
      incr misses
      continue
    }
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    say [format "clock_report: %s %s: %d flops, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
      $clock_name $corner [dict size $latencies] $mean $low $high [expr {$high - $low}]]

    # Hold the port registers to the mean
    set worst 0.0
    set worst_pin {}
    set over 0
    set count 0
    dict for {name latency} $latencies {
      if {![dict exists $port_pins $name]} {
        continue
      }
      incr count
      set offset [expr {abs($latency - $mean)}]
      if {$offset > $bar} {
        incr over
      }
      if {$offset >= $worst} {
        set worst $offset
        set worst_pin $name
      }
    }
    if {$count} {
      set verdict [expr {$over ? "FAIL" : "pass"}]
      say [format "clock_report: %s %s: %d port registers, worst %.1f ps from the mean at %s, limit %.1f ps, %d over: %s" \
        $clock_name $corner $count $worst $worst_pin $bar $over $verdict]
      if {$over} {
        incr misses
      }
    }

    # Compare the macros with the flops
    foreach pin $macros {
      set latency [pin_latency $pin $clock_name $corner]
      if {$latency eq {}} {
        say "clock_report: [get_full_name $pin] at $corner has no propagated arrival"
        incr misses
        continue
      }
      say [format "clock_report: %s %s: macro %s at %.1f ps, %+.1f ps from the flop mean" \
        $clock_name $corner [get_full_name $pin] $latency [expr {$latency - $mean}]]
    }
  }
}
close $report
puts "clock_report: wrote $clock_report_file"

if {$clock_report_alone && $misses} {
  puts "clock_report: $misses limits missed"
  exit 1
}
