# Humenne-L1D sign-off limits
kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.9

# Core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# Register clock
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Core ports
[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# AXI4 manager
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Scan ports in functional mode
[[timing.port]]
name = "scan*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# AXI4 load
[[timing.port]]
name = "axi_*"
load_ff = 5.0

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram_32x46 = 0.8

# Peak load rate
[[goal]]
figure = "bench_loads_per_cycle"
min = 7.99

# Outline frozen with the RTL: 2.5:1 at 58% starting utilization, 378.000 x 151.200 um
[[goal]]
figure = "die_area_um2"
max = 57160
