# Timing of a hand-off model on the delivered budgets

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {HANDOFF_LIB HANDOFF_LEF HANDOFF_CORNER MODEL_WRAPPER MODEL_TIMING_SDC} {
  if {![info exists ::env($name)]} {
    puts "handoff: FAIL model: $name is not set"
    exit 1
  }
}
set tag [file rootname [file tail $::env(HANDOFF_LIB)]]
set failures 0

# Read the model in the wrapper of the model check
# The cell libraries of the corner give the driving cells of the inputs.
read_lef $tech_lef
read_lef $::env(HANDOFF_LEF)
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [expr {$::env(HANDOFF_CORNER) eq "slow" ? "_SS_" : "_FF_"}]] $lib]
}
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(MODEL_WRAPPER)
link_design ${top}_model

# Read the budgets and stop on any warning
set status [catch {with_output_to_variable text [list read_sdc $::env(MODEL_TIMING_SDC)]} message]
set lines [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
if {$status} {
  lappend lines $message
}
foreach line [lrange $lines 0 9] {
  puts "handoff: model $tag constraints: $line"
}
if {[llength $lines]} {
  puts "handoff: FAIL  model $tag constraints: [llength $lines] warnings or errors"
  exit 1
}

# Find the worst slack of each side over the model's ports
foreach side {max min} {
  set worst {}
  set worst_port none
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set worst_port [expr {[llength [get_ports -quiet $start]] ? $start : $end}]
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst ne {} && $worst >= 0} {
    puts [format "handoff: pass  model %s %s slack: worst %.2f ps on the delivered budgets, at %s" $tag $check $worst $worst_port]
  } else {
    set shown [expr {$worst eq {} ? "none" : [format %.2f $worst]}]
    puts "handoff: FAIL  model $tag $check slack: worst $shown ps on the delivered budgets, at $worst_port"
    incr failures
  }
}

if {$failures} {
  exit 1
}
puts "handoff: model $tag: all checks passed"
