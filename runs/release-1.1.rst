Release 1.1: SIGNOFF PASS at the release bars
=============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 8c5aad4 beside the locked limits and testbench, with its own empty build folder. It rebuilt the layout from the RTL (synthesis, floorplan, grid, placement, clock tree, routing, repair, fill and GDS) and then ran ``signoff run signoff/humenne_l1d.toml -j 5 --release`` at patience 9. The sign-off ended SIGNOFF PASS with 29 checks passed. This time the lock check compared the project with the locked copy, and the record check compared all 25 figures of ``runs/signoff.csv``. ``make signoff`` then ran the own checks, which all passed, and ended with exit 0 after 10,638 s (2 hours 57 minutes), of which the flow took about 20 minutes.

Layout
------

The rebuilt layout is that of commit 7a3ca77. Its final DEF and netlist have the SHA-256 digests of the earlier clean build of commit 8c5aad4. Its GDS does not, because a GDS stream carries the time at which it was written in its library and structure headers. Two merges of the same DEF, at different times, gave different file digests and the same digest with those times cleared (``make digests``, ``scripts/gds_digest.py``). The earlier GDS was not kept, so its time-free digest is unknown, and the GDS is held to the database by the sign-off's drc and lvs checks instead.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - File
     - Release build
     - Earlier clean build of commit 8c5aad4
   * - ``final.def``
     - ``97ece1e90d81738c170a242e7a863e30c3808d0ed311f1ad8f25205a27791e2b``
     - the same
   * - ``final.v``
     - ``69d0353fe18cf27e09efc1e68b7016f0e44bd849985ca7eba5ef413396bd6ae4``
     - the same
   * - ``final.gds`` as written
     - ``37f1934e34473f8371e1f3c21abb1198cc18d1b0efac480f2742401fb959c371``
     - ``fde50dea77aa6edeaf610f0befe0c023f480d9f7293a04a560f14bf199e99e48``
   * - ``final.gds``, write times cleared
     - ``42c5c20180ce16b1c1f1a2312340e8d9622032ad22d1601ca8dcdeaf7fcb10a4``
     - not known

Lines from the run
------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  size         2 of 2 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 117 s
   PASS  placement    4 of 4 items passed, 133 s
   PASS  bench        16 of 16 items passed, 169 s
   PASS  grid         7 of 7 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 361 s
   PASS  lvs          7 of 7 items passed, 929 s
   PASS  rtl          6 of 6 items passed, 940 s
   PASS  crossings    5 of 5 items passed, 1060 s
   PASS  macros       11 of 11 items passed, 1838 s
   PASS  power        4 of 4 items passed, 2080 s
   PASS  electrical   13 of 13 items passed, 2099 s
   PASS  parasitics   3 of 3 items passed, 2103 s
   PASS  slack        42 of 42 items passed, 2109 s
   PASS  corners      11 of 11 items passed, 2109 s
   PASS  gatesim      24 of 24 items passed, 2162 s
   PASS  ir           2 of 2 items passed, 2847 s
   PASS  drc          3 of 3 items passed, 3318 s
   PASS  mutants      2 of 2 items passed, 3519 s
   PASS  exceptions   3 of 3 items passed, 9001 s
   PASS  clocks       16 of 16 items passed, 9002 s
   PASS  constrained  19 of 19 items passed, 9003 s
   PASS  sdc          23 of 23 items passed, 9004 s
   PASS  routing      6 of 6 items passed, 9303 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS humenne_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars add nothing to a whole run of this configuration beyond refusing open items: the configuration has no extra bench, whose mutant catches would not count, and no fault that is planted only at a release. The pending list was empty. The lock check found the 7 locked files equal and no pending row outside the locked list, which has the single row ``*``. The project keeps one list of open items, ``signoff/pending``, and no ``tb/pending``.

The run's notes, as printed, are those of the fifth whole sign-off. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The SRAM macros are black boxes taken as their LEF pins, their timing views are typical only, and their power is their Liberty power plus the limits' 3.5 mW and 0.8 mW, so macro paths, power and IR drop are estimates. The deck DRC ran on 122 of the die's 608 windows, and 140,484 markers in 15 rules that stock blocks break too were not judged. Power comes from activity without cell delays, so glitch power is left out. One set of RC rules serves the slow and the fast corner. Equivalence compared with ``scan_en`` = 0 and not the ``scan_out`` ports. The shift mode was not searched by crossings, and the resets are timed by ``set_max_delay`` alone.

The mutant check caught 27 of 30 mutants over all modules and 19 of 20 in control logic, and printed its survivors as 9, 10, 27 and 93. By their descriptions these are the four survivors that *Humenne-L1D Design Review*, section *Mutant survivors*, lists and ``make mutant-survivors`` reruns: survivor 9 is the review's mutant 10 (``slot_valid[0]`` of bank 2's replay queue), survivor 10 is the review's mutant 8 (the clock of refill slot 0 of bank 5 inverted at its gate), and 27 and 93 keep their numbers.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - setup at SS, ``func``
     - +8.9 ps (``axi_bid[2]`` to ``u_axi_manager.b_valid_q[0]``), recovery +128.0 ps, output setup +81.3 ps
   * - every late check at SS, ``shift``
     - worst +128.0 ps, the recovery check of ``u_port_reset`` from ``rst_core_n`` against the reset's 900 ps bound; setup +157.4 ps (``u_reg_block.hs_addr_q[2]`` to ``u_reg_block.parity_count_q[29]``)
   * - hold at FF
     - +8.9 ps in both modes (``g_bank[3].u_bank.slot_eligible[2]`` to the scan input of ``main_state[3]``)
   * - electrical
     - 0 pins over at any corner, worst slew 307 ps at SS against 320 ps, worst capacitance 12.1 fF against 23.0 fF, every data port buffered
   * - clocks
     - register clock-pin slew at TT 35.6 ps against 60 ps, port registers of ``clk_core`` within 23.7, 26.7 and 32.2 ps of the mean at SS, TT and FF against 45.5 ps, those of ``clk_reg`` within 0.3 ps; mean arrival 470.0 ps at SS and 304.8 ps at FF for ``clk_core``
   * - power on the workload
     - 130.45 mW at TT, of which macros 63.84 mW and the clock network 34.29 mW by the timer's groups
   * - static IR drop
     - VDD 2.86% (20.0 mV) and VSS 2.84% (19.9 mV) against 3%, both at bank 3's tag macro
   * - routing and LVS
     - 0 violations, 0 opens and 0 shorts of 160,600 signal nets; 0 opens and 0 shorts of 160,602 nets in the GDS
   * - size
     - 119,454 synthesized cells, 156,930 placed cells, 57,153.6 um² die, 2.031 m of wire
   * - bench and coverage
     - 12 of 12 runs pass, 8.000 loads per cycle, load hit 6 cycles, 99.8% of lines and 99.2% of branches

The sign-off's mean clock arrival counts the sign-off's own register set. The flow's clock report of the repair stage, which the integration notes quote, gives 474.0 ps at SS and 305.3 ps at FF for the 39,060 ``clk_core`` flops.

Own checks
----------

``make signoff`` ran these after the sign-off, in the release clone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make reset-x``
     - RESET-X PASS on the RTL and on the synthesized netlist
   * - ``make scan-shift``
     - SCAN-SHIFT PASS, 17 chains, 39,083 flops, the longest of 2,862
   * - ``make equiv-layout``
     - EQUIVALENT, with ``scan_en`` held low and ``scan_out`` not compared
   * - ``make check-gds``
     - nothing above M7, none of 189,731 M7 shapes on the 1,969 reserved tracks
   * - ``make check-vt``
     - SLVT 16.6% of the instances, limit 25%
   * - ``make check_floorplan check-sources``
     - all checks passed, 80 feed points as in the configuration
   * - ``make ir-report``
     - PASS, VDD 20.04 mV (2.86%) and VSS 19.89 mV (2.84%), rebuilt within 2.5% and 3.0%

Deck DRC on further draws
-------------------------

The whole run's drc check ran the deck on 122 of the die's 608 windows of about 10 um, drawn by its seed with the denser windows favoured. ``make -j 4 drc-seeds`` ran the same check with seeds 1 to 4, each with its own output folder and 3 cores, side by side. They ran on the build of the CI run of runs/ci-fourth.rst, whose final DEF and netlist have the release build's digests and whose GDS has the same digest with its write times cleared, so they judged the release layout. Each passed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - Verdict
     - Windows
     - Markers in stock rules, not judged
   * - release run (seed 0)
     - drc 3 of 3
     - 122
     - 140,484 in 15 rules
   * - seed 1
     - drc 3 of 3, 1,462 s
     - 122
     - 140,081 in 15 rules
   * - seed 2
     - drc 3 of 3, 1,446 s
     - 122
     - 136,930 in 15 rules
   * - seed 3
     - drc 3 of 3, 1,437 s
     - 122
     - 136,221 in 12 rules
   * - seed 4
     - drc 3 of 3, 1,457 s
     - 122
     - 138,060 in 15 rules

``make drc-windows`` (``scripts/drc_windows.py``) places each window file of a run on the die's grid of 38 by 16 windows, by the window that holds most of the file's small shapes, since a file also holds whole wires that leave the window and one tap cell copied in from elsewhere. Together the five runs checked 361 of the 608 windows, 59.4% of the die. The map below shows them (``#``), north at the top. The windows left out lie mostly over the data macros, which hold few wires of the block and so are drawn least. Chip-level DRC on the whole die remains the integrator's.

::

   .#.#...#######.######..####.#.#.##.##.
   ########..##########...#.#.#######.##.
   ..#.#############.############.##.###.
   ..######.#.#######.####.####.##.##...#
   ...##.##.#.#..##.#..#.#.#.....#####...
   ...#.......#.#.##.#..##...#...##...#..
   ....##....##.#####...#####....######..
   ...##......#.####....####......#####..
   ......#.....####..#..###.#.....#####..
   ..##..#..#...####...###.###....#####..
   ...#.###..####.##...#######.....####..
   ..#####....######...#######....#..###.
   ######.#.#.###.###.##.####.##..##.##..
   ...###..#.#####.#.#####.####.#.######.
   #.##..##.#.#.########.#####.##########
   ##..####.###.#####..####.###.#.#.#...#

Hand-off views
--------------

``make handoff`` on the release build took 108 s and passed every check. The abstract matches the die, the 2,834 signal pins on their edges (1,016 north, 1,016 south, 688 east, 114 west) and the 972 and 973 supply straps, obstructs M1 to M6 and leaves all 1,969 reserved M7 tracks open. The merged GDS has nothing above M7 and no shape on a reserved track. At SS and FF the timing models leave the same 134 ports untimed as the block, and the setup and hold slacks of 46 sampled ports lie within 0.99 ps of the block's at SS and 0.61 ps at FF. The hand-off netlist is equivalent to the RTL with ``scan_en`` low. Both modes' constraint files give the block's worst slacks at SS and FF, setup 1.51 ps and hold 25.65 ps at SS in ``func`` by the flow's extraction, as the source constraints do.
