# Clock sinks by gate and leaf

# Load a saved stage on the flow's extraction
# CLOCK_SINKS_DB names the database and CLOCK_SINKS_OUT the table to write.
source [file join [file dirname [info script]] .. flow settings.tcl]
foreach name {CLOCK_SINKS_DB CLOCK_SINKS_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock_sinks: FAIL $name is not set"
    exit 1
  }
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
read_db $::env(CLOCK_SINKS_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_wire_rc -clock -layer M5
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $func_sdc
set block [ord::get_db_block]
set units [$block getDefUnits]

# Read the latency of a clock pin, midway between early and late
proc pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [format %.2f [expr {($early + $late) / 2}]]
}

# Name the first clock gate above a net
proc gate_above {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return none
}

# Write a row for each register clock pin
# The macros' pins are kept, as the clock report keeps them, and marked.
set out [open $::env(CLOCK_SINKS_OUT) w]
puts $out [join {pin kind x y slow fast slew leaf_net leaf_driver leaf_cell parent_net parent_cell parent_loads gate} \t]
set rows 0
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro]} {
    continue
  }
  set gate_output 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate_output 1
    }
  }
  if {$gate_output} {
    continue
  }
  set slow [pin_latency $pin slow]
  set fast [pin_latency $pin fast]
  if {$slow eq {} || $fast eq {}} {
    puts "clock_sinks: FAIL [get_full_name $pin] has no propagated arrival"
    exit 1
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [format %.1f [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]]
  set iterm [sta::sta_to_db_pin $pin]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "flop"}]
  set box [$iterm getBBox]
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  set parent_name none
  set parent_cell none
  set parent_loads 0
  set input [$driver findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set parent [$input getNet]
    set parent_name [$parent getName]
    set source [$parent getFirstOutput]
    if {$source ne "NULL"} {
      set parent_cell [[[$source getInst] getMaster] getName]
    }
    set parent_loads [expr {[llength [$parent getITerms]] - 1}]
  }
  puts $out [join [list [get_full_name $pin] $kind \
    [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
    $slow $fast $slew [$net getName] [$driver getName] [[$driver getMaster] getName] \
    $parent_name $parent_cell $parent_loads [gate_above $net]] \t]
  incr rows
}
close $out
puts "clock_sinks: wrote $rows register clock pins to $::env(CLOCK_SINKS_OUT)"
