Release 1.2: SIGNOFF PASS at the release bars
=============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 49fae32 beside the locked limits and testbench, with its own empty build folder. It rebuilt the layout from the RTL (synthesis, floorplan, grid, placement, clock tree, routing, repair, fill and GDS) in about 19 minutes and then ran ``signoff run signoff/humenne_l1d.toml -j 5 --release`` (sign-off 1.6d). The sign-off ended SIGNOFF PASS with 31 checks passed and antenna, rebuilt and levels not applicable. The lock check compared the project with the locked copy, the frozen check held pins, pin order and outline to release 1.1's layout, the planted moved pin was caught, both power-recovery goals passed, and the record check compared all 25 figures of ``runs/signoff.csv``. ``make signoff`` then ran the own checks (see below).

Layout
------

The rebuilt layout is that of commit 2d613d6. Its final DEF and netlist have the SHA-256 digests of the build of candidate B4, on which the record run renewed runs/signoff.csv (runs/power-candidates-1.2.rst), so the record run and this run judged the same layout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Release build
   * - ``final.def``
     - ``ed0829d09e8851595f54c929b5ea30373fe7ef5777045ea1b576b22392a85b3d``
   * - ``final.v``
     - ``61ba3a860b6b274db4cd9c7c3ea333f0deeceb19e21657530e010b25cf90f5bc``
   * - ``final.gds`` as written
     - ``f103234720f04bc5ffde4de22c44c24d926d2f9a5ed65d803a821333074a8d0d``
   * - ``final.gds``, write times cleared
     - ``738c5cda57ffe1bd19b4307d0b40b72a934ebc00d2639fa162001d3628d43039``, as on the build of candidate B4 and on the CI build of runs/ci-fifth.rst

Lines from the run
------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  grid         7 of 7 items passed, 243 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  crossings    5 of 5 items passed, 436 s
   PASS  frozen       3 of 3 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 942 s
   PASS  rtl          6 of 6 items passed, 1318 s
   PASS  gatesim      24 of 24 items passed, 1881 s
   PASS  macros       11 of 11 items passed, 1979 s
   PASS  placement    4 of 4 items passed, 1982 s
   PASS  electrical   13 of 13 items passed, 2456 s
   PASS  parasitics   3 of 3 items passed, 2460 s
   PASS  slack        42 of 42 items passed, 2470 s
   PASS  corners      11 of 11 items passed, 2470 s
   PASS  power        4 of 4 items passed, 2623 s
   PASS  drc          3 of 3 items passed, 3059 s
   PASS  mutants      2 of 2 items passed, 3182 s
   PASS  ir           2 of 2 items passed, 10476 s
   PASS  exceptions   3 of 3 items passed, 10809 s
   PASS  constrained  19 of 19 items passed, 10810 s
   PASS  clocks       16 of 16 items passed, 10811 s
   PASS  sdc          23 of 23 items passed, 10812 s
   PASS  routing      6 of 6 items passed, 10824 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 147 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS humenne_l1d: 31 passed; not applicable: antenna, rebuilt, levels

The release bars add nothing to a whole run of this configuration beyond refusing open items. The pending list was empty. The lock check found the 7 locked files equal and no pending row outside the locked list, which has the single row ``*``.

The ir check ran its VDD solve twice. The first solve, at 15:07 UTC while the other checks of the routed layout were running, read 32.1 mV (4.59%) with a maximum current of 12.1 mA in one resistor, against 5.6 mA on every other solve of this layout. The sign-off wrote the solve's script again and ran it at 17:08 UTC, after the constraint audit, and that solve and the VSS solve gave the verdict: 17.0 mV and 16.5 mV, as the record run had. The same script, rerun by hand on the run's own database at 15:35 UTC, also read 17.0 mV. What made the first solve differ was not found; it is listed among the weaknesses in the read-me. The wait for that second solve and for the routing check's last strips, both behind the constraint audit, is why the run took about 3 hours 25 minutes against release 1.1's 2 hours 57 minutes.

The mutant check caught 27 of 30 mutants over all modules and 19 of 20 in control logic, and printed the same four survivors as release 1.1's run, numbered 9, 10, 27 and 93 (*Humenne-L1D Design Review*, section *Mutant survivors*). The deck DRC ran on 122 of the die's 608 windows, and 142,963 markers in 13 rules that stock blocks break too were not judged. ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins. The SRAM macros have typical timing views only, and their power is Liberty's plus the limits' 3.5 mW and 0.8 mW, so macro paths, power and IR drop are estimates.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - setup at SS, ``func``
     - +8.6 ps (``axi_bid[3]`` to ``u_axi_manager.b_valid_q[0]``), recovery +159.4 ps, output setup +70.1 ps
   * - every late check at SS, ``shift``
     - worst +157.5 ps, setup (``u_reg_block.hs_addr_q[5]`` to ``u_reg_block.write_count_q[3]``); recovery +159.4 ps
   * - hold at FF
     - +5.9 ps in both modes (``core5_req_addr[27]`` to ``u_core5.entry_addr[0][27]``)
   * - electrical
     - 0 pins over at any corner, worst slew 283 ps at SS against 320 ps, worst capacitance 12.9 fF against 23.0 fF, every data port buffered
   * - clocks
     - register clock-pin slew at TT 38.4 ps against 60 ps; port registers of ``clk_core`` within 33.6, 25.5 and 22.8 ps of the mean at SS, TT and FF against 45.5 ps, those of ``clk_reg`` within 0.5 ps; mean arrival 540.8 ps at SS and 338.2 ps at FF for ``clk_core``; skew 155.0 ps
   * - power on the workload
     - 115.91 mW at TT (goal at most 117), of which the clock network 19.78 mW
   * - static IR drop
     - VDD 2.43% (17.0 mV) and VSS 2.36% (16.5 mV) against 3% and the goal of 2.7%, both at bank 3's tag macro
   * - frozen
     - 0 changes of pins, pin order and outline against release 1.1's layout; the planted move of ``axi_araddr[0]`` was caught
   * - routing and LVS
     - 0 violations, 0 opens and 0 shorts of 164,361 signal nets; 0 opens and 0 shorts of 164,363 nets in the GDS
   * - size
     - 119,454 synthesized cells, 160,687 placed cells, 57,153.6 um2 die, 2.025 m of wire
   * - bench and coverage
     - 16 of 16 bench items, 8.000 loads per cycle, load hit 6 cycles, 99.8% of lines and 99.2% of branches

The sign-off's mean clock arrival counts its own register set. The flow's clock report of the repair stage, which the integration notes quote, gives 543.6 ps at SS and 336.3 ps at FF for the 39,060 ``clk_core`` flops.

Own checks
----------

``make signoff`` ran these after the sign-off, in the release clone, and ended with exit 0 at 17:29 UTC, 12,314 s (3 hours 25 minutes) after it started; the flow took about 19 minutes of it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make reset-x``
     - RESET-X PASS on the RTL and on the synthesized netlist
   * - ``make scan-shift``
     - SCAN-SHIFT PASS, 17 chains, 39,083 flops, the longest of 2,860
   * - ``make equiv-layout``
     - EQUIVALENT, with ``scan_en`` held low and ``scan_out`` not compared
   * - ``make check-gds``
     - nothing above M7, none of 187,256 M7 shapes on the 1,969 reserved tracks
   * - ``make check-vt``
     - SLVT 10.8% of 160,703 instances, limit 25%
   * - ``make check_floorplan check-sources``
     - all checks passed, 80 feed points as in the configuration, 17 chains as above
   * - ``make ir-report``
     - PASS at the power-recovery limit of 2.7%, VDD 17.03 mV (2.43%) and VSS 16.54 mV (2.36%), rebuilt within 1.9% and 3.3%

The hand-off views were written and checked by ``make handoff`` on the CI build of runs/ci-fifth.rst, whose final DEF and netlist have this build's digests: every check passed in 122 s (*Humenne-L1D Integration Notes*, section *What was run*). The deck DRC was not run on further draws of windows for this release.

