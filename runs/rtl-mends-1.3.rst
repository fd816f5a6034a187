RTL mends and the layout of the mended RTL
==========================================

Five faults of the RTL against *Humenne-L1D Interface* were mended, each with a test that failed before the mend and passes after it, and the mended RTL was laid out again from synthesis. This record gives the faults, the tests, the layout runs and the sign-off of the new layout. Commits 5f12d1b to c817d6a hold the mends and tests, and commit 06cd810 the repair-stage change.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Before the mend
     - After it
   * - a write's acknowledge carried a ``clk_core`` register's value
     - ``write_ack_data``: writes to ``AXI_WRITE_ERRORS``, ``FLUSH``, ``PARITY_ERRORS``, ``AXI_READ_ERRORS`` and ``PARITY_INFO`` acknowledged with 0x3, 0x2, 0x1, 0x1 and 0xc9
     - 0 in every write's acknowledge, and a check of it in every run
   * - an atomic chain ran at five atomics in seven cycles
     - ``atomic_chain``: 0.717 a cycle for every opcode mix and for eight cores on one word, 5.735 over eight banks
     - 1.000 and 8.000
   * - a ninth write took its AW while eight waited for W
     - ``w_order``: 9 writes open with W held after one or three beats
     - at most 8, and a check of it in every run
   * - requests waiting on misses throttled hits to other lines
     - ``hits_under_misses``: 0.800, 0.602, 0.404 and 0.204 a cycle with one to four misses, 0.004 with a fifth waiting
     - 0.998 in every case that the interface gives one a cycle
   * - each reset was used as data in the other clock
     - ``make reg-block-broken``: 51 failures (double acknowledges, a lost ``CONFIG`` write, a write taken twice on the core side)
     - ``make reg-block``: no failure

The sign-off's crossings check with the reset entries narrowed to the reset synchronizers passed on the synthesized netlists before and after the register block's mend (8 of 8 items each), because it does not judge reset-domain crossings, so the own check stands in for it and signoff/pending lists the item with a tool reason.

The bank mend moved the sign-off's mutant draw. Mutant 21, bit 2 of a bank's count of pending responses stuck at 0, survived and is now caught by ``response_backlog``. Mutant 110, a miss entry's error bit reset to 1, cannot show at the ports and joined the survivor evidence (``make mutant-survivors``). The mutants check caught 27 of 30 and 18 of 20 mutants.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Mended RTL
   * - cells
     - 119,470
     - 118,990
   * - registers
     - 39,097
     - 39,053
   * - area (um²)
     - 31,670.4
     - 31,639.7

The bank lost its two reservation counters (6 flops a bank), and the register block gained two synchronizers (4 flops).

Layout runs
-----------

Every run is at ``THREADS=8`` from one placement and one routed database. The placement put 2,436 or 2,437 flops in each ``clk_core`` chain, and global placement ended at +24.3 ps. Routing took 2,488 s, against about 1,140 s on the earlier candidate, and went from 606 violations to none. The runs differ in the repair stage alone. Trials T1 and T2 were not committed.

.. list-table::
   :header-rows: 1

   * - Repair stage, flow's extraction
     - A (c817d6a)
     - B (06cd810)
     - T1
     - T2
     - D (ceb0484)
   * - setup at SS (ps)
     - -29.3 (TNS -178.3)
     - -24.6 (TNS -91.0)
     - -18.3 (TNS -38.2)
     - -14.9 (TNS -28.5)
     - +4.1 (TNS 0)
   * - hold at FF (ps)
     - +14.8
     - +16.7
     - +14.7
     - +13.6
     - +14.8
   * - electrical violations
     - 4
     - 4 (slew up to 615.5 ps)
     - 1
     - 1
     - 1 (329.8 ps at a port buffer)
   * - ``clk_core`` skew SS / FF (ps)
     - 85.3 / 59.2
     - 72.4 / 56.2
     - 71.4 / 56.3
     - 73.4 / 55.9
     - 81.2 / 49.3
   * - port registers from the mean SS / FF (ps)
     - 53.1 (9 over 45.5) / 35.9
     - 38.8 / 32.8
     - 39.0 / 33.0
     - 38.9 / 32.6
     - 36.5 / 21.8
   * - instances
     - 172,621
     - 172,875
     - 172,659
     - 172,611
     - 172,480

On A the synthesized clock gates of the AXI R path sit high in the tree (clock pins at about 319 ps at SS against a mean of 534 ps), so their enables from ``axi_rvalid`` missed setup by up to 28.6 ps, and the repair stage gave 45 core input registers a clock delay of their own, which took nine of them past the sign-off's 45.5 ps. B delays the clock pins of such gates instead and stops delaying a port register once it would end more than 38 ps after the mean.

A and B keep wires that the router takes round the data macros of banks 3 and 4, which stand back to back at the centre of the die. Over them M6 is the only horizontal layer, its straps and wires leave no track free from one side to the other, and the routing stage's congestion report shows 2,480 gcells over capacity there. The worst joined a buffer west of the pair (x = 168 um) to one east of it (x = 208 um), 41 um apart, with 254 um of wire mostly on M3 and M5, for 202 ps of wire delay and 615.5 ps of slew. The repair times global routes, which cross the pair, and each round split such a net into another buffer pair either side of the macros. T1 adds to B a step that leads a net which breaks a slew limit or adds more than 40 ps of wire to a failing path, and whose wire is more than twice its span, round the nearer end of the macros through two buffers that the repair keeps. It led six nets round and removed the slow wires.

The worst path of T1 then ended at the clock gate of bank 4's input buffer, whose enable comes from the replay queue's compares through the new tag-stage holds, at -18.3 ps. T2 lets a gate's flops end 8 ps after the latest flop, which still refused this gate, and D allows 12 ps. D delays the gate, meets setup on the flow's extraction, and takes the skew 1.2 ps past the 80 ps aim of release 1.3.

Sign-off
--------

A whole sign-off (``signoff run signoff/humenne_l1d.toml -j 5``) ran on layout A in a clone of commit c817d6a with a copy of the build. It was stopped after 2 hours 20 minutes, with the constraint audit of both modes at SS still running, because it would not have ended within the session, so it gave no verdict. The lines that it printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  size         2 of 2 items passed, 174 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 275 s
   PASS  bench        16 of 16 items passed, 367 s
   PASS  coverage     3 of 3 items passed, 454 s
   PASS  placement    4 of 4 items passed, 573 s
   PASS  grid         7 of 7 items passed, 891 s
   PASS  equiv        6 of 6 items passed, 989 s
   PASS  crossings    6 of 6 items passed, 999 s
   PASS  frozen       3 of 3 items passed, 1254 s
   PASS  rtl          6 of 6 items passed, 2430 s
   PASS  lvs          7 of 7 items passed, 3628 s
   PASS  power        4 of 4 items passed, 4582 s
   PASS  gatesim      24 of 24 items passed, 4626 s
   PASS  macros       11 of 11 items passed, 4626 s
   FAIL  electrical   7 of 13 items passed, 5606 s
           fail slew/func/SS: 3 pins over; worst load_slew73689/A 0.5389 ns (at most 0.32), rebuffer37690/A 0.5151 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 5622 s
   FAIL  slack        41 of 42 items passed, 5635 s
           fail setup/func/SS: -0.02241 ns (at least 0), axi_rvalid to clockgate$_1315/ENA; 5 of 81435 endpoints miss, by 0.02809 ns in all
   PASS  corners      11 of 11 items passed, 5638 s
   PASS  mutants      2 of 2 items passed, 6359 s
   PASS  drc          3 of 3 items passed, 6400 s

The sdc, constrained, exceptions, clocks, ir, routing, levels, goals, faults and record checks did not finish. The ir check's solve of VDD had written 34.3 mV (4.90%) when it was stopped, like the first solve of the release 1.2 run (32.1 mV), which a second solve replaced. The two failures were mended in the repair stage (B, T1, T2, D above).

Layout D had the sign-off's ``--only`` checks below (``signoff run ... -j 6 --only slack,electrical,clocks,power,ir,goals,frozen``) and the own checks.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 380 s
   PASS  power        4 of 4 items passed, 3370 s
   PASS  electrical   13 of 13 items passed, 3971 s
   PASS  slack        42 of 42 items passed, 3977 s

A run of its own (``--only routing``) gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2049 s

The timer's reports give a worst setup slack of +2.0 ps in ``func`` at SS (``axi_rdata[124]`` into ``u_axi_manager.r_data_q[0][124]``) and +170.7 ps in ``shift``, and a worst hold slack of +12.2 ps at FF in both modes (a bank 1 row register into its data macro's write data). The worst slew is 310 ps. The ir check's first solve gave 17.9 mV (2.56%) on VDD. The run then started the constraint audit of both modes at SS for its clocks, ir and goals checks, and it was stopped with the session, so it gave no power figure, no VSS solve and no verdict on clocks and goals. The power check's instance table sums to 87.72 mW, of which the macros' Liberty power is 32.12 mW, and the configuration adds 3.5 mW for each data macro and 0.8 mW for each tag macro, 34.4 mW in all, so the workload draws about 122.1 mW against the goal of 117 mW and the candidate's 116.85 mW. Layout A's table sums to 87.74 mW. Setup misses the +10 ps goal and power the 117 mW goal, which signoff/pending lists.

.. list-table::
   :header-rows: 1

   * - Own check on D
     - Result
   * - ``make check_floorplan``, with ``CHECK_LAYOUT=final``
     - pass: 16 chains of 2,436 to 2,437 flops, 148 spare clusters, every logic cell within 18.87 um of one
   * - ``make clock-check``
     - fail: skew 81.2 ps at SS against 80 ps; mean insertion 534.3 and 334.0 ps, port registers 21.8 ps from the mean at FF, clock-pin slew 51.6 ps pass
   * - ``make scan-shift``
     - pass: 39,035 flops through 17 chains, the longest of 2,437
   * - ``make equiv-layout``
     - EQUIVALENT with ``scan_en`` held at 0
   * - ``make early``
     - pass on the placed design with ideal clocks: lock, placement (taps), sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3
   * - ``make check-gds check-vt``
     - pass; SLVT 12.2% of the instances
   * - ``make gds-repeat``
     - pass: two merges gave the same file
   * - ``make digests``
     - ``final.def`` 9ac17e2a..., ``final.v`` 6745f276..., ``final.gds`` d4516376...

Not run on D: the constraint audit of the routed layout, drc, lvs, gatesim, the hand-off views and a CI trial.
