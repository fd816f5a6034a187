Clock tree and margins, candidates for release 1.3
==================================================

Release 1.2's layout holds ``clk_core`` to 162.6 ps of skew at SS by the flow's clock report of the repair stage (mean 543.6, min 517.2, max 679.7 ps) and 82.8 ps at FF. The repair stage closes hold with a margin of 5 ps and setup with none, and the sign-off then reads +8.6 ps of setup at SS and +5.9 ps of hold at FF while the flow's own extraction reads -1.1 ps of setup. The targets of this work are those of the specification's section on release 1.3: at most 80 ps of skew at SS, at most 52 ps of slew at every flop clock pin at SS, port registers within 40 ps of the mean at FF, a mean insertion at most 1 ps above 543.6 ps at SS and 336.3 ps at FF, at least +10 ps of setup at SS and of hold at FF at sign-off in both modes, no negative slack on the flow's extraction, and at most 117 mW on the workload.

Every candidate reruns only the repair stage on release 1.2's routed layout. The build folder was seeded from release 1.2's build and run at ``THREADS=8``, the thread count of that build, so that the floorplan, grid, placement, tree and routing stages are reused unchanged. ``make final THREADS=8`` on the seeded folder, before any change, redid the platform copy (its script is newer in a fresh checkout), synthesis and the floorplan, whose netlist and floorplan database have release 1.2's SHA-256, and the finish stage, and wrote a final DEF with release 1.2's SHA-256 (``ed0829d09e88...``). The grid, placement, tree, routing and repair stages did not run.

Where the late sinks come from
------------------------------

``scripts/clock_sinks.tcl`` writes the arrival at SS and FF, the slew and the leaf net, leaf buffer, parent net and clock gate of each register clock pin, on the flow's extraction of a saved stage, and ``scripts/clock_groups.py`` groups the pins by gate and parent net and compares two stages. A first version of the two scripts, which differed only in leaving the macros' pins unmarked, read release 1.2's routing and repair stages, and the committed version read S4's. They show that the routed tree is already 73.2 ps wide at SS (517.6 to 590.8 ps) and that the split of slow leaves in the repair stage added the rest:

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
   * - S5
     - As S4, and the minimum input delay of the core input ports is lowered by 30 ps for the hold repair only.
     - The sign-off's worst hold paths on S4 are core inputs, which the flow reads about 30 ps more hopeful than the sign-off (see below).

S1 is commit d0e25b6 without the recursion to the levels above, S2 is commit d0e25b6, S3 is commit ee075d2, S4 is commit d0fdbc8 and S5 is commit 2ba245d. S4's layout stands in the build folder (``build/flow``); S3 and S5 were run with the same script in folders of their own.

Results of the repair stage
---------------------------

The figures are those of the flow's clock report of the repair stage (``reports/clock_eco.txt``) and of the repair stage's own lines in ``eco.log``, except S2's clock figures, which ``scripts/clock_sinks.tcl`` read on the database of S2's third round (the same extraction and the same pins as the clock report). Release 1.2's figures are those of its build.

.. list-table:: The flow's figures at the end of the repair stage
   :header-rows: 1
   :widths: 25 13 13 13 12 12 12

   * - Figure
     - Release 1.2
     - S1
     - S2
     - S3
     - S4
     - S5
   * - ``clk_core`` mean / min / max at SS (ps)
     - 543.6 / 517.2 / 679.7
     - 544.6 / 517.8 / 607.5
     - 549.5 / 518.6 / 968.7
     - 543.7 / 517.8 / 590.9
     - 543.8 / 518.0 / 591.1
     - 543.3 / 517.6 / 590.8
   * - skew at SS (ps; target 80)
     - 162.6
     - 89.7
     - 450.1
     - 73.1
     - 73.1
     - 73.2
   * - ``clk_core`` mean / min / max at FF (ps)
     - 336.3 / 317.1 / 399.9
     - 337.1 / 317.7 / 383.0
     - 339.0 / 318.3 / 505.7
     - 336.5 / 317.7 / 369.4
     - 336.6 / 317.9 / 369.6
     - 336.2 / 317.5 / 369.3
   * - skew at FF (ps)
     - 82.8
     - 65.3
     - 187.4
     - 51.8
     - 51.8
     - 51.8
   * - worst flop clock-pin slew at SS (ps; aim 52)
     - 51.2
     - 51.0
     - 51.2 (third round)
     - 52.0
     - 51.1
     - 51.9
   * - port registers, worst from the mean, SS / FF (ps)
     - 41.7 / 27.9
     - 41.6 / 34.9
     - not read
     - 26.7 / 17.7
     - 26.8 / 17.8
     - 26.6 / 17.8
   * - setup at SS / hold at FF, flow's extraction (ps)
     - -1.1 / +8.1
     - -2.4 / +9.0
     - -123.7 / +8.1 (third round)
     - -3.3 / +9.0
     - +2.0 / +16.7
     - -0.9 / +15.4
   * - hold cells added by the repair stage
     - 2,065
     - 2,273
     - not counted
     - 2,051
     - 5,777
     - 7,996
   * - instances at the end
     - 166,854
     - 166,843
     - not read
     - 166,524
     - 170,253
     - 172,471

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

The setup repair did not reach its aim: in each round it stopped with a few endpoints short, because further steps gained less than they cost in area by its own measure. S4 ended at +2.0 ps and S5 at -0.9 ps, on input paths from ``axi_rvalid`` to the enables of the response buffers' clock gates and from ``axi_rdata`` to ``u_axi_manager.r_data_q``. S5's extra padding touched only core inputs, so its 2.9 ps loss against S4 on these AXI paths comes from the repair's different course, not from the padding itself; this was not traced further. The hold margin was met (+16.7 ps at FF on S4) with 5,777 hold cells in the repair stage against release 1.2's 2,065, and S4's final netlist holds 17,228 hold cells against 13,582.

The gaps above compare the worst path of each view, and these are not the same paths. On release 1.2, S3 and S4 the sign-off's five worst hold paths at FF, in both modes, run from core input ports (``core5_req_addr`` and ``core7_req_wdata``) to the core request registers, at +5.9 to +8.5 ps, and the next path is +13.5 ps (release 1.2) or +16.0 ps (S4). On S4's layout the flow reads the worst of them, ``core7_req_wdata[53]`` to ``u_core7.entry_wdata[1][53]``, at +36.7 ps at FF, and the sign-off at +6.2 ps. Both views place the launch at 313.5 ps and the capture at 369.0 to 372.3 ps. The difference is in the two inverters of the path, 42.0 and 31.8 ps in the flow against 21.5 and 21.2 ps at sign-off, on 10.4 and 16.4 fF in the flow's extraction against 6.2 and 11.0 fF in the sign-off's FF extraction. The flow times FF with its single extraction, so on long input wires it reads hold about 30 ps more hopeful than the sign-off. On register paths the sign-off is not the harder view: on release 1.2 it reads no register path below +13.5 ps at FF, where the flow's worst hold was +8.1 ps. A hold margin on all paths therefore cannot lift these ports: S4's 14.5 ps margin left them at +6.2 ps. S5 lowers the minimum input delay of the core inputs by 30 ps for the hold repair alone, the gap read on that path, which added 2,219 more hold cells than S4.

Sign-off judgement
------------------

Each layout was judged with ``signoff run signoff/humenne_l1d.toml --only slack,electrical`` and ``--only power,ir`` (S3: power alone), each with its own ``--out`` under ``build/signoff/`` (sign-off 1.6d), after ``make final THREADS=8`` or the same finish script on the candidate's folder. The first slack run on S4 (``K4-timing``) ended in an error: its timing session was killed while three sign-off runs and other layout jobs shared the machine, so it gave no verdict, and ``S4-timing`` is its rerun. Release 1.2's figures are those of its release run. The slacks are the worst of each check in the run's report.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.2
     - S3
     - S4
     - S5
   * - setup at SS, ``func`` (target +10 ps)
     - +8.6 ps
     - +6.0 ps (``axi_rdata[176]`` to ``u_axi_manager.r_data_q[1][176]``)
     - +11.1 ps (``axi_rdata[204]`` to ``u_axi_manager.r_data_q[1][204]``)
     - +6.1 ps (``axi_rdata[208]`` to ``u_axi_manager.r_data_q[1][208]``)
   * - setup at SS, ``shift``
     - not read
     - +157.5 ps
     - +157.3 ps
     - +157.3 ps
   * - hold at FF, ``func`` and ``shift`` (target +10 ps)
     - +5.9 ps
     - +7.0 ps (``core7_req_wdata[53]``)
     - +6.2 ps (``core7_req_wdata[53]``)
     - +13.3 ps (``u_core1.entry_wdata[1][30]`` to the scan input of ``u_core1.entry_wdata[0][6]``)
   * - slack and electrical checks
     - pass
     - pass, 42 and 13 items
     - pass, 42 and 13 items
     - pass, 42 and 13 items
   * - power on the workload (goal 117 mW)
     - 115.91 mW
     - 115.85 mW
     - 115.95 mW, of which the clock network 19.77 mW
     - 116.02 mW, of which the clock network 19.76 mW
   * - static drop VDD / VSS (target 2.7%)
     - 2.43% / 2.36%
     - not run
     - 2.43% / 2.36% (17.0 / 16.5 mV, at bank 3's tag macro)
     - 2.43% / 2.36% (17.0 / 16.5 mV, at bank 3's tag macro)

From S4's slack run::

   slack setup/func/SS | 0.011136 ns (at least 0), axi_rdata[204] to u_axi_manager.r_data_q[1][204]$_DFFE_PP_/D
   slack hold/func/FF | 0.006159 ns (at least 0), core7_req_wdata[53] to u_core7.entry_wdata[1][53]$_DFFE_PP_/D
   figures: period_ns=0.909 setup_slack_ns=0.011136 hold_slack_ns=0.006159

Against the flow's extraction at the end of the repair stage, the sign-off read +9.3 ps more setup slack on S3 and +9.1 ps more on S4. Its worst hold read 2.0 ps less than the flow's worst on S3 and 10.5 ps less on S4, on the core input path above in both. The 3,726 hold cells that S4's margins add over S3 cost 0.10 mW on the workload. Of the hold cells that drive a flop pin directly, S4 has 1,859 more than S3 on scan inputs, which the functional workload does not toggle, and 540 more on data inputs (counted in each final netlist). The sign-off's hold did not rise with them.

S5's padding of the core inputs lifted the sign-off's hold at FF from +6.2 to +13.3 ps in both modes. Its worst hold path is now a scan hop inside core 1, and the core inputs are no longer among the worst. Its 2,219 hold cells over S4 cost 0.07 mW. S5's setup at sign-off fell to +6.1 ps, on the same AXI input paths that ended its repair stage at -0.9 ps. From S5's slack run::

   slack setup/func/SS | 0.006111 ns (at least 0), axi_rdata[208] to u_axi_manager.r_data_q[1][208]$_DFFE_PP_/D
   slack hold/func/FF | 0.01334 ns (at least 0), u_core1.entry_wdata[1][30]$_DFFE_PP_/QN to u_core1.entry_wdata[0][6]$_DFFE_PP_/SI
   figures: period_ns=0.909 setup_slack_ns=0.006111 hold_slack_ns=0.01334

What remains
------------

S4 is the best candidate that the sign-off has judged in full. It meets the clock targets on the flow's clock report (73.1 ps of skew at SS, at most 51.1 ps of leaf slew, port registers within 17.8 ps of the mean at FF, means 0.2 ps over release 1.2's at SS and 0.3 ps at FF, which is no interface change beyond the 1 ps tolerance), the setup target at sign-off (+11.1 ps), no negative slack on the flow's extraction in ``func`` (+2.0 / +16.7 ps), and the power and drop targets. These remain short or unjudged:

- Hold at FF at sign-off is +6.2 ps against the target of +10 ps, on core input ports that the flow's extraction reads about 30 ps more hopeful at FF. A hold margin cannot close it. The repair would need an extraction of the FF corner that agrees with the sign-off's on these wires, or a padding of those ports, which S5 tries.
- The setup repair stops 2 ps short of its 4 ps aim, on AXI input paths, so the flow's setup margin over the hand-off views' 1.3 ps model error is 0.7 ps on S4 and none on S5.
- The skew of 73 ps is the routed tree's own. Its ends are the 14 flops behind ``clockgate$_1341`` (591 ps) and those behind ``clockgate$_1760`` (518 ps), which the repair stage does not touch, so 7 ps is left to the target.
- The sign-off's clocks check, which takes about two hours, was not run on any candidate. The hand-off views were not timed as delivered, and the flow does not time ``shift`` with the gated flops clocked, so neither the hand-off target nor the unclocked-register count is judged here.
- The margins' derivation stands on the gaps of release 1.2 as the specification gives them. The gap per check of runs/diagnosis-1.3.rst was not yet written when they were chosen.
