# Humenne-L1D sign-off
include = "signoff/humenne_l1d.limits.toml"
design = "design.json"

# The audit of the constraints in func at SS traces every one of the 2,834
# ports on its own, before and after the exceptions, which took 2 s a port
# at 165,000 instances: about three hours, against one at patience 3.
patience = 9

[vars]
layout = "build/flow/final"

[files]
synth = "build/synth/humenne_l1d.v"
def = "$layout.def"
gds = "$layout.gds"

# Power recovery after release 1.1
# The job's own targets, tighter than the specification's: 10% less power on
# the workload than release 1.1's 130.45 mW, and 2.7% (18.9 mV) of IR drop.
# The IR bound is a goal on the run's worst drop, because the configuration
# cannot set a limit that the included limits already set.
[[goal]]
figure = "power_mw"
max = 117

[[goal]]
figure = "ir_drop_pct"
max = 2.7

# Timing margins of release 1.3
# The targets ask for at least 10 ps of setup and of hold on the worst mode
# and corner, which is SS for setup and FF for hold.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[allow]]
what = "constant_output"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
  "axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "axi_awaddr[0]",
  "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awlen",
  "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wstrb",
]
reason = "AXI transactions are always one line: two beats of 32 bytes (len 1, size 5, INCR), line-aligned addresses, full strobes and fixed cache and protection attributes"

[[allow]]
what = "unread_input"
names = [
  "core0_req_addr[0]", "core0_req_addr[1]", "core1_req_addr[0]", "core1_req_addr[1]", "core2_req_addr[0]", "core2_req_addr[1]",
  "core3_req_addr[0]", "core3_req_addr[1]", "core4_req_addr[0]", "core4_req_addr[1]", "core5_req_addr[0]", "core5_req_addr[1]",
  "core6_req_addr[0]", "core6_req_addr[1]", "core7_req_addr[0]", "core7_req_addr[1]", "reg_addr[0]", "reg_addr[1]",
  "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]",
  "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
  "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]",
]
reason = "addr[1:0] of a request selects below the 32-bit half that is the smallest access, reg_addr[1:0] addresses bytes of a 32-bit register, and only bit 0 of a register write carries a field"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = [
  "u_core_reset.meta", "u_core_reset.rst_sync_n", "u_core_reset_in_reg.meta", "u_core_reset_in_reg.rst_sync_n",
  "u_port_reset.meta", "u_port_reset.rst_sync_n",
]
reason = "the core reset clears only its reset synchronizers in clk_core, in clk_reg and for the port gates, which assert at once and release after two edges of their clock"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.meta", "u_reg_reset.rst_sync_n", "u_reg_reset_in_core.meta", "u_reg_reset_in_core.rst_sync_n"]
reason = "the register reset clears only its reset synchronizers in clk_reg and in clk_core, which assert at once and release after two edges of their clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.hs_req_q", "u_reg_block.hs_ack_q"]
reason = "request and acknowledge levels of the four-phase handshake between clk_reg and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.hs_addr_q", "u_reg_block.hs_write_q", "u_reg_block.hs_data_q", "u_reg_block.hs_rdata_q"]
reason = "held stable from before the request level rises until the acknowledge falls, and taken only on the synchronized level"

[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Pins and outline of release 1.1 (the layout of commit 7a3ca77). No DEF is
# committed, so make frozen-start writes the start from flow/pins.tsv: the die,
# the core rows, the macros and the signal pins.
[frozen]
start = "build/frozen/release-1.1.def"
keep = ["pins", "pin_order", "outline"]
reason = "the cores of the top level abut the north and south edges and are wired to release 1.1's pins, so every later layout keeps its pins, their order and its outline"

[[fault]]
name = "moved_pin"
build = "python3 tests/move_pin.py $layout.def"
fails = "frozen:pins"

# Feed points on the M7 straps, one a node of each rail's 40 um grid. Generated: the grid
# stage writes them, and scripts/power_sources.py copies them here (make sources);
# make check-sources fails when the two differ.
[power.sources]
VDD = [
  ["M7", 9.168, 15.312],
  ["M7", 49.104, 15.312],
  ["M7", 89.040, 15.312],
  ["M7", 128.976, 15.312],
  ["M7", 168.912, 15.312],
  ["M7", 208.848, 15.312],
  ["M7", 249.168, 15.312],
  ["M7", 289.104, 15.312],
  ["M7", 329.040, 15.312],
  ["M7", 368.976, 15.312],
  ["M7", 9.168, 55.312],
  ["M7", 49.104, 55.312],
  ["M7", 89.040, 55.312],
  ["M7", 128.976, 55.312],
  ["M7", 168.912, 55.312],
  ["M7", 208.848, 55.312],
  ["M7", 249.168, 55.312],
  ["M7", 289.104, 55.312],
  ["M7", 329.040, 55.312],
  ["M7", 368.976, 55.312],
  ["M7", 9.168, 95.312],
  ["M7", 49.104, 95.312],
  ["M7", 89.040, 95.312],
  ["M7", 128.976, 95.312],
  ["M7", 168.912, 95.312],
  ["M7", 208.848, 95.312],
  ["M7", 249.168, 95.312],
  ["M7", 289.104, 95.312],
  ["M7", 329.040, 95.312],
  ["M7", 368.976, 95.312],
  ["M7", 9.168, 135.312],
  ["M7", 49.104, 135.312],
  ["M7", 89.040, 135.312],
  ["M7", 128.976, 135.312],
  ["M7", 168.912, 135.312],
  ["M7", 208.848, 135.312],
  ["M7", 249.168, 135.312],
  ["M7", 289.104, 135.312],
  ["M7", 329.040, 135.312],
  ["M7", 368.976, 135.312],
]
VSS = [
  ["M7", 9.104, 14.672],
  ["M7", 49.040, 14.672],
  ["M7", 88.976, 14.672],
  ["M7", 128.912, 14.672],
  ["M7", 168.848, 14.672],
  ["M7", 209.168, 14.672],
  ["M7", 249.104, 14.672],
  ["M7", 289.040, 14.672],
  ["M7", 328.976, 14.672],
  ["M7", 368.912, 14.672],
  ["M7", 9.104, 54.672],
  ["M7", 49.040, 54.672],
  ["M7", 88.976, 54.672],
  ["M7", 128.912, 54.672],
  ["M7", 168.848, 54.672],
  ["M7", 209.168, 54.672],
  ["M7", 249.104, 54.672],
  ["M7", 289.040, 54.672],
  ["M7", 328.976, 54.672],
  ["M7", 368.912, 54.672],
  ["M7", 9.104, 94.672],
  ["M7", 49.040, 94.672],
  ["M7", 88.976, 94.672],
  ["M7", 128.912, 94.672],
  ["M7", 168.848, 94.672],
  ["M7", 209.168, 94.672],
  ["M7", 249.104, 94.672],
  ["M7", 289.040, 94.672],
  ["M7", 328.976, 94.672],
  ["M7", 368.912, 94.672],
  ["M7", 9.104, 134.672],
  ["M7", 49.040, 134.672],
  ["M7", 88.976, 134.672],
  ["M7", 128.912, 134.672],
  ["M7", 168.848, 134.672],
  ["M7", 209.168, 134.672],
  ["M7", 249.104, 134.672],
  ["M7", 289.040, 134.672],
  ["M7", 328.976, 134.672],
  ["M7", 368.912, 134.672],
]
