# Scan chains of a netlist

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh tests/scan_chains.tcl NETLIST CHAIN_COUNT PLUSARG_FILE"
  exit 2
}
lassign $argv netlist_file chain_count plusarg_file

# Read the netlist without comments
puts "scan_chains: reading $netlist_file"
set handle [open $netlist_file]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text { } text
regsub -all {//[^\n]*} $text { } text
regsub -all {\mendmodule\M} $text {;} text

# Index the pins of every instance and the loads of every net
# Escaped names end at white space, so each net is trimmed before use.
set instances {}
set loads [dict create]
set aliases [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    dict lappend aliases $source $target
    continue
  }
  if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output inout wire reg}} {
    continue
  }
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin [string trim $net]
  }
  dict set instances $name [list $master $pins]
  dict for {pin net} $pins {
    if {$net ne ""} {
      dict lappend loads $net [list $name $pin]
    }
  }
}
puts "scan_chains: [dict size $instances] instances"

proc is_scan_flop {master} {
  return [regexp {^SDFH} $master]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINVDC)} $master]
}

# Follow a net through buffers and inverters to the scan inputs and ports it reaches
# Each end is a list of kind, name and inversion, where kind is flop or port.
proc scan_ends {net} {
  global instances loads aliases
  set ends {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversion
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[(\d+)\]$} $net -> chain]} {
      lappend ends [list port $chain $inversion]
    }
    if {[dict exists $aliases $net]} {
      foreach target [dict get $aliases $net] {
        lappend pending [list $target $inversion]
      }
    }
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load name pin
      lassign [dict get $instances $name] master pins
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend ends [list flop $name $inversion]
      } elseif {$pin eq "A" && ([is_buffer $master] || [is_inverter $master]) && [dict exists $pins Y]} {
        lappend pending [list [dict get $pins Y] [expr {$inversion ^ [is_inverter $master]}]]
      }
    }
  }
  return $ends
}

# Trace each chain from its input port
set failures 0
set on_chain [dict create]
set plusargs [list "+chains=$chain_count"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set inversion 0
  set length 0
  set status ""
  while {$status eq ""} {
    set ends [scan_ends $net]
    if {[llength $ends] == 0} {
      set status "ends at net $net after $length flops without reaching scan_out\[$chain\]"
      break
    }
    if {[llength $ends] > 1} {
      set status "forks at net $net after $length flops into [llength $ends] scan inputs or ports"
      break
    }
    lassign [lindex $ends 0] kind name path_inversion
    set inversion [expr {$inversion ^ $path_inversion}]
    if {$kind eq "port"} {
      if {$name != $chain} {
        set status "reaches scan_out\[$name\] instead of scan_out\[$chain\]"
      } else {
        set status ok
      }
      break
    }
    if {[dict exists $on_chain $name]} {
      set status "meets flop $name of chain [dict get $on_chain $name] again"
      break
    }
    dict set on_chain $name $chain
    incr length

    # Pass the flop, whose only output QN inverts
    set pins [lindex [dict get $instances $name] 1]
    if {![dict exists $pins QN]} {
      set status "ends at flop $name, whose QN is open"
      break
    }
    set net [dict get $pins QN]
    set inversion [expr {$inversion ^ 1}]
  }
  if {$status ne "ok"} {
    incr failures
    puts "scan_chains: chain $chain $status"
  } else {
    puts [format "scan_chains: chain %2d has %5d flops, %s" $chain $length [expr {$inversion ? "inverting" : "not inverting"}]]
  }
  lappend plusargs "+length$chain=$length" "+invert$chain=$inversion"
}

# Check that every scan flop lies on a chain
set scan_flops 0
set scan_enable_ends {}
dict for {name cell} $instances {
  lassign $cell master pins
  if {[is_scan_flop $master]} {
    incr scan_flops
  }
}
set loose [expr {$scan_flops - [dict size $on_chain]}]
puts "scan_chains: $scan_flops scan flops, [dict size $on_chain] on the chains"
if {$loose != 0} {
  incr failures
  puts "scan_chains: $loose scan flops are on no chain"
}

# Check that scan_en reaches every scan flop and clock gate
# A gate whose SE pin is tied low would let its enable, which is unknown
# during a shift, stop the clock of every flop behind it.
set reached [dict create]
set seen [dict create]
set pending [list [list scan_en 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inversion
  if {[dict exists $seen $net] || ![dict exists $loads $net]} {
    continue
  }
  dict set seen $net 1
  foreach load [dict get $loads $net] {
    lassign $load name pin
    lassign [dict get $instances $name] master pins
    if {$pin eq "A" && ([is_buffer $master] || [is_inverter $master]) && [dict exists $pins Y]} {
      lappend pending [list [dict get $pins Y] [expr {$inversion ^ [is_inverter $master]}]]
    } elseif {$pin eq "SE" && !$inversion} {
      dict set reached $name 1
    }
  }
}

# Leave out clock gates that clock only macros
# The SRAM macros are on no chain, and their gates keep the test enable
# that the RTL ties low, so that shift does not clock them.
proc drives_only_macros {pins} {
  if {![dict exists $pins GCLK] || ![dict exists $::loads [dict get $pins GCLK]]} {
    return 0
  }
  foreach load [dict get $::loads [dict get $pins GCLK]] {
    if {[lindex $load 1] eq "GCLK"} {
      continue
    }
    if {![string match fakeram* [lindex [dict get $::instances [lindex $load 0]] 0]]} {
      return 0
    }
  }
  return 1
}
set unreached {}
set macro_gates 0
dict for {name cell} $instances {
  lassign $cell master pins
  if {[string match ICG* $master] && [drives_only_macros $pins]} {
    incr macro_gates
    continue
  }
  if {([is_scan_flop $master] || [string match ICG* $master]) && ![dict exists $reached $name]} {
    lappend unreached "$name ($master SE=[dict get $pins SE])"
  }
}
puts "scan_chains: scan_en reaches [dict size $reached] SE pins, $macro_gates clock gates of macros left out"
if {[llength $unreached]} {
  incr failures
  puts "scan_chains: scan_en does not reach [llength $unreached] SE pins, such as:"
  foreach line [lrange $unreached 0 9] {
    puts "  $line"
  }
}

# Write the expected lengths for the simulation
set handle [open $plusarg_file w]
puts $handle [join $plusargs "\n"]
close $handle
puts "scan_chains: wrote $plusarg_file"
if {$failures} {
  puts "SCAN-CHAINS FAIL"
  exit 1
}
puts "SCAN-CHAINS PASS"
