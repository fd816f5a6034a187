# Timing of one corner and mode for the extraction gap

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read a setting from the environment, where empty counts as not given
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {GAP_CORNER GAP_MODE GAP_OUT} {
  if {[setting $name] eq ""} {
    puts "timing_gap: FAIL $name is not set"
    exit 1
  }
}
set corner [setting GAP_CORNER]
set mode [setting GAP_MODE]
set out_dir [setting GAP_OUT]
set spef [setting GAP_SPEF]
set netlist [setting GAP_NETLIST]
set seq_dir [setting GAP_SEQ_DIR]
set endpoint_count [setting GAP_ENDPOINTS 3000]
if {$netlist eq "" && [setting GAP_DB] eq ""} {
  puts "timing_gap: FAIL give GAP_DB or GAP_NETLIST"
  exit 1
}
if {$netlist ne "" && $spef eq ""} {
  puts "timing_gap: FAIL GAP_NETLIST needs GAP_SPEF"
  exit 1
}
if {$corner ni {slow fast} || $mode ni {func shift}} {
  puts "timing_gap: FAIL corner $corner or mode $mode unknown"
  exit 1
}
file mkdir $out_dir
set sdc [setting GAP_SDC constraints/$mode.sdc]

# Pick the libraries of one corner
# Another folder may stand in for the sequential libraries, as the
# sign-off's edited copies do.
proc corner_libs {corner} {
  set tag [dict get {slow _SS_ fast _FF_} $corner]
  set libs {}
  foreach lib $::slow_libs {
    set lib [string map [list _SS_ $tag] $lib]
    if {$::seq_dir ne "" && [string match *_SEQ_* [file tail $lib]]} {
      set lib [file join $::seq_dir [file tail $lib]]
    }
    if {![file exists $lib]} {
      puts "timing_gap: FAIL no library $lib"
      exit 1
    }
    lappend libs $lib
  }
  return $libs
}

# Read the parasitics as the repair stage or the sign-off does
# The repair stage extracts with both corners defined and reads its
# constraints before and after the extraction. The sign-off reads one
# corner's SPEF, the constraints, then the SPEF again, since the port
# budgets ask for arrivals while the constraints are read. Its database
# holds its own technology and cells, as its export writes them.
set ::clock_tree_built 1
if {$spef eq ""} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib_corner {slow fast} {
    foreach lib [corner_libs $lib_corner] {
      read_liberty -corner $lib_corner $lib
    }
  }
  read_db [setting GAP_DB]
  read_sdc $sdc
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_sdc $sdc
  set scene_option [list -scenes $corner]
  set arrival_option [list -scene $corner]
  set parasitics "the repair stage's extraction"
} elseif {$netlist ne ""} {
  # Read the hand-off's netlist, SPEF and constraints as delivered
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $top
  read_spef $spef
  read_sdc $sdc
  set scene_option {}
  set arrival_option {}
  set parasitics "$netlist with $spef and $sdc"
} else {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db [setting GAP_DB]
  read_spef $spef
  read_sdc $sdc
  read_spef $spef
  set scene_option {}
  set arrival_option {}
  set parasitics $spef
}
puts "timing_gap: $mode at $corner on $parasitics"

# Write the worst path of each endpoint
# Each row holds the slack, the data arrival and required times, the
# capture clock's arrival and the library check, all in ps. The channel is
# kept in a global: in the sign-off's timer a long loop of path queries once
# lost a local variable of this procedure, and a path that cannot be read is
# counted and reported instead of ending the session.
proc write_endpoints {side file_name} {
  set ::gap_channel [open $file_name w]
  set ::gap_rows 0
  set ::gap_unread 0
  puts $::gap_channel [join {endpoint startpoint start_clock end_clock slack arrival required capture_clock check} \t]
  foreach path_end [find_timing_paths -path_delay $side {*}$::scene_option -sort_by_slack \
                      -group_path_count $::endpoint_count -endpoint_path_count 1] {
    if {[catch {endpoint_row $path_end} row]} {
      incr ::gap_unread
      continue
    }
    puts $::gap_channel [join $row \t]
    incr ::gap_rows
  }
  close $::gap_channel
  if {$::gap_unread} {
    puts "timing_gap: $::gap_unread paths of $file_name could not be read"
  }
  return $::gap_rows
}

proc endpoint_row {path_end} {
  # A path without a launch clock gives an error in one timer and NULL in the other
  if {[catch {get_property $path_end startpoint_clock} launch_clock_name] || $launch_clock_name eq "NULL"} {
    set launch_clock_name {}
  }
  if {[catch {get_property $path_end endpoint_clock} capture_clock_name] || $capture_clock_name eq "NULL"} {
    set capture_clock_name {}
  }
  set row [list [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] \
    [expr {[llength $launch_clock_name] ? [get_name $launch_clock_name] : "none"}] \
    [expr {[llength $capture_clock_name] ? [get_name $capture_clock_name] : "none"}]]
  set capture_path [$path_end target_clk_path]
  set capture NA
  if {$capture_path ne "NULL" && $capture_path ne ""} {
    set capture [$capture_path arrival]
  }
  foreach value [list [$path_end slack] [$path_end data_arrival_time] [$path_end data_required_time] $capture \
                   [$path_end margin]] {
    lappend row [expr {$value eq "NA" ? "NA" : [format %.3f [expr {$value * 1e12}]]}]
  }
  return $row
}

# Find the worst slack of one side
proc side_worst_slack {side} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side {*}$::scene_option -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq {} ? "none" : [format %.2f $worst]}]
}

# Time both sides
# A failure inside the timer is printed with its trace, since the timer's
# own message names only the line of this script.
if {[catch {
  foreach side {max min} check {setup hold} {
    set count [write_endpoints $side $out_dir/$check.tsv]
    puts "timing_gap: $mode $corner $check worst [side_worst_slack $side] ps, $count endpoints in $out_dir/$check.tsv"
    report_checks -path_delay $side {*}$scene_option -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 2 > $out_dir/${check}_paths.txt
  }
} message]} {
  puts "timing_gap: FAIL $message"
  puts $::errorInfo
  exit 1
}

# Report the paths to chosen endpoints in full
# GAP_DETAIL names endpoints whose worst setup and hold paths are written
# with every net, slew and load, so that two sessions can be compared pin
# by pin.
set index 0
foreach endpoint [setting GAP_DETAIL] {
  incr index
  foreach side {max min} check {setup hold} {
    report_checks -to [get_pins $endpoint] -path_delay $side {*}$scene_option -format full_clock_expanded \
      -fields {slew cap input_pins nets fanout} -digits 3 > $out_dir/detail_${index}_$check.txt
  }
  puts "timing_gap: paths to $endpoint in $out_dir/detail_${index}_*.txt"
}

# List the clock arrival of every register clock pin
# Early and late arrivals of the rising edge are kept, in ps. A clock pin
# that no clock edge reaches is counted as unclocked.
set sink_file [open $out_dir/sinks.tsv w]
puts $sink_file [join {pin clock early late} \t]
set sink_count 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text [list report_arrival {*}$arrival_option -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock_name early late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  puts $sink_file [join [list [get_full_name $pin] $clock_name $early $late] \t]
  incr sink_count
}
close $sink_file
set file [open $out_dir/unclocked.txt w]
puts $file [join $unclocked \n]
close $file
puts "timing_gap: $sink_count clock pins in $out_dir/sinks.tsv"
puts "timing_gap: $mode $corner [llength $unclocked] unclocked register clock pins"

# List the clock tree from the register clock pins up to the ports
# Each row is a pin of a cell in the tree, with its net, place in um,
# arrival of the rising edge (early and late) and late slew, in ps.
if {[setting GAP_TREE 0]} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set tree_insts [dict create]
  set tree_nets [dict create]
  set todo {}
  foreach pin [all_registers -clock_pins] {
    lappend todo [[sta::sta_to_db_pin $pin] getNet]
  }
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $tree_nets [$net getName]]} {
      continue
    }
    dict set tree_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $tree_insts [$inst getName]]} {
        continue
      }
      dict set tree_insts [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  set tree_file [open $out_dir/tree.tsv w]
  puts $tree_file [join {pin direction net master x y early late slew} \t]
  set rows 0
  foreach name [dict keys $tree_nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        continue
      }
      lassign [$inst getLocation] x y
      set early NA
      set late NA
      with_output_to_variable text [list report_arrival {*}$arrival_option -digits 3 $pin]
      if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] == 0} {
        regexp {\(clk_\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [format %.3f [expr {1e12 * [$vertex slew rise max]}]]
      puts $tree_file [join [list $pin_name [expr {[$iterm isOutputSignal] ? "out" : "in"}] $name \
        [[$inst getMaster] getName] [format %.3f [expr {double($x) / $units}]] \
        [format %.3f [expr {double($y) / $units}]] $early $late $slew] \t]
      incr rows
    }
  }
  close $tree_file
  puts "timing_gap: [dict size $tree_insts] tree cells on [dict size $tree_nets] nets, $rows pins in $out_dir/tree.tsv"
}

puts "timing_gap: done"
