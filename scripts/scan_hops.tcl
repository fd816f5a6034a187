# Scan hops between clock leaves

source [file join [file dirname [info script]] .. flow settings.tcl]

# Take the inputs from the environment
foreach name {SCAN_HOPS_DEF SCAN_HOPS_SPEF SCAN_HOPS_CORNER SCAN_HOPS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_hops: FAIL $name is not set"
    exit 2
  }
}
set def_file $::env(SCAN_HOPS_DEF)
set spef_file $::env(SCAN_HOPS_SPEF)
set corner $::env(SCAN_HOPS_CORNER)
set out_file $::env(SCAN_HOPS_OUT)
if {$corner ni {SS FF}} {
  puts "scan_hops: FAIL SCAN_HOPS_CORNER is $corner, not SS or FF"
  exit 2
}
foreach file [list $def_file $spef_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "scan_hops: FAIL no file $file"
    exit 2
  }
}
set handle [open $def_file]
seek $handle [expr {max(0, [file size $def_file] - 64)}]
set tail [string trim [read $handle]]
close $handle
if {![string match "*END DESIGN" $tail]} {
  puts "scan_hops: FAIL $def_file does not end with END DESIGN"
  exit 2
}

# Read the layout and its parasitics at one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_def $def_file
set handle [open $spef_file]
set divider /
while {[gets $handle line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
    break
  }
}
close $handle
if {$divider ne "/"} {
  puts "scan_hops: FAIL $spef_file divides names with $divider, not /"
  exit 2
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $func_sdc
puts "scan_hops: read $def_file and $spef_file at $corner"
set block [ord::get_db_block]

# Follow a net through buffers and inverters to the scan inputs it reaches
proc next_flops {net chain} {
  set nets [list $net]
  set found {}
  set reached 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_out\[$chain\]"} {
        set reached 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $found $reached]
}

# Find the first clock gate and the slice tap above a clock net
proc clock_source {net} {
  set gate -
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[regexp {^clk_core_tap_([0-9]+)$} $name -> tap]} {
      return [list $gate $tap]
    }
    if {$name eq "clk_reg"} {
      return [list $gate reg]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq "-"} {
        set gate [$inst getName]
      }
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $gate -]
}

# Trace every chain and keep the hops between leaves
set hops {}
set hop_count 0
set chain_count [expr {$core_chains + 1}]
set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous {}
  set length 0
  set reached 0
  while {1} {
    lassign [next_flops $net $chain] found reached
    if {[llength $found] != 1} {
      break
    }
    set inst [lindex $found 0]
    incr length
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [clock_source [[$inst findITerm CLK] getNet]] gate tap
    if {$previous ne {}} {
      incr hop_count
      lassign $previous from_inst from_leaf from_gate from_tap
      if {$leaf ne $from_leaf} {
        set kind [expr {$tap ne $from_tap ? "slice" : ($gate ne $from_gate ? "gate" : "leaf")}]
        lappend hops [list $chain [expr {$length - 1}] [$from_inst getName] [$inst getName] $kind $from_tap $tap]
      }
    }
    set previous [list $inst $leaf $gate $tap]
    set net [[$inst findITerm QN] getNet]
  }
  if {!$reached || $length == 0} {
    puts "scan_hops: FAIL chain $chain ends after $length flops without reaching scan_out\[$chain\]"
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "scan_hops: $hop_count hops on $chain_count chains, [llength $hops] of them between leaves"

# Read the worst hold slack of each scan input
proc hold_slacks {pins} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slacks [string map {\\ {}} [get_full_name [get_property $path endpoint]]] [get_property $path slack]
  }
  return $slacks
}
set pins [get_pins [lmap hop $hops {string cat [lindex $hop 3] /SI}]]
set held [hold_slacks $pins]

# Count the hold endpoints under a margin, by pin
proc short_endpoints {margin} {
  set counts [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [expr {[get_property $pin is_port] ? "port" : [get_property $pin lib_pin_name]}]
    dict incr counts $name
  }
  return [join [lmap {name count} [lsort -stride 2 -index 0 $counts] {string cat $name " " $count}] ", "]
}
set margin 15.0
set func_short [short_endpoints $margin]

# Time again with the scan enable free and its own paths left out
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set free [hold_slacks $pins]
set free_short [short_endpoints $margin]
unset_path_exceptions -from [get_ports scan_en]
set open_short [short_endpoints $margin]
puts "scan_hops: hold endpoints under $margin ps with scan_en at 0: $func_short"
puts "scan_hops: hold endpoints under $margin ps with scan_en free, its own paths left out: $free_short"
puts "scan_hops: hold endpoints under $margin ps with scan_en free: $open_short"

# Write the table and the worst of each kind
set handle [open $out_file w]
puts $handle "# Written by scripts/scan_hops.tcl from $def_file and $spef_file"
puts $handle [join {chain index from to kind from_tap to_tap hold_ps hold_free_ps} "\t"]
set worst [dict create]
set counts [dict create]
set differ 0
set missing 0
set negative 0
foreach hop $hops {
  set pin [string map {\\ {}} "[lindex $hop 3]/SI"]
  if {![dict exists $held $pin] || ![dict exists $free $pin]} {
    incr missing
    puts "scan_hops: FAIL no hold check at $pin"
    continue
  }
  set slack [dict get $held $pin]
  set slack_free [dict get $free $pin]
  if {abs($slack - $slack_free) > 0.05} {
    incr differ
  }
  if {$slack < 0} {
    incr negative
  }
  puts $handle [join [concat [string map {\\ {}} $hop] [format %.2f $slack] [format %.2f $slack_free]] "\t"]
  set kind [lindex $hop 4]
  if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slack $pin]
  }
  dict incr counts $kind
}
close $handle
foreach kind {slice gate leaf} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slack pin
    puts [format "scan_hops: %s hops: %d, worst hold %.2f ps at %s" $kind [dict get $counts $kind] $slack $pin]
  } else {
    puts "scan_hops: $kind hops: 0"
  }
}
puts "scan_hops: wrote $out_file"

# Hold the functional timing to the scan inputs' own checks
# The flow repairs hold with scan_en at 0, which is sound only while each
# hop reads the same slack as with scan_en free.
if {$differ || $missing || $negative} {
  puts "scan_hops: FAIL $differ hops change with scan_en free, $missing without a hold check, $negative with negative slack"
  exit 1
}
puts "scan_hops: pass, no hop changes with scan_en free and none has negative slack"
