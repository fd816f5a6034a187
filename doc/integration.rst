==============================
Humenne-L1D Integration Notes
==============================

Humenne-L1D is delivered as the flat hard macro ``humenne_l1d`` on ASAP7 with M8 and M9 removed. It contains the eight banks with their sixteen SRAM macros, the crossbars, the AXI4 manager and the register block, with its own power grid on M1 to M7 and scan chains stitched in the layout. This guide gives what you need to place the block in a chip and connect it. The ports and their protocols are described in *Humenne-L1D Interface*, and the budgets that these notes repeat are derived in *Humenne-L1D Specification*.

The figures in these notes are those of release 1.2, the layout of commit 2d613d6, whose clock tree and power grid were rebuilt for power, and of the ``make handoff`` run on the release build (*Humenne-L1D Releases*). Release 1.2 keeps release 1.1's pins, pin order and outline, but its clock insertion is higher (section *Clocks*). Release 1.1 (the layout of commit 7a3ca77) and release 1.0 (the layout of commit ecd79fa) had other clock insertion, and release 1.0 other pin positions and scan chain lengths. Take the views and figures of the layout that you receive from its own hand-off run.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - Die
     - 378.000 x 151.200 um (57,153.6 um²), lower-left corner at the origin
   * - Orientation
     - R0 as delivered, with the long side east to west
   * - Layers used
     - M1 to M7, nothing above M7
   * - Supplies
     - ``VDD`` and ``VSS``, 0.7 V nominal, one voltage domain

The views, checks and feed points hold for R0 only, and no other orientation has been checked. A mirror about the vertical axis (MY or R180) would move the reserved tracks off the top's M7 grid, and MX would swap the north and south edges and move every feed point.

Pins
====

The core ports of cores 0 to 3 run west to east along the north edge and those of cores 4 to 7 along the south edge, each core in its own quarter. The AXI4 port takes the east edge, and the register port, the clocks, the resets and scan take the west edge. The east and west edges carry no pins between y = 32.400 and 120.720 um, where the data macro row and its halo cover M4. The counts below are those of the routed layout of commit 7a3ca77. The pins are frozen at the places of release 1.1, which is that layout, so later layouts keep every signal pin's layer, shape and place, and the sign-off fails a layout that moves one.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 20 24

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - north
     - core 0, 1, 2, 3
     - 4 x 254
     - M5 (1,016)
     - x = 4.044 to 90.444, 98.508 to 184.908, 193.068 to 279.468, 287.532 to 373.932
   * - south
     - core 4, 5, 6, 7
     - 4 x 254
     - M5 (1,016)
     - the same x spans as cores 0 to 3
   * - east
     - AXI4
     - 688
     - M4 (396), M6 (292)
     - y = 4.044 to 32.400 and 120.720 to 139.280
   * - west
     - register port (75), clocks (2), resets (2), scan (35)
     - 114
     - M4 (66), M6 (48)
     - y = 4.044 to 5.292, 8.364, 25.932 to 28.524, 31.596 to 32.400, 120.720 to 122.316, 142.764 to 143.248 and 146.316 to 147.088

Every pin is a single rectangle that touches its edge, 0.024 x 0.084 um on M5, 0.084 x 0.024 um on M4 and 0.069 x 0.032 um on M6. The order of the pins within a span is the one that the pin placer gave release 1.1, so take each position from the abstract. The clock, reset and scan enable pins sit on the west edge at these heights (pin centres).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - Layer
     - y (um)
   * - ``clk_core``
     - M4
     - 8.364
   * - ``clk_reg``
     - M6
     - 120.720
   * - ``rst_core_n``
     - M4
     - 31.596
   * - ``rst_reg_n``
     - M6
     - 122.256
   * - ``scan_en``
     - M4
     - 122.316

Routing over the block
======================

Every third M7 track belongs to the top level. These reserved tracks lie at x = 0.016 + 0.192 *k* um from the lower-left corner (*k* = 0 to 1,968, 1,969 tracks), run vertically over the whole height of the block, and carry nothing of this block. You place the block so that its x = 0.016 um falls on one of your reserved M7 tracks, which then repeat every 0.192 um across it.

Over the block you may route only on these tracks, as straight vertical M7 wires, 0.032 um wide, that cross the block without a via. The abstract obstructs M1 to M6 over the whole block, so no via may drop from a reserved track inside the outline, and it obstructs M7 everywhere except a 0.096 um opening centred on each reserved track. The two free tracks between reserved ones carry the block's own signals and its single-track VDD and VSS straps. The stack has no layer above M7, so the block has no other routing over it.

Power
=====

Feed points
-----------

Each rail is fed at 40 points, 10 columns by 4 rows, on the nodes of its own 40 um grid. A point lies where the rail's M7 strap nearest to the nominal column (x = 9 + 40 *i* um) crosses the rail's M6 strap nearest to the nominal row (y = 15.6 + 40 *j* um, and 0.64 um lower for VSS). The sign-off configuration lists every combination of the following coordinates, all on M7, and the layout writes the same list.

.. list-table::
   :header-rows: 1
   :widths: 10 65 25

   * - Rail
     - Columns x (um)
     - Rows y (um)
   * - ``VDD``
     - 9.168, 49.104, 89.040, 128.976, 168.912, 208.848, 249.168, 289.104, 329.040, 368.976
     - 15.312, 55.312, 95.312, 135.312
   * - ``VSS``
     - 9.104, 49.040, 88.976, 128.912, 168.848, 209.168, 249.104, 289.040, 328.976, 368.912
     - 14.672, 54.672, 94.672, 134.672

The package must contact each rail at exactly these points on M7, one point a node, each on the 0.032 um strap at its x. A contact must not spread across neighbouring tracks, because the track beside a strap is either a reserved track or a strap of the other rail. The block spreads the current in its own M6 and M5 mesh. The layout marks every M7 strap as a pin of its rail (972 for VDD and 973 for VSS), and the abstract shows them so, but only the listed points are fed in the sign-off, and a supply contact elsewhere is not covered by its IR analysis.

IR drop
-------

The limit is 3% of 0.7 V, 21 mV, per rail at TT. The block is flat, so it takes the whole 3%, and the sign-off measures the drop from the feed points above. In a hierarchy the drops of the levels add, so the limit is split between the levels and whatever the package and the top spend up to the feed points is taken from the block's share. Release 1.2 measured 17.0 mV (2.43%) on VDD and 16.5 mV (2.36%) on VSS at bank 3's tag macro, with 115.9 mW on the testbench's workload, so a package or top-level drop of up to about 4 mV up to the feed points keeps the block within 21 mV; release 1.1 left about 1 mV. Release 1.2 adds M6 straps of both rails in the four tag channels (y = 90 to 110 um) and moves no feed point. The latest measured figures are listed in the read-me *Humenne-L1D*, section *Status*, and in the sign-off run records under ``runs/``. The budget and the grid candidates are given in *Humenne-L1D Specification*, section *IR budget*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 14 14 14

   * - Clock
     - Period
     - Corner
     - Mean
     - Min
     - Max
     - Skew
   * - ``clk_core``
     - 909 ps (1.1 GHz)
     - SS
     - 543.6 ps
     - 517.2 ps
     - 679.7 ps
     - 162.6 ps
   * - ``clk_core``
     -
     - FF
     - 336.3 ps
     - 317.1 ps
     - 399.9 ps
     - 82.8 ps
   * - ``clk_reg``
     - 5 ns (200 MHz)
     - SS
     - 64.9 ps
     - 64.4 ps
     - 65.3 ps
     - 0.9 ps
   * - ``clk_reg``
     -
     - FF
     - 36.9 ps
     - 36.3 ps
     - 37.2 ps
     - 0.9 ps

The table gives the insertion delay from the clock pin to the clock pins of the block's flops (39,060 in ``clk_core`` and 53 in ``clk_reg``) after the final repair of the routed layout of commit 2d613d6 (the flow's clock report of that stage). The clock pins of the SRAM macros, behind their clock gates, lie from 7.1 ps below to 14.3 ps above the flop mean at SS and from 4.1 ps below to 10.4 ps above it at FF.

Release 1.2 changes the insertion delay of ``clk_core`` from release 1.1's 474.0 ps to 543.6 ps at SS and from 305.3 ps to 336.3 ps at FF, and that of ``clk_reg`` from 63.6 to 64.9 ps at SS and from 36.5 to 36.9 ps at FF. A top level balanced to release 1.1's figures would take 69.6 ps of setup at SS from every input of ``clk_core``, more than the block's slack, so it must take the figures and timing models of release 1.2 again. The skew at SS grew from 61.6 to 162.6 ps: the repair stage gives each group of flops of a slow leaf a copy of the leaf's buffer, and where many copies hang on one net, as under bank 3's victim buffer gate, that net arrives late. The block's own timing counts these arrivals. The two clocks are asynchronous, and every crossing between them is handled inside the block.

The layout that the sources now build (commit 08eeeda, not released) changes the insertion delay again. The flow's clock report of its final repair gives ``clk_core`` a mean of 478.3 ps at SS (449.9 to 525.7 ps, skew 75.8 ps) and 296.8 ps at FF (275.0 to 325.0 ps, skew 50.1 ps), 65.3 ps and 39.5 ps below release 1.2, and ``clk_reg`` 63.2 ps at SS and 36.2 ps at FF. A top level balanced to release 1.2's figures clocks its registers 65.3 ps after the block's mean at SS, which takes that much setup slack from every ``clk_core`` input and hold slack from every ``clk_core`` output, so take the figures and timing models of the layout that you receive. Its SRAM clock pins lie from 6.5 ps below to 15.4 ps above the flop mean at SS and from 5.4 ps below to 9.9 ps above it at FF, and its 4,456 port registers of ``clk_core`` within 35.1 ps of the mean at SS and 27.7 ps at FF.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. You therefore align the clock at your launching and capturing registers of each interface to that mean, that is to the arrival at the block's clock pin plus 543.6 ps at SS and 336.3 ps at FF for ``clk_core``. The 4,456 port registers of ``clk_core`` lie within 41.7 ps of the mean at SS and 27.9 ps at FF, inside the 45.5 ps (5% of the period) that the flow allows, and the 48 of ``clk_reg`` within 0.5 ps. The timing models carry the insertion delay as clock tree path arcs on each clock pin, so a clock tree tool can balance to them directly.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and released through synchronizers inside the block. You must hold each of them low for at least the length that *Humenne-L1D Specification*, section *Minimum reset length*, gives (20 ns at the target periods), and both clocks must run while a reset is asserted. After ``rst_core_n`` rises, ``coreN_req_ready`` is first high after the 34th rising edge of ``clk_core``, counting the first edge that samples the reset high as edge 0, because each bank clears its tag macro first. Each reset can be asserted alone, with the effects below (*Humenne-L1D Interface*, section *Resets*).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Part
     - ``rst_core_n`` alone
     - ``rst_reg_n`` alone
   * - core ports, cache and AXI4
     - ready and every valid low, requests and AXI transactions in flight dropped, every line invalidated and dirty data lost
     - untouched, traffic continues
   * - registers kept in ``clk_core``
     - reset, a running flush abandoned
     - kept, a running flush continues
   * - registers kept in ``clk_reg``
     - kept, ``STATUS.CORE_IN_RESET`` set one or two ``clk_reg`` cycles after ``rst_core_n`` falls, accesses to ``clk_core`` registers answered with 0 by their third cycle
     - reset, ``reg_ack`` low, the configuration sent to the core domain again afterwards

Because transactions in flight are dropped, you must reset the cores and the AXI subordinate together with ``rst_core_n``.

Port budgets
============

The outside share is what your logic may spend at a port. For an input it runs from your launching register to the pin, and for an output from the pin to your capturing register, setup included. The inside share is the period less the setup uncertainty and the outside share. Minimum delays are 0 on both sides, so the block meets hold for a path of zero delay outside it. ``scan_en`` is timed against both clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Ports
     - Mode
     - Outside
     - Inside the block
   * - core request and response
     - ``func``
     - 360 ps
     - 524 ps
   * - AXI4
     - ``func``
     - 500 ps
     - 384 ps
   * - register port
     - ``func``
     - 2,250 ps
     - 2,600 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - ``func``
     - 363.6 ps (40%)
     - 520.4 ps
   * - ``scan_in[16]``, ``scan_out[16]``, ``scan_en``
     - ``func``
     - 2,000 ps (40%)
     - 2,850 ps
   * - every port
     - ``shift``
     - 4,000 ps (40%)
     - 5,975 ps in ``clk_core``, 5,850 ps in ``clk_reg``

Every input is driven by a ``BUFx2_ASAP7_75t_R``, and every output is loaded with 3 fF, or 5 fF on AXI4. The resets are bounded to 900 ps from the pin regardless of clock latency and have no hold check. The clock uncertainty is 25 ps for setup on ``clk_core``, 150 ps on ``clk_reg`` and 8 ps for hold on both.

Scan
====

The block has 17 scan chains with the ports ``scan_in[16:0]``, ``scan_out[16:0]`` and ``scan_en``. Chains 0 to 15 are clocked by ``clk_core`` and chain 16 by ``clk_reg``. Every flop except the eight synchronizer flops that are kept plain and the ten flops of the reset synchronizers is on a chain (39,427 scan flops on the layout of commit 08eeeda). In shift both clocks run at 10 ns with ``scan_en`` high, and no chain mixes the clocks. In function mode ``scan_en`` must be held low.

The chains are balanced for release 1.3. The placement sorts the 39,380 ``clk_core`` flops from west to east and cuts them into 16 runs of equal length, two to each slice pitch of the die, and the runs take the chains in the order of their ``scan_in`` pins from south to north along the west edge. Every slice holds more flops than a run, so a run crosses at most one slice border. Once the clock tree stands, each chain is ordered by the tap of its bank slice's tree, then by clock leaf, and along columns within a leaf. This keeps the members and so the lengths of the chains. The figures below are those of the layout of commit 08eeeda, whose placement and stitch equal those of commit e954764: the x spans from the stitch, the lengths and inversions from the scan shift test on its final netlist.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 16 14 16

   * - Run
     - Chain
     - Placed from x (um)
     - Slices
     - Flops
     - Inverts
   * - 0
     - 9
     - 2.8 to 31.5
     - 0
     - 2,462
     - no
   * - 1
     - 8
     - 31.5 to 45.7
     - 0
     - 2,462
     - no
   * - 2
     - 7
     - 45.7 to 62.4
     - 0 and 1
     - 2,462
     - no
   * - 3
     - 6
     - 62.4 to 75.5
     - 1
     - 2,462
     - no
   * - 4
     - 5
     - 75.5 to 117.4
     - 1 and 2
     - 2,461
     - yes
   * - 5
     - 4
     - 117.4 to 131.3
     - 2
     - 2,461
     - yes
   * - 6
     - 3
     - 131.3 to 149.5
     - 2 and 3
     - 2,461
     - yes
   * - 7
     - 2
     - 149.6 to 199.1
     - 3 and 4
     - 2,461
     - yes
   * - 8
     - 1
     - 199.4 to 223.6
     - 4
     - 2,461
     - yes
   * - 9
     - 15
     - 223.6 to 246.7
     - 4 and 5
     - 2,461
     - yes
   * - 10
     - 14
     - 246.7 to 262.6
     - 5
     - 2,461
     - yes
   * - 11
     - 13
     - 262.6 to 302.3
     - 5 and 6
     - 2,461
     - yes
   * - 12
     - 12
     - 302.3 to 316.0
     - 6
     - 2,461
     - yes
   * - 13
     - 11
     - 316.0 to 333.1
     - 6 and 7
     - 2,461
     - yes
   * - 14
     - 10
     - 333.1 to 348.5
     - 7
     - 2,461
     - yes
   * - 15
     - 0
     - 348.5 to 375.1
     - 7
     - 2,461
     - yes
   * - ``clk_reg``
     - 16
     - 
     - 
     - 47
     - yes

The x spans are the places of the first and last flop of each run at the stitch, before the later steps of the placement moved them slightly. On the layout of commit 08eeeda the longest chain has 2,462 flops, so a load or unload takes 24.62 us at the 10 ns shift period, against 28.60 us on release 1.2, whose longest chain had 2,860 flops. Every ``clk_core`` chain is within 0.03% of the mean of 2,461.25 flops, and the floorplan check holds each to within 2% of the mean and at most 2,489 flops. Plan your scan test time on the load time of the layout that you receive.

A chain that crosses a slice border, and a chain whose flops sit behind clock gates of other slices' trees, hops between clock trees. The flow repairs hold with ``scan_en`` held low. The library gives the ``SI`` pin of each scan flop a hold check without a condition, which is the larger of its checks with ``scan_en`` high and low and stays in force in that mode, so every scan hop is timed and repaired with the functional clock arrivals. Their hold slack at FF and SS, hop by hop, is listed for the scan work's candidate layout in the run record *Balanced scan chains for release 1.3*. On the layout of commit 08eeeda ``make scan-hops``, on the parasitics that a sign-off run extracted from it, times the 5,595 hops between clock leaves (22 across slice borders, 5,146 between the trees of clock gates and 427 between leaves): the worst hold slack is 16.05 ps at FF and 35.68 ps at SS, and no hop changes with ``scan_en`` free.

The kit's scan flops have only an inverted output (``QN``), and each flop's ``QN`` drives the next flop's ``SI``, so the data inverts at every flop. A bit shifted in is held by the *i*-th flop from ``scan_in`` with *i* - 1 inversions, and a value captured in that flop leaves ``scan_out`` with *L* - *i* + 1 inversions for a chain of *L* flops, plus any inverters that the layout put into the chain. The scan shift test shifts a pseudo-random pattern through each chain and expects at ``scan_out`` the input delayed by exactly *L* cycles, inverted for an inverting chain. On the layout of commit 08eeeda the twelve chains of 2,461 flops and the ``clk_reg`` chain of 47 invert, and the four chains of 2,462 flops (6 to 9) do not, as the scan shift test found. Your test patterns should take the inversions from the delivered netlist rather than from this rule.

Hand-off views
==============

``make gds`` builds the layout from the RTL through synthesis, placement, routing and the final repair to ``build/flow/final.gds``. ``make handoff`` writes every view below into ``build/handoff/`` from that layout and checks it, and each view is also a make target of its own. ``make signoff`` rebuilds everything from a clean checkout to the GDS, runs the whole sign-off into ``build/signoff/humenne_l1d`` and then the project's own checks. It does not write the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File in ``build/handoff/``
     - Contents
     - Check
   * - ``humenne_l1d.gds``
     - the merged layout, with the SRAM macros as black boxes that hold only their LEF pins, because the kit ships no layout for them
     - nothing above M7, the reserved tracks open 0.096 um wide
   * - ``humenne_l1d.lef``
     - the abstract, with pins, supply straps, M1 to M6 obstructed and M7 open on the reserved tracks
     - size, pins, edges, obstructions and openings against the layout
   * - ``humenne_l1d.v``
     - the netlist without fill, tap and decap cells
     - equivalence with the RTL
   * - ``humenne_l1d_pg.v``
     - the netlist with every cell and the supply connections
     -
   * - ``humenne_l1d_ss.lib``, ``humenne_l1d_ff.lib``
     - the timing models of ``func`` at SS and FF, each written in a session of its own without a driving cell on the clock ports
     - port slacks and untimed ports against the block, and no negative slack on the delivered port budgets
   * - ``humenne_l1d_ss.spef``, ``humenne_l1d_ff.spef``
     - the parasitics of each corner
     -
   * - ``humenne_l1d_func.sdc``, ``humenne_l1d_shift.sdc``
     - the constraints of each mode with every value resolved, each port delay from a register near the clock mean
     - slack at SS and FF against the source constraints, no negative setup or hold slack and no unclocked register

To rebuild one view, give its path as the target, for example ``make build/handoff/humenne_l1d_ss.lib``. ``make handoff-broken`` shows the checks of the abstract, the models and the constraints failing on planted faults.

``make handoff`` times the views as you receive them. The netlist, SPEF and constraints of each mode are timed at SS and FF, and each model is timed on the delivered port budgets, with every delay moved by the clock arrival at its reference register as the timer reads it. A negative setup or hold slack, or a register that no clock reaches, fails the hand-off. In ``humenne_l1d_shift.sdc`` the scan enable is held at 1 on the pins that its buffer tree drives rather than on the port, and the test enables of the clock gates are left free, with no path ending at them. A timer that passes no rising edge through a clock gate whose test enable is held at 1 therefore still clocks the flops behind the gates. The sign-off's ``shift`` mode holds the port as before.

Estimates
=========

The SRAM macros have a typical Liberty view only. The constraints derate their delays by 10% each way, and the SS and FF views of the block use the same typical macro data, so every slack on a path that starts or ends at a macro is an estimate. Every port path starts or ends at a flop, so the port arcs of the timing models do not depend on the macros. Power and IR drop use the macros' Liberty power plus the 3.5 mW per data macro and 0.8 mW per tag macro that the specification adds (34.4 mW for the sixteen macros), so both are estimates too.

What was run
============

The table lists what was run on the layout of commit 2d613d6, release 1.2. The release run's clean clone and a fresh-clone CI run of commit 06a6b60 both rebuilt it, with the same final DEF and netlist digests; the rows name the build that each check ran on.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run on this layout
     - Result
   * - layout flow to GDS with the repair on the routed database
     - 0 routing and 0 antenna violations, setup -1.1 ps (TNS -3.7 ps) at SS, hold +8.1 ps at FF and no electrical violation, by the flow's own analysis
   * - floorplan check
     - pass, outline, pin edges and layers, core order, 17 chains and feed rows (CI run)
   * - GDS layer check
     - pass, nothing above M7 and no shape on the 1,969 reserved tracks (CI run)
   * - scan shift simulation
     - pass, all 17 chains shifted with the lengths and polarities above (CI build)
   * - hand-off views and their checks
     - pass, see below (CI build)
   * - equivalence of the hand-off netlist with the RTL
     - proven with ``scan_en`` held low, ``scan_out`` not compared
   * - sign-off power, ir, slack, electrical and routing checks
     - pass: 115.91 mW, 17.0 mV on VDD and 16.5 mV on VSS, setup +8.6 ps at SS and hold +5.9 ps at FF in both modes, worst slew 283 ps (record run of the same layout, runs/power-candidates-1.2.rst)
   * - whole sign-off at the release bars
     - SIGNOFF PASS (``make signoff`` with ``--release`` in a clean clone of commit 49fae32 beside the locked copy; runs/release-1.2.rst), 31 checks passed and the rest not applicable

``make handoff`` on the CI build, whose final DEF and netlist have the release build's digests, wrote the views of this layout into ``build/handoff/`` in 122 s and passed every check in the table of *Hand-off views*. The abstract matches the die size, the 2,834 signal pins on their edges and the 972 and 973 supply straps of the layout, obstructs M1 to M6 and leaves all 1,969 reserved M7 tracks open. The GDS has nothing above M7 and no shape on a reserved track. At SS and FF the timing models leave the same 134 ports untimed as the block, and the setup and hold slacks of 46 sampled ports lie within 1.27 ps of the block's at SS and 0.57 ps at FF. Both constraint files give the same worst setup and hold slack at SS and FF as the source constraints; by the flow's extraction, which these checks use, the worst setup slack in ``func`` at SS is -1.08 ps, against +8.6 ps by the sign-off's extraction. With the timing of the views as delivered added for release 1.3, ``make handoff`` on a build of this layout fails on that -1.08 ps alone (runs/handoff-1.3.rst). The release run's deck DRC checked 122 of the die's 608 windows of about 10 um, so chip-level DRC on the whole die, the block included, remains yours. No top-level trial placement or route against the abstract was made, the timing models were not used in a top-level timing run, and no IR analysis included a package or a top-level grid.
