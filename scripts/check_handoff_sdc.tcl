# Check of a hand-off SDC on the routed netlist

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {HANDOFF_SDC HANDOFF_MODE HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_CORNER HANDOFF_SLACK SLACK_TOLERANCE} {
  if {![info exists ::env($name)]} {
    puts "handoff: FAIL sdc: $name is not set"
    exit 1
  }
}
set sdc $::env(HANDOFF_SDC)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set label "$mode [dict get {slow ss fast ff} $corner]"
set failures 0

# Run a command and count its warnings and errors
proc quiet_run {what command} {
  global failures label
  set status [catch {with_output_to_variable text $command} message]
  set lines [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {$status} {
    lappend lines $message
  }
  foreach line [lrange $lines 0 9] {
    puts "handoff: sdc $label $what: $line"
  }
  if {[llength $lines]} {
    puts "handoff: FAIL  sdc $label $what: [llength $lines] warnings or errors"
    incr failures
  } else {
    puts "handoff: pass  sdc $label $what: no warning"
  }
  return $status
}

# Hold the file to its own rules before reading it
# The source constraints count every port budget from the mean clock
# arrival, so a delay without a reference pin was written before the tree.
set sdc_file [open $sdc]
set text [read $sdc_file]
close $sdc_file
set sourced [regexp -all -line {^\s*source\s} $text]
set helpers [regexp -all {at_mean_arrival|mean_clock_arrival} $text]
set delays [regexp -all -line {^set_(input|output)_delay\s} $text]
set referenced [regexp -all -line {^set_(input|output)_delay\s.*-reference_pin\s} $text]
if {!$sourced && !$helpers && $delays && $delays == $referenced} {
  puts "handoff: pass  sdc $label text: no file sourced, $delays port delays, each from a reference pin"
} else {
  puts "handoff: FAIL  sdc $label text: $sourced source commands, $helpers helper calls, $referenced of $delays port delays from a reference pin"
  incr failures
}

# Read the netlist at the corner
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [expr {$corner eq "slow" ? "_SS_" : "_FF_"}]] $lib]
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top

# Read the parasitics and the constraints
if {[quiet_run parasitics [list read_spef $::env(HANDOFF_SPEF)]]} {
  exit 1
}
if {[quiet_run constraints [list read_sdc $sdc]]} {
  exit 1
}

# Find the registers that no clock reaches
# A register with a constant clock counts as unclocked too.
set registers [llength [all_registers -clock_pins]]
with_output_to_variable text {check_setup -verbose -no_clock}
set lines [split [string trim $text] \n]
set unclocked 0
if {[llength $lines] && ![regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} [lindex $lines 0] -> unclocked]} {
  puts "handoff: FAIL  sdc $label unclocked: unparsed line of the clock check: [lindex $lines 0]"
  incr failures
} elseif {$unclocked} {
  foreach line [lrange $lines 1 5] {
    puts "handoff: sdc $label unclocked: [string trim $line]"
  }
  puts "handoff: FAIL  sdc $label unclocked: $unclocked of $registers register clock pins without a clock"
  incr failures
} else {
  puts "handoff: pass  sdc $label unclocked: every one of $registers register clock pins clocked"
}

# Compare the slack with that of the source constraints on the layout
set slack_file [open $::env(HANDOFF_SLACK)]
set source_slack [dict create]
foreach line [split [string trim [read $slack_file]] \n] {
  lassign $line slack_corner side slack
  dict set source_slack $slack_corner $side $slack
}
close $slack_file
foreach side {max min} {
  set worst {}
  set worst_end none
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq {}} {
    set worst none
  } else {
    set worst [format %.2f $worst]
  }
  set expected [expr {[dict exists $source_slack $corner $side] ? [dict get $source_slack $corner $side] : "missing"}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]

  # Fail on a negative slack of the views as delivered
  if {[string is double -strict $worst] && $worst >= 0} {
    puts "handoff: pass  sdc $label $check slack: worst $worst ps on the delivered views, at $worst_end"
  } else {
    puts "handoff: FAIL  sdc $label $check slack: worst $worst ps on the delivered views, at $worst_end"
    incr failures
  }
  if {[string is double -strict $worst] && [string is double -strict $expected] &&
      abs($worst - $expected) <= $::env(SLACK_TOLERANCE)} {
    puts "handoff: pass  sdc $label $check: worst slack $worst ps, $expected ps with the source constraints"
  } else {
    puts "handoff: FAIL  sdc $label $check: worst slack $worst ps, $expected ps with the source constraints"
    incr failures
  }
}

# Give the worst slack of the port paths, which the timing models carry
set data_inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend data_inputs $port
  }
}
set port_slack {}
foreach side {max min} {
  set worst {}
  foreach path [concat [find_timing_paths -from $data_inputs -path_delay $side -group_path_count 1] \
                  [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1]] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  lappend port_slack [expr {$worst eq {} ? "none" : [format %.2f $worst]}]
}
puts "handoff: sdc $label port paths: worst setup slack [lindex $port_slack 0] ps, hold [lindex $port_slack 1] ps"

if {$failures} {
  puts "handoff: sdc $label: $failures checks failed"
  exit 1
}
puts "handoff: sdc $label: all checks passed"
