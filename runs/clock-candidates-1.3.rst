Clock tree and margins, candidates for release 1.3
==================================================

Release 1.2's layout holds ``clk_core`` to 162.6 ps of skew at SS by the flow's clock report of the repair stage (mean 543.6, min 517.2, max 679.7 ps) and 82.8 ps at FF. The repair stage closes hold with a margin of 5 ps and setup with none, and the sign-off then reads +8.6 ps of setup at SS and +5.9 ps of hold at FF while the flow's own extraction reads -1.1 ps of setup. The targets of this work are those of the specification's section on release 1.3: at most 80 ps of skew at SS, at most 52 ps of slew at every flop clock pin at SS, port registers within 40 ps of the mean at FF, a mean insertion at most 1 ps above 543.6 ps at SS and 336.3 ps at FF, at least +10 ps of setup at SS and of hold at FF at sign-off in both modes, no negative slack on the flow's extraction, and at most 117 mW on the workload.

Every candidate reruns only the repair stage on release 1.2's routed layout. Your build folder is seeded from release 1.2's build and run at ``THREADS=8``, the thread count of that build, so that the floorplan, grid, placement, tree and routing stages are reused unchanged. ``make final THREADS=8`` on the seeded folder, before any change, redid the platform copy, synthesis and the floorplan, whose outputs equal release 1.2's, and the finish stage, and wrote a final DEF with release 1.2's SHA-256 (``ed0829d09e88...``).

Where the late sinks come from
------------------------------

``scripts/clock_sinks.tcl`` writes the arrival at SS and FF, the slew and the leaf net, leaf buffer, parent net and clock gate of each register clock pin, on the flow's extraction of a saved stage, and ``scripts/clock_sinks.py`` groups the pins by gate and parent net and compares two stages. Read on release 1.2's routing stage and repair stage, they show that the routed tree is already 73.2 ps wide at SS (517.6 to 590.8 ps) and that the split of slow leaves in the repair stage added the rest:

.. list-table:: Release 1.2, the gates whose flops the repair stage moved most, at SS
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Gate
     - Flops
     - Latest before (ps)
     - Latest after (ps)
     - Mean change (ps)
     - Parent loads before / after
   * - ``clockgate$_1260``
     - 16
     - 544.4
     - 679.7
     - +135.0
     - 1 / 3 on an ``ICGx1``
   * - ``clockgate$_1730``
     - 15
     - 554.9
     - 677.7
     - +122.6
     - 1 / 2 on an ``ICGx1``
   * - bank 3's victim buffer gate
     - 512
     - 551.6
     - 573.4
     - +9.4
     - 8 / 33 and 7 / 28 on two BUFx8
   * - bank 4's victim buffer gate
     - 512
     - 565.1
     - 585.3
     - +3.1
     - 4 / 13 on a BUFx8
   * - bank 1's victim buffer gate
     - 512
     - 579.1
     - 589.2
     - +2.0
     - 4 / 7 on a BUFx6f

The split hangs a copy of the leaf buffer for each group of a slow leaf's flops on the leaf buffer's own input net. Under bank 3's victim buffer gate two such nets went from 8 and 7 loads to 33 and 28, as the specification says, and their flops spread from 534.7 to 551.6 ps to 526.4 to 573.4 ps. The latest flops of the block, though, are the 31 behind ``clockgate$_1260`` and ``clockgate$_1730``, whose leaf buffer an ``ICGx1`` drives. Their leaves (15 and 16 flops at 52.7 ps) lie on both sides of the macro row, so the copies stand 77 and 91 um apart on the gate's own output. The earliest flops (517 to 520 ps, behind ``clockgate$_1760``, ``$_1788`` and ``$_1789``) are where the routed tree left them, and the latest flops of the routed tree (590.8 ps, behind ``clockgate$_1341``) were not touched by the split.

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Name
     - Change in the repair stage
     - Reason
   * - S1
     - The copies of each parent net are grouped by place, at most 4 and 30 um a group, and each group is fed by a copy of the parent's driver on that driver's input net. A leaf buffer that a clock gate drives is sized one step up instead of split.
     - Spreads the copies over separate nets, each driven from the level above, as the specification names it. The gate-driven leaves were only 0.7 ps over the aim.
   * - S2
     - As S1, and where a net above would take more than 4 such copies, its own driver is copied in turn, up to a clock gate or the trunk.
     - S1 put 18 copies of one BUFx8 on the level-1 net of bank 3's victim buffer gate.
   * - S3
     - Each slow leaf's buffer is sized up, two steps (of BUFx4, BUFx6f, BUFx8, BUFx12f, BUFx16f) where the leaf is more than a tenth over the aim and one otherwise, and each further round takes it another step. Only a leaf whose buffer is already a BUFx16f is split as in S2.
     - A stronger leaf buffer adds no wire above it. In S1 one step from BUFx8 to BUFx12f took a leaf of 15 flops round a macro from 52.7 to 42.9 ps.
   * - S4
     - As S3, with a setup margin of 4 ps and a hold margin of 14.5 ps in both repair calls, where release 1.2 had none and 5 ps.
     - The margins of the specification's section on release 1.3, from the measured gaps between the sign-off and the flow (see below).

S1 is commit d0e25b6 without the recursion to the levels above, S2 is commit d0e25b6, S3 is commit ee075d2 and S4 is commit d0fdbc8.

Results of the repair stage
---------------------------

The figures are those of the flow's clock report of the repair stage (``reports/clock_eco.txt``) and of the repair stage's own lines in ``eco.log``, except S2's clock figures, which ``scripts/clock_sinks.tcl`` read on the database of S2's third round (the same extraction and the same pins as the clock report). Release 1.2's figures are those of its build.

.. list-table:: The flow's figures at the end of the repair stage
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Release 1.2
     - S1
     - S2
     - S3
     - S4
   * - ``clk_core`` mean / min / max at SS (ps)
     - 543.6 / 517.2 / 679.7
     - 544.6 / 517.8 / 607.5
     - 549.5 / 518.6 / 968.7
     - 543.7 / 517.8 / 590.9
     - 543.8 / 518.0 / 591.1
   * - skew at SS (ps; target 80)
     - 162.6
     - 89.7
     - 450.1
     - 73.1
     - 73.1
   * - ``clk_core`` mean / min / max at FF (ps)
     - 336.3 / 317.1 / 399.9
     - 337.1 / 317.7 / 383.0
     - 339.0 / 318.3 / 505.7
     - 336.5 / 317.7 / 369.4
     - 336.6 / 317.9 / 369.6
   * - skew at FF (ps)
     - 82.8
     - 65.3
     - 187.4
     - 51.8
     - 51.8
   * - worst flop clock-pin slew at SS (ps; aim 52)
     - 51.2
     - 51.0
     - 51.2 (third round)
     - 52.0
     - 51.1
   * - port registers, worst from the mean, SS / FF (ps)
     - 41.7 / 27.9
     - 41.6 / 34.9
     - not read
     - 26.7 / 17.7
     - 26.8 / 17.8
   * - setup at SS / hold at FF, flow's extraction (ps)
     - -1.1 / +8.1
     - -2.4 / +9.0
     - -123.7 / +8.1 (third round)
     - -3.3 / +9.0
     - +2.0 / +16.7
   * - hold cells added by the repair stage
     - 2,065
     - 2,273
     - not counted
     - 2,051
     - 5,777
   * - instances at the end
     - 166,854
     - 166,843
     - not read
     - 166,524
     - 170,253

S2 was stopped in its fourth round: after three rounds its setup stood at -123.7 ps with 8 electrical violations, and five copies of the level-0 buffer on the output of bank 3's victim buffer gate had put that gate's 512 flops at 853 to 969 ps. S1 showed the same effect one level lower: its three copies of a BUFx8 on the level-0 net of bank 4's victim buffer gate put 102 flops that the split had not moved 53 ps later (605.8 ps on average), and bank 3's victim flops 36 ps later on average. Copies fed from above lengthen the upper nets, since each copy stands at its group's centre, away from the wires of the tree.

S3 sized 22 leaf buffers in its first round and none later: 16 under bank 3's victim buffer gate (BUFx4 to BUFx6f or BUFx8, one BUFx8 to BUFx16f), two under bank 4's and one under bank 1's, one free leaf of tap 3 (BUFx4 to BUFx8) and the two leaves of the ``ICGx1`` gates (BUFx8 to BUFx12f). No leaf was split. Its flops keep the routed tree's spread: the latest are still the 14 behind ``clockgate$_1341`` (591 ps) and the earliest those behind ``clockgate$_1760`` (518 ps), both untouched by the repair stage, so the skew of 73.1 ps is the routed tree's own 73.2 ps. Compared with the routing stage, S4's table shows the mean of bank 3's victim flops 5.2 ps earlier, and no gate's latest flop more than 5.5 ps later (bank 4's victim buffer gate).

From S4's ``eco.log``::

   eco: clock split: clknet_leaf_9__040526_ at 64.8 ps sized from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
   eco: clock split: clknet_0__042259_ at 52.7 ps sized from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   eco: clock split: 22 leaves sized up or split
   eco: hold repair: 4162 added, 0 removed, 29 resized
   eco: after: setup 2.0 ps (TNS 0.0) at SS, hold 16.7 ps (TNS 0.0) at FF, 0 electrical violations
   eco: clock slew: worst 51.1 ps at g_bank[3].u_bank.u_victim_buffer.rows[0][108]$_DFF_P_/CLK, 0 flop clock pins over 52 ps at SS
   clock_report: clk_core slow: 39060 flops, insertion mean 543.8 ps, min 518.0, max 591.1, skew 73.1 ps
   clock_report: clk_core fast: 4456 port registers, worst 17.8 ps from the mean at u_core6.entry_addr[0][14]$_DFFE_PP_/CLK, limit 45.5 ps, 0 over: pass

The clock report counts the 16 macro clock pins among its 39,060 "flops"; they lie between 536 and 558 ps at SS and limit neither end.

Margins
-------

The sign-off read 6.3 to 9.9 ps more setup slack than the flow's extraction on release 1.2 and its candidates, and 2.2 to 4.1 ps less hold slack (the specification's section on release 1.3, and the design review, fourth round, row U1). The hand-off views carry the flow's extraction, and the timing models err by about 1.3 ps. For +10 ps of setup at sign-off the flow needs 10 - 6.3 = 3.7 ps, so the setup margin is 4 ps, which also keeps the delivered views 1.3 ps clear. For +10 ps of hold at sign-off the flow needs 10 + 4.1 = 14.1 ps, so the hold margin is 14.5 ps. The hold repair is given the setup margin too, so that its cells do not take the setup aim back. The tree stage's hold margin of 10 ps on placement estimates is unchanged, since a change there would rebuild the tree and the routes.

The setup repair did not reach its aim: in each round it stopped with a few endpoints short, because further steps gained less than they cost in area by its own measure. S4 ended at +2.0 ps, 2 ps short of the margin, on input paths from ``axi_rvalid`` to the enables of the response buffers' clock gates and from ``axi_rdata`` to ``u_axi_manager.r_data_q``. The hold margin was met (+16.7 ps at FF) with 5,777 hold cells in the repair stage against release 1.2's 2,065, and the final netlist holds 17,228 hold cells against 13,582.

Sign-off judgement
------------------

The sign-off's slack, electrical, power and IR checks were started on S4's layout and S3's slack and electrical checks on S3's, and had not ended when this record was written.

What remains
------------

The setup margin of the flow is 2 ps short on S4. The sign-off's clocks check has not run on any candidate.
