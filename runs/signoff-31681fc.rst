Whole sign-off of the layout of commit 31681fc
==============================================

Check lines of ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` (sign-off 1.6d, ``-j 8``) in a clean checkout of commit 437f5f5 on the build of that commit, whose layout stages had run from the placement of commit e954764 (runs/clock-insertion-1.3.rst). It started at 00:52 and was stopped at 02:29, once its slack check had read +7.7 ps of setup at SS against the +10 ps goal, so that the layout could be mended; the six timing sessions had run one after another, and the constraint audit of both modes at SS had not started. sdc, constrained, exceptions, clocks, routing, ir, levels, goals, faults and record gave no verdict, and runs/signoff.csv was not renewed. The lines are copied as the run printed them; the times are seconds from its start.

::

   signoff 1.6d: humenne_l1d (block, asap7); logs in build/signoff/humenne_l1d
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 181 s
   PASS  bench        16 of 16 items passed, 184 s
   PASS  structure    7 of 7 items passed, 240 s
           note: constant outputs that are listed: 84
           note: unread inputs that are listed: 49
   PASS  placement    4 of 4 items passed, 410 s
   PASS  grid         7 of 7 items passed, 415 s
   PASS  coverage     3 of 3 items passed, 458 s
   PASS  equiv        6 of 6 items passed, 849 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  frozen       3 of 3 items passed, 885 s
   PASS  rtl          6 of 6 items passed, 1538 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  gatesim      24 of 24 items passed, 1982 s
   PASS  mutants      2 of 2 items passed, 2575 s
           note: survivor 9 (all): rtl/bank_replay_queue.sv:65: g_bank[2].u_bank.u_replay_queue.slot_valid[0] inverted in 'if (push && free_index == INDEX_BITS'(slot)) begin', in the logic of g_bank[2].u_bank.u_replay_queue.slot_older
           note: survivor 10 (all): rtl/clock_gate.sv:10: g_bank[0].u_bank.u_refill_buffer.g_slot[0].u_gate.clk inverted at pin CLK of g_bank[5].u_bank.u_refill_buffer.g_slot[0].u_gate.u_cell
           note: survivor 28 (all): rtl/bank.sv:1245: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of g_bank[3].u_bank.readout_row (Yosys's $mux, pin A, bit 1 of 2)
           note: survivor 93 (control): rtl/bank_victim_buffer.sv:107: bit 0 of a constant inverted in 'if (row_count == 2'd3) begin', in the logic of g_bank[2].u_bank.u_victim_buffer.wb_valid
           note: survivor 110 (control): rtl/bank.sv:1488: the value after 'for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin' stuck at 1, in the logic of g_bank[4].u_bank.entry_error
   PASS  lvs          7 of 7 items passed, 2636 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        4 of 4 items passed, 3307 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  drc          3 of 3 items passed, 3381 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_32x46
           note: the deck ran on 122 of the die's 608 windows; --seed draws others
           note: 141371 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  macros       11 of 11 items passed, 3822 s
   PASS  crossings    6 of 6 items passed, 4421 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   13 of 13 items passed, 4814 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 4819 s
   PASS  slack        42 of 42 items passed, 4829 s
           note: paths that touch fakeram_256x128, fakeram_32x46 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 4829 s
           note: one set of RC rules serves the slow and the fast corner

Figures read from the run's folder before it was emptied:

- Slack: worst setup +7.7 ps in ``func`` at SS, from ``axi_rdata[144]`` and ``axi_rdata[192]`` into the AXI read buffer (``u_axi_manager.r_data_q[0][144]`` and ``r_data_q[1][192]``); the five worst setup paths of ``clk_core`` at SS are all ``axi_rdata`` inputs, from +7.7 to +9.6 ps. Worst hold +14.5 ps at FF in both modes. Worst setup in ``shift`` +152.4 ps at SS. Each of those ``axi_rdata`` paths runs through four hold cells (``HB4xp67``, two ``HB1xp67`` and ``HB3xp67``, 269 ps at SS in the sign-off's timing).
- Power: the instance table sums to 78.02 mW, and with the 34.4 mW that the configuration adds for the macros the workload draws 112.42 mW (e954764: 113.60 mW).
