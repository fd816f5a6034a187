Sign-off run of the layout of commit 08eeeda
============================================

Check lines of ``signoff run signoff/humenne_l1d.toml -j 8 --only lock,design,bench,size,structure,equiv,rtl,frozen,crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,electrical,gatesim,coverage,mutants,goals,faults --out build/signoff/layout-08eeeda`` (sign-off 1.6d), started at 03:06 in a clean checkout of commit 08eeeda on its build, so every check but sdc, constrained, exceptions and clocks (the constraint audit, which takes more than four hours here), levels and record. Later commits during the run changed only files that it does not read (tools/verif.mk, tests/, flow/handoff.mk and documents). It passed all 26 checks that it ran, routing, goals and faults last, and ended SIGNOFF PARTIAL, so it is no whole sign-off and gives no verdict. The lines are copied as the run printed them; the times are seconds from its start.

::

   signoff 1.6d: humenne_l1d (block, asap7); logs in build/signoff/layout-08eeeda
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  size         2 of 2 items passed, 141 s
   PASS  bench        16 of 16 items passed, 212 s
   PASS  structure    7 of 7 items passed, 267 s
           note: constant outputs that are listed: 84
           note: unread inputs that are listed: 49
   PASS  coverage     3 of 3 items passed, 407 s
   PASS  placement    4 of 4 items passed, 439 s
   PASS  grid         7 of 7 items passed, 554 s
   PASS  equiv        6 of 6 items passed, 755 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  mutants      2 of 2 items passed, 868 s
           note: survivor 9 (all): rtl/bank_replay_queue.sv:65: g_bank[2].u_bank.u_replay_queue.slot_valid[0] inverted in 'if (push && free_index == INDEX_BITS'(slot)) begin', in the logic of g_bank[2].u_bank.u_replay_queue.slot_older
           note: survivor 10 (all): rtl/clock_gate.sv:10: g_bank[0].u_bank.u_refill_buffer.g_slot[0].u_gate.clk inverted at pin CLK of g_bank[5].u_bank.u_refill_buffer.g_slot[0].u_gate.u_cell
           note: survivor 28 (all): rtl/bank.sv:1245: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of g_bank[3].u_bank.readout_row (Yosys's $mux, pin A, bit 1 of 2)
           note: survivor 93 (control): rtl/bank_victim_buffer.sv:107: bit 0 of a constant inverted in 'if (row_count == 2'd3) begin', in the logic of g_bank[2].u_bank.u_victim_buffer.wb_valid
           note: survivor 110 (control): rtl/bank.sv:1488: the value after 'for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin' stuck at 1, in the logic of g_bank[4].u_bank.entry_error
   PASS  crossings    6 of 6 items passed, 1096 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  frozen       3 of 3 items passed, 1152 s
   PASS  rtl          6 of 6 items passed, 1796 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  gatesim      24 of 24 items passed, 2408 s
   PASS  lvs          7 of 7 items passed, 2479 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 3549 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_32x46
           note: the deck ran on 122 of the die's 608 windows; --seed draws others
           note: 141408 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 3748 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 3749 s
   PASS  ir           2 of 2 items passed, 5468 s
           note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 40 points of power.sources
   PASS  electrical   13 of 13 items passed, 5478 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 5496 s
   PASS  slack        42 of 42 items passed, 5512 s
           note: paths that touch fakeram_256x128, fakeram_32x46 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 5513 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      6 of 6 items passed, 6593 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 544 s
           note: the project is over 3 GB, so its copies lack 149 built files of over 1 MB; a fault's needs = [paths] adds some
   figures: bench_loads_per_cycle=8 bench_workload_start_ns=3199 bench_workload_end_ns=8775 bench_cycles=10041 bench_load_hit_cycles=6 bench_store_hit_cycles=7 bench_reg_access_cycles=1 bench_reg_core_access_cycles=4 bench_first_ready_edge=34 bench_reg_first_access_cycles=2 synth_cells=1.2039e+05 die_area_um2=57154 core_area_um2=54886 cell_area_um2=27328 wire_length_um=2.0354e+06 power_mw=112.42 period_ns=0.909 setup_slack_ns=0.010652 hold_slack_ns=0.014453
   SIGNOFF PARTIAL humenne_l1d (not signed off): 26 passed; not run: antenna, clocks, sdc, constrained, exceptions, rebuilt, levels, record

Figures read from the run's folder:

- Slack: worst setup +10.7 ps in ``func`` at SS, from ``axi_rdata[207]`` into ``u_axi_manager.r_data_q[0][207]``; the five worst ``clk_core`` setup paths at SS are AXI inputs, from +10.7 to +13.0 ps. Worst hold +14.5 ps at FF in both modes, from a bank 6 row register into its data macro. Worst setup in ``shift`` +152.4 ps at SS.
- Power: the instance table sums to 78.02 mW, and with the 34.4 mW that the configuration adds for the macros the workload draws 112.42 mW (``scripts/power_groups.py``: macros 64.92, clock tree 16.58, flops 14.96, repair buffers 6.93, logic 5.83, clock gates 1.82, hold buffers 0.70, port buffers 0.67 mW).
- IR: VDD 16.6 mV (2.38%) and VSS 16.1 mV (2.31%), both at bank 3's tag macro (runs/ir/ir-report-08eeeda.rst).
