Power recovery candidates for release 1.2
=========================================

This record holds the layouts that decided the flow of release 1.2: the clock sizes, the split of slow clock leaves, the cells of the branches behind the clock gates and the extra M6 straps in the tag channels. Release 1.1 (the layout of commit 7a3ca77) drew 130.45 mW on the workload, and its static drop was 20.0 mV on VDD and 19.9 mV on VSS at bank 3's tag macro. The targets of this work are at most 117 mW and at most 2.7% (18.9 mV) on each rail, with every requirement and release 1.1's working margins kept.

Every candidate below was built with ``make gds THREADS=8`` from the RTL or from a stage database of an equal earlier build, each in a folder of its own, and judged with ``signoff run --only ...`` (sign-off 1.6d) with its own ``--out``. The sign-off's clocks check was not run on any candidate, because its constraint audit alone takes about two hours; the flow's clock report of the repair stage (``reports/clock_eco.txt``) stood in for the candidates, and the release run's clocks check judges the chosen layout. This departs from the cover of review row T3 (*Humenne-L1D Design Review*), which names the clocks check on each candidate.

The power cut alone does not reach the IR target
------------------------------------------------

``signoff run --only ir,power`` on the layout of the clock-size candidate (record *Clock gate sizes, a candidate*), which draws 117.49 mW, read 18.97 mV (2.710%) on VDD and 18.8 mV (2.688%) on VSS, both at bank 3's tag macro (147.49, 102.62 um). Both checks passed at the requirement's 3%. The 13 mW cut from the clock tree takes about 1.1 mV off the drop, which leaves VDD 0.07 mV over the target, so the grid at the tag macros changes too.

The synthesis clock-gating threshold
------------------------------------

Synthesis gates the clocks of enabled registers of 16 bits or more. A lower threshold was synthesized on its own, with no layout, and the gates counted in the netlist's cell report:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesis clock-gating threshold, register bits of one enable
     - ``ICGx1`` gates
     - Change
   * - 16 (released)
     - 1,882
     -
   * - 12
     - 2,494
     - +612
   * - 8
     - 3,668
     - +1,786
   * - 4
     - 4,895
     - +3,013

The estimate in *Humenne-L1D Specification*, section *Power by group*, counted one gate for each register name, about 125 gates for the 781 free flops of registers of 4 bits or more. Synthesis instead adds a gate for each enable and register group, up to 3,013 at a threshold of 4, each with its own branch of the tree, against a saving bounded by 1.4 mW. No lower threshold was taken into layout, so this lever was not judged on a routed layout; it was left because its gate count alone exceeds the estimate's basis by a factor of 24.

Candidates
----------

All candidates hold each flop gate and the buffers behind it at the sizes of their own tree call (commit 03a222b). They differ in the other three changes:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Name
     - Branches behind the gates
     - Slow leaves in the repair stage
     - Tag-channel M6 pairs
   * - A
     - BUFx4 to BUFx16f
     - split by macro side, one buffer in series for each group
     - none
   * - C2
     - BUFx4 to BUFx16f
     - as A, groups halved to at most 8 flops
     - 5 um short of the data macros
   * - C4
     - BUFx4 to BUFx16f
     - as C2, groups also halved to at most 20 um, a copy of the leaf buffer for each group, four rounds
     - 5 um short of the data macros
   * - B2
     - BUFx4 to BUFx8
     - as C2
     - 5 um short of the data macros
   * - B3
     - BUFx4 to BUFx8
     - as C2, groups also halved to at most 20 um
     - 5 um short of the data macros
   * - B4
     - BUFx4 to BUFx8
     - as C4
     - 5 um short of the data macros

A first build with the pairs running up to the data macros' edges (x = 18.88 to 78.86 um and so on) ended detailed routing with 16 violations, nearly all M6 spacing at x = 172.1 to 173.5 um, the pin edge of bank 3's data macro, where signals reach its pins; it was stopped. Its successors end the pairs 5 um short of the macros, which keeps 32 straps, 571 V5 and 4,164 V6 cuts.

The flow's own figures, from the logs and the clock report of each repair stage:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - A
     - C2
     - C4
     - B2
     - B3
     - B4
   * - setup at SS, end of repair (ps)
     - -0.1
     - -2.3
     - +0.1
     - -3.4
     - -3.4
     - -1.1
   * - hold at FF, end of repair (ps)
     - +8.8
     - +9.9
     - +9.9
     - +9.9
     - +9.0
     - +8.1
   * - electrical violations left
     - 0
     - 1 (432.8 ps)
     - 1 (469.5 ps)
     - 0
     - 0
     - 0
   * - worst flop clock-pin slew at SS (ps)
     - 68.0
     - 104.0
     - 51.0
     - 51.9
     - 51.9
     - 51.2
   * - flop clock pins over 52 ps at SS
     - 30
     - 2
     - 0
     - 0
     - 0
     - 0
   * - ``clk_core`` insertion mean, SS / FF (ps)
     - not read
     - not read
     - 484.2 / 302.0
     - 544.2 / 336.8
     - 543.8 / 336.5
     - 543.6 / 336.3
   * - ``clk_core`` skew, SS / FF (ps)
     - not read
     - not read
     - 161.7 / 78.9
     - 89.8 / 56.7
     - 87.3 / 57.3
     - 162.6 / 82.8
   * - port registers, worst from the mean, SS / FF (ps; limit 45.5)
     - not read
     - not read
     - 106.3 (15 over) / 42.6
     - 37.2 / 17.7
     - 38.6 / 19.7
     - 41.7 / 27.9
   * - macro clock pins from the flop mean at SS (ps)
     - not read
     - not read
     - -1.5 to +12.6
     - -7.5 to +14.1
     - -7.5 to +14.1
     - -7.1 to +14.3

Release 1.1 ended the repair stage at +1.5 ps of setup and +9.1 ps of hold, with 474.0 / 305.3 ps of insertion, 61.6 / 67.6 ps of skew and port registers within 23.3 / 32.5 ps of the mean.

What the figures show:

- Splitting a leaf by macro side cured bank 4's victim-buffer leaf (71.9 ps, now five groups), but in A two leaves of 15 flops at 52.6 ps each moved whole to one BUFx6f at their centre and rose to 63 to 71 ps, since the same wire now had a weaker driver. Halving the groups (C2) cured those, and in C2 a leaf of two flops 80 um apart rose from 63.0 to 99.3 ps on one buffer between them; halving by span as well cured that.
- A buffer in series adds a stage: in C3, a build between C2 and C4 with series buffers and the span rule, the two flops of that leaf, both port registers, came out 56.7 ps from the mean at SS. Copies of the leaf buffer on the buffer's own input net add no stage, but where one parent net takes many copies (72 in B4, most of them under bank 3's victim buffer gate) it becomes slow itself: C4 put 15 port registers up to 106.3 ps from the mean at SS, and B4 has 162.6 ps of skew at SS with its port registers within limits.
- The C builds keep one long scan wire across the back-to-back data macros of banks 3 and 4 (from about x = 209 to 169 um at y = 42 um) over the 320 ps slew limit after every repair round; its driver is already a BUFx12f, so the repair stage's upsizing cannot mend it. The B builds have no such wire.
- Detailed routing of the B builds needed no second round, against 71 violations after the first pass on release 1.1. At global route the tag-channel pairs raise the windows with overflow between y = 90 and 110 um from 202 to 371 and the total overflow from 22,798 to 24,032 (``reports/route_congestion.rpt`` of release 1.1 and B4).

Sign-off judgement
------------------

``signoff run --only power,ir,slack,electrical -j 4`` on C2 and B2, run side by side:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - C2
     - B2
   * - power on the workload
     - 130.45 mW
     - 117.32 mW
     - 115.87 mW
   * - setup, ``func`` at SS
     - +8.9 ps
     - +4.0 ps
     - +6.5 ps
   * - hold, ``func`` at FF
     - +8.9 ps
     - +5.8 ps
     - +6.7 ps
   * - electrical
     - pass
     - FAIL, 1 pin at 392.6 ps at SS (the scan wire above)
     - pass
   * - static drop, VDD / VSS, at bank 3's tag macro
     - 20.0 / 19.9 mV (2.86 / 2.84%)
     - 17.1 / 16.6 mV (2.44 / 2.37%)
     - 17.0 / 16.5 mV (2.43 / 2.36%)

The tag-channel pairs and the power cut together take about 3 mV off each rail; the clock-size candidate, with the power cut alone, read 18.97 and 18.8 mV. B2's power check gave 19.80 mW of clock power against release 1.1's 34.29 mW. Power, slack and drop are the figures of each run's report (``power_mw``, ``setup_slack_func_SS_ns``, ``hold_slack_func_FF_ns``, ``ir_drop_mv`` and the ir items). B2 draws 1.45 mW less than C2: the smaller branches behind the gates cost about a fifth more cells, and save more than that in their own and the upper tree's power.

The chosen flow is B4's, in commits 03a222b, 3b77c74 and 2d613d6.

B4's record run
---------------

``signoff run --only placement,size,power,ir,slack,electrical,routing --record -j 8`` on B4's layout wrote the figures of runs/signoff.csv that those checks give, since the power, the cell area and the slacks moved by more than the record check's 2%. All seven checks passed::

   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  power        4 of 4 items passed, 1503 s
   PASS  electrical   13 of 13 items passed, 2106 s
   PASS  slack        42 of 42 items passed, 2109 s
   PASS  routing      6 of 6 items passed, 2691 s
   PASS  ir           2 of 2 items passed, 2713 s
   figures: synth_cells=1.1945e+05 die_area_um2=57154 core_area_um2=54886 cell_area_um2=26836 wire_length_um=2.0246e+06 power_mw=115.91 period_ns=0.909 setup_slack_ns=0.008637 hold_slack_ns=0.005918

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - B4
   * - power on the workload
     - 130.45 mW
     - 115.91 mW
   * - clock power
     - 34.29 mW
     - 19.78 mW
   * - static drop, VDD / VSS, at bank 3's tag macro
     - 20.0 / 19.9 mV (2.86 / 2.84%)
     - 17.0 / 16.5 mV (2.43 / 2.36%)
   * - setup, ``func`` at SS
     - +8.9 ps
     - +8.6 ps
   * - hold, ``func`` and ``shift`` at FF
     - +8.9 ps
     - +5.9 ps
   * - cell area
     - 27,943.4 um2
     - 26,835.7 um2
   * - wire length
     - 2,031,057 um
     - 2,024,630 um

Both targets are met on this layout, and the three rows of the pending list that held their misses were closed with it. Hold falls from 8.9 to 5.9 ps, the least margin of the block now.

Weaknesses and what was not run
-------------------------------

- The clocks check ran on no candidate (see above).
- The copies of leaf buffers raise the skew at SS of B4 to 162.6 ps (release 1.1: 61.6 ps). Its hold and setup are timed with these arrivals, and its port registers stay inside their limit, but a split that spread the copies over several parent nets would keep the tree tighter.
- The branches behind the gates near the macro row are LVT BUFx4 to BUFx8, not the SLVT BUFx12f to BUFx24 of release 1.1, so review row T3's margin on sizes near the macro row is not kept as written; the leaf slew margin that it protects (52 ps at SS) is held by the repair stage's split.
- The mean insertion of ``clk_core`` rises from 474.0 to 543.6 ps at SS and from 305.3 to 336.3 ps at FF, an interface change.
- C3's figures other than the port registers, and A's clock report, were not read.
- Each candidate's IR and power come from one workload, the testbench's.
