Whole sign-off of the layout of commit e954764
==============================================

Check lines of ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (sign-off 1.6d, ``-j 5``) in the checkout of commit c44e622 on the build of that commit, started at 18:41 and stopped at the end of the working session with the constraint audit of both modes at SS still running (runs/power-split-1.3.rst). At 22:09 the audit had finished its first pass over the ports (2,696 ports, 1 hour 46 minutes) and had reached port 970 of its second. The lines are copied as the run printed them; the times are seconds from its start.

::

   signoff 1.6d: humenne_l1d (block, asap7); logs in build/signoff/humenne_l1d
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 105 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 131 s
   PASS  structure    7 of 7 items passed, 185 s
           note: constant outputs that are listed: 84
           note: unread inputs that are listed: 49
   PASS  placement    4 of 4 items passed, 225 s
   PASS  bench        16 of 16 items passed, 304 s
   PASS  grid         7 of 7 items passed, 401 s
   PASS  coverage     3 of 3 items passed, 574 s
   PASS  equiv        6 of 6 items passed, 580 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  crossings    6 of 6 items passed, 649 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  frozen       3 of 3 items passed, 783 s
   PASS  rtl          6 of 6 items passed, 1904 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  electrical   13 of 13 items passed, 3466 s
           note: neither Liberty nor the SDC limits fanout
   PASS  macros       11 of 11 items passed, 3466 s
   PASS  parasitics   3 of 3 items passed, 3471 s
   PASS  slack        42 of 42 items passed, 3500 s
           note: paths that touch fakeram_256x128, fakeram_32x46 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 3503 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 3657 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        4 of 4 items passed, 4095 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 4297 s
   PASS  ir           2 of 2 items passed, 5217 s
           note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 40 points of power.sources
   PASS  drc          3 of 3 items passed, 6222 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_32x46
           note: the deck ran on 122 of the die's 608 windows; --seed draws others
           note: 136148 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6350 s
           note: survivor 9 (all): rtl/bank_replay_queue.sv:65: g_bank[2].u_bank.u_replay_queue.slot_valid[0] inverted in 'if (push && free_index == INDEX_BITS'(slot)) begin', in the logic of g_bank[2].u_bank.u_replay_queue.slot_older
           note: survivor 10 (all): rtl/clock_gate.sv:10: g_bank[0].u_bank.u_refill_buffer.g_slot[0].u_gate.clk inverted at pin CLK of g_bank[5].u_bank.u_refill_buffer.g_slot[0].u_gate.u_cell
           note: survivor 28 (all): rtl/bank.sv:1245: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of g_bank[3].u_bank.readout_row (Yosys's $mux, pin A, bit 1 of 2)
           note: survivor 93 (control): rtl/bank_victim_buffer.sv:107: bit 0 of a constant inverted in 'if (row_count == 2'd3) begin', in the logic of g_bank[2].u_bank.u_victim_buffer.wb_valid
           note: survivor 110 (control): rtl/bank.sv:1488: the value after 'for (int entry = 0; entry < NUM_MISS_ENTRIES; entry++) begin' stuck at 1, in the logic of g_bank[4].u_bank.entry_error

The routing check, run on its own beside it (``signoff run signoff/humenne_l1d.toml -j 4 --only routing``, started at 21:36)::

   signoff 1.6d: humenne_l1d (block, asap7); logs in build/signoff/e-routing
   PASS  routing      6 of 6 items passed, 1788 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=2.0412e+06
   SIGNOFF PARTIAL humenne_l1d (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Constraint audit run on its own
-------------------------------

``signoff run signoff/humenne_l1d.toml -j 4 --only sdc,constrained,exceptions,clocks --out build/signoff/audit-e954764`` on the same build, in the checkout of commit b7973b7 (the constraint files are unchanged up to commit 08eeeda), from 23:42 to 04:37 the next day. The audit of both modes at SS started 27 minutes in, after the timing sessions, and took the rest. Its lines, as printed::

   signoff 1.6d: humenne_l1d (block, asap7); logs in build/signoff/audit-e954764
   PASS  exceptions   3 of 3 items passed, 17711 s
   PASS  clocks       16 of 16 items passed, 17715 s
   PASS  constrained  19 of 19 items passed, 17715 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
   PASS  sdc          23 of 23 items passed, 17721 s
   figures: timed_endpoints=1.6646e+05 exceptions=8 excepted_endpoints=744 max_delays_ns=0.9
   SIGNOFF PARTIAL humenne_l1d (not signed off): 4 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, electrical, rebuilt, levels, goals, faults, record
