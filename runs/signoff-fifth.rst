Fifth whole sign-off: SIGNOFF PASS
==================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of main with its own empty build folder, at patience 9 and ``-j 5``. The clone was made at commit 8ed0286, whose ``make signoff`` built the layout from the RTL (synthesis, floorplan, grid, placement, clock tree, routing, repair, GDS) and started the sign-off. That first start was stopped after 25 checks had passed (none failed), and the clone was brought to commit 1d22430, which changes only the Makefile (``SIGNOFF_FLAGS``) and empties ``signoff/pending``. Neither file is an input of a layout stage, so the rerun of ``make signoff`` rebuilt nothing and ran the whole sign-off again from the start. Its final DEF and netlist are byte for byte those of the working build of commit 7a3ca77, so the layout signed off is that of commit 7a3ca77. The sign-off took 11,504 s (3 hours 12 minutes), most of it the constraint audit of both modes at SS (19:34 to about 22:00 by the audit processes' start and the exceptions check's end). The lock check is not applicable in a clone, which has no locked copy to compare.

Lines from the run
------------------

::

   N/A   lock         (no locked copy in the clone, so nothing was compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 60 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 116 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  design       14 of 14 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  crossings    5 of 5 items passed, 386 s
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  grid         7 of 7 items passed, 981 s
   PASS  rtl          6 of 6 items passed, 1243 s
   PASS  placement    4 of 4 items passed, 1540 s
   PASS  lvs          7 of 7 items passed, 1620 s
   PASS  power        4 of 4 items passed, 1803 s
   PASS  macros       11 of 11 items passed, 2094 s
   PASS  electrical   13 of 13 items passed, 2302 s
   PASS  parasitics   3 of 3 items passed, 2311 s
   PASS  slack        42 of 42 items passed, 2319 s
   PASS  corners      11 of 11 items passed, 2319 s
   PASS  gatesim      24 of 24 items passed, 2796 s
   PASS  ir           2 of 2 items passed, 2863 s
   PASS  drc          3 of 3 items passed, 3734 s
   PASS  mutants      2 of 2 items passed, 3934 s
   PASS  exceptions   3 of 3 items passed, 11156 s
   PASS  clocks       16 of 16 items passed, 11167 s
   PASS  constrained  19 of 19 items passed, 11167 s
   PASS  sdc          23 of 23 items passed, 11170 s
   PASS  routing      6 of 6 items passed, 11504 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=1.1945e+05 die_area_um2=57154 core_area_um2=54886 cell_area_um2=27943 wire_length_um=2.0311e+06 power_mw=130.45 period_ns=0.909 setup_slack_ns=0.008902 hold_slack_ns=0.008902 timed_endpoints=1.65e+05 exceptions=8 excepted_endpoints=744 max_delays_ns=0.9
   SIGNOFF PASS humenne_l1d: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

What the sign-off left out
--------------------------

The record check compared nothing in this run, since ``--record`` wrote the figures. ``runs/signoff.csv`` is that file. ``signoff run --only size,record`` in the working tree then compared the synthesized cell count with it and passed (2 of 2 items), so later runs compare against it.

The run's notes, as printed: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted; the SRAM macros are black boxes taken as their LEF pins; the deck DRC ran on 122 of the die's 608 windows, and 140,484 markers in 15 rules that stock blocks break too were not judged; power uses activity from a run without cell delays, so glitch power is left out, and the macros' power is their Liberty power plus the 3.5 mW and 0.8 mW per macro that the limits add, so power and IR drop are estimates; paths that touch the macros are estimates, since their timing views are typical only; one set of RC rules serves the slow and the fast corner; equivalence compared with ``scan_en`` = 0 and not the ``scan_out`` ports; the shift mode was not searched by crossings; the resets are timed by ``set_max_delay`` alone; nets with a non-default rule were held to the LEF's spacing. ``signoff run --release`` was not run.

Figures of this run
-------------------

**Timing.** Setup +8.9 ps at SS in ``func`` (``axi_bid[2]`` to ``u_axi_manager.b_valid_q[0]``), +157.4 ps in ``shift``; hold +8.9 ps at FF in both modes (``g_bank[3].u_bank.slot_eligible[2]`` to the scan input of ``main_state[3]``). Electrical: 0 pins over at any corner, worst slew 307 ps at SS against 320 ps, worst capacitance 12.1 fF against 23.0 fF, every port buffered. Routing: 0 violations, 0 opens of 160,600 signal nets; LVS 0 shorts and 0 opens of 160,602 nets.

**Clocks**, judged on this layout for the first time: register clock-pin slew at TT 35.6 ps against 60 ps (worst at ``g_bank[2].u_bank.execute_stage_request[142]``, 0 of 39,097 pins over), where the layout of commit ecd79fa had 68.8 ps. Port registers of ``clk_core`` lie within 23.7 ps of the mean at SS, 26.7 ps at TT and 32.2 ps at FF against 45.5 ps (40.3, 42.2 and 44.7 ps on the old layout), and those of ``clk_reg`` within 0.3 ps. These items come from ``signoff run --only clocks`` on the working build of commit 7a3ca77 (started before the pending list was emptied, so its only failing item was the stale pending row), and the whole run's clocks check passed all 16 items.

**IR drop**: VDD 2.86% (20.0 mV) and VSS 2.84% (19.9 mV) against 3%, both at bank 3's tag macro, as on the layout of commit 7c0a1a1. The own IR report on this run's ir results rebuilds them within 2.5% and 3.0% and passes both rails.

**Power** 130.45 mW (``scripts/power_groups.py`` on ``power/instances.tsv``): macros 63.8 mW, clock tree 29.2 mW (6,120 cells), flops 16.1 mW, logic 8.0 mW, repair buffers 6.9 mW, clock gates 5.1 mW, port buffers 0.8 mW, hold buffers 0.5 mW (11,111 cells).

Own checks
----------

``make signoff`` ran these after the sign-off, in the clean clone:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make reset-x``
     - RESET-X PASS on the RTL and on the synthesized netlist (the final netlist's four-state run, ``make reset-x-layout``, passed on the same layout in the working build)
   * - ``make scan-shift``
     - SCAN-SHIFT PASS, 17 chains, 39,083 flops, the longest of 2,862
   * - ``make equiv-layout``
     - EQUIVALENT, with ``scan_en`` held low and ``scan_out`` not compared
   * - ``make check-gds``
     - nothing above M7, none of 189,731 M7 shapes on the 1,969 reserved tracks
   * - ``make check-vt``
     - SLVT 16.6% of 156,946 instances, limit 25%
   * - ``make check_floorplan check-sources``
     - all checks passed, 80 feed points as in the configuration
   * - ``make ir-report``
     - PASS, VDD 20.04 mV (2.86%) and VSS 19.89 mV (2.84%), rebuilt within 2.5% and 3.0%
   * - port-register skew (the flow's clock report of the repair stage)
     - pass, 23.3 ps at SS and 32.5 ps at FF against 45.5 ps for ``clk_core``, 0.4 ps for ``clk_reg``

``make signoff`` ended with exit 0 after 11,810 s. ``make handoff`` on the working build of the same layout wrote and checked every view (184 s), and *Humenne-L1D Integration Notes* now give its figures.
