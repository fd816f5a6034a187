Clock gate sizes, a candidate
=============================

On release 1.1's layout, that of commit 7a3ca77, the clock network draws 34.29 mW of the 130.45 mW on the workload (*Humenne-L1D Specification*, section *Power by group*). Every one of the 1,866 inferred flop gates there is an SLVT ``ICGx8DC``, and every buffer behind a gate is an SLVT BUFx12f, BUFx16f or BUFx24. Synthesis gives each of these gates an RVT ``ICGx1``, and the tree builder is offered only LVT BUFx4 to BUFx16f. This record traces which step chose those sizes, and judges a flow change that keeps them small. The change is a candidate, kept as ``runs/clock-size-candidate.patch`` (a diff of ``flow/cts.tcl`` written by ``git diff``; apply it with ``patch -p1`` to rebuild the candidate), and it is not in flow/.

Cause
-----

The release build's stage databases hold the same clock cells from the tree stage on. A count from the clock port to every clock pin found the same masters in the databases of the tree, routing and repair stages. The tree stage was then run again on the placed design with the cells counted after each command. The flow had been rebuilt from the RTL in a folder of its own, and its placed DEF has the release build's SHA-256, ``707bca64...``.

.. list-table:: Clock cells of ``clk_core`` in the tree stage of release 1.1's flow
   :header-rows: 1
   :widths: 28 24 24 24

   * - Cells
     - after the trees behind the gates
     - after the trees on the taps
     - after repair
   * - flop gates
     - ``ICGx1`` RVT 1,866
     - ``ICGx8DC`` SLVT 1,866
     - ``ICGx8DC`` SLVT 1,866
   * - buffers behind the gates
     - BUFx8 2,435, BUFx16f 1,588, BUFx12f 319, BUFx6f 206, BUFx4 126, LVT
     - BUFx12f 2,822, BUFx16f 1,340, BUFx24 512, SLVT
     - the same
   * - macro gates, sized by the stage ahead of the trees
     - ``ICGx4`` LVT 16
     - ``ICGx4`` LVT 16
     - ``ICGx4`` LVT 16

The stage builds the trees behind the gates first and then the trees on the eight taps and on ``clk_reg``. The second call balances the branches behind the gates against the rest of the tree. It does so by sizing the cells of those branches, which it may take to any cell that is not barred, and not only to the buffers of its list. A gated flop is one gate and one or more buffers deeper than a free flop, and the call sped the gated branches up with the largest gate and the fastest threshold voltage. Neither repair after it changed a clock cell. No dont-use list, repair command or buffer list chose these sizes.

Change
------

The candidate holds each gate and the buffers of its branch once the call that built the branch returns. The calls above it then balance their own trees against these branches and cannot resize them. All held cells are freed before the delay buffers, the macros' copies and the repairs, so those steps work as they did. The stage prints the gates and the buffers behind them by cell after the trees and after repair. The macros' 16 gates are not on these branches and keep their ``ICGx4``. The repair stage's split of slow leaves and its upsizing of slow drivers are unchanged.

Results
-------

The candidate was built with ``make gds THREADS=8`` in a fresh build folder with the patch applied to commit 8c5aad4's flow, from the RTL on. Release 1.1's figures are those of the release build's own logs and reports. The worst clock-pin slew of the registers at SS was read from each repair-stage database on the flow's extraction, by the test that the repair stage uses to split leaves.

From the candidate's logs::

   cts: after repair, setup 3.2 ps at SS, hold 10.0 ps at FF and 22.8 ps at SS
   cts: after repair, flop gate ICGx1_ASAP7_75t_R: 1866
   route: extracted, setup -77.6 ps at SS, hold 9.3 ps at FF and 20.3 ps at SS
   eco: clock split: 16 flops of clknet_leaf_10__040525_ at 71.9 ps moved to a buffer at 199.3 37.8
   eco: clock split: 3 leaves split
   eco: after: setup -1.3 ps (TNS -1.7) at SS, hold 8.8 ps (TNS 0.0) at FF, 0 electrical violations
   clock_report: clk_core slow: 4453 port registers, worst 65.4 ps from the mean at g_bank[4].u_bank.u_victim_buffer.rows[3][55]$_DFF_P_/CLK, limit 45.5 ps, 2 over: FAIL

.. list-table:: Release 1.1 and the candidate, the flow's own figures
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Candidate
   * - tree stage, after repair, setup at SS and hold at FF
     - +3.9 ps, +10.0 ps
     - +3.2 ps, +10.0 ps
   * - routing stage, extracted, setup at SS and hold at FF
     - -68.1 ps, +5.4 ps
     - -77.6 ps, +9.3 ps
   * - repair stage, end, setup at SS (TNS) and hold at FF
     - +1.5 ps (0.0), +9.1 ps
     - -1.3 ps (-1.7), +8.8 ps
   * - router violations, routing stage and repair stage
     - 71 after the first pass, then 0, and 0
     - 0 and 0
   * - leaves split by the repair stage
     - 0
     - 3, all within 18 um of bank 4's data macro
   * - worst register clock-pin slew at SS, extracted
     - 43.1 ps, no pin over 52 ps
     - 74.3 ps at bank 4's victim buffer, 48 pins over 52 ps
   * - ``clk_core`` insertion mean at SS and FF, repair stage
     - 474.0 ps, 305.3 ps
     - 496.2 ps, 308.6 ps
   * - skew at SS and FF, repair stage
     - 61.6 ps, 67.6 ps
     - 94.7 ps, 60.8 ps
   * - port registers, worst from the mean at SS and FF (limit 45.5 ps)
     - 23.3 ps, 32.5 ps
     - 65.4 ps (2 over), 39.4 ps
   * - macro clock pins from the flop mean at SS
     - -26.3 to -7.6 ps
     - -5.7 to +12.3 ps
   * - macro clock pins from the flop mean at FF
     - -26.6 to -10.0 ps
     - -6.5 to +13.7 ps
   * - flop gates
     - ``ICGx8DC`` SLVT 1,866
     - ``ICGx1`` RVT 1,866
   * - buffers behind the gates
     - BUFx12f 2,822, BUFx16f 1,340, BUFx24 512, SLVT
     - BUFx8 2,435, BUFx16f 1,588, BUFx12f 319, BUFx6f 209, BUFx4 126, LVT
   * - buffers of ``clk_core`` ahead of the gates, LVT
     - 1,440: BUFx16f 403, BUFx12f 347, BUFx4 275, BUFx6f 217, BUFx8 198
     - 1,444: BUFx4 579, BUFx16f 311, BUFx8 204, BUFx6f 177, BUFx12f 173
   * - instances at the end of the repair stage
     - 163,097
     - 164,308

The gates and the buffers behind them stay small through every stage, and the tree stage closes as before. Its skew even falls, from 68.9 to 47.0 ps at SS, since the gated branches are no longer sped up against the others. The tree stage already places the flops later, with a mean of 474.2 ps at SS against 453.5 ps, because the slower gated branches set the taps' aim. At the end of the repair stage the mean insertion of ``clk_core`` is 496.2 ps at SS, 22.2 ps above release 1.1, and 308.6 ps at FF, 3.3 ps above. That is an interface figure (*Humenne-L1D Releases*), so a layout with this change must publish it.

The weak point is a leaf behind a gate at the lower end of the data macros of banks 3 and 4, which stand back to back. The gate of bank 4's victim buffer drives it through ``clkbuf_leaf_10__040525_``, a BUFx16f just below the pair, and its 16 flops lie round the pair, eleven to the east, four to the west and one below it. Release 1.1 has the same buffer in the same place, in SLVT, and its leaf stayed under 52 ps. In the candidate the buffer is LVT, and the leaf came out at 71.9 ps once routed. The repair stage moved all 16 flops to a BUFx6f aimed at their centre, which lies over bank 4's macro, so it stands below the pair as well. The worst flop, on the west side, then read 74.3 ps and stood 65.4 ps from the mean at SS. The candidate therefore misses release 1.1's margin of at most 52 ps for each leaf at SS on the flow's extraction, and it ends the flow 1.3 ps short of setup. The port registers stay within 40 ps of the mean at FF, with 39.4 ps, and the macros lie nearer the flop mean than on release 1.1.

A second try
------------

A second try left every gated branch with a flop within 5 um of a macro to the tree builder, as on release 1.1, and held the other 1,486. It was built in the same way in a folder of its own and did worse, so the patch holds every gated branch.

.. list-table:: Branches near the macros left to the tree builder
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - every branch held
     - 380 branches left to the builder
   * - routing stage, extracted, setup at SS
     - -77.6 ps
     - -102.6 ps
   * - leaves split by the repair stage
     - 3
     - 5, bank 4's victim buffer leaf at 87.7 ps
   * - repair stage, end, setup at SS and hold at FF
     - -1.3 ps, +8.8 ps
     - -2.3 ps, +9.9 ps
   * - port registers, worst from the mean at SS and FF
     - 65.4 ps, 39.4 ps
     - 50.2 ps, 44.8 ps

In this build the victim buffer's leaf had its SLVT BUFx16f of release 1.1 back and came out slower still, so the driver's size alone does not decide it. The route of that leaf round the macro's corner does, and it differs from build to build. A leaf whose flops lie on both sides of a macro needs its own cure, for example one leaf for each side in the tree stage, before this candidate can keep the margins.

Sign-off
--------

``signoff run --only power,clocks,slack,electrical -j 8`` (sign-off 1.6d) ran on the candidate's layout from 09:35 UTC. Power, electrical and slack passed::

   PASS  power        4 of 4 items passed, 1380 s
   PASS  electrical   13 of 13 items passed, 1624 s
   PASS  slack        42 of 42 items passed, 1628 s

The clocks check was still in its constraint audit at SS after 50 minutes, with 88,198 rows of the audit table written against the 185,086 of release 1.1's table, whose audit took close to two hours. It could not end before the session's deadline, so the run was stopped at 10:25 UTC. The clocks check therefore counts as failed, and the run wrote no summary, so no verdict line, clock-pin slew at TT, port skew or clock arrival of the sign-off is given here. The power total below is the sum of the sign-off's power table of instances, plus the 34.4 mW that the sign-off adds for the macros. The clock group is the table's tree cells and gates, taken by name as *Humenne-L1D Specification*, section *Power by group*, takes them. The same sums give release 1.1's 130.45 mW and 34.29 mW exactly. The slacks and the worst slew and capacitance are read from the reports of the slack and electrical checks.

.. list-table:: Sign-off figures, release 1.1 and the candidate
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (release run)
     - Candidate
   * - power on the workload
     - 130.45 mW
     - 117.49 mW, from the power table
   * - clock tree and gates
     - 34.29 mW (gates 5.09 mW)
     - 21.51 mW (gates 1.52 mW)
   * - flops
     - 16.14 mW
     - 16.09 mW
   * - setup, ``func`` at SS
     - +8.9 ps
     - +7.6 ps
   * - hold, ``func`` and ``shift`` at FF
     - +8.9 ps
     - +8.9 ps
   * - worst slew, ``func`` at SS (limit 320 ps)
     - 307 ps
     - 310 ps at the ``scan_out[14]`` buffer
   * - worst capacitance (limit 23.0 fF)
     - 12.1 fF
     - 10.8 fF
   * - SLVT share (own check)
     - 16.6% of 156,946
     - 10.6% of 158,157

The held gates and buffers save 12.8 mW of clock power on the workload, more than the 11.7 mW that the sizing estimate gave, and bring the workload to about 117.5 mW against the target of 117 mW. Timing at sign-off still closes with 7.6 ps of setup slack. The candidate is not ready to merge, however, because it breaks the leaf slew margin at banks 3 and 4 and moves the interface's insertion delay.

Not run or not checked
----------------------

- The clocks check did not finish, so the sign-off's clock-pin slew at TT, port skew at FF and clock arrival of the candidate are unknown.
- ir was not run, nor were routing, drc, lvs, equiv, rtl, corners, parasitics, sdc and the rest of the whole sign-off. IR drop should fall with the power, but only ir can judge it.
- Of the own checks, ``make check-vt`` and ``make check-gds`` passed on the candidate (183,160 M7 shapes, none on a reserved track). ``make equiv-layout``, ``make scan-shift``, ``make reset-x-layout`` and ``make power-report`` were not run on it.
- The second try's layout was judged by the flow's own figures alone.
- Whether the route round banks 3 and 4 changes from build to build was seen on two builds only.
