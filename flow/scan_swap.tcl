# Scan flop swap

source [file join [file dirname [info script]] synchronizers.tcl]

set block [ord::get_db_block]

# Swap each flop that has a scan twin
# DFFHQN and DFFLQN keep D, CLK and QN in SDFH and SDFL. The twin has more
# pins, which odb cannot swap in place, so each flop is made again under its
# own name. Scan pins stay open until the chains are stitched after the
# first global placement, so that the placer sees no scan wiring.
set swapped 0
set kept 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9]+_ASAP7_75t_\w+)$} $master_name {SDF\1\2} twin_name]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr plain $master_name
    }
    continue
  }
  if {[is_synchronizer [$inst getName]]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: no master $twin_name for [$inst getName]"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"
dict for {master_name count} $plain {
  puts "scan_swap: $count $master_name without a scan twin"
}
