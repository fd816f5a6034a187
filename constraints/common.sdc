# Ports, loads and exceptions of both modes

# Port groups
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set reset_inputs [get_ports {rst_core_n rst_reg_n}]

# Scan chains 0 to 15 shift in clk_core, chain 16 in clk_reg
set core_scan_names {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports -filter "direction == input" $core_scan_names]
set core_scan_outputs [get_ports -filter "direction == output" $core_scan_names]
set reg_scan_inputs [get_ports {scan_in[16]}]
set reg_scan_outputs [get_ports {scan_out[16]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [concat $core_outputs $reg_outputs $core_scan_outputs $reg_scan_outputs]
set_load 5 $axi_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# The two clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or a handshake whose data is held while the request is
# synchronized, so setup is bounded to less than one core period and hold is
# not checked.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The resets are asserted asynchronously and released through the reset
# synchronizers, so the ports are bounded like a crossing and have no hold check.
set_max_delay 900 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
