# Netlist of a layout database

foreach name {VERIF_DB VERIF_NETLIST} {
  if {![info exists ::env($name)]} {
    puts stderr "write_netlist: $name is not set"
    exit 1
  }
}

# Read the layout and write its cells and nets
read_db $::env(VERIF_DB)
write_verilog $::env(VERIF_NETLIST)
puts "write_netlist: wrote $::env(VERIF_NETLIST) from $::env(VERIF_DB)"
