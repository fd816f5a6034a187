Third whole sign-off
====================

``make signoff THREADS=8`` ran in a clean clone of commit 2b3af5b, with its own empty build folder. Its flow rebuilt the layout of commit ecd79fa exactly (the final DEF and netlist are byte for byte those of the working build), and it then started ``signoff run signoff/humenne_l1d.toml -j 5`` at patience 9. The run took 10,659 s (2 hours 58 minutes) from the clone to the verdict, about 25 minutes of it the flow. The lock check is not applicable in a clone, which has no locked copy to compare. The layout was also checked on its own, with the results below.

Lines from the run
------------------

::

   N/A   lock         (no locked copy in the clone, so nothing was compared)
   PASS  size         2 of 2 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 91 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  design       14 of 14 items passed, 150 s
   PASS  placement    4 of 4 items passed, 159 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  crossings    5 of 5 items passed, 303 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 339 s
   PASS  lvs          7 of 7 items passed, 686 s
   PASS  rtl          6 of 6 items passed, 1179 s
   PASS  macros       11 of 11 items passed, 1396 s
   PASS  power        4 of 4 items passed, 1681 s
   PASS  electrical   13 of 13 items passed, 1879 s
   PASS  parasitics   3 of 3 items passed, 1879 s
   PASS  slack        42 of 42 items passed, 1890 s
   PASS  corners      11 of 11 items passed, 1890 s
   PASS  gatesim      24 of 24 items passed, 1995 s
           fail drop/VDD: 3.9346 % (at most 3), 27.5 mV at g_bank[4].u_bank.u_tag_sram.u_macro (230.51, 102.624)
           fail drop/VSS: 3.8936 % (at most 3), 27.3 mV at g_bank[4].u_bank.u_tag_sram.u_macro (230.51, 102.624)
   PASS  drc          3 of 3 items passed, 3027 s
   PASS  mutants      2 of 2 items passed, 3253 s
   PASS  exceptions   3 of 3 items passed, 9418 s
   FAIL  clocks       14 of 16 items passed, 9420 s
           fail slew/func/TT: 68.757 ps (at most 60), g_bank[2].u_bank.execute_stage_request[7]$_DFFE_PP_/CLK; 5 of 39097 pins over
           fail slew/shift/TT: 68.757 ps (at most 60), g_bank[2].u_bank.execute_stage_request[7]$_DFFE_PP_/CLK; 5 of 39097 pins over
   PASS  constrained  19 of 19 items passed, 9421 s
   PASS  sdc          23 of 23 items passed, 9424 s
   PASS  routing      6 of 6 items passed, 9576 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL humenne_l1d (not signed off): 25 passed; failed: clocks; open: ir, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both IR lines and the record fall under the rows of ``signoff/pending``. The clock slew at TT was judged here for the first time, since the second sign-off's constraint audit had not ended, and it was not listed.

What closed
-----------

**Setup and hold.** Setup meets in both modes at SS, where the second sign-off had missed by 17.4 ps on 29 AXI input paths, and the worst path in the func report at SS has +17.8 ps. Hold is +8.8 ps at FF in both modes. The cause and the fix are in runs/closure-third.rst: the flow now reads the port budgets on extracted wires.

**Port buffers.** The electrical check passes all 13 items, the port buffers among them (16 ports in the second sign-off), with no slew, capacitance or fanout violation.

**Power** is 157.6 mW (``scripts/power_groups.py`` on ``power/instances.tsv``): macros 86.4 mW, clock tree 28.3 mW, flops 18.1 mW, logic 11.4 mW, repair buffers 7.4 mW, clock gates 4.8 mW, port buffers 0.7 mW and hold buffers 0.5 mW.

What stays open
---------------

**IR drop**, 27.5 mV on VDD and 27.3 mV on VSS against 21 mV, both at bank 4's tag macro. The own IR report per rail rebuilds both within 3.3% and splits the worst VDD path into 8.0 mV at the feed contact, 9.5 mV of M6, 6.6 mV of M7 and 3.1 mV below M6 (runs/ir/ir-report-ecd79fa.rst, with the drop maps).

**Clock slew at TT**, 68.8 ps on 5 of 39,097 register clock pins against 60 ps, in both modes. The clock tree aims its leaves at 70 ps of slew at SS, and a few leaf nets exceed the TT limit once routed. The repair stage does not look at clock slew. The fix, a lower leaf aim or an upsized leaf buffer on those nets in the repair stage, was not made in this session, and the miss is listed.

**Port-register skew** passes with little room: 40.3 ps at SS, 42.2 ps at TT and 44.7 ps at FF against 45.5 ps.

**Constraint audit.** ``sdc``, ``exceptions`` and ``constrained`` pass. The audit of each mode at SS took about 2 hours 20 minutes of the run.

Own checks of this layout
-------------------------

Run in the working build, whose layout equals the clean clone's:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make equiv-layout``
     - EQUIVALENT, with ``scan_en`` held low
   * - ``make scan-shift``
     - SCAN-SHIFT PASS, 17 chains, 39,083 flops, the longest of 2,905
   * - ``make reset-x reset-x-layout``
     - RESET-X PASS on the RTL, the synthesized and the final netlist
   * - ``make check-gds``
     - nothing above M7, none of 172,502 M7 shapes on the 1,969 reserved tracks
   * - ``make check-vt``
     - SLVT 15.3% of 151,326 instances
   * - ``make check_floorplan check-sources``
     - all checks passed, 80 feed points as in the configuration
   * - ``make handoff``
     - every view written and checked
   * - ``make ir-report`` (in the clean clone)
     - exit 1, both rails over 3%, rebuilt within 3.3%
