# Power grid candidate on a placed design

source flow/settings.tcl
if {[info exists ::env(GRID_SETTINGS)]} {
  source $::env(GRID_SETTINGS)
}
set flow_dir $::env(GRID_IR_OUT)
file mkdir $flow_dir

# Read the placement
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(GRID_CANDIDATE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

# Remove the standing grid and build the candidate
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source flow/pdn.tcl
write_db $flow_dir/candidate.odb
puts "grid_candidate: wrote $flow_dir/candidate.odb"
