# Taps and power grid

source [file join [file dirname [info script]] settings.tcl]

# Read the floorplan
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

# Place the well taps
# Row pieces shorter than row_min_width were dropped at the floorplan, so
# every piece left beside a macro gets a tap at each end.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Build the power grid and write the feed points
source [file join [file dirname [info script]] pdn.tcl]

# Save the grid
write_db $flow_dir/grid.odb
write_def $flow_dir/grid.def
puts "grid: wrote $flow_dir/grid.odb"
