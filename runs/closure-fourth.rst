Fourth layout: macro clock gates, pin-edge strips, slew repair
==============================================================

This record covers the layouts built after the third whole sign-off (runs/signoff-third.rst). Each was built with ``make gds THREADS=8`` or with the same stage scripts at 7 threads in a scratch folder, as the runs say. The figures are the flow's own unless a line says sign-off. No whole sign-off has been run on these layouts, so the checks that only it runs (clocks, sdc, exceptions, constrained, drc, lvs, gatesim, crossings and the rest) are not judged on them.

What changed
------------

- Each SRAM wrapper clocks its macro through a clock gate enabled by the chip enable (RTL, commit a3b9df8). The reason is the third whole sign-off's power table: the macros took 86.4 mW of 157.6 mW, and 47.4 mW of it was the Liberty clock-pin energy, charged on every edge while the workload enables a tag macro in 51% and a data macro in 57% of the cycles.
- The clock tree stage hangs each macro's gate, not the macro pin, on a copy of the nearest leaf buffer and tunes it at the macro pin.
- The scan_out buffers are kept from setup repair until the chain order after the clock tree, and freed again in the repair stage.
- Global placement holds a 4 um strip beside each macro's pin edge to half the cell density.
- The repair stage splits clock leaves above 52 ps of slew at SS, ties the test enables of the macros' gates low again, and from its second round sizes up the driver of any pin still over its slew limit, in up to three rounds.

Runs that decided something
---------------------------

**Placed-design IR analysis with gated macro powers.** ``make grid-ir`` on the placed design of commit ecd79fa, with the mean powers of the first sign-off and the macros scaled to their enabled cycles (data 6.91 to 5.64 mW, tag 3.91 to 2.43 mW), fell from 34.3 to 26.3 mV at 138.5 mW. The sign-off reads about 20% below this analysis, so the gates were expected to bring the drop to about 21 mV.

**Synthesis of the RTL with the gates.** 119,470 cells (118,024 before), worst estimated slack -346.5 ps (-208.0 before) on a replay-queue path in bank 1 whose 74-load inverter the placement repair buffers, SLVT 9.2%. The bench, and the sign-off's lock, design, bench, size, structure, coverage and mutants checks, pass on the new RTL. The mutant draw keeps the same four survivors, two of them renumbered.

**Routing on the new netlist.** With the floorplan and scripts of commit ecd79fa, detailed routing stopped at 37 violations, 29 of them shorts, all on M6 and M2 between x = 172.1 and 175.6 um, along the pin edge of bank 3's data macro next to the die's centre::

   [WARNING DRT-9910] 37 violations are left after 4 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over g_bank\[3\].u_bank.u_data_sram.u_macro) ...

Global routing showed 12,923 tracks of overflow between x = 160 and 200 um, against 8,173 on the layout of commit ecd79fa. Three further calls to the router, a reroute of the 64 nets named in the violations (58 left), a call with ``-spread_off_track`` (37) and one with another seed (37) did not close it. A strip of half density beside every macro pin edge during global placement, lifted before legalization, gave 71 violations after the first call and none after the second. Routing then took 5 minutes instead of 25.

**Cluster diameter, not taken.** Building the clock tree with clusters of at most 20 um raised the clock buffers from 5,620 to 8,071 and the mean insertion at SS from 428.6 to 487.7 ps, so the slow leaves are split after routing instead.

**Repair stage.** On the layout of commit ecd79fa the clock split finds the leaf that failed the sign-off's 60 ps at TT (12 flops of ``clknet_leaf_1__040842_``, 75.3 ps at SS on the flow's extraction). On the new layout it finds none. The sign-off's electrical check on the layout of commit 7c0a1a1 failed on two pins: the scan_out[14] buffer, still kept from repair, drove a 238 um wire at 436 ps, and a repair buffer over the macro row saw 538 ps at SS. The repair stage of commit 7a3ca77 frees the scan_out buffers and sizes up the remaining drivers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Commit ecd79fa
     - Commit 7c0a1a1
     - Commit 7a3ca77
   * - setup WNS at SS after the repair stage, flow extracted
     - +3.6 ps
     - +4.0 ps
     - +1.5 ps
   * - hold WNS at FF, flow extracted
     - +9.1 ps
     - +9.1 ps
     - +9.1 ps
   * - electrical violations, flow count
     - 0
     - 4
     - 1
   * - instances after the repair stage
     - 157,477
     - 163,063
     - 163,097
   * - power on the workload, sign-off
     - 157.6 mW
     - 130.4 mW
     - not run
   * - static IR drop VDD / VSS, sign-off
     - 27.5 / 27.3 mV
     - 20.0 / 19.9 mV (2.86 / 2.84%)
     - not run

Power by group on the layout of commit 7c0a1a1 (``scripts/power_groups.py`` on the sign-off's power table): macros 63.8 mW (the Liberty's 29.4 mW and the 34.4 mW that the sign-off adds), clock tree 29.2, flops 16.2, logic 8.0, repair buffers 6.9, clock gates 5.1, port buffers 0.8, hold buffers 0.5. The IR report is runs/ir/ir-report-7c0a1a1.rst.

What was not checked
--------------------

The layout of commit 7a3ca77 differs from that of commit 7c0a1a1 only in the repair stage, which reran from the same routed database. Its sign-off routing, slack and electrical results are in runs/signoff-fourth-partial.rst. Power and IR were not rerun on it. The clocks check, which the whole sign-off runs inside the three-hour constraint audit, was not run on either layout.
