# Hand-off views

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
set work_dir $handoff_dir/work
file mkdir $work_dir
set step $::env(HANDOFF_STEP)
set rc_rules $platform_dir/rcx_patterns.rules
array set corner_tags {slow ss fast ff}
array set corner_libs {slow _SS_ fast _FF_}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Find the worst slack of one side over every path group
proc worst_slack {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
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

# Count the register clock pins that no clock reaches
proc unclocked_registers {} {
  with_output_to_variable text {check_setup -no_clock}
  set count 0
  foreach line [split [string trim $text] \n] {
    if {![regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
      error "handoff: unparsed line of the clock check: $line"
    }
  }
  return $count
}

# Split an SDC file into commands with their continuation lines
proc sdc_commands {path} {
  set sdc_file [open $path]
  set commands {}
  set command {}
  foreach line [split [read $sdc_file] \n] {
    append command $line \n
    if {[info complete $command]} {
      lappend commands $command
      set command {}
    }
  }
  close $sdc_file
  return $commands
}

switch $step {
  views {
    read_db $flow_dir/final.odb
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set die [$block getDieArea]

    # Write the abstract with every layer in use blocked
    set raw_lef $work_dir/$top.raw.lef
    write_abstract_lef -bloat_occupied_layers $raw_lef
    set lef_file [open $raw_lef]
    set lines [split [read $lef_file] \n]
    close $lef_file

    # Open the reserved tracks on M7
    # Each reserved track is left open by its half width and one spacing on
    # either side, so a top-level wire on it keeps its spacing to the
    # obstruction. The GDS check of the hand-off shows that the block's own
    # metal keeps out of the same width.
    set layer [[ord::get_db_tech] findLayer $reserved_layer]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set pitch [expr {round($reserved_pitch * $units)}]
    set die_width [$die dx]
    set die_height [$die dy]
    set open_end 0
    set strips {}
    set tracks 0
    for {set x [expr {round($reserved_offset * $units)}]} {$x < $die_width} {incr x $pitch} {
      if {$x - $clearance > $open_end} {
        lappend strips [list $open_end [expr {$x - $clearance}]]
      }
      set open_end [expr {$x + $clearance}]
      incr tracks
    }
    if {$open_end < $die_width} {
      lappend strips [list $open_end $die_width]
    }

    # Replace the M7 obstruction of the abstract by the strips between tracks
    set kept {}
    set in_obs 0
    set in_layer 0
    set replaced 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set in_layer [expr {$name eq $reserved_layer}]
        if {$in_layer} {
          continue
        }
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        lappend kept "    LAYER $reserved_layer ;"
        foreach strip $strips {
          lappend kept [format "     RECT  %.3f 0 %.3f %.3f ;" [expr {double([lindex $strip 0]) / $units}] \
            [expr {double([lindex $strip 1]) / $units}] [expr {double($die_height) / $units}]]
        }
        set in_obs 0
        set in_layer 0
        set replaced 1
      }
      if {$in_obs && $in_layer} {
        continue
      }
      lappend kept $line
    }
    if {!$replaced} {
      error "handoff: no OBS section in $raw_lef"
    }
    set lef_file [open $handoff_dir/$top.lef w]
    puts -nonewline $lef_file [join $kept \n]
    close $lef_file
    puts "handoff: wrote $handoff_dir/$top.lef, $tracks reserved $reserved_layer tracks open between [llength $strips] obstructions"

    # Find the cells without signal pins
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {!$signals} {
          lappend physical_cells [$master getName]
        }
      }
    }
    set physical_count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $physical_cells} {
        incr physical_count
      }
    }

    # Write the netlists
    write_verilog -remove_cells $physical_cells $handoff_dir/$top.v
    write_verilog -include_pwr_gnd $handoff_dir/${top}_pg.v
    puts "handoff: wrote $handoff_dir/$top.v without the $physical_count fill, tap and decap cells"
    puts "handoff: wrote $handoff_dir/${top}_pg.v with them and the supplies"
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    define_corners slow fast
    foreach corner {slow fast} {
      foreach lib $slow_libs {
        read_liberty -corner $corner [string map [list _SS_ $corner_libs($corner)] $lib]
      }
    }
    read_db $flow_dir/final.odb
    extract_parasitics -for_timing -ext_model_file $rc_rules

    # Resolve the port budgets on the built tree
    # The reference pin that at_mean_arrival picks is the register nearest
    # the mean at both corners, so one file serves each corner.
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    puts "handoff: $mode [unclocked_registers] of [llength [all_registers -clock_pins]] registers unclocked with the source constraints"

    # Hold the scan enable's loads in shift, not its port
    # A clock gate whose test enable is held at 1 passes no rising edge in
    # some timers, so the flops behind every gate would be unclocked there. The
    # case analysis moves to every pin that the enable's buffers and
    # inverters drive, with the value that it has there, except the gates'
    # test enables. The enable stands still through a shift, so no path ends
    # at those. The sign-off's shift mode reads constraints/shift.sdc as it is.
    if {$mode eq "shift"} {
      set block [ord::get_db_block]
      set nets [list [list [[$block findBTerm scan_en] getNet] 1]]
      set held [dict create 0 {} 1 {}]
      set gate_enables {}
      while {[llength $nets]} {
        lassign [lindex $nets 0] net value
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin "[$inst getName]/[[$iterm getMTerm] getName]"
          if {[regexp {^(BUF|HB|INV)} $master kind]} {
            set output_value [expr {$kind eq "INV" ? 1 - $value : $value}]
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [list [$output getNet] $output_value]
              }
            }
          } elseif {[string match {ICG*} $master] && [[$iterm getMTerm] getName] eq "SE"} {
            lappend gate_enables $pin
          } else {
            dict lappend held $value $pin
          }
        }
      }
      unset_case_analysis [get_ports scan_en]
      dict for {value pins} $held {
        if {[llength $pins]} {
          set_case_analysis $value [get_pins $pins]
        }
      }
      set_false_path -to [get_pins $gate_enables]
      puts "handoff: $mode case analysis on [llength [dict get $held 1]] loads of scan_en at 1 and [llength [dict get $held 0]] at 0,\
        [llength $gate_enables] clock gate test enables left free"
      puts "handoff: $mode [unclocked_registers] registers unclocked on the hand-off constraints"
    }

    set raw_sdc $work_dir/${top}_$mode.raw.sdc
    write_sdc -digits 4 $raw_sdc

    # Leave the library out of the driving cell
    # The writer names the slow library, which no fast session has. Repeated
    # commands, such as the macro derates of both corners, are written once.
    set seen {}
    set sdc_file [open $handoff_dir/${top}_$mode.sdc w]
    foreach command [sdc_commands $raw_sdc] {
      if {[string match set_driving_cell* $command]} {
        regsub {\s+-library\s+\S+} $command {} command
      }
      if {[regexp {^\s*[a-z]} $command]} {
        if {[dict exists $seen $command]} {
          continue
        }
        dict set seen $command 1
      }
      puts -nonewline $sdc_file $command
    }
    close $sdc_file
    puts "handoff: wrote $handoff_dir/${top}_$mode.sdc"

    # Record the slack for the check of the written file
    set slack_file [open $work_dir/slack_$mode.txt w]
    foreach corner {slow fast} {
      foreach side {max min} {
        set slack [worst_slack $side -scenes $corner]
        puts $slack_file "$corner $side $slack"
        puts "handoff: $mode $corner $side slack $slack ps"
      }
    }
    close $slack_file
  }

  corner {
    set corner $::env(HANDOFF_CORNER)
    set tag $corner_tags($corner)
    foreach lib $slow_libs {
      read_liberty [string map [list _SS_ $corner_libs($corner)] $lib]
    }
    read_db $flow_dir/final.odb

    # Extract and time on the written file
    set spef $handoff_dir/${top}_$tag.spef
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
    read_spef $spef
    puts "handoff: wrote $spef"

    # Derive the constraints of the timing model
    # A driving cell on the clock port would add its delay to every arc, and
    # port delays do not enter the model, so both are left out. Without the
    # reference pins the ports count from the clock port, as in the model.
    # The model's checks hold the block's derates and its delays do not, so
    # the model is checked under the same global derates. Library cells of
    # the block and its own name are unknown there.
    set model_sdc {}
    set check_sdc {}
    set check_commands {}
    set clock_ports {}
    set data_drivers {}
    foreach command [sdc_commands $handoff_dir/${top}_func.sdc] {
      set name [lindex [split [string trim $command]] 0]
      set reference {}
      regexp {\s-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $command -> reference
      regsub {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command {} command
      if {$name eq "create_clock" && [regexp {\[get_ports \{(\S+)\}\]} $command -> port_name]} {
        lappend clock_ports $port_name
      }
      if {$name eq "set_driving_cell"} {
        if {![regexp {\[get_ports \{(\S+)\}\]} $command -> port_name] || $port_name ni $clock_ports} {
          append data_drivers $command
        }
        continue
      }
      append model_sdc $command
      if {$name ne "current_design" && ![string match {*get_lib_cells*} $command]} {
        append check_sdc $command
        lappend check_commands [list $command $reference]
      }
    }
    foreach {name text} [list model_$tag.sdc $model_sdc model_check_$tag.sdc $check_sdc] {
      set out [open $work_dir/$name w]
      puts -nonewline $out $text
      close $out
    }
    read_sdc $work_dir/model_$tag.sdc

    # Write the model
    write_timing_model -library_name ${top}_$tag -cell_name $top $handoff_dir/${top}_$tag.lib
    puts "handoff: wrote $handoff_dir/${top}_$tag.lib"

    # Pick the ports of each interface for the model check
    # The two ports with the least setup slack and the one with the least
    # hold slack stand for each interface and direction. The resets are left
    # out: their bound ignores clock latency, which no Liberty arc can hold,
    # so the model gives them the block's latency as slack (about 400 ps on
    # rst_core_n at SS).
    set picked {}
    foreach {interface pattern} {core core* axi axi_* register reg_* scan scan_*} {
      foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $ports]} {
          continue
        }
        set end [expr {$direction eq "input" ? "-from" : "-to"}]
        set point [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
        foreach {side count} {max 2 min 1} {
          set found 0
          foreach path [find_timing_paths $end $ports -path_delay $side -sort_by_slack \
                          -group_path_count 50 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path $point]]
            if {$found < $count && ![dict exists $picked $name]} {
              dict set picked $name "$interface $direction"
              incr found
            }
          }
        }
      }
    }

    # List the ports without a timed path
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
    set untimed_file [open $work_dir/untimed_$tag.txt w]
    puts $untimed_file [join [lsort $untimed] \n]
    close $untimed_file
    puts "handoff: $tag [llength $untimed] ports without a timed path"

    # Record the block's own slack at those ports
    set port_file [open $work_dir/ports_$tag.txt w]
    dict for {name kind} $picked {
      set end [expr {[lindex $kind 1] eq "input" ? "-from" : "-to"}]
      puts $port_file "$kind $name [worst_slack max $end [get_ports $name]] [worst_slack min $end [get_ports $name]]"
    }
    close $port_file
    puts "handoff: $tag [dict size $picked] ports picked for the model check"

    # Measure how far the reference pins move the port delays
    # The delivered delays count from the clock's arrival at a reference
    # register, which the model lacks. The timer's own reading of that
    # arrival is taken on one port of each clock, direction and side, from
    # its slack with and without the reference, and the model's delays move
    # by as much. A larger delay lowers a setup slack and raises a hold
    # slack. This comes last, since it changes the port delays.
    set delays {}
    set uses [dict create]
    foreach entry $check_commands {
      lassign $entry command reference
      if {$reference eq {}} {
        continue
      }
      if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] .*-(min|max) .*\[get_ports \{([^\}]*)\}\]$} \
              [string trim $command] -> direction delay clock_name side port_name]} {
        error "handoff: unparsed port delay: $command"
      }
      lappend delays [list $direction $delay $clock_name $side $port_name $reference]
      dict incr uses [list $port_name $direction $side]
    }
    set shifts [dict create]
    foreach delay $delays {
      lassign $delay direction value clock_name side port_name reference
      set key [list $clock_name $direction $side]
      if {[dict exists $shifts $key] || [dict get $uses [list $port_name $direction $side]] > 1} {
        continue
      }
      set end [expr {$direction eq "input" ? "-from" : "-to"}]
      set before [worst_slack $side $end [get_ports $port_name]]
      if {$before eq "none"} {
        continue
      }
      set_${direction}_delay $value -clock [get_clocks $clock_name] -$side -reference_pin [get_pins $reference] [get_ports $port_name]
      set after [worst_slack $side $end [get_ports $port_name]]
      dict set shifts $key [expr {$side eq "max" ? $before - $after : $after - $before}]
      puts "handoff: $tag reference of $clock_name moves the $side $direction delays by [format %.2f [dict get $shifts $key]] ps, at $port_name"
    }

    # Write the model's constraints on the delivered budgets
    # The data inputs keep their delivered driving cells, and the clock
    # ports have none, as in the model's arcs.
    set timing_sdc $data_drivers
    foreach entry $check_commands {
      lassign $entry command reference
      if {$reference eq {}} {
        append timing_sdc $command
      }
    }
    foreach delay $delays {
      lassign $delay direction value clock_name side port_name
      set key [list $clock_name $direction $side]
      if {![dict exists $shifts $key]} {
        error "handoff: no timed port to measure the $side $direction delays of $clock_name"
      }
      append timing_sdc [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]\n" \
        $direction [expr {$value + [dict get $shifts $key]}] $clock_name $side $port_name]
    }
    set out [open $work_dir/model_timing_$tag.sdc w]
    puts -nonewline $out $timing_sdc
    close $out
    puts "handoff: wrote $work_dir/model_timing_$tag.sdc"
  }

  default {
    error "handoff: unknown step $step"
  }
}
