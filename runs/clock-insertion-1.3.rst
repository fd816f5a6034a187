Mean clock insertion of the layout of the RTL of d494eb1
========================================================

The layout of commit e954764 gave ``clk_core`` a mean insertion of 557.4 ps at SS and 344.1 ps at FF by the flow's clock report of the repair stage, 12.8 ps and 6.8 ps over the release 1.3 bound of 1 ps above release 1.2's 543.6 and 336.3 ps, and ``make clock-check`` failed on it. This record gives the cause, the flow changes of commits 94ca310 and 31681fc, and the layout that they build.

How the figures were read
-------------------------

The tap depths of e954764 and of the new layout are the tree stage's own log lines (``cts: tap N reached at ..., its flops at ... on average``): the SS arrival at each tap buffer's input and the mean SS arrival of the flops below it, on placement estimates. Depth is the second less the first. The branch depths and spans were read by an analysis session that is not part of the project: it loaded a database, estimated parasitics from placement as the tree stage does, walked each tap's net down through buffers and clock gates, and read the SS arrival of every clock gate's clock pin and of every flop clock pin, with the flops' places from the placement DEF. It read the tree stage database of e954764 and the final database of ceb0484 (whose tree stage database was not kept), and the repair stage databases of the candidates below with the repair stage's own extraction.

Cause
-----

The tree stage builds one tap for each of the eight bank slices, balances the tree below each tap, and then delays every tap until its flops meet the mean of the latest tap's flops. A tap's depth is therefore set by its deepest branch, and the block's insertion by the deepest tap.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Depth below the tap, SS (ps)
     - tap 0
     - tap 1
     - tap 2
     - tap 3
     - tap 4
     - tap 5
     - tap 6
     - tap 7
   * - ceb0484, final database
     - 220.6
     - 260.7
     - 224.7
     - 275.5
     - 248.1
     - 222.8
     - 215.7
     - 219.5
   * - e954764, tree stage
     - 216.2
     - 251.6
     - 316.5
     - 205.9
     - 202.5
     - 237.9
     - 201.8
     - 211.4
   * - 31681fc, tree stage
     - 201.1
     - 199.8
     - 239.9
     - 195.5
     - 213.9
     - 218.5
     - 194.0
     - 217.1

On e954764 the deepest branches of tap 2 were those of the victim buffer gates of banks 0 and 1. Each gate clocks its bank's 512 victim rows, which placement spreads along the write data's way to the AXI manager at the east edge: bank 0's rows lie from x = 35 to 307 um and y = 9 to 56 um, bank 1's from x = 67 to 307 um. The gates stood at the middle of their rows (x near 107 and 118 um, inside slice 2), 32 ps below the tap's input, and their flops arrived 298.4 and 282.5 ps after the gates, so the tap's other sinks were delayed to match and tap 2 came out 316.5 ps deep. On ceb0484 the rows were spread the same way (bank 0 from x = 33 to 314 um), but the gates of banks 0, 2, 3 and 4 stood in slice 3, whose branches were 217 to 253 ps deep, and tap 3 was the deepest at 275.5 ps. The rows' spread is the same in both layouts; the RTL of d494eb1 moved where the placement put the gates, and so which tap carried the deepest branch and how deep it came out.

Of the 1,904 gated groups on e954764, 233 spanned more than 60 um and 92 more than 100 um (half perimeter), among them groups of 14 or 15 flops spread over 150 to 230 um.

Mend
----

Commit 94ca310 splits, in the tree stage, each clock gate whose sinks span more than 80 um (half perimeter of their box): the sinks are halved at the median of the longer side until each part fits, and each part after the first gets a copy of the gate on the same clock, enable and test enable, placed at the part's middle. On the same placement it split 142 gates into 366 more copies. The taps' depths came to 194.0 to 239.9 ps, the taps took 0 to 2 delay buffers in place of 0 to 4, and the tree stage's mean insertion fell from 536.8 to 460.4 ps at SS and from 331.2 to 286.1 ps at FF.

The repair stage of that first layout ended at 195.5 ps of skew at SS. The 15 flops of bank 4's ``buffer_request[0][11]`` to ``[25]`` arrived at 645 ps: their leaf, a ``BUFx16f`` behind ``clockgate$_1370``, was still 54.1 ps slow after sizing, and the leaf split copied the buffer twice onto its input net, which behind a gate is the gate's own output, so the ``ICGx1`` drove three ``BUFx16f`` inputs and its output arrived 160 ps after its clock pin. Two variants of the repair stage were run on the same routed database:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Repair stage variant
     - Skew at SS
     - Latest flop
     - Leaf slew
   * - copies on the gate's net (as at e954764)
     - 195.5 ps
     - 645.3 ps
     - 51.9 ps
   * - the same, the gate sized one step a copy (``ICGx3``)
     - 117.3 ps
     - 567.3 ps
     - 51.9 ps
   * - groups behind a gate get buffers of their own (31681fc)
     - 75.8 ps
     - 525.7 ps
     - 51.9 ps

A third variant, which sized the gate one step a round in place of splitting, still read 53.6 ps of leaf slew with the gate at ``ICGx2`` and was stopped in its second round. Commit 31681fc takes the third row: a slow leaf whose buffer a clock gate drives is split with a new buffer for each group below the leaf buffer, one stage more for those flops.

Layout of commit 31681fc
------------------------

The layout stages ran at ``THREADS=8`` from the placement of e954764, which the flow changes do not reach (tree stage 293 s, routing 552 s, repair 291 s). Final DEF ``2668840c...``, netlist ``a67249f3...``, GDS ``02244cd0...`` (``make digests``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Flow figure
     - e954764
     - 31681fc
   * - mean insertion of ``clk_core``, SS / FF
     - 557.4 / 344.1 ps
     - 478.3 / 296.8 ps
   * - range at SS; skew SS / FF
     - 534.5 to 596.6 ps; 62.0 / 43.8 ps
     - 449.9 to 525.7 ps; 75.8 / 50.1 ps
   * - port registers from the mean, SS / FF
     - 35.3 / 19.3 ps
     - 35.0 / 27.7 ps
   * - worst flop clock-pin slew at SS
     - 51.9 ps
     - 51.9 ps
   * - setup at SS / hold at FF, flow's extraction
     - +6.0 / +16.3 ps
     - +4.0 / +16.6 ps
   * - flop clock gates
     - 1,904
     - 2,270
   * - instances after repair
     - 172,083
     - 171,265

``make clock-check`` passes all five bounds on it. The mean insertion falls by 79.1 ps at SS and 47.3 ps at FF from e954764, and by 65.3 ps and 39.5 ps from release 1.2, an interface change that the integration notes and the release list name. The skew rose from 62.0 to 75.8 ps, within the 80 ps target: the taps are delayed in steps of one ``BUFx4``, about 20 ps, and land up to 15.7 ps from their aim, and the repair stage delays every leaf more than 76 ps before the latest flop.

Setup at sign-off and the hold trim (commit 08eeeda)
----------------------------------------------------

The whole sign-off of the layout of 31681fc (runs/signoff-31681fc.rst) passed slack 42 of 42 but read +7.7 ps of setup at SS, under the +10 ps goal, on ``axi_rdata[144]`` and ``axi_rdata[192]`` into the AXI read buffer; its five worst ``clk_core`` setup paths were all ``axi_rdata`` inputs. Each of them runs through four hold cells from the repair stage's first round, 269 ps at SS. The analysis session, reading the repair stage database with the stage's own extraction and constraints, found 41 to 53 ps of hold slack at FF left on those paths and 79 to 101 ps on the core inputs that were also under 8 ps of setup (the core inputs' hold repair counts 30 ps more than the constraints). The capture registers at the east edge hang on tap 7, whose flops arrive early at SS and late at FF against the register that the port budgets count from (451 against 514 ps at SS, 333 against 276 ps at FF for ``r_data_q[0][144]``), because the taps are aligned at SS only.

Commit 08eeeda makes the repair stage, from its second round on, remove hold cells from paths that start at an input port and have less than 8 ps of setup at SS (the sign-off reads port paths as little as 2.76 ps better than the stage's extraction), largest first, while the worst hold slack through the cell at FF, less its own delay there, stays above the 14.5 ps margin (44.5 ps at the core inputs). On the routed database of 31681fc it removed 16 hold cells from 16 port paths, 485.1 ps at FF in all; the remover refused two on ``core1_req_valid``. A first version stopped with a Tcl error, because it kept the timer's path objects across a removal. The stage ends at setup +4.0 ps and hold +16.6 ps on its own extraction, the clock report is the same to 0.1 ps, and the layout has 171,302 instances (final DEF ``0ccd34eb...``, netlist ``26ff5dca...``, GDS ``ed5f1db9...``).
