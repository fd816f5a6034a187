Balanced scan chains for release 1.3
====================================

Release 1.2 gave each bank slice two chains, cut at the median height of the slice's flops, so the 16 ``clk_core`` chains ran from 1,276 flops (bank 3's slice) to 2,860 (bank 2's) and a pattern load took 28.60 us. The placement now sorts the 39,036 ``clk_core`` flops from west to east and cuts them into 16 runs of equal length, two to each slice pitch, and the runs take the chains in the order of their ``scan_in`` pins. Every slice holds more flops than a run, so a run crosses at most one slice border, and the stitch stops if a slice ever holds no more flops than a run. After the clock tree, each chain is ordered by the tap of the slice tree that clocks its flops, then by clock leaf, then along columns, so that it passes from each slice tree to the next only once. The ``clk_reg`` chain is stitched as before. This answers the chain part of row U3 of *Humenne-L1D Design Review*, fourth round.

Every figure here is of the candidate layout of commit fd12ff1, built at THREADS=4 in a build seeded from release 1.2's, unless a row names release 1.2.

Chains
------

The stitch cut runs of 2,440 flops for chains 1 to 9 and 13 to 15 and of 2,439 for chains 0 and 10 to 12, and the order by tree kept every length. The longest chain has 2,440 flops, so a load takes 24.40 us at the 10 ns shift period, 4.20 us less than release 1.2. Each chain's places, slices and inversion are listed in *Humenne-L1D Integration Notes*, section *Scan*.

Although a run spans at most two slices, its flops hang on up to five slice trees. A clock gate is given to the tap of the slice in which it stands, near the centre of its flops, and the flops behind a gate whose register is spread over the die, such as a bank's victim buffer rows, may sit several slices away. Chain 9, placed wholly in slice 0, is clocked from taps 0, 1 and 3.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Flops
     - Slice trees that clock them
   * - 0
     - 2,439
     - 7
   * - 10, 11
     - 2,439
     - 6 and 7
   * - 12
     - 2,439
     - 2, 3, 5, 6 and 7
   * - 3, 4, 9
     - 2,440
     - three of taps 0 to 4
   * - 1, 2, 5, 8
     - 2,440
     - four of taps 0 to 5
   * - 6, 7, 13, 14, 15
     - 2,440
     - five of taps 0 to 7

Hold on the scan hops
---------------------

The review's case was that the flow repairs ``func`` only, and that in ``shift`` the flow's timer clocks no flop behind a clock gate whose test enable is held at 1. The library gives the ``SI`` pin of each SDFH scan flop three hold checks: one for ``SE`` high with ``D`` high, one for ``SE`` high with ``D`` low, and one without a condition whose table is the larger of the two at every point, in each of the kit's SDFH cells at SS, TT and FF. With ``scan_en`` held at 0 the timer drops the two conditioned checks and keeps the third, and in ``func`` the clock gates pass the clock, so the flow's hold repair already times every scan hop through its ``SI`` check with the functional clock arrivals. The reports of the repair stage show it, with ``SI`` endpoints among the worst hold paths of release 1.2.

``scripts/scan_hops.tcl`` (``make scan-hops``) was written to measure this. It traces every chain of a final DEF, times it at one corner on the parasitics of a sign-off slack run, reads the hold slack of each scan input once with ``scan_en`` at 0 and once with its case lifted and its own paths left out, and counts the hold endpoints under 15 ps by pin in both settings and with the case lifted alone. It fails if a hop's slack changes between the two settings by more than 0.05 ps, if a hop has no hold check or if one has negative slack. On release 1.2's layout and on the candidate, at FF and SS, no hop changed and the endpoint counts were equal in all three settings (at FF, 36 ``D`` and 371 ``SI`` endpoints on release 1.2, 32 and 370 on the candidate, and none at SS). Lifting the scan enable's case around the hold repair would therefore add no repair, true or false, and the tree and repair stages were left as they are. The check stands instead, so that a library or constraint change that drops the ``SI`` check from functional timing is seen.

A hop is listed when its two flops sit on different clock leaves. It counts as a slice hop when the leaves hang on different slice trees, a gate hop when they hang on the same tree behind different clock gates (or one behind a gate and one not), and a leaf hop otherwise. Of the candidate's 39,066 scan hops, 5,981 join two leaves.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Hops
     - Count
     - Worst hold at FF
     - Worst hold at SS
   * - slice
     - 44
     - +24.07 ps
     - +74.15 ps
   * - gate
     - 5,442
     - +9.01 ps
     - +16.60 ps
   * - leaf
     - 495
     - +10.19 ps
     - +27.27 ps
   * - release 1.2, all kinds
     - 5,866 (921, 4,480, 465)
     - +10.25 ps
     - +25.94 ps

The worst hop of all, +9.01 ps at FF, runs between two rows of bank 3's replay queue under tap 2 (``slot_request[341]`` to ``slot_request[717]``, chain 4). One gate hop is under +10 ps at FF, 113 gate hops and 12 leaf hops are under +15 ps, and no slice hop is under +24 ps. Release 1.2's chains, which follow the leaves' columns, passed between slice trees 921 times. The sign-off's own hold report in ``shift`` at FF lists the same hop as its fifth worst path at +9.0 ps, behind four port inputs, and its worst hold path at SS in both modes is the gate hop into ``g_bank[5].u_bank.buffer_request[0][54]`` at +16.6 ps, as this table reads it. The table of all 5,981 hops, with both corners, is committed beside this record as ``scan-1.3-hops.tsv``, written by ``make scan-hops``. The 44 slice hops are these.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 26 26 11 11

   * - Chain
     - Flop
     - Taps
     - From
     - To
     - FF (ps)
     - SS (ps)
   * - 1
     - 2
     - 2 to 3
     - ``g_bank[2].u_bank.u_response_queue.head_data[73]$_DFFE_PP_``
     - ``g_bank[4].u_bank.u_victim_buffer.rows[1][3]$_DFF_P_``
     - +56.83
     - +125.76
   * - 1
     - 43
     - 3 to 4
     - ``g_bank[3].u_bank.u_victim_buffer.rows[3][12]$_DFF_P_``
     - ``u_core6.entry_cmpdata[1][59]$_DFFE_PP_``
     - +38.79
     - +117.15
   * - 1
     - 2,392
     - 4 to 5
     - ``g_bank[4].u_bank.u_replay_queue.slot_request[211]$_DFFE_PP_``
     - ``g_bank[4].u_bank.entry_request[1][26]$_DFFE_PP_``
     - +27.97
     - +97.19
   * - 2
     - 6
     - 1 to 2
     - ``g_bank[1].u_bank.u_response_queue.head_data[72]$_DFFE_PP_``
     - ``u_reg_block.read_error_q[5]$_SDFF_PP0_``
     - +84.90
     - +203.19
   * - 2
     - 16
     - 2 to 3
     - ``g_bank[2].u_bank.u_response_queue.head_data[71]$_DFFE_PP_``
     - ``u_core5.entry_cmpdata[0][14]$_DFFE_PP_``
     - +75.88
     - +163.13
   * - 2
     - 1,789
     - 3 to 4
     - ``g_bank[1].u_bank.u_victim_buffer.rows[0][15]$_DFF_P_``
     - ``g_bank[4].u_bank.buffer_request[0][90]$_DFFE_PP_``
     - +27.47
     - +83.92
   * - 3
     - 1,249
     - 2 to 3
     - ``u_core1.entry_addr[1][5]$_DFFE_PP_``
     - ``g_bank[2].u_bank.u_victim_buffer.rows[3][106]$_DFF_P_``
     - +66.35
     - +107.68
   * - 3
     - 2,429
     - 3 to 4
     - ``g_bank[0].u_bank.u_victim_buffer.rows[0][99]$_DFF_P_``
     - ``g_bank[3].u_bank.u_victim_buffer.aw_line[20]$_DFFE_PP_``
     - +59.38
     - +120.39
   * - 4
     - 22
     - 1 to 2
     - ``g_bank[2].u_bank.data_stage_operation[64]$_DFFE_PP_``
     - ``g_bank[2].u_bank.entry_request[0][60]$_DFFE_PP_``
     - +34.43
     - +110.34
   * - 4
     - 2,114
     - 2 to 3
     - ``g_bank[2].u_bank.buffer_request[1][12]$_DFFE_PP_``
     - ``g_bank[2].u_bank.u_victim_buffer.rows[3][116]$_DFF_P_``
     - +48.96
     - +132.72
   * - 5
     - 895
     - 1 to 2
     - ``g_bank[2].u_bank.execute_stage_request[149]$_DFFE_PP_``
     - ``g_bank[2].u_bank.u_victim_buffer.aw_line[27]$_DFFE_PP_``
     - +34.30
     - +104.66
   * - 5
     - 2,266
     - 2 to 3
     - ``u_core0.entry_addr[0][4]$_DFFE_PP_``
     - ``g_bank[1].u_bank.u_victim_buffer.rows[0][41]$_DFF_P_``
     - +60.87
     - +113.31
   * - 5
     - 2,436
     - 3 to 4
     - ``g_bank[2].u_bank.u_victim_buffer.rows[1][21]$_DFF_P_``
     - ``g_bank[2].u_bank.u_victim_buffer.aw_line[8]$_DFFE_PP_``
     - +66.12
     - +136.05
   * - 6
     - 10
     - 0 to 1
     - ``g_bank[0].u_bank.u_refill_buffer.g_slot[0].stored_data[214]$_DFF_P_``
     - ``g_bank[1].u_bank.buffer_request[0][162]$_DFFE_PP_``
     - +41.23
     - +114.64
   * - 6
     - 2,179
     - 1 to 2
     - ``u_core0.entry_wdata[1][44]$_DFFE_PP_``
     - ``g_bank[2].u_bank.u_replay_queue.slot_request[656]$_DFFE_PP_``
     - +32.47
     - +77.21
   * - 6
     - 2,211
     - 2 to 3
     - ``g_bank[2].u_bank.u_refill_buffer.g_slot[0].stored_data[169]$_DFF_P_``
     - ``g_bank[0].u_bank.u_victim_buffer.rows[0][88]$_DFF_P_``
     - +65.02
     - +160.61
   * - 6
     - 2,439
     - 3 to 4
     - ``g_bank[1].u_bank.u_victim_buffer.rows[1][17]$_DFF_P_``
     - ``g_bank[2].u_bank.u_victim_buffer.aw_line[7]$_DFFE_PP_``
     - +60.01
     - +131.97
   * - 7
     - 859
     - 0 to 1
     - ``g_bank[2].u_bank.u_replay_queue.slot_request[396]$_DFFE_PP_``
     - ``g_bank[2].u_bank.u_replay_queue.slot_request[454]$_DFFE_PP_``
     - +35.33
     - +96.69
   * - 7
     - 2,345
     - 1 to 2
     - ``g_bank[1].u_bank.buffer_request[0][170]$_DFFE_PP_``
     - ``g_bank[0].u_bank.u_victim_buffer.aw_line[4]$_DFFE_PP_``
     - +64.61
     - +161.59
   * - 7
     - 2,346
     - 2 to 3
     - ``g_bank[0].u_bank.u_victim_buffer.aw_line[4]$_DFFE_PP_``
     - ``g_bank[0].u_bank.u_victim_buffer.rows[2][72]$_DFF_P_``
     - +85.15
     - +184.59
   * - 7
     - 2,432
     - 3 to 4
     - ``g_bank[0].u_bank.u_victim_buffer.rows[0][109]$_DFF_P_``
     - ``g_bank[1].u_bank.readout_way$_DFFE_PP_``
     - +38.01
     - +118.18
   * - 8
     - 2,270
     - 0 to 1
     - ``g_bank[0].u_bank.u_refill_buffer.g_slot[1].stored_data[165]$_DFF_P_``
     - ``g_bank[0].u_bank.readout_tag[11]$_DFFE_PP_``
     - +42.20
     - +132.43
   * - 8
     - 2,290
     - 1 to 2
     - ``g_bank[2].u_bank.data_stage_operation[31]$_DFFE_PP_``
     - ``g_bank[0].u_bank.u_victim_buffer.aw_line[3]$_DFFE_PP_``
     - +76.63
     - +155.49
   * - 8
     - 2,295
     - 2 to 3
     - ``g_bank[0].u_bank.u_victim_buffer.aw_line[12]$_DFFE_PP_``
     - ``g_bank[0].u_bank.u_victim_buffer.rows[3][115]$_DFF_P_``
     - +66.86
     - +149.10
   * - 9
     - 2,427
     - 0 to 1
     - ``g_bank[1].u_bank.entry_request[0][21]$_DFFE_PP_``
     - ``g_bank[0].u_bank.u_response_queue.head_data[67]$_DFFE_PP_``
     - +33.34
     - +74.43
   * - 9
     - 2,439
     - 1 to 3
     - ``g_bank[0].u_bank.u_victim_buffer.aw_entry[0]$_DFFE_PP_``
     - ``g_bank[0].u_bank.readout_way$_DFFE_PP_``
     - +36.49
     - +78.22
   * - 10
     - 11
     - 6 to 7
     - ``g_bank[7].u_bank.u_victim_buffer.aw_line[4]$_DFFE_PP_``
     - ``g_bank[6].u_bank.entry_request[3][172]$_DFFE_PP_``
     - +24.93
     - +87.12
   * - 11
     - 1,458
     - 6 to 7
     - ``g_bank[6].u_bank.u_replay_queue.slot_request[392]$_DFFE_PP_``
     - ``g_bank[6].u_bank.entry_request[2][14]$_DFFE_PP_``
     - +28.81
     - +91.05
   * - 12
     - 2
     - 2 to 3
     - ``g_bank[2].u_bank.u_victim_buffer.aw_line[0]$_DFFE_PP_``
     - ``g_bank[0].u_bank.u_victim_buffer.rows[0][23]$_DFF_P_``
     - +74.32
     - +152.32
   * - 12
     - 55
     - 3 to 5
     - ``g_bank[1].u_bank.u_victim_buffer.rows[0][14]$_DFF_P_``
     - ``g_bank[6].u_bank.buffer_request[1][156]$_DFFE_PP_``
     - +137.46
     - +271.40
   * - 12
     - 61
     - 5 to 6
     - ``g_bank[6].u_bank.buffer_request[1][152]$_DFFE_PP_``
     - ``u_axi_manager.aw_line_q[22]$_DFFE_PP_``
     - +74.18
     - +189.26
   * - 12
     - 2,436
     - 6 to 7
     - ``g_bank[6].u_bank.u_replay_queue.slot_request[169]$_DFFE_PP_``
     - ``g_bank[7].u_bank.u_victim_buffer.aw_line[0]$_DFFE_PP_``
     - +32.73
     - +83.96
   * - 13
     - 4
     - 1 to 3
     - ``g_bank[0].u_bank.u_victim_buffer.aw_line[0]$_DFFE_PP_``
     - ``g_bank[4].u_bank.u_victim_buffer.rows[3][37]$_DFF_P_``
     - +81.58
     - +161.02
   * - 13
     - 682
     - 3 to 5
     - ``g_bank[3].u_bank.u_victim_buffer.aw_line[0]$_DFFE_PP_``
     - ``u_axi_manager.head_onehot_q[0]$_SDFFE_PP0P_``
     - +86.50
     - +211.01
   * - 13
     - 1,341
     - 5 to 6
     - ``g_bank[5].u_bank.u_refill_buffer.g_slot[0].stored_entry[0]$_DFF_P_``
     - ``g_bank[5].u_bank.u_replay_queue.slot_request[546]$_DFFE_PP_``
     - +59.34
     - +133.02
   * - 13
     - 2,436
     - 6 to 7
     - ``u_core3.rsp_tag[5]$_DFF_P_``
     - ``u_axi_manager.order_count[1]$_SDFF_PP0_``
     - +64.19
     - +166.93
   * - 14
     - 3
     - 2 to 3
     - ``g_bank[0].u_bank.u_victim_buffer.aw_line[15]$_DFFE_PP_``
     - ``g_bank[2].u_bank.u_victim_buffer.wb_valid$_SDFFE_PP0P_``
     - +130.34
     - +233.67
   * - 14
     - 12
     - 3 to 4
     - ``g_bank[2].u_bank.u_victim_buffer.rows[1][106]$_DFF_P_``
     - ``u_core7.entry_cmpdata[1][55]$_DFFE_PP_``
     - +44.97
     - +102.84
   * - 14
     - 67
     - 4 to 5
     - ``g_bank[1].u_bank.u_victim_buffer.aw_line[17]$_DFFE_PP_``
     - ``g_bank[5].u_bank.buffer_request[1][97]$_DFFE_PP_``
     - +127.29
     - +212.90
   * - 14
     - 2,395
     - 5 to 6
     - ``g_bank[5].u_bank.entry_request[2][143]$_DFFE_PP_``
     - ``g_bank[5].u_bank.entry_request[1][181]$_DFFE_PP_``
     - +44.41
     - +120.05
   * - 15
     - 3
     - 1 to 3
     - ``g_bank[0].u_bank.u_response_queue.head_data[72]$_DFFE_PP_``
     - ``g_bank[4].u_bank.u_victim_buffer.rows[3][117]$_DFF_P_``
     - +75.90
     - +151.98
   * - 15
     - 29
     - 3 to 4
     - ``g_bank[1].u_bank.u_victim_buffer.rows[1][0]$_DFF_P_``
     - ``g_bank[4].u_bank.u_refill_buffer.g_slot[1].stored_data[205]$_DFF_P_``
     - +24.07
     - +74.15
   * - 15
     - 883
     - 4 to 5
     - ``g_bank[4].u_bank.u_replay_queue.slot_request[531]$_DFFE_PP_``
     - ``g_bank[4].u_bank.entry_request[1][28]$_DFFE_PP_``
     - +69.15
     - +136.23
   * - 15
     - 2,439
     - 5 to 6
     - ``g_bank[6].u_bank.buffer_request[1][153]$_DFFE_PP_``
     - ``g_bank[6].u_bank.in_ready_q$_SDFF_PP0_``
     - +130.46
     - +302.45

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make place`` then ``make final``, THREADS=4
     - final DEF written 24 minutes after the start. Synthesis ran again because the kit copy was rewritten, and its netlist is byte for byte release 1.2's
   * - ``make check_floorplan``
     - all checks passed, with ``chain_balance`` at 16 ``clk_core`` chains of 2,439 to 2,440 flops, at most 0.03% from their mean of 2,439.75
   * - ``make check_floorplan-broken``
     - the check failed on ``chain_balance`` alone (2,340 to 2,540 flops, 4.11% from the mean) on a copy with 100 flops moved from chain 9 to chain 8, as it must
   * - ``make scan-shift``
     - SCAN-CHAINS PASS and SCAN-SHIFT PASS, 39,083 flops through 17 chains. Chains 0 and 10 to 12 (2,439 flops) and 16 (47) invert, and the other twelve do not
   * - ``make frozen-start``, ``signoff run --only frozen``
     - PASS, 3 of 3 items, 131 s
   * - ``signoff run -j 4 --only slack``
     - FAIL, 41 of 42 items, 1,412 s. Setup is -3.6 ps in ``func`` at SS at one endpoint, the enable of a clock gate in bank 4 (from ``g_bank[4].u_bank.u_replay_queue.slot_valid[0]``). Hold is +7.9 ps at FF (``core6_req_wdata[54]``) and +16.6 ps at SS, in both modes
   * - ``make scan-hops``, candidate and release 1.2
     - pass at FF and SS on both layouts

The candidate is not closed. By the flow's own extraction after the fourth repair round, setup at SS is -19.5 ps (TNS -80.7 ps), mostly at clock gate enables in banks 4 and 5, against -1.1 ps on release 1.2. Six electrical violations are left. Five of them, 42 to 46 ps of slew over the 320 ps limit, lie on the output net of one clock gate (``clockgate$_1736``), whose flops spread from x = 230 to 310 um along the north edge and whose leaf buffer the clock split copied three times on that net, and the sixth is 1.8 ps over at a port buffer. Hold at FF is +9.5 ps. The sign-off's slack run reads setup 16 ps better, -3.6 ps at a single clock gate enable, and hold 1.6 ps worse, +7.9 ps at FF, both short of the job's +10 ps goals. The flow's clock report reads a ``clk_core`` skew of 204.1 ps at SS, with a mean insertion of 526.4 ps at SS and 324.1 ps at FF. None of the failing paths is a scan path, but the scan wiring changed the placement from the stitch on, so these figures differ from release 1.2's. The margins and the clock split are the work of other release 1.3 changes, and this layout was not run with them.

Not run
-------

The equivalence check, the reset simulation, the deck DRC, the power and IR checks and a whole sign-off were not run on the candidate. The count of unclocked registers in each mode and the hand-off's shift timing, which row U3 also asks for, belong to the hand-off change and were not run here.
