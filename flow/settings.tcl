# Layout settings

# Design
set top humenne_l1d
set flow_dir build/flow
set netlist build/synth/humenne_l1d.v
set func_sdc constraints/func.sdc
set design_json design.json

# Let a trial point the flow at another netlist and folder
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
if {[info exists ::env(FLOW_DESIGN_JSON)]} {
  set design_json $::env(FLOW_DESIGN_JSON)
}
file mkdir $flow_dir

# Kit on the reduced stack
set platform_dir build/platform/asap7_m7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set data_macro fakeram_256x128
set tag_macro fakeram_32x46
set macro_lefs [list $platform_dir/lef/$data_macro.lef $platform_dir/lef/$tag_macro.lef]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform_dir/lib/NLDM/$data_macro.lib $platform_dir/lib/NLDM/$tag_macro.lib
set rc_script $platform_dir/setRC.tcl
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DHL* DLL* DFFHQx4* DFFLQ*}

# Allow the hold buffers again
# The xp pattern above also bars HB1xp67 to HB4xp67, and hold repair then
# strings plain buffers where one delay cell would do.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Floorplan: outline
# The die was fixed at RTL freeze: 2.5:1 at 58% of the frozen netlist's
# cell and macro area, each side rounded to the row and track steps.
set utilization 0.58
set aspect_ratio 2.5
set die_width 378.000
set die_height 151.200
set core_margin 2.16

# Floorplan: feed point grid on M7, one grid a rail
# Each rail is fed at the nodes of its own grid. The rows lie 15.6 um inside
# the south and north edges, so that each logic strip has one, and the VSS
# row sits one M6 strap pitch above the VDD row, so that each contact lands
# on an M6 strap of its own rail.
set feed_pitch 40.0
set feed_x0 9.0
set feed_y0 15.6
set feed_count_x 10
set feed_count_y 4

# Floorplan: macros
set bank_count 8
set macro_halo 2.16
set tag_offset 62.64

# Floorplan: tracks kept for the top level
set reserved_layer M7
set reserved_offset 0.016
set reserved_pitch 0.192

# Floorplan: pins
set pin_table flow/pins.tsv
if {[info exists ::env(FLOW_PIN_TABLE)]} {
  set pin_table $::env(FLOW_PIN_TABLE)
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_corner_space 4.0

# Grid: taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# Grid: rails and straps (width, spacing between the two nets, pitch)
set rail_width 0.018
set m5_strap {0.12 0.072 2.7}
set m6_strap {0.544 5.0}
set m6_strap_macro_row {0.544 5.0}
set m6_separation 0.64
set feed_strap_width 0
set m7_strap_pitch 0.384
set m6_m7_cut_pitch 0.078
set macro_m5_strap {0.12 0.072 1.08}
# Extra M6 pairs in the tag channels, boxes {x0 y0 x1 y1} in um
# The worst static drop of release 1.1 lay at the tag macros, 20.0 mV on
# VDD against a target of 18.9 mV, and the cells' current makes only a
# third of it there. A pair halfway between the standing pairs, from y = 90
# to 110 um across each tag channel, took about 1.6 mV off VDD and 2.3 mV
# off VSS in the drop analysis of the placed design, scaled to the sign-off
# (record "IR split and grid candidates at the tag macros"). The boxes end
# 5 um short of the data macros, whose pins face the channels: straps up
# to the macros' edges left 16 router violations at bank 3's pins, where
# signals reach the pins on M6.
set tag_strap_boxes {23.88 90 73.86 110 117.30 90 167.28 110 210.72 90 260.70 110 304.14 90 354.12 110}

# Placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R
set core_chains 16
set reg_chain 16
set scan_en_fanout 24
set scan_en_buffer BUFx6f_ASAP7_75t_R
set report_slack 50
set signal_layers M2-M7
set clock_layers M4-M7

# Placement: spare cells
# Each cluster holds the gates of spare_kinds, every input tied through the
# cluster's own TIELO or TIEHI and every output open. The kit has no
# multiplexer, so an AO22 and a second inverter stand in for one. RVT is the
# kit's lowest-leakage flavour, and a spare only ever leaks until an ECO
# wires it up. The clusters stand on a lattice of spare_pitch_x by
# spare_pitch_y from half a pitch inside the core's lower left corner, and
# a lattice point is dropped where its cluster would reach a macro's halo.
# The committed table flow/spares.tsv lists them (make spare-table).
set spare_table flow/spares.tsv
set spare_masters {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
}
set spare_kinds {tielo tiehi nand2 nand2 nor2 nor2 inv inv buf aoi22 oai22 ao22 xor2}
set spare_pitch_x 18.684
set spare_pitch_y 15.12
set spare_half_width 3.0
set spare_reach 20.0
