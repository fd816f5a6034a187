# Scan shift mode

set shift_period 10000

# Shift clocks
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Every port at 40% of its clock
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]
set port_delay [expr {0.4 * $shift_period}]
set core_inputs [concat $core_inputs $axi_inputs $core_scan_inputs [get_ports scan_en]]
set core_outputs [concat $core_outputs $axi_outputs $core_scan_outputs]
set reg_inputs [concat $reg_inputs $reg_scan_inputs]
set reg_outputs [concat $reg_outputs $reg_scan_outputs]

# Core clock ports
set_input_delay {*}$core_clock -max $port_delay $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register clock ports
set_input_delay {*}$reg_clock -max $port_delay $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_input_delay {*}$reg_clock -max $port_delay -add_delay [get_ports scan_en]
set_input_delay {*}$reg_clock -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$reg_clock -max $port_delay $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs
