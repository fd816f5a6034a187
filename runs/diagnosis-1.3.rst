Diagnosis of release 1.2 before release 1.3
===========================================

Release 1.2 of Humenne-L1D is signed off, but its hand-off leaves little timing margin and its core clock tree has 162.6 ps of skew at SS. Release 1.3 is a new layout of the same RTL with targets for both (*Humenne-L1D Specification*, section *After release 1.2: margins, test time and spare cells (release 1.3)*, and *Humenne-L1D Design Review*, rows U1 to U3). This record reads release 1.2's layout before any change to the flow: where the late and early ``clk_core`` sinks come from, how far the flow's extraction and the sign-off's disagree path by path, and what the hand-off's own views give when they are timed as delivered. Its last section turns the figures into the margins and the clock-tree changes that the release 1.3 work starts from.

Every figure below is of release 1.2's layout, the final DEF and netlist of the release build (``/var/cache/humenne/release-1.2``, layout of commit 2d613d6, sources of commit 49fae32) and that build's release sign-off, unless a row names another run. Nothing in the flow was changed and no layout stage was rerun. The scripts named below were added by commit 2a4cf91 of this branch and ran on the release build's databases, read in place, and on a copy of its final layout in a build of their own.

How the figures were made
-------------------------

``make timing-gap`` times one corner and one mode of a saved layout with ``scripts/timing_gap.tcl`` and writes the worst path of each endpoint, the clock arrival of every register clock pin, the unclocked register clock pins, and on request the clock tree pin by pin (``GAP_TREE=1``) and full reports of chosen paths (``GAP_DETAIL``). It reads the parasitics in one of three ways:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Session
     - What it reads
   * - flow
     - The repair stage's own timing: the router's timer on ``flow/final.odb``, both corners defined, the constraints read, then the router's extraction for timing with the platform's rules file, then the constraints read again, as ``flow/eco.tcl`` times the routed design after each round.
   * - router on the sign-off's SPEF
     - The router's timer on ``flow/final.odb`` with one corner's libraries (the sign-off's edited sequential libraries in place of the kit's), ``read_spef`` of the sign-off's ``parasitics/SS.spef`` or ``FF.spef``, the constraints, and the SPEF again, as the sign-off reads it.
   * - sign-off timer
     - The same reads in OpenROAD, the sign-off's own timer, on the sign-off's own database (``signoff/humenne_l1d/layout/final.odb``), with ``GAP_TIMER=openroad``.

The sign-off's own per-endpoint slack table (``timing/func/SS/sta.tsv`` and its siblings) is read as a fourth column where it exists. ``scripts/timing_gap.py`` joins two sessions by endpoint, splits each path's gap into its capture clock, launch clock and data parts, and sums up the gaps of every endpoint near the flow's worst slack. ``scripts/path_compare.py`` compares two full reports of one path pin by pin, ``scripts/net_parasitics.py`` compares nets in two SPEF files and the DEF, and ``scripts/clock_sinks.py`` groups the register clock arrivals of a ``GAP_TREE`` session by clock gate and leaf net. The sign-off's timing scripts in ``timing/`` were read to learn its reads and were not copied.

Every session ran at 4 threads, each under 4.3 GB, with the memory rule of this machine kept.

Late and early ``clk_core`` sinks at SS
---------------------------------------

The flow session on the final layout with ``GAP_TREE=1`` gives the repair stage's clock report figures exactly: 39,044 flops of ``clk_core`` (the report's count of 39,060 also holds the 16 macro clock pins), mean insertion 543.6 ps, minimum 517.2 ps, maximum 679.7 ps and skew 162.6 ps. Each arrival is taken midway between the early and late arrival of the rising edge, as the clock report takes it. The same session on the routed stage before the repair (``flow/route.odb``) gives mean 543.3 ps, minimum 517.6 ps and maximum 590.8 ps, the figures of ``reports/clock_route.txt``, so the repair stage added 88.9 ps to the latest sink and almost nothing to the mean.

``python3 scripts/clock_sinks.py build/diagnosis/tree_func_slow --before build/diagnosis/tree_route_slow`` found 82 flops more than 40 ps above the mean (583.6 ps), under five clock gates:

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Flops late
     - Arrival (ps)
     - Gate output arrival (ps)
     - Gate output slew (ps)
     - Registers
   * - ``clockgate$_1260``
     - 16
     - 677.2 to 679.7
     - 610.4
     - 292.2
     - ``g_bank[5].u_bank.data_stage_operation[74]`` to ``[89]``
   * - ``clockgate$_1730``
     - 15
     - 675.3 to 677.7
     - 609.3
     - 262.0
     - ``g_bank[5].u_bank.buffer_request[1][101]`` to ``[115]``
   * - ``clockgate$_1341``
     - 14
     - 586.3 to 590.3
     - 406.9
     - 33.5
     - ``g_bank[1].u_bank.u_victim_buffer.aw_line``
   * - ``g_bank[1].u_bank.u_victim_buffer.u_gate.u_cell``
     - 30
     - 586.6 to 589.2
     - 345.9
     - 26.5
     - ``g_bank[1].u_bank.u_victim_buffer.rows``
   * - ``g_bank[4].u_bank.u_victim_buffer.u_gate.u_cell``
     - 7
     - 583.6 to 585.3
     - 399.3
     - 37.3
     - ``g_bank[4].u_bank.u_victim_buffer.rows``

By leaf net, the latest are these (arrival of the flops on the net, and the slew at the leaf driver's output):

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Driver
     - Flops
     - Arrival (ps)
     - Driver slew (ps)
   * - ``clock_split_copy_net_66``
     - ``clock_split_copy_66`` (BUFx8)
     - 7
     - 679.4 to 679.7
     - 28.5
   * - ``clock_split_copy_net_65``
     - ``clock_split_copy_65`` (BUFx8)
     - 5
     - 678.3 to 678.6
     - 27.4
   * - ``clknet_0__042259_``
     - ``clkbuf_0__042259_`` (BUFx8)
     - 7
     - 677.5 to 677.7
     - 30.2
   * - ``clknet_0__041789_``
     - ``clkbuf_0__041789_`` (BUFx8)
     - 4
     - 677.2 to 677.3
     - 25.9
   * - ``clock_split_copy_net_64``
     - ``clock_split_copy_64`` (BUFx8)
     - 8
     - 675.3 to 675.7
     - 29.3
   * - ``clknet_leaf_2__041870_``, ``clknet_leaf_1__041870_``, ``clknet_leaf_0__041870_``
     - ``clkbuf_leaf_*__041870_`` (BUFx8)
     - 14
     - 586.3 to 590.3
     - 20.3 to 20.9
   * - ``clknet_leaf_16__040529_``, ``clknet_leaf_17__040529_``, ``clknet_leaf_18__040529_``
     - ``clkbuf_leaf_*__040529_`` (BUFx4)
     - 28
     - 587.0 to 589.2
     - 41.1 to 44.1
   * - ``clock_split_copy_net_5``, ``clock_split_copy_net_58``, ``clock_split_copy_net_63``, ``clknet_leaf_11__040525_``
     - copies and a leaf buffer (BUFx6f, BUFx8)
     - 9
     - 583.6 to 586.6
     - 15.9 to 25.1

The leaves themselves are fast. The 31 latest flops sit behind two flop clock gates of bank 5 whose only buffer, ``clkbuf_0__042259_`` or ``clkbuf_0__041789_``, drove flops on both sides of the macro row. The repair stage's ``split_slow_leaves`` found those leaves at 52.7 ps and hung one or two copies of the buffer on the buffer's own input net, which is the clock gate's output. ``clock_split_copy_64`` stands at y = 122.8 um, 77 um from the gate at y = 86.7 um, and ``clock_split_copy_66`` 31 um from its gate, so each ``ICGx1`` now drives a long wire to two or three BUFx8 inputs:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Buffers on it (copies)
     - Driver slew before / after (ps)
     - Driver output arrival before / after (ps)
     - Latest flop below before / after (ps)
   * - ``_041789_`` (``clockgate$_1260``)
     - 3 (2)
     - 18.9 / 292.2
     - 497.8 / 610.4
     - 544.4 / 679.7
   * - ``_042259_`` (``clockgate$_1730``)
     - 2 (1)
     - 18.9 / 262.0
     - 508.2 / 609.3
     - 554.8 / 677.7
   * - ``clknet_2_0__f__040526_`` (bank 3's victim buffer gate)
     - 33 (25)
     - 32.2 / 72.7
     - 491.3 / 507.0
     - 545.6 / 573.4
   * - ``clknet_2_3__f__040526_`` (bank 3's victim buffer gate)
     - 28 (21)
     - 29.2 / 64.4
     - 490.4 / 503.8
     - 545.4 / 560.5
   * - ``clknet_2_1__f__040526_`` (bank 3's victim buffer gate)
     - 9 (6)
     - 37.1 / 57.6
     - 489.7 / 497.8
     - 551.6 / 560.7
   * - ``clknet_2_2__f__040526_`` (bank 3's victim buffer gate)
     - 9 (3)
     - 34.5 / 40.9
     - 485.1 / 488.4
     - 538.3 / 544.9
   * - ``clknet_2_1__f__040525_`` (bank 4's victim buffer gate)
     - 13 (9)
     - 44.2 / 70.5
     - 504.1 / 506.8
     - 565.1 / 585.3
   * - ``clknet_3_3__f__040529_`` (bank 1's victim buffer gate)
     - 7 (3)
     - 49.9 / 85.8
     - 515.2 / 524.8
     - 579.1 / 589.2

"Before" is the routed stage, "after" the final layout, both on the flow's extraction at SS. The "before" driver output arrival and slew are those of the same pin, whose load then held the original leaf buffers only.

Under bank 3's victim buffer gate (``g_bank[3].u_bank.u_victim_buffer.u_gate.u_cell``, output net ``_040526_``) the repair split 15 leaves into 4 to 8 groups each, and every copy went onto the net of the level above. ``clknet_2_0__f__040526_`` carries 33 leaf buffers, 25 of them copies, and ``clknet_2_3__f__040526_`` 28, 21 of them copies. The level-2 BUFx8 that drives each of these nets went from 32.2 to 72.7 ps and from 29.2 to 64.4 ps of output slew, the leaf buffers' inputs see up to 77.0 ps, and the flops under the gate arrive up to 27.8 ps later than before, at 540.8 to 573.4 ps. They stay within 30 ps of the mean, so bank 3's gate holds none of the 82 late flops: the skew comes from the two bank 5 gates above, where the same rule put copies on a clock gate's own output. The worst inner slew of the tree is 140.1 ps, at the inputs of ``clock_split_copy_55`` to ``_58`` on ``clknet_2_1__f__040525_`` under bank 4's victim buffer gate.

The early side is set by flop clock gates whose single buffer drives all their flops, 14 gates, 12 of them of bank 6, one of bank 7 and one of the AXI manager's write data register (``clockgate$_907``, ``$_909``, ``$_911``, ``$_912``, ``$_941``, ``$_978``, ``$_1009``, ``$_1014``, ``$_1423``, ``$_1432``, ``$_1760``, ``$_1788``, ``$_1789``, ``$_1827``). 173 flops lie more than 20 ps below the mean. The earliest, 517.2 to 518.4 ps, are the 15 flops of ``clknet_0__042289_`` under ``clockgate$_1760`` (``g_bank[7].u_bank.buffer_request[1]``), a leaf whose flops lie on both sides of the macro row (y = 28.1 to 112.9 um) at a leaf slew of 44.7 ps, below the split threshold. Then come ``clknet_0__042318_`` (518.6 to 519.0 ps, ``clockgate$_1789``) and ``clknet_0__042317_`` (520.0 to 520.3 ps, ``clockgate$_1788``). The minimum was 517.6 ps before the repair, so the early side is the tree builder's and not the repair stage's.

With the 31 flops of the two bank 5 gates back near their routed arrivals (544.4 and 554.8 ps), the latest sinks would be those of ``clockgate$_1341`` and bank 1's victim buffer gate at about 590 ps, and the skew about 73 ps against the target of 80 ps. These two groups were already at 590.8 ps before the repair.

The flow's extraction against the sign-off's
---------------------------------------------

The repair stage times the routed design with both corners defined, reads the functional constraints, extracts with the router's own extraction for timing (``extract_parasitics -for_timing``) and the platform's rules file ``rcx_patterns.rules``, and reads the constraints again so that the port budgets find the registers' mean clock arrival on the extracted wires. The hand-off's SPEF is the same extraction written out: its SDC check read -1.08 ps of setup at SS on the written SPEF and on the extraction alike. The sign-off exports its own database from the final DEF, sets the cut-layer resistances of the platform (17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6), extracts once with OpenROAD's extractor and the same rules file (the two files are byte for byte equal), and writes that one extraction as ``SS.spef``, ``TT.spef`` and ``FF.spef``, which have the same digest. It times each corner and mode in OpenROAD with copies of the kit's sequential libraries whose clock gates' ``CLK`` to ``GCLK`` arcs lack the condition ``(ENA) + (!ENA * SE)``.

The sign-off timer session reproduces the sign-off's worst slacks to the hundredth of a picosecond in every corner and mode read, so its per-path figures below stand for the sign-off's.

.. list-table:: Worst slack by session (ps)
   :header-rows: 1

   * - Check
     - Flow
     - Router on the sign-off's SPEF
     - Sign-off timer
     - Sign-off's own table
     - Gap, worst to worst
   * - Setup at SS, ``func``
     - -1.08
     - 4.19
     - 8.64
     - 8.64
     - +9.72
   * - Hold at FF, ``func``
     - 8.05
     - 6.70
     - 5.92
     - 5.92
     - -2.14
   * - Setup at SS, ``shift``
     - 132.14
     - 150.16
     - 157.49
     - 157.49
     - +25.35
   * - Hold at FF, ``shift``
     - 8.05
     - 6.70
     - 5.92
     - 5.92
     - -2.14
   * - Hold at SS, ``func``
     - 22.57
     - 22.29
     - 22.30
     - 22.30
     - -0.27
   * - Setup at FF, ``func``
     - 150.75
     - 158.77
     - 158.23
     - 158.23
     - +7.48

The worst-to-worst figures of release 1.2 are those of the plan, +9.7 ps of setup and -2.1 ps of hold, but the worst paths are not the same paths on both sides, and the gap of one path can be far from the gap of the worst slacks.

Gap per check
~~~~~~~~~~~~~

``python3 scripts/timing_gap.py FLOW SIGNOFF --check setup|hold --target 10 --facts TABLE`` joined the flow session, which lists every endpoint, with the sign-off timer session and the sign-off's own table. The gap of a path is the sign-off's slack minus the flow's. The endpoints are split by the kind of path: from an input port, to an output port, or between registers. "Near the wall" means a flow slack within 20 ps of the flow's worst.

.. list-table:: Gap per check, sign-off minus flow (ps)
   :header-rows: 1

   * - Check and kind of path
     - Worst flow path
     - Worst sign-off path
     - Near the wall: min, 5th percentile, median
     - Sign-off endpoints under +10 ps
   * - Setup at SS, ``func``, from a port
     - +10.73 (``clockgate$_1329/ENA`` from ``axi_rvalid``)
     - +7.99 (``u_axi_manager.b_valid_q[0]`` from ``axi_bid[3]``)
     - +2.76, +6.34, +10.73 (84 endpoints)
     - 5
   * - Setup at SS, ``func``, registers
     - 
     - 
     - +11.18, +12.42, +22.05 (135 endpoints)
     - 0
   * - Hold at FF, ``func``, from a port
     - 
     - -18.73 (``u_core5.entry_addr[0][27]`` from ``core5_req_addr[27]``)
     - -21.41, -10.39, -3.19 (370 endpoints)
     - 13
   * - Hold at FF, ``func``, registers
     - -0.11 (``g_bank[1].u_bank.ar_valid`` scan input)
     - 
     - -14.10, -1.79, -0.64 (27,798 endpoints)
     - 15
   * - Setup at SS, ``shift``
     - +27.28 (``u_port_reset.rst_sync_n``, recovery from ``rst_core_n``)
     - +16.28 (``u_reg_block.write_count_q[3]``)
     - +16.28 (1 endpoint)
     - 0
   * - Hold at FF, ``shift``
     - as in ``func``
     - as in ``func``
     - as in ``func``
     - 28

The 50 worst hold endpoints at FF in ``shift`` are those of ``func``, with the same slacks on both sides, since the hold paths do not pass the scan enable's case. Across the 50 worst paths by either side the gap runs as follows:

.. list-table:: Gap over the 50 worst paths (ps)
   :header-rows: 1

   * - Check
     - 50 worst by the flow: min, median, max
     - 50 worst by the sign-off: min, median, max
   * - Setup at SS, ``func``
     - +5.18, +14.36, +32.91
     - +2.76, +10.70, +17.90
   * - Hold at FF, ``func`` and ``shift``
     - -0.65, -0.26, +6.70
     - -30.45, -0.39, -0.10
   * - Setup at SS, ``shift``
     - +5.40, +13.23, +27.28
     - +5.40, +13.23, +27.28

Setup gains at sign-off on every path near the wall, at least 2.76 ps on a port path and 11.18 ps on a register path. Hold loses little on register paths, 0.64 ps at the median and 1.79 ps at the 5th percentile, but up to 30.45 ps on paths from the core request ports. The sign-off's worst hold path, ``core5_req_addr[27]`` to ``u_core5.entry_addr[0][27]``, reads 24.65 ps on the flow's extraction and 5.92 ps at sign-off, so the repair stage never saw it as short. Of the 13 port endpoints under +10 ps at sign-off, the flow reads between 24.65 and 39.37 ps.

Where the gap comes from
~~~~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/net_parasitics.py --summary`` compared every net of the hand-off's SPEF (the flow's extraction) and the sign-off's ``SS.spef``. The sign-off's extraction holds 12 to 20% less capacitance on nets of every size, keeps more of it as coupling, and 1.6 to 2.2% more resistance:

.. list-table:: Sign-off's SPEF against the flow's extraction, by the flow's net capacitance
   :header-rows: 1

   * - Net capacitance (fF)
     - Nets
     - Capacitance, flow / sign-off (fF)
     - Ratio
     - Coupling, flow / sign-off (fF)
     - Resistance ratio
   * - below 0.5
     - 73,420
     - 15,438 / 12,388
     - 0.802
     - 483 / 6,026
     - 1.022
   * - 0.5 to 1
     - 27,760
     - 19,658 / 15,994
     - 0.814
     - 2,121 / 8,013
     - 1.020
   * - 1 to 2
     - 18,777
     - 26,665 / 22,090
     - 0.828
     - 4,365 / 11,719
     - 1.019
   * - 2 to 4
     - 16,143
     - 46,380 / 38,015
     - 0.820
     - 10,153 / 21,161
     - 1.018
   * - 4 to 8
     - 12,624
     - 71,981 / 59,595
     - 0.828
     - 21,028 / 34,873
     - 1.017
   * - 8 to 16
     - 9,803
     - 111,290 / 94,867
     - 0.852
     - 41,026 / 59,748
     - 1.016
   * - 16 to 32
     - 5,291
     - 112,459 / 98,131
     - 0.873
     - 48,515 / 66,041
     - 1.016
   * - 32 and more
     - 404
     - 20,075 / 17,595
     - 0.876
     - 9,139 / 12,155
     - 1.016

Both extractions read the same rules file, so the layer RC of the rules is not what differs. The resistance, via cuts included, agrees within about 2%: on ``clk_core_trunk_3_0``, 224 um of M6 and 27 vias, it is 3,098 ohm against 3,113 ohm. The difference is in the capacitance each extractor builds from the rules, about a fifth more on the flow's side, which slows every cell that drives a short net and helps hold and hurts setup on the flow's side. The repair stage also reads the platform's layer RC (``setRC.tcl``) and an M5 clock wire RC, which serve estimates and not the extracted wires.

The worst setup path on the flow's extraction, ``axi_rvalid`` to the enable of ``clockgate$_1329``, reads -1.08 ps on the flow's side and +9.64 ps at sign-off. ``scripts/path_compare.py`` split the 10.73 ps between the parts of the path (sign-off minus flow, in ps, with the router on the sign-off's SPEF as the step between them):

.. list-table:: Worst flow setup path, ``clockgate$_1329/ENA`` at SS
   :header-rows: 1

   * - Part
     - Flow
     - Router on the sign-off's SPEF
     - Sign-off timer
     - Effect on slack, flow to sign-off
   * - Launch clock of the port budget, to the reference register (late)
     - 584.45
     - 583.14
     - 578.59
     - +5.86
   * - Data path, wires and cells
     - 130.01
     - 127.25
     - 127.30
     - +2.71
   * - Capture clock to the gate (early)
     - 393.82
     - 395.43
     - 395.36
     - +1.54
   * - Library setup check
     - 64.45
     - 63.81
     - 63.82
     - +0.63
   * - Slack
     - -1.08
     - 5.24
     - 9.64
     - +10.73

The largest share is the launch clock of the port budget. The constraints place every input delay at the register whose clock arrival lies nearest the mean, and each timer picks that register for itself: ``g_bank[7].u_bank.tag_buffer_word[0]`` on the flow's side, ``u_core4.entry_wdata[0][18]`` for the router on the sign-off's SPEF and ``g_bank[5].u_bank.u_refill_buffer.g_slot[1].stored_data[112]`` for the sign-off. The sign-off's pick arrives at 540.8 ps midway between early and late, the flow's at 543.6 ps, each its own session's mean, and the sign-off's pick also spreads less between early and late (75.5 against 81.8 ps), so the sign-off's port paths launch 5.86 ps earlier at SS. The router on the sign-off's SPEF matches the sign-off timer on every shared pin of this path within 0.3 ps, so the timers differ only in that pick (4.55 ps here), and the rest is the extraction.

In the data path, every net but one is lighter at sign-off and the cells are faster (114.31 against 111.84 ps of cell delay):

.. list-table:: Nets of the data path and the clock trunk, flow against sign-off
   :header-rows: 1

   * - Net
     - Capacitance, flow / sign-off (fF)
     - Coupling, flow / sign-off (fF)
     - Resistance, flow / sign-off (ohm)
     - Routing
   * - ``port_net81``
     - 2.815 / 2.532
     - 0.698 / 1.205
     - 612.5 / 625.3
     - M2 to M7, 16 um
   * - ``_051932_``
     - 5.245 / 5.272
     - 2.337 / 2.804
     - 570.7 / 577.9
     - M5 5.5, M6 6.5, M7 15.6 um
   * - ``net49330``
     - 5.283 / 4.770
     - 2.295 / 2.818
     - 872.3 / 882.7
     - M3 5.2, M5 15.2, M7 8.3 um
   * - ``net47679``
     - 2.504 / 2.066
     - 0.205 / 1.276
     - 722.1 / 735.8
     - M3 6.0, M5 6.7 um
   * - ``net65174``
     - 5.518 / 4.247
     - 2.462 / 2.982
     - 812.6 / 824.5
     - M5 21.4 um
   * - ``clk_core_feed_1``
     - 27.018 / 27.343
     - 13.977 / 17.000
     - 1,809.5 / 1,824.8
     - M6 51.1, M7 70.5 um, 30 vias
   * - ``clk_core_trunk_3_0``
     - 44.092 / 41.584
     - 18.749 / 25.482
     - 3,098.1 / 3,112.7
     - M6 223.9 um, 27 vias
   * - ``clk_core_trunk_2_1``
     - 15.167 / 13.838
     - 2.540 / 4.574
     - 1,428.0 / 1,440.1
     - M6 86.0 um, 21 vias

On the capture clock, the three long M6 trunk wires (``clk_core_feed_1``, ``clk_core_trunk_3_0`` and ``clk_core_trunk_2_1``) each take 1.5 to 1.7 ps more wire delay at sign-off, with 4 to 5 ps more slew at the far buffer, although their capacitance and resistance agree within 9% and 1%. The sign-off's network of each is coarser (29 resistors against 46 on ``clk_core_feed_1``) and holds more of its capacitance as coupling. That adds 4.96 ps of wire delay to the capture clock, and the lighter cells take 3.42 ps off again. The clock path as a whole (the port budget's launch and the capture) makes 7.40 ps of the 10.73 ps, the data path 2.71 ps and the setup check 0.63 ps.

The sign-off's worst hold path, ``core5_req_addr[27]`` to ``u_core5.entry_addr[0][27]`` at FF, is the opposite case. Its data path runs from the port through two ``INVx1`` cells, whose loads the flow reads as 8.50, 3.17 and 9.45 fF and the sign-off as 6.70, 1.81 and 8.21 fF. The data path is 14.55 ps faster at sign-off, the port budget's reference register 0.92 ps later, the capture clock 4.16 ps later (again the trunk wires) and the hold check 0.94 ps larger, so the slack falls from 24.65 to 5.92 ps (-18.73). The router on the sign-off's SPEF reads 6.70 ps on it, so the extraction makes 17.95 ps of that and the timers' picks 0.78 ps. The register paths at the flow's wall, such as the scan input of ``g_bank[1].u_bank.ar_valid`` (8.05 against 7.95 ps), have short data paths and equal launch and capture trees, so their gap stays under 1 ps.

The 50 worst paths
~~~~~~~~~~~~~~~~~~

The tables below were written by ``scripts/timing_gap.py --rst`` from the sessions named above (commit 2a4cf91 and its successors on this branch). "Sign-off timer" is the sign-off timer session and "Sign-off table" the sign-off's own slack table. "Capture" and "Launch" are the differences in the arrival of the capture and launch clocks, "Data" the rest of the arrival difference, all sign-off minus flow in ps. A path from a port has no launch clock of its own, and its data column holds the port budget's reference too.

Setup at SS in ``func``, the 50 worst endpoints on the flow's extraction:

.. csv-table::
   :header: Endpoint, Startpoint, Flow, Sign-off timer, Gap, Capture, Launch, Data, Sign-off table

   ``clockgate$_1329/ENA``, ``axi_rvalid``, -1.08, 9.64, 10.73, 1.54, , , 9.64
   ``clockgate$_1323/ENA``, ``axi_rvalid``, -0.91, 9.79, 10.70, 1.50, , , 9.79
   ``clockgate$_1325/ENA``, ``axi_rvalid``, -0.88, 11.14, 12.02, 2.33, , , 11.14
   ``clockgate$_1305/ENA``, ``axi_rvalid``, -0.78, 10.08, 10.87, 1.82, , , 10.08
   ``clockgate$_1666/ENA``, ``g_bank[1].u_bank.replay_entry[1]$_SDFFE_PP0P_/QN``, 0.33, 25.25, 24.93, 4.04, 0.40, -19.65, 25.25
   ``clockgate$_1684/ENA``, ``g_bank[2].u_bank.u_replay_queue.slot_marked[1]$_SDFFE_PP0P_/QN``, 0.45, 24.68, 24.23, -0.47, 1.05, -22.99, 24.68
   ``clockgate$_1683/ENA``, ``g_bank[2].u_bank.u_replay_queue.slot_marked[1]$_SDFFE_PP0P_/QN``, 0.56, 25.08, 24.52, -0.31, 1.05, -23.06, 25.08
   ``u_axi_manager.b_valid_q[0]$_SDFF_PP0_/D``, ``axi_bid[3]``, 0.65, 8.64, 7.99, 1.17, , , 8.64
   ``clockgate$_1663/ENA``, ``g_bank[1].u_bank.replay_entry[1]$_SDFFE_PP0P_/QN``, 1.24, 25.04, 23.80, 0.52, 0.40, -21.29, 25.04
   ``clockgate$_1610/ENA``, ``core6_req_valid``, 1.60, 30.33, 28.73, -3.51, , , 30.33
   ``clockgate$_1333/ENA``, ``axi_rvalid``, 2.21, 14.89, 12.69, 1.44, , , 14.89
   ``clockgate$_1327/ENA``, ``axi_rvalid``, 2.36, 11.94, 9.58, 1.16, , , 11.94
   ``clockgate$_1678/ENA``, ``g_bank[2].u_bank.u_replay_queue.slot_marked[1]$_SDFFE_PP0P_/QN``, 2.60, 20.50, 17.90, 2.84, 1.05, -15.33, 20.50
   ``u_axi_manager.b_valid_q[2]$_SDFF_PP0_/D``, ``axi_bid[3]``, 2.78, 9.39, 6.61, 1.12, , , 9.39
   ``clockgate$_1345/ENA``, ``g_bank[1].u_bank.replay_entry[1]$_SDFFE_PP0P_/QN``, 2.83, 22.87, 20.04, 0.65, 0.40, -18.80, 22.87
   ``clockgate$_1680/ENA``, ``g_bank[2].u_bank.u_replay_queue.slot_marked[1]$_SDFFE_PP0P_/QN``, 3.16, 27.39, 24.23, -0.30, 1.05, -23.65, 27.39
   ``clockgate$_1774/ENA``, ``g_bank[2].u_bank.u_tag_sram.u_macro/rd_out[2]``, 3.46, 19.50, 16.03, 2.68, , , 19.50
   ``clockgate$_1706/ENA``, ``g_bank[4].u_bank.u_replay_queue.slot_valid[3]$_SDFFE_PP0P_/QN``, 3.57, 24.14, 20.57, -6.68, -4.25, -20.84, 24.14
   ``clockgate$_1332/ENA``, ``axi_rvalid``, 3.72, 15.23, 11.51, 1.12, , , 15.23
   ``clockgate$_1324/ENA``, ``axi_rvalid``, 3.89, 15.39, 11.50, 1.13, , , 15.39
   ``u_axi_manager.r_data_q[1][142]$_DFFE_PP_/D``, ``axi_rdata[142]``, 3.95, 15.88, 11.93, -0.41, , , 15.88
   ``g_bank[5].u_bank.in_ready_q$_SDFF_PP0_/D``, ``g_bank[5].u_bank.u_response_queue.head_valid$_SDFF_PP0_/QN``, 4.37, 37.28, 32.91, -0.45, -1.20, -32.54, 37.28
   ``clockgate$_1366/ENA``, ``g_bank[2].u_bank.u_replay_queue.slot_marked[1]$_SDFFE_PP0P_/QN``, 4.41, 33.50, 29.09, 2.66, 1.05, -24.19, 33.50
   ``u_axi_manager.r_data_q[0][170]$_DFFE_PP_/D``, ``axi_rdata[170]``, 4.43, 10.76, 6.33, -1.52, , , 10.76
   ``g_bank[2].u_bank.u_data_sram.u_macro/wd_in[127]``, ``g_bank[2].u_bank.execute_stage_request[148]$_DFFE_PP_/QN``, 4.63, 33.57, 28.94, -0.99, -12.22, -17.54, 33.57
   ``g_bank[4].u_bank.u_data_sram.u_macro/wd_in[54]``, ``g_bank[4].u_bank.row_register[1]$_DFF_P_/QN``, 4.65, 23.75, 19.10, -0.77, -1.69, -18.13, 23.75
   ``g_bank[7].u_bank.u_data_sram.u_macro/wd_in[29]``, ``g_bank[7].u_bank.execute_stage_request[71]$_DFFE_PP_/QN``, 4.70, 21.61, 16.91, 1.18, -0.58, -15.22, 21.61
   ``g_bank[5].u_bank.u_data_sram.u_macro/wd_in[126]``, ``g_bank[5].u_bank.row_register[11]$_DFF_P_/QN``, 4.75, 29.05, 24.30, 1.37, -1.44, -21.50, 29.05
   ``u_axi_manager.order_count[3]$_SDFF_PP0_/D``, ``axi_awready``, 4.86, 14.02, 9.16, -1.82, , , 14.02
   ``g_bank[2].u_bank.u_data_sram.u_macro/wd_in[103]``, ``g_bank[2].u_bank.execute_stage_request[148]$_DFFE_PP_/QN``, 5.03, 33.63, 28.60, -0.99, -12.22, -17.20, 33.63
   ``g_bank[5].u_bank.data_stage_operation[89]$_DFFE_PP_/D``, ``g_bank[5].u_bank.main_state[2]$_SDFFE_PP0P_/QN``, 5.24, 25.05, 19.81, -9.42, -1.26, -28.24, 25.05
   ``clockgate$_1328/ENA``, ``axi_rvalid``, 5.24, 17.14, 11.89, 1.60, , , 17.14
   ``u_axi_manager.r_data_q[1][200]$_DFFE_PP_/D``, ``axi_rdata[200]``, 5.29, 13.05, 7.76, -4.84, , , 13.05
   ``clockgate$_1336/ENA``, ``axi_rvalid``, 5.37, 17.25, 11.89, 1.60, , , 17.25
   ``clockgate$_1347/ENA``, ``g_bank[1].u_bank.replay_entry[1]$_SDFFE_PP0P_/QN``, 5.43, 29.52, 24.09, 0.11, 0.40, -22.68, 29.52
   ``u_axi_manager.r_data_q[1][151]$_DFFE_PP_/D``, ``axi_rdata[151]``, 5.44, 16.86, 11.42, -0.42, , , 16.86
   ``g_bank[7].u_bank.buffer_request[0][36]$_DFFE_PP_/D``, ``g_bank[7].u_bank.replay_entry[0]$_SDFFE_PP0P_/QN``, 5.49, 22.13, 16.64, -0.22, 0.30, -17.68, 22.13
   ``g_bank[2].u_bank.u_data_sram.u_macro/wd_in[39]``, ``g_bank[2].u_bank.execute_stage_request[148]$_DFFE_PP_/QN``, 5.51, 33.12, 27.60, -0.99, -12.22, -16.20, 33.12
   ``clockgate$_1322/ENA``, ``axi_rvalid``, 5.68, 15.30, 9.61, 1.84, , , 15.30
   ``clockgate$_1707/ENA``, ``g_bank[4].u_bank.u_replay_queue.slot_valid[3]$_SDFFE_PP0P_/QN``, 5.71, 33.08, 27.37, -3.19, -4.25, -24.49, 33.08
   ``clockgate$_1326/ENA``, ``axi_rvalid``, 5.75, 15.36, 9.62, 1.84, , , 15.36
   ``u_axi_manager.b_error_q$_DFF_P_/D``, ``axi_bresp[0]``, 5.75, 16.72, 10.97, -0.99, , , 16.72
   ``clockgate$_1334/ENA``, ``axi_rvalid``, 5.90, 17.72, 11.83, 1.58, , , 17.72
   ``u_axi_manager.r_data_q[1][204]$_DFFE_PP_/D``, ``axi_rdata[204]``, 5.91, 11.10, 5.18, -4.84, , , 11.10
   ``clockgate$_1351/ENA``, ``g_bank[1].u_bank.replay_entry[1]$_SDFFE_PP0P_/QN``, 6.01, 29.87, 23.86, 0.12, 0.40, -22.48, 29.87
   ``g_bank[7].u_bank.u_data_sram.u_macro/wd_in[81]``, ``g_bank[7].u_bank.execute_stage_request[71]$_DFFE_PP_/QN``, 6.21, 26.05, 19.84, 1.18, -0.58, -18.15, 26.05
   ``u_axi_manager.r_data_q[1][198]$_DFFE_PP_/D``, ``axi_rdata[198]``, 6.31, 12.94, 6.63, -4.85, , , 12.94
   ``u_axi_manager.r_data_q[1][150]$_DFFE_PP_/D``, ``axi_rdata[150]``, 6.45, 16.95, 10.50, -0.43, , , 16.95
   ``g_bank[2].u_bank.u_data_sram.u_macro/wd_in[55]``, ``g_bank[2].u_bank.execute_stage_request[148]$_DFFE_PP_/QN``, 6.47, 35.68, 29.21, -0.99, -12.22, -17.81, 35.68
   ``u_axi_manager.r_data_q[1][175]$_DFFE_PP_/D``, ``axi_rdata[175]``, 6.59, 16.66, 10.07, -2.00, , , 16.66

Setup at SS in ``func``, the 50 worst endpoints at sign-off:

.. csv-table::
   :header: Endpoint, Startpoint, Flow, Sign-off timer, Gap, Capture, Launch, Data, Sign-off table

   ``u_axi_manager.b_valid_q[0]$_SDFF_PP0_/D``, ``axi_bid[3]``, 0.65, 8.64, 7.99, 1.17, , , 8.64
   ``u_axi_manager.b_valid_q[2]$_SDFF_PP0_/D``, ``axi_bid[3]``, 2.78, 9.39, 6.61, 1.12, , , 9.39
   ``u_axi_manager.r_data_q[1][199]$_DFFE_PP_/D``, ``axi_rdata[199]``, 6.67, 9.43, 2.76, -4.83, , , 9.43
   ``clockgate$_1329/ENA``, ``axi_rvalid``, -1.08, 9.64, 10.73, 1.54, , , 9.64
   ``clockgate$_1323/ENA``, ``axi_rvalid``, -0.91, 9.79, 10.70, 1.50, , , 9.79
   ``clockgate$_1305/ENA``, ``axi_rvalid``, -0.78, 10.08, 10.87, 1.82, , , 10.08
   ``u_axi_manager.r_data_q[0][170]$_DFFE_PP_/D``, ``axi_rdata[170]``, 4.43, 10.76, 6.33, -1.52, , , 10.76
   ``u_axi_manager.r_data_q[1][204]$_DFFE_PP_/D``, ``axi_rdata[204]``, 5.91, 11.10, 5.18, -4.84, , , 11.10
   ``clockgate$_1325/ENA``, ``axi_rvalid``, -0.88, 11.14, 12.02, 2.33, , , 11.14
   ``clockgate$_1327/ENA``, ``axi_rvalid``, 2.36, 11.94, 9.58, 1.16, , , 11.94
   ``u_axi_manager.r_data_q[1][198]$_DFFE_PP_/D``, ``axi_rdata[198]``, 6.31, 12.94, 6.63, -4.85, , , 12.94
   ``u_axi_manager.r_data_q[1][200]$_DFFE_PP_/D``, ``axi_rdata[200]``, 5.29, 13.05, 7.76, -4.84, , , 13.05
   ``u_axi_manager.order_count[3]$_SDFF_PP0_/D``, ``axi_awready``, 4.86, 14.02, 9.16, -1.82, , , 14.02
   ``u_axi_manager.r_data_q[0][177]$_DFFE_PP_/D``, ``axi_rdata[177]``, 7.64, 14.26, 6.62, -1.53, , , 14.26
   ``clockgate$_1333/ENA``, ``axi_rvalid``, 2.21, 14.89, 12.69, 1.44, , , 14.89
   ``clockgate$_1332/ENA``, ``axi_rvalid``, 3.72, 15.23, 11.51, 1.12, , , 15.23
   ``clockgate$_1322/ENA``, ``axi_rvalid``, 5.68, 15.30, 9.61, 1.84, , , 15.30
   ``clockgate$_1326/ENA``, ``axi_rvalid``, 5.75, 15.36, 9.62, 1.84, , , 15.36
   ``clockgate$_1324/ENA``, ``axi_rvalid``, 3.89, 15.39, 11.50, 1.13, , , 15.39
   ``u_axi_manager.r_data_q[0][194]$_DFFE_PP_/D``, ``axi_rdata[194]``, 9.30, 15.64, 6.34, -1.64, , , 15.64
   ``u_axi_manager.r_data_q[1][142]$_DFFE_PP_/D``, ``axi_rdata[142]``, 3.95, 15.88, 11.93, -0.41, , , 15.88
   ``u_axi_manager.r_data_q[1][175]$_DFFE_PP_/D``, ``axi_rdata[175]``, 6.59, 16.66, 10.07, -2.00, , , 16.66
   ``u_axi_manager.b_error_q$_DFF_P_/D``, ``axi_bresp[0]``, 5.75, 16.72, 10.97, -0.99, , , 16.72
   ``u_axi_manager.r_data_q[1][151]$_DFFE_PP_/D``, ``axi_rdata[151]``, 5.44, 16.86, 11.42, -0.42, , , 16.86
   ``u_axi_manager.r_data_q[1][150]$_DFFE_PP_/D``, ``axi_rdata[150]``, 6.45, 16.95, 10.50, -0.43, , , 16.95
   ``clockgate$_1328/ENA``, ``axi_rvalid``, 5.24, 17.14, 11.89, 1.60, , , 17.14
   ``clockgate$_1312/ENA``, ``axi_rvalid``, 6.63, 17.22, 10.59, 1.54, , , 17.22
   ``clockgate$_1336/ENA``, ``axi_rvalid``, 5.37, 17.25, 11.89, 1.60, , , 17.25
   ``clockgate$_1306/ENA``, ``axi_rvalid``, 6.95, 17.48, 10.53, 1.51, , , 17.48
   ``clockgate$_1307/ENA``, ``axi_rvalid``, 6.63, 17.57, 10.94, 2.40, , , 17.57
   ``clockgate$_1317/ENA``, ``axi_rvalid``, 7.27, 17.65, 10.38, 1.19, , , 17.65
   ``clockgate$_1334/ENA``, ``axi_rvalid``, 5.90, 17.72, 11.83, 1.58, , , 17.72
   ``u_axi_manager.b_valid_q[1]$_SDFF_PP0_/D``, ``axi_bid[4]``, 9.22, 18.31, 9.09, -1.34, , , 18.31
   ``u_axi_manager.r_data_q[1][63]$_DFFE_PP_/D``, ``axi_rdata[63]``, 6.99, 19.28, 12.29, -0.62, , , 19.28
   ``clockgate$_1310/ENA``, ``axi_rvalid``, 9.15, 19.47, 10.32, 1.16, , , 19.47
   ``clockgate$_1774/ENA``, ``g_bank[2].u_bank.u_tag_sram.u_macro/rd_out[2]``, 3.46, 19.50, 16.03, 2.68, , , 19.50
   ``u_axi_manager.r_data_q[1][141]$_DFFE_PP_/D``, ``axi_rdata[141]``, 7.72, 19.63, 11.91, -0.43, , , 19.63
   ``u_axi_manager.r_data_q[0][188]$_DFFE_PP_/D``, ``axi_rdata[188]``, 11.49, 20.31, 8.81, -0.91, , , 20.31
   ``u_axi_manager.r_data_q[1][149]$_DFFE_PP_/D``, ``axi_rdata[149]``, 11.89, 20.37, 8.48, -0.43, , , 20.37
   ``clockgate$_1678/ENA``, ``g_bank[2].u_bank.u_replay_queue.slot_marked[1]$_SDFFE_PP0P_/QN``, 2.60, 20.50, 17.90, 2.84, 1.05, -15.33, 20.50
   ``g_bank[0].u_bank.u_data_sram.u_macro/wd_in[31]``, ``g_bank[0].u_bank.row_register[40]$_DFF_P_/QN``, 8.00, 20.78, 12.78, 1.60, -2.80, -8.31, 20.78
   ``u_axi_manager.r_data_q[1][59]$_DFFE_PP_/D``, ``axi_rdata[59]``, 10.52, 20.81, 10.29, -0.58, , , 20.81
   ``clockgate$_1727/ENA``, ``g_bank[5].u_bank.main_state[1]$_SDFFE_PP0P_/QN``, 7.17, 20.84, 13.68, 1.87, -0.15, -11.25, 20.84
   ``clockgate$_1311/ENA``, ``axi_rvalid``, 10.87, 21.59, 10.72, 1.60, , , 21.59
   ``g_bank[7].u_bank.u_data_sram.u_macro/wd_in[29]``, ``g_bank[7].u_bank.execute_stage_request[71]$_DFFE_PP_/QN``, 4.70, 21.61, 16.91, 1.18, -0.58, -15.22, 21.61
   ``clockgate$_1319/ENA``, ``axi_rvalid``, 10.93, 21.64, 10.72, 1.60, , , 21.64
   ``clockgate$_1337/ENA``, ``axi_rvalid``, 9.91, 21.75, 11.84, 2.38, , , 21.75
   ``clockgate$_1338/ENA``, ``axi_rvalid``, 9.93, 21.76, 11.82, 1.77, , , 21.76
   ``clockgate$_1309/ENA``, ``axi_rvalid``, 11.09, 21.79, 10.70, 1.58, , , 21.79
   ``u_axi_manager.r_data_q[0][214]$_DFFE_PP_/D``, ``axi_rdata[214]``, 11.57, 21.97, 10.40, -0.80, , , 21.97

Hold at FF in ``func`` (and in ``shift``, which has the same 50), the 50 worst endpoints on the flow's extraction:

.. csv-table::
   :header: Endpoint, Startpoint, Flow, Sign-off timer, Gap, Capture, Launch, Data, Sign-off table

   ``g_bank[1].u_bank.ar_valid$_SDFFE_PP0P_/SI``, ``u_axi_manager.ar_accept_q[1]$_SDFF_PP0_/QN``, 8.05, 7.95, -0.11, 1.73, 1.57, -0.24, 7.95
   ``g_bank[4].u_bank.main_state[2]$_SDFFE_PP0P_/SI``, ``g_bank[4].u_bank.main_state[3]$_SDFFE_PP0P_/QN``, 9.88, 9.73, -0.15, 3.04, 2.68, -0.34, 9.73
   ``g_bank[4].u_bank.u_replay_queue.slot_marked[1]$_SDFFE_PP0P_/SI``, ``g_bank[4].u_bank.slot_eligible[1]$_SDFF_PP0_/QN``, 9.91, 9.49, -0.42, 2.95, 2.59, -0.63, 9.49
   ``u_reg_block.hs_rdata_q[18]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[17]$_DFFE_PP_/QN``, 9.94, 9.63, -0.32, 3.09, 2.78, -0.34, 9.63
   ``u_reg_block.hs_rdata_q[16]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[31]$_DFFE_PP_/QN``, 9.95, 9.80, -0.15, 3.09, 2.78, -0.18, 9.80
   ``g_bank[4].u_bank.axi_read_error$_SDFF_PP0_/SI``, ``g_bank[3].u_bank.ar_valid$_SDFFE_PP0P_/QN``, 10.07, 9.89, -0.19, 2.40, 2.17, -0.24, 9.89
   ``u_reg_block.hs_rdata_q[12]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[9]$_DFFE_PP_/QN``, 10.08, 9.95, -0.13, 3.42, 3.10, -0.18, 9.95
   ``g_bank[3].u_bank.main_state[0]$_SDFFE_PP0P_/SI``, ``g_bank[3].u_bank.slot_eligible[1]$_SDFF_PP0_/QN``, 10.08, 9.77, -0.31, 2.38, 2.06, -0.44, 9.77
   ``u_reg_block.hs_rdata_q[8]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[7]$_DFFE_PP_/QN``, 10.12, 9.91, -0.20, 3.43, 3.10, -0.25, 9.91
   ``u_axi_manager.u_ar_arbiter.above_q[3]$_SDFFE_PP0P_/SI``, ``u_axi_manager.u_ar_arbiter.above_q[2]$_SDFFE_PP0P_/QN``, 10.15, 9.94, -0.21, 2.31, 2.07, -0.30, 9.94
   ``u_reg_block.hs_rdata_q[11]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[15]$_DFFE_PP_/QN``, 10.17, 9.85, -0.32, 3.42, 3.09, -0.37, 9.84
   ``u_reg_block.hs_rdata_q[0]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[1]$_DFFE_PP_/QN``, 10.27, 9.97, -0.30, 3.43, 3.10, -0.35, 9.97
   ``g_bank[1].u_bank.row_register[53]$_DFF_P_/SI``, ``g_bank[1].u_bank.row_register[37]$_DFF_P_/QN``, 10.27, 10.00, -0.27, 2.29, 2.02, -0.32, 10.00
   ``u_reg_block.hs_rdata_q[27]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[20]$_DFFE_PP_/QN``, 10.28, 9.88, -0.40, 3.10, 2.78, -0.43, 9.88
   ``u_reg_block.hs_rdata_q[17]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[23]$_DFFE_PP_/QN``, 10.28, 10.03, -0.25, 3.09, 2.78, -0.28, 10.03
   ``g_bank[4].u_bank.u_replay_queue.slot_older[2]$_DFFE_PP_/SI``, ``g_bank[4].u_bank.u_replay_queue.slot_older[14]$_DFFE_PP_/QN``, 10.31, 9.86, -0.46, 0.78, 0.59, -0.54, 9.85
   ``u_reg_block.hs_rdata_q[30]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[21]$_DFFE_PP_/QN``, 10.37, 10.06, -0.31, 3.09, 2.78, -0.33, 10.06
   ``g_bank[0].u_bank.entry_beats[1]$_SDFFE_PP0P_/SI``, ``g_bank[0].u_bank.init_done_q$_SDFFE_PP0P_/QN``, 10.37, 9.73, -0.64, 3.27, 2.96, -0.73, 9.73
   ``u_reg_block.hs_rdata_q[29]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[24]$_DFFE_PP_/QN``, 10.38, 10.26, -0.12, 3.10, 2.78, -0.15, 10.26
   ``u_reg_block.hs_rdata_q[6]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[12]$_DFFE_PP_/QN``, 10.43, 10.34, -0.10, 3.43, 3.10, -0.14, 10.34
   ``u_reg_block.hs_rdata_q[3]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[8]$_DFFE_PP_/QN``, 10.51, 10.26, -0.25, 3.43, 3.10, -0.31, 10.26
   ``g_bank[4].u_bank.u_replay_queue.slot_valid[3]$_SDFFE_PP0P_/SI``, ``g_bank[4].u_bank.slot_eligible[2]$_SDFF_PP0_/QN``, 10.57, 10.07, -0.49, 0.90, 0.70, -0.58, 10.07
   ``u_reg_block.hs_rdata_q[24]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[18]$_DFFE_PP_/QN``, 10.62, 10.37, -0.25, 3.09, 2.78, -0.28, 10.37
   ``u_reg_block.hs_rdata_q[25]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[19]$_DFFE_PP_/QN``, 10.64, 10.26, -0.38, 3.09, 2.78, -0.41, 10.26
   ``u_reg_block.hs_rdata_q[13]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[11]$_DFFE_PP_/QN``, 10.65, 10.52, -0.13, 3.42, 3.09, -0.18, 10.52
   ``g_bank[7].u_bank.slot_eligible[2]$_SDFF_PP0_/SI``, ``g_bank[7].u_bank.slot_eligible[3]$_SDFF_PP0_/QN``, 10.68, 10.56, -0.12, 2.16, 1.86, -0.30, 10.56
   ``u_axi_manager.ar_accept_q[2]$_SDFF_PP0_/SI``, ``g_bank[2].u_bank.ar_valid$_SDFFE_PP0P_/QN``, 10.73, 10.67, -0.07, 3.00, 2.68, -0.23, 10.67
   ``u_reg_block.hs_rdata_q[28]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[25]$_DFFE_PP_/QN``, 10.75, 10.38, -0.37, 3.09, 2.78, -0.40, 10.38
   ``u_reg_block.hs_rdata_q[5]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[6]$_DFFE_PP_/QN``, 10.76, 10.59, -0.17, 3.43, 3.10, -0.22, 10.59
   ``g_bank[5].u_bank.u_refill_buffer.r_room$_SDFF_PP0_/SI``, ``g_bank[4].u_bank.ar_valid$_SDFFE_PP0P_/QN``, 10.77, 10.44, -0.33, 3.44, 3.12, -0.46, 10.44
   ``u_reg_block.hs_addr_q[2]$_DFFE_PP_/D``, ``reg_addr[4]``, 10.80, 17.51, 6.70, -0.30, , , 17.51
   ``u_reg_block.hs_rdata_q[19]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[30]$_DFFE_PP_/QN``, 10.83, 10.49, -0.33, 3.09, 2.78, -0.37, 10.49
   ``u_req_xbar.g_bank[7].u_arbiter.above_q[4]$_SDFFE_PP0P_/SI``, ``u_req_xbar.g_bank[7].u_arbiter.above_q[5]$_SDFFE_PP0P_/QN``, 10.86, 10.67, -0.19, -0.83, -0.78, -0.19, 10.67
   ``g_bank[5].u_bank.slot_eligible[2]$_SDFF_PP0_/SI``, ``g_bank[5].u_bank.slot_eligible[1]$_SDFF_PP0_/QN``, 10.89, 10.53, -0.36, 1.34, 1.19, -0.46, 10.53
   ``u_core4.head_request_q[4]$_SDFFE_PP0P_/SI``, ``u_req_xbar.g_bank[1].u_arbiter.above_q[1]$_SDFFE_PP0P_/QN``, 10.92, 10.69, -0.23, -0.68, -0.62, -0.23, 10.69
   ``u_axi_manager.ar_line_q[21]$_DFFE_PP_/SI``, ``u_axi_manager.ar_line_q[19]$_DFFE_PP_/QN``, 10.93, 10.50, -0.43, 3.05, 2.68, -0.50, 10.50
   ``g_bank[3].u_bank.u_replay_queue.slot_valid[2]$_SDFFE_PP0P_/SI``, ``g_bank[3].u_bank.u_replay_queue.slot_marked[3]$_SDFFE_PP0P_/QN``, 10.96, 10.89, -0.07, 2.36, 2.03, -0.17, 10.89
   ``u_core5.head_request_q[4]$_SDFFE_PP0P_/SI``, ``u_req_xbar.g_bank[5].u_arbiter.above_q[2]$_SDFFE_PP0P_/QN``, 10.96, 10.69, -0.27, -0.80, -0.73, -0.37, 10.69
   ``u_core6.head_request_q[0]$_SDFFE_PP0P_/SI``, ``u_req_xbar.g_bank[0].u_arbiter.above_q[6]$_SDFFE_PP0P_/QN``, 10.99, 10.62, -0.37, -0.93, -0.85, -0.35, 10.62
   ``g_bank[7].u_bank.row_register[33]$_DFF_P_/SI``, ``g_bank[7].u_bank.row_register[9]$_DFF_P_/QN``, 11.00, 10.62, -0.38, 2.45, 2.14, -0.45, 10.62
   ``g_bank[3].u_bank.slot_eligible[2]$_SDFF_PP0_/SI``, ``g_bank[3].u_bank.slot_eligible[0]$_SDFF_PP0_/QN``, 11.01, 10.79, -0.22, 2.35, 2.03, -0.34, 10.79
   ``u_core0.head_request_q[1]$_SDFFE_PP0P_/SI``, ``u_req_xbar.g_bank[1].u_arbiter.above_q[4]$_SDFFE_PP0P_/QN``, 11.13, 10.86, -0.27, -0.93, -0.82, -0.30, 10.86
   ``g_bank[6].u_bank.row_register[36]$_DFF_P_/SI``, ``g_bank[6].u_bank.row_register[1]$_DFF_P_/QN``, 11.14, 10.49, -0.65, 2.73, 2.44, -0.64, 10.49
   ``u_axi_manager.ar_line_q[22]$_DFFE_PP_/SI``, ``u_axi_manager.ar_line_q[21]$_DFFE_PP_/QN``, 11.17, 10.98, -0.19, 3.05, 2.69, -0.26, 10.98
   ``g_bank[2].u_bank.row_register[4]$_DFF_P_/SI``, ``g_bank[2].u_bank.row_register[0]$_DFF_P_/QN``, 11.18, 11.12, -0.06, 0.84, 0.69, -0.11, 11.12
   ``u_reg_block.hs_rdata_q[1]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[3]$_DFFE_PP_/QN``, 11.18, 10.75, -0.43, 3.43, 3.10, -0.48, 10.75
   ``u_reg_block.hs_rdata_q[9]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[10]$_DFFE_PP_/QN``, 11.20, 10.58, -0.61, 3.43, 3.10, -0.66, 10.58
   ``g_bank[4].u_bank.ar_valid$_SDFFE_PP0P_/SI``, ``u_axi_manager.ar_accept_q[4]$_SDFF_PP0_/QN``, 11.22, 11.09, -0.13, 3.43, 3.12, -0.25, 11.09
   ``g_bank[5].u_bank.u_replay_queue.slot_valid[3]$_SDFFE_PP0P_/SI``, ``g_bank[5].u_bank.u_replay_queue.slot_marked[3]$_SDFFE_PP0P_/QN``, 11.26, 10.90, -0.36, 3.47, 3.13, -0.53, 10.90
   ``g_bank[3].u_bank.row_register[45]$_DFF_P_/SI``, ``g_bank[3].u_bank.row_register[46]$_DFF_P_/QN``, 11.36, 11.28, -0.08, 0.05, -0.01, -0.18, 11.28

Hold at FF in ``func`` and ``shift``, the 50 worst endpoints at sign-off:

.. csv-table::
   :header: Endpoint, Startpoint, Flow, Sign-off timer, Gap, Capture, Launch, Data, Sign-off table

   ``u_core5.entry_addr[0][27]$_DFFE_PP_/D``, ``core5_req_addr[27]``, 24.65, 5.92, -18.73, 4.16, , , 5.92
   ``u_core5.entry_addr[1][30]$_DFFE_PP_/D``, ``core5_req_addr[30]``, 28.01, 6.60, -21.41, 4.03, , , 6.60
   ``u_core5.entry_addr[0][30]$_DFFE_PP_/D``, ``core5_req_addr[30]``, 28.98, 7.42, -21.56, 4.16, , , 7.42
   ``u_core5.entry_addr[1][24]$_DFFE_PP_/D``, ``core5_req_addr[24]``, 31.51, 7.58, -23.94, 4.03, , , 7.58
   ``u_core7.entry_wdata[1][53]$_DFFE_PP_/D``, ``core7_req_wdata[53]``, 37.95, 7.74, -30.22, 3.22, , , 7.74
   ``g_bank[1].u_bank.ar_valid$_SDFFE_PP0P_/SI``, ``u_axi_manager.ar_accept_q[1]$_SDFF_PP0_/QN``, 8.05, 7.95, -0.11, 1.73, 1.57, -0.24, 7.95
   ``u_core5.entry_addr[1][20]$_DFFE_PP_/D``, ``core5_req_addr[20]``, 32.44, 8.09, -24.35, 4.03, , , 8.09
   ``u_core5.entry_addr[0][20]$_DFFE_PP_/D``, ``core5_req_addr[20]``, 32.89, 8.37, -24.51, 4.16, , , 8.37
   ``u_core5.entry_addr[0][24]$_DFFE_PP_/D``, ``core5_req_addr[24]``, 32.63, 8.52, -24.11, 4.17, , , 8.52
   ``u_core7.entry_wdata[0][53]$_DFFE_PP_/D``, ``core7_req_wdata[53]``, 39.37, 8.92, -30.45, 3.41, , , 8.92
   ``u_core5.entry_addr[1][19]$_DFFE_PP_/D``, ``core5_req_addr[19]``, 33.47, 9.00, -24.46, 4.04, , , 9.00
   ``u_core5.entry_addr[1][23]$_DFFE_PP_/D``, ``core5_req_addr[23]``, 25.98, 9.09, -16.89, 4.02, , , 9.09
   ``g_bank[4].u_bank.u_replay_queue.slot_marked[1]$_SDFFE_PP0P_/SI``, ``g_bank[4].u_bank.slot_eligible[1]$_SDFF_PP0_/QN``, 9.91, 9.49, -0.42, 2.95, 2.59, -0.63, 9.49
   ``u_reg_block.hs_rdata_q[18]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[17]$_DFFE_PP_/QN``, 9.94, 9.63, -0.32, 3.09, 2.78, -0.34, 9.63
   ``u_core5.entry_addr[0][8]$_DFFE_PP_/D``, ``core5_req_addr[8]``, 26.05, 9.71, -16.34, 3.33, , , 9.71
   ``g_bank[0].u_bank.entry_beats[1]$_SDFFE_PP0P_/SI``, ``g_bank[0].u_bank.init_done_q$_SDFFE_PP0P_/QN``, 10.37, 9.73, -0.64, 3.27, 2.96, -0.73, 9.73
   ``g_bank[4].u_bank.main_state[2]$_SDFFE_PP0P_/SI``, ``g_bank[4].u_bank.main_state[3]$_SDFFE_PP0P_/QN``, 9.88, 9.73, -0.15, 3.04, 2.68, -0.34, 9.73
   ``g_bank[3].u_bank.main_state[0]$_SDFFE_PP0P_/SI``, ``g_bank[3].u_bank.slot_eligible[1]$_SDFF_PP0_/QN``, 10.08, 9.77, -0.31, 2.38, 2.06, -0.44, 9.77
   ``u_reg_block.hs_rdata_q[16]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[31]$_DFFE_PP_/QN``, 9.95, 9.80, -0.15, 3.09, 2.78, -0.18, 9.80
   ``u_core5.entry_addr[0][19]$_DFFE_PP_/D``, ``core5_req_addr[19]``, 34.46, 9.84, -24.62, 4.16, , , 9.84
   ``u_reg_block.hs_rdata_q[11]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[15]$_DFFE_PP_/QN``, 10.17, 9.85, -0.32, 3.42, 3.09, -0.37, 9.84
   ``g_bank[4].u_bank.u_replay_queue.slot_older[2]$_DFFE_PP_/SI``, ``g_bank[4].u_bank.u_replay_queue.slot_older[14]$_DFFE_PP_/QN``, 10.31, 9.86, -0.46, 0.78, 0.59, -0.54, 9.85
   ``u_reg_block.hs_rdata_q[27]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[20]$_DFFE_PP_/QN``, 10.28, 9.88, -0.40, 3.10, 2.78, -0.43, 9.88
   ``g_bank[4].u_bank.axi_read_error$_SDFF_PP0_/SI``, ``g_bank[3].u_bank.ar_valid$_SDFFE_PP0P_/QN``, 10.07, 9.89, -0.19, 2.40, 2.17, -0.24, 9.89
   ``u_reg_block.hs_rdata_q[8]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[7]$_DFFE_PP_/QN``, 10.12, 9.91, -0.20, 3.43, 3.10, -0.25, 9.91
   ``u_axi_manager.u_ar_arbiter.above_q[3]$_SDFFE_PP0P_/SI``, ``u_axi_manager.u_ar_arbiter.above_q[2]$_SDFFE_PP0P_/QN``, 10.15, 9.94, -0.21, 2.31, 2.07, -0.30, 9.94
   ``u_reg_block.hs_rdata_q[12]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[9]$_DFFE_PP_/QN``, 10.08, 9.95, -0.13, 3.42, 3.10, -0.18, 9.95
   ``u_reg_block.hs_rdata_q[0]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[1]$_DFFE_PP_/QN``, 10.27, 9.97, -0.30, 3.43, 3.10, -0.35, 9.97
   ``g_bank[1].u_bank.row_register[53]$_DFF_P_/SI``, ``g_bank[1].u_bank.row_register[37]$_DFF_P_/QN``, 10.27, 10.00, -0.27, 2.29, 2.02, -0.32, 10.00
   ``u_reg_block.hs_rdata_q[17]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[23]$_DFFE_PP_/QN``, 10.28, 10.03, -0.25, 3.09, 2.78, -0.28, 10.03
   ``u_reg_block.hs_rdata_q[30]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[21]$_DFFE_PP_/QN``, 10.37, 10.06, -0.31, 3.09, 2.78, -0.33, 10.06
   ``g_bank[4].u_bank.u_replay_queue.slot_valid[3]$_SDFFE_PP0P_/SI``, ``g_bank[4].u_bank.slot_eligible[2]$_SDFF_PP0_/QN``, 10.57, 10.07, -0.49, 0.90, 0.70, -0.58, 10.07
   ``u_core5.entry_addr[0][23]$_DFFE_PP_/D``, ``core5_req_addr[23]``, 27.24, 10.17, -17.06, 4.16, , , 10.17
   ``u_core5.entry_addr[1][8]$_DFFE_PP_/D``, ``core5_req_addr[8]``, 26.76, 10.24, -16.52, 3.57, , , 10.24
   ``u_reg_block.hs_rdata_q[29]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[24]$_DFFE_PP_/QN``, 10.38, 10.26, -0.12, 3.10, 2.78, -0.15, 10.26
   ``u_reg_block.hs_rdata_q[3]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[8]$_DFFE_PP_/QN``, 10.51, 10.26, -0.25, 3.43, 3.10, -0.31, 10.26
   ``u_reg_block.hs_rdata_q[25]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[19]$_DFFE_PP_/QN``, 10.64, 10.26, -0.38, 3.09, 2.78, -0.41, 10.26
   ``u_axi_manager.ar_line_q[18]$_DFFE_PP_/SI``, ``u_axi_manager.ar_line_q[20]$_DFFE_PP_/QN``, 11.47, 10.27, -1.20, 3.05, 2.69, -1.32, 10.27
   ``g_bank[3].u_bank.entry_request[3][11]$_DFFE_PP_/SI``, ``g_bank[3].u_bank.entry_request[1][0]$_DFFE_PP_/QN``, 15.40, 10.28, -5.12, 2.81, -1.65, -0.81, 10.28
   ``u_reg_block.hs_rdata_q[6]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[12]$_DFFE_PP_/QN``, 10.43, 10.34, -0.10, 3.43, 3.10, -0.14, 10.34
   ``u_reg_block.hs_rdata_q[24]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[18]$_DFFE_PP_/QN``, 10.62, 10.37, -0.25, 3.09, 2.78, -0.28, 10.37
   ``u_reg_block.hs_rdata_q[28]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[25]$_DFFE_PP_/QN``, 10.75, 10.38, -0.37, 3.09, 2.78, -0.40, 10.38
   ``g_bank[5].u_bank.u_refill_buffer.r_room$_SDFF_PP0_/SI``, ``g_bank[4].u_bank.ar_valid$_SDFFE_PP0P_/QN``, 10.77, 10.44, -0.33, 3.44, 3.12, -0.46, 10.44
   ``u_reg_block.hs_rdata_q[19]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[30]$_DFFE_PP_/QN``, 10.83, 10.49, -0.33, 3.09, 2.78, -0.37, 10.49
   ``g_bank[6].u_bank.row_register[36]$_DFF_P_/SI``, ``g_bank[6].u_bank.row_register[1]$_DFF_P_/QN``, 11.14, 10.49, -0.65, 2.73, 2.44, -0.64, 10.49
   ``u_axi_manager.ar_line_q[21]$_DFFE_PP_/SI``, ``u_axi_manager.ar_line_q[19]$_DFFE_PP_/QN``, 10.93, 10.50, -0.43, 3.05, 2.68, -0.50, 10.50
   ``u_reg_block.hs_rdata_q[13]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[11]$_DFFE_PP_/QN``, 10.65, 10.52, -0.13, 3.42, 3.09, -0.18, 10.52
   ``g_bank[5].u_bank.slot_eligible[2]$_SDFF_PP0_/SI``, ``g_bank[5].u_bank.slot_eligible[1]$_SDFF_PP0_/QN``, 10.89, 10.53, -0.36, 1.34, 1.19, -0.46, 10.53
   ``g_bank[7].u_bank.slot_eligible[2]$_SDFF_PP0_/SI``, ``g_bank[7].u_bank.slot_eligible[3]$_SDFF_PP0_/QN``, 10.68, 10.56, -0.12, 2.16, 1.86, -0.30, 10.56
   ``u_reg_block.hs_rdata_q[9]$_DFFE_PP_/SI``, ``u_reg_block.hs_rdata_q[10]$_DFFE_PP_/QN``, 11.20, 10.58, -0.61, 3.43, 3.10, -0.66, 10.58

