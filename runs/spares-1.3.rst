Spare cells for release 1.3
===========================

Release 1.3 gets clusters of spare gates, so that a later functional change can be made in metal alone (the design review, fourth round, finding U4). Each cluster is one row of 13 cells: two NAND2, two NOR2, two inverters, a buffer, an AOI22, an OAI22, an AO22 and an XOR2, with a TIELO and a TIEHI that tie their inputs. The kit has no multiplexer, so an AO22 and the second inverter stand in for one, the inverter making the inverted select. The clusters stand on a lattice of 18.684 by 15.12 um over the logic strips and the bank channels, 148 of them, and every logic cell of the layout has a whole cluster within 20 um. This record gives the design, its count and area, and what was run on it.

Cells
-----

Every spare is the kit's x1 size or, where the kit has no x1, its smallest above (BUFx2). All are RVT. A spare leaks from tape-out until an ECO wires it up, and RVT is the kit's flavour with the least leakage. A metal-only change cannot swap a cell for a faster flavour, so an ECO path that needs LVT speed has to be met by the cells around it.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 14 30 10 14 32

   * - Kind
     - Cell
     - Count
     - Width (um)
     - Inputs
   * - ``tielo``
     - TIELOx1_ASAP7_75t_R
     - 1
     - 0.162
     - drives the cluster's net ``spare_<cluster>_low``
   * - ``tiehi``
     - TIEHIx1_ASAP7_75t_R
     - 1
     - 0.162
     - drives ``spare_<cluster>_high``
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - 2
     - 0.324
     - A low, B high
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - 2
     - 0.324
     - A low, B high
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - 2
     - 0.162
     - A low
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - 1
     - 0.270
     - A low
   * - ``aoi22``
     - AOI22x1_ASAP7_75t_R
     - 1
     - 0.540
     - A1, A2 low, B1, B2 high
   * - ``oai22``
     - OAI22x1_ASAP7_75t_R
     - 1
     - 0.540
     - A1, A2 low, B1, B2 high
   * - ``ao22``
     - AO22x1_ASAP7_75t_R
     - 1
     - 0.486
     - A1, A2 low, B1, B2 high
   * - ``xor2``
     - XOR2x1_ASAP7_75t_R
     - 1
     - 0.648
     - A low, B high

Every output is open. Pins named B go to the TIEHI and all others to the TIELO, so each tie cell drives 14 or 11 pins and both tie cells of a cluster are in use. An ECO that takes a spare cuts its inputs off the tie nets and wires its output, all in metal.

Lattice and pitch
-----------------

A spare is reached by a wire that runs in x and then in y, so distances here are x plus y. On a lattice of pitch *px* by *py* the point farthest from every lattice point is the middle of a lattice cell, at *px*/2 + *py*/2. The logic lies in the south strip (y = 2.16 to 32.40 um), the north strip (120.72 to 149.04 um) and the four channels between the data macros' halos, each 55.66 um wide. The target is a spare of each kind within about 20 um of any logic cell.

* Rows: *py* = 15.12 um, 56 placement rows, with the lattice starting half a pitch inside the core. The south strip then holds two cluster rows at y = 9.72 and 24.84 um, each 7.56 um from its nearer strip edge. The north strip holds rows at 130.68 and 145.80 um, 9.96 um from its south edge and 3.24 um from the core's top. The channels hold the six rows from 39.96 to 115.56 um.
* Columns: *px* = 18.684 um, a twentieth of the core width and a fifth of the 93.42 um pitch of the bank pairs. The lattice then repeats with the banks, and each channel holds three columns 9.15 um from its halo edges, the same in all four channels.
* Reach: 9.34 + 7.56 = 16.9 um inside a lattice cell, and 9.34 + 9.96 = 19.3 um at the north strip's south edge, the worst place. A 20 um column pitch would give 19.96 um there and would not follow the bank period.

A lattice point is dropped when its cluster (3.0 um either side and one row above and below) would reach a macro's halo. That drops the 48 points over the data macros in the channel rows and the 4 points between each channel's two tag macros at y = 100.44 um, which leaves 148 of 200. The table generator measured the reach on a 1 um grid of the core outside the macro halos: 18.86 um at worst, at x = 2.2, y = 121.2 um, the north strip's south-west corner.

Count and area
--------------

Release 1.2's final DEF has 640,797 components: 473,943 fillers, 6,151 taps and end caps, 16 macros and 160,687 logic cells. The spare set is sized against the logic cells.

.. list-table:: Spare set
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Cells
     - Area (um2)
     - Share of release 1.2's logic cells
   * - spare gates
     - 1,628
     - 164.00
     - 1.01%
   * - tie cells
     - 296
     - 12.95
     - 0.18%
   * - whole set
     - 1,924
     - 176.94
     - 1.20%

The set takes 0.88% of the synthesized cell area of 20,168 um2, and 0.66% of the 26,900 um2 of cells in this build's final layout by the sign-off's placement check.

Flow
----

``flow/spares.tcl`` places the clusters in the place stage, after the incremental global placement that follows the scan stitch and before the first repair and legalization. It first computes the lattice of the floorplan from the spare settings in ``flow/settings.tcl`` and stops when that differs from the committed table ``flow/spares.tsv``, so the placed set and the table always agree. Each cluster is laid along the row under its lattice point, centred on it, stepping past any tap or end cap. Every spare and tie cell is placed FIRM (FIXED in DEF) and marked dont-touch, and so are its two tie nets. The later legalizations move the logic cells off the fixed clusters.

``make spare-table`` writes the table from the floorplan and the settings with ``scripts/spare_table.tcl``. The table lists each cluster's name, x and y of its lattice point in um, its kinds and its instance names. Instances are named ``spare_<cluster>_<kind>_<n>``, with the cluster named ``c<column>_<row>``, so an ECO script finds its cells by query, for example ``get_cells spare_c07_03_*`` for one cluster or ``get_cells spare_*_xor2_*`` for every spare XOR2. ``read_spare_table`` in ``flow/spare_clusters.tcl`` reads the table.

Every step after placement that removes, resizes or moves cells was read for what it does to the spares.

.. list-table:: Steps that could remove or change a spare
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What keeps the spares
   * - repair_design, repair_timing (place, clock tree, routing and repair stages)
     - The spares and their tie nets are dont-touch. The clock tree stage's repair reported the 296 tie nets as held rather than split, and the final layout holds every spare on its own tie nets.
   * - scan ordering clean-up, removal of buffers that drive nothing
     - It skipped fixed buffers but did not look at dont-touch. It now skips both (one line in ``flow/scan_order.tcl``), and still removed 5 buffers, as in release 1.2.
   * - scan stitch, removal of scan_out ties and of freed clock gate ties
     - Runs before the spares exist, and only on the nets it freed.
   * - scan swap, removal of plain flops
     - Runs before the spares exist.
   * - repair stage's upsizing of slow drivers
     - Skips dont-touch cells, and takes buffers and inverters that drive a listed pin, which no spare does.
   * - repair stage's locking before legalization
     - Locks and frees only cells placed as PLACED, and the spares stay FIRM.
   * - detailed placements, clock tree moves
     - Legalization does not move FIRM cells, and the clock tree stage moves only its own gates and buffers.
   * - hand-off netlist, final netlist
     - Drop only the cells without signal pins (fillers, taps).

Check
-----

``scripts/check_floorplan.tcl`` holds the spare table against the lattice of the layout it reads, and every cell that the table names against the layout: present, of its kind's cell, fixed, in the row at its cluster's point and within 3.0 um of it, with its inputs on its cluster's tie nets and its output open. It counts the spares by kind and measures the reach from every logic cell to the nearest whole cluster against 20 um. ``make check_floorplan`` reads the placed design as before, and ``make check_floorplan CHECK_LAYOUT=final`` reads the final DEF. ``make check_floorplan-broken`` removes ``spare_c07_03_buf_1`` from a copy of the final DEF, and passes only when the check then fails on that spare.

Results
-------

The layout was built on branch ``spares`` at commit 63d3cf1 with ``make final THREADS=4`` and ``make gds THREADS=4``, in a build folder seeded from release 1.2's. Synthesis ran again, since the stack script's log names the build folder, and wrote a netlist with the SHA-256 of release 1.2's. The flow then ran from the floorplan. A ``make check_floorplan`` given without THREADS=4 ran the floorplan, grid and place stages again at 8 threads, and the placed database came out with the same SHA-256 (``d86cbdd3``) as at 4 threads, which the clock tree stage had read. ``make gds THREADS=4`` ran those three stages once more at 4 threads, again to the same placed database, so the later stages did not rerun. The final DEF's SHA-256 starts ``60f33c01`` and that of the final netlist ``1728a0c8``.

.. list-table:: Checks on the layout of commit 63d3cf1
   :header-rows: 1
   :widths: 36 14 50

   * - Command
     - Result
     - Figures
   * - ``make check_floorplan THREADS=4`` (placed design)
     - pass
     - all 74 checks passed, spare_reach 18.66 um over 142,334 logic cells, worst at x = 282.7, y = 121.1 um
   * - ``make check_floorplan CHECK_LAYOUT=final THREADS=4``
     - fail, on scan_en_tree alone
     - 73 of 74 pass, among them spare_table, spare_cells (1,924 of 1,924), spare_kinds, spare_ties and spare_reach (18.77 um over 160,832 logic cells, worst at x = 189.2, y = 121.1 um). scan_en_tree fails with 58 loads on a net against 24.
   * - ``make check_floorplan-broken THREADS=4``
     - pass (the check failed as it must)
     - spare_cells fails with 1,923 of 1,924 found and names ``spare_c07_03_buf_1``, and spare_kinds fails with 147 buffers
   * - ``make equiv-layout THREADS=4``
     - pass
     - the final netlist, spares and tie cells included, proved equal to the RTL, exit status 0
   * - ``signoff run ... --only structure,crossings --out build/signoff/spares-structure``
     - PASS, PASS
     - structure 7 of 7 items, crossings 5 of 5 items, verdict SIGNOFF PARTIAL as for any --only run
   * - ``signoff run ... -j 4 --only placement,electrical --out build/signoff/spares-placement``
     - PASS, PASS
     - placement 4 of 4 items, electrical 13 of 13 items, with the note that neither Liberty nor the SDC limits fanout, so the 14 pins of each TIELO net and the 11 of each TIEHI net meet no fanout bar

A timing session that read the final DEF found the 13 cells of cluster ``c07_03`` with ``get_cells spare_c07_03_*``, 148 spare XOR2 with ``get_cells spare_*_xor2_*`` and 296 spare NAND2 with ``get_cells spare_*_nand2_*``, and ``read_spare_table`` gave the cluster's point as x = 142.290, y = 55.080 um.

The check of the final layout fails on the scan enable tree, which is not part of the spare set. The repairs after placement rebuffer the scan enable, and release 1.2's final DEF reads 62 loads on a net by the same check. So ``make check_floorplan CHECK_LAYOUT=final`` cannot pass until that check allows for the repairs, which this change leaves to the scan work.

The counts in the final layout are the table's: 148 clusters, 296 NAND2, 296 NOR2, 296 inverters, 148 each of buffer, AOI22, OAI22, AO22, XOR2, TIEHI and TIELO. The final DEF holds 640,360 components, 162,756 of them logic cells with the spares. The 1,628 spare gates are 1.00% of these and the 1,924 cells of the set 1.18%.

The spares moved the placement, and the later stages give other figures than release 1.2's. The flow's own figures of the two builds:

.. list-table:: Flow figures, release 1.2 and this build
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.2
     - Spares
   * - clock tree stage after repair, setup at SS / hold at FF (ps)
     - +2.4 / +10.0
     - -18.6 / +10.0
   * - routing stage extracted, setup at SS / hold at FF (ps)
     - -151.8 / +3.2
     - -36.8 / +1.6
   * - repair stage after its last round, setup at SS (TNS) / hold at FF (ps)
     - -1.1 (-3.7) / +8.1
     - -5.5 (-11.1) / +9.7
   * - electrical violations after the repair stage
     - 0
     - 0
   * - ``clk_core`` mean insertion, SS / FF, repair stage's clock report (ps)
     - 543.6 / 336.3
     - 509.1 / 316.1
   * - ``clk_core`` skew at SS, same report (ps)
     - 162.6
     - 162.4
   * - instances before the repair stage
     - 164,435
     - 166,987

Setup on the flow's extraction ends 4.4 ps worse than release 1.2's. No spare is on a timed path, and the spare set is the only change to what the flow builds, so the difference comes from the placement around the 148 fixed clusters. The margins of release 1.3 have to absorb it.

Spare flops
-----------

The set has no spare flop. A spare flop needs a clock, and each place for one fails a check that release 1.3 keeps. A plain flop outside the synchronizers fails the floorplan check's swap test, and a scan flop outside the chains fails its chain cover. A flop put on a chain changes the chain lengths that release 1.3 balances and the scan shift test's expected lengths. A flop with its clock pin tied is unclocked, which the hand-off target of no unclocked register forbids, and one on a clock leaf adds a sink that the clock tree work has to balance. The equivalence check would also have to accept a register that the RTL does not have. None of these was tried, so an ECO that needs state must take a flop from the logic.

What was not run
----------------

The scan shift test, the reset test, the power and IR checks, the sign-off's slack, clocks, routing and deck checks and the rest of the sign-off were not run on this layout, so its power, drop and sign-off slack are unknown. A first start of the placement and electrical checks was stopped at once, because less than 14 GB of memory was free, and the run above was started again later. The digests of the final layout were not compared between two builds. No ECO was made with the spares, so the names and the table were used only by the flow, the check and the queries above.
