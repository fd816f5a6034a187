# Functional mode

set core_period 909
set reg_period 5000

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register clock
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Scan is off in functional mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Core ports
set_input_delay {*}$core_clock -max 360 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 360 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4 manager
set_input_delay {*}$core_clock -max 500 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 500 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# Register port
set_input_delay {*}$reg_clock -max 2250 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 2250 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Scan ports at 40% of their clock
set core_scan_delay [expr {0.4 * $core_period}]
set reg_scan_delay [expr {0.4 * $reg_period}]
set_input_delay {*}$core_clock -max $core_scan_delay [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core_clock -min 0 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$reg_clock -max $reg_scan_delay $reg_scan_inputs
set_input_delay {*}$reg_clock -min 0 $reg_scan_inputs
set_input_delay {*}$reg_clock -max $reg_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$reg_clock -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core_clock -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$reg_clock -max $reg_scan_delay $reg_scan_outputs
set_output_delay {*}$reg_clock -min 0 $reg_scan_outputs
