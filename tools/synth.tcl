# Synthesis of humenne_l1d

# Read the arguments
if {[llength $argv] < 4} {
  puts stderr "usage: gatesyn tools/synth.tcl PLATFORM_DIR OUT_DIR SDC RTL_FILE..."
  exit 2
}
set argv [lassign $argv platform_dir out_dir sdc_file]
set rtl_files $argv
set top humenne_l1d
file mkdir $out_dir
set_thread_count 8

# Read the slow libraries
# LVT comes first and alone gives the flip-flops, because its clock-to-output
# at SS is about 20 ps shorter than that of RVT, and every path through the
# one-cycle hold and grant loops starts at a flip-flop.
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_32x46.lib

# Read the wires of the reduced stack
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_32x46.lef
flow_source $platform_dir/setRC.tcl

# Bar narrow cells, latches, scan cells and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* ICG*}

# Keep only flip-flops that have a scan twin
# DFFHQNx1 to x3 become SDFHx1 to x3 after the floorplan. DFFASRHQNx1 has no
# twin but serves only the reset synchronizers, which stay out of the chains.
set_dont_use {DFFHQx4* DFFLQ* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Allow the clock gate for inferred gates
unset_dont_use ICGx1_ASAP7_75t_R

# Read the design
read_rtl -top $top $rtl_files
set_reset_inputs {rst_core_n rst_reg_n}

# Keep every register of the source under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clocks of wide enabled registers
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build the netlist
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 > $out_dir/paths.txt

# Count instances by threshold voltage
set total 0
set counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  incr total
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set share [open $out_dir/vt_share.txt w]
dict for {vt count} $counts {
  set line [format "%-4s %7d %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
  puts $line
  puts $share $line
}
puts $share "all  $total"
close $share

# Stop if SLVT passes its limit of 25% of the instances
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_share > 25.0} {
  puts stderr [format "SLVT is %.1f%% of the instances, over the limit of 25%%" $slvt_share]
  exit 1
}

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
