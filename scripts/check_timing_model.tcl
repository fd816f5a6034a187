# Check of a hand-off timing model

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {HANDOFF_LIB HANDOFF_LEF HANDOFF_NETLIST MODEL_SDC MODEL_PORTS MODEL_UNTIMED MODEL_OPTIMISM MODEL_PESSIMISM MODEL_WORK} {
  if {![info exists ::env($name)]} {
    puts "handoff: FAIL lib: $name is not set"
    exit 1
  }
}
set tag [file rootname [file tail $::env(HANDOFF_LIB)]]
set optimism $::env(MODEL_OPTIMISM)
set pessimism $::env(MODEL_PESSIMISM)
set failures 0

# Run a command and count its warnings and errors
# A warning that names a port which has no timed path in the block either is
# expected, and shown only.
proc quiet_run {label command {untimed {}}} {
  global failures tag
  set status [catch {with_output_to_variable text $command} message]
  set faults 0
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text] {
    if {[string match {\[WARNING*} $line] && [regexp {pin (\S+) of } $line -> name] && $name in $untimed} {
      puts "handoff: lib $tag $label: untimed in the block too: $line"
    } else {
      puts "handoff: lib $tag $label: $line"
      incr faults
    }
  }
  if {$status} {
    puts "handoff: lib $tag $label: $message"
    incr faults
  }
  if {$faults} {
    puts "handoff: FAIL  lib $tag $label: $faults warnings or errors"
    incr failures
  } else {
    puts "handoff: pass  lib $tag $label: no unexpected warning"
  }
  return $status
}

# Read the block's ports without a timed path
set untimed_file [open $::env(MODEL_UNTIMED)]
set block_untimed [lsort [split [string trim [read $untimed_file]] \n]]
close $untimed_file

# Wrap the model in a top with the block's ports
set netlist [open $::env(HANDOFF_NETLIST)]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] && [string trim $line] ne {}} {
    break
  }
}
close $netlist
if {![llength $names]} {
  puts "handoff: FAIL  lib $tag: no port declarations in $::env(HANDOFF_NETLIST)"
  exit 1
}
set wrapper_file $::env(MODEL_WORK)/${tag}_wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "module ${top}_model ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $top u_model ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Read the abstract and the model and link them in the wrapper
read_lef $tech_lef
read_lef $::env(HANDOFF_LEF)
if {[quiet_run read [list read_liberty $::env(HANDOFF_LIB)] $block_untimed]} {
  exit 1
}
read_verilog $wrapper_file
if {[quiet_run link [list link_design ${top}_model]]} {
  exit 1
}
puts "handoff: lib $tag: [llength [get_ports *]] ports of $top linked to the model and its abstract"
quiet_run constraints [list read_sdc $::env(MODEL_SDC)]

# Find the worst slack of one side at a port
proc port_slack {side end port} {
  set worst {}
  foreach path [find_timing_paths $end $port -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    return none
  }
  return [format %.2f $worst]
}

# Compare the ports without a timed path
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] ni {input output}} {
    continue
  }
  set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  if {![llength [find_timing_paths $end $port -path_delay min_max -group_path_count 1]]} {
    lappend untimed $name
  }
}
set model_only [lmap name $untimed {expr {$name in $block_untimed ? [continue] : $name}}]
set block_only [lmap name $block_untimed {expr {$name in $untimed ? [continue] : $name}}]
foreach name [lrange [concat $model_only $block_only] 0 9] {
  puts "handoff: lib $tag untimed: $name [expr {$name in $model_only ? "has no path in the model alone" : "has no path in the block alone"}]"
}
if {[llength $model_only] || [llength $block_only]} {
  puts "handoff: FAIL  lib $tag untimed: [llength $untimed] ports without a path in the model, [llength $block_untimed] in the block, [expr {[llength $model_only] + [llength $block_only]}] differ"
  incr failures
} else {
  puts "handoff: pass  lib $tag untimed: the same [llength $untimed] ports without a path in the model and the block"
}

# Compare the ports with the block's own timing
# A model with more slack than the block would hide a miss at the top, so
# it is held more tightly than one with less.
set ports [open $::env(MODEL_PORTS)]
set compared 0
set misses 0
set most_optimistic 0.0
set most_pessimistic 0.0
while {[gets $ports line] >= 0} {
  lassign $line interface direction name block_max block_min
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    puts "handoff: lib $tag $name: no such port"
    incr misses
    continue
  }
  foreach side {max min} block_slack [list $block_max $block_min] {
    set model_slack [port_slack $side $end $port]
    if {$block_slack eq "none" || $model_slack eq "none"} {
      set ok [expr {$block_slack eq $model_slack}]
      set gap "-"
    } else {
      set gap [format %.2f [expr {$model_slack - $block_slack}]]
      set ok [expr {$gap <= $optimism && $gap >= -$pessimism}]
      set most_optimistic [expr {max($most_optimistic, $gap)}]
      set most_pessimistic [expr {max($most_pessimistic, -$gap)}]
    }
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "handoff: lib %s %-9s %-6s %-24s %-5s block %9s model %9s ps, off by %s" \
      $tag $interface $direction $name $label $block_slack $model_slack $gap]
    incr compared
    if {!$ok} {
      incr misses
    }
  }
}
close $ports
if {!$compared} {
  puts "handoff: FAIL  lib $tag: no port was compared"
  incr failures
} elseif {$misses} {
  puts "handoff: FAIL  lib $tag ports: $misses of $compared slacks more than $optimism ps over or $pessimism ps under the block's"
  incr failures
} else {
  puts [format "handoff: pass  lib %s ports: %d slacks at most %.2f ps over and %.2f ps under the block's (allowed %s and %s)" \
    $tag $compared $most_optimistic $most_pessimistic $optimism $pessimism]
}

if {$failures} {
  exit 1
}
puts "handoff: lib $tag: all checks passed"
