First whole sign-off
====================

The whole sign-off ran once on the routed layout of commit 11b3eca (RTL of commit d3c0c41), both modes, at 5 cores, in about 2 hours 20 minutes. Verdict::

  SIGNOFF FAIL humenne_l1d (not signed off): 19 passed; failed: structure, crossings, ir, slack, clocks, electrical, sdc, constrained, exceptions, record

Passed: lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl, placement, macros, grid, routing, drc, lvs, corners, parasitics, power, goals. Power on the bench's workload was 160.4 mW.

Failures and what followed
--------------------------

* structure and crossings: the AXI constants, the unread low address bits and the reset, handshake and held-data crossings were not listed. They were then listed, and ``--only structure,crossings`` on the same layout passed both.
* slack: setup passed (worst +21.5 ps at SS). Hold missed by 1.1 ps at FF on one path, in both modes::

    fail hold/func/FF: -0.001092 ns (at least 0), g_bank[0].u_bank.u_victim_buffer.rows[1][69]$_DFF_P_/QN to g_bank[3].u_bank.u_response_queue.head_data[58]$_DFFE_PP_/SI

* electrical: 45 pins over the 320 ps slew limit (worst 391 ps) and 40 AXI ports without a port buffer.
* ir: the main open item (R11)::

    fail drop/VDD: 7.182 % (at most 3), 50.3 mV at g_bank[4].u_bank.u_tag_sram.u_macro (234.02, 102.624)
    fail drop/VSS: 9.5076 % (at most 3), 66.6 mV at g_bank[3].u_bank.u_tag_sram.u_macro (149.596, 102.624)

  The worst drop sits at the centre banks' tag macros, as the plan feared. The layout tool's estimate at 124 mW had given 32 mV; the sign-off's workload power is 160 mW.
* sdc, exceptions, constrained, clocks: the timer session of func/SS had not finished after 60 minutes at 165,000 instances, so these were not judged. They stand as 'tool:' rows; the early check on the placed design had passed sdc, constrained and exceptions.
* record: no runs/signoff.csv yet.

The own checks on the same layout: scan shift passed through all 17 chains (39,083 flops), equivalence of the final netlist passed, the GDS layer check found nothing above M7 and nothing on the 1,998 reserved tracks, and SLVT is 15.0% of the instances.

Not run: the whole sign-off after the structure and crossings lists, an ECO round, and the own IR report per rail.
