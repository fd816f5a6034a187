Release 1.3 candidates
======================

These are the layouts that combined the release 1.3 changes: the balanced scan chains and the spare cells in the place stage, the leaf sizing and margins in the repair stage, and the further repair-stage steps that the combined layout needed. Every candidate was built at ``THREADS=8`` in the build of ``/work``'s main checkout, from the floorplan of release 1.2 (the floorplan and grid stages gave release 1.2's databases again). The placement, the clock tree and the routing stage are the same for all of them, and each candidate reran only the repair stage, the fill and the GDS merge. Figures are the flow's own unless a row names the sign-off, whose checks ran with ``signoff run --only`` and an ``--out`` of their own on a copy of the candidate's final layout.

The placement changed with the scan stitch and the spare clusters, and so did the tree built on it. The clock tree stage read a mean insertion of 485.0 ps at SS against release 1.2's 514.7 ps, and the routing stage 507.2 ps against 543.3 ps, with a skew of 88.5 ps at SS (474.1 to 562.6 ps) against 73.2 ps. The routing stage took 1,146 s against 466 s, with about 2% more global-route overflow in its first passes, and its extracted setup was -41.7 ps at SS against -151.8 ps.

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 8 14 48 30

   * - Name
     - Commit
     - Repair stage
     - Why
   * - I1
     - 9d20625
     - release 1.2's, with the leaf sizing and the margins of 4 ps (setup) and 14.5 ps (hold) of runs/clock-candidates-1.3.rst (S4)
     - the tree and margin candidate that had met setup at sign-off
   * - I2
     - not committed
     - as I1, with each early leaf delayed by a ``BUFx4`` (leaves whose earliest flop lies more than 76 ps before the latest), the core inputs padded by 30 ps during the hold repair, and a setup margin of 7.5 ps
     - I1's skew of 91.0 ps came from early leaves at the east edge, which also took setup from the AXI input paths that they capture; the sign-off reads up to 30.45 ps less hold than the flow on core input paths (runs/diagnosis-1.3.rst); 7.5 ps is 10 ps less the smallest port-path gap of setup
   * - I3
     - 322cc8d
     - as I2 with a setup margin of 4 ps
     - I2 resized 6,120 cells in its first round and left 10 router violations after three more calls of the router
   * - I4
     - e125e6a
     - as I3, and each input register whose setup path still misses the aim after the setup repair gets a delay buffer on its own clock pin, where the paths that it launches keep 40 ps; router violations have their nets' wires taken off before each further call
     - I3's one failing endpoint at sign-off, ``axi_bid[4]`` to ``u_axi_manager.b_valid_q[2]``, whose register stands about 300 um west of its port by its bank
   * - I5
     - 7d461d9
     - as I4, with up to eight further calls of the router
     - I4 took its router violations from 24 to 3 in three calls and stopped

Results
-------

.. list-table:: The flow's figures at the end of the repair stage, and the sign-off's where it ran
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - I1
     - I2
     - I3
     - I4
     - I5
   * - routing after the last round
     - clean
     - 10 violations after three further calls, stopped
     - clean
     - 3 violations after three further calls (24, 25, 13, 3), stopped
     - clean
   * - early leaves delayed, input registers delayed
     - none
     - 56, none
     - 56, none
     - 56, 2
     - 56, 2
   * - ``clk_core`` mean / min / max at SS (ps)
     - 506.5 / 474.2 / 565.2
     - 
     - 506.3 / 482.7 / 558.6
     - 
     - 507.0 / 483.4 / 561.6
   * - skew at SS / FF (ps; target 80 at SS)
     - 91.0 / 54.9
     - 
     - 76.0 / 39.4
     - 
     - 78.2 / 40.4
   * - ``clk_core`` mean at FF (ps)
     - 315.1
     - 
     - 314.8
     - 
     - 315.4
   * - port registers from the mean, SS / FF (ps)
     - 40.6 / 23.8
     - 
     - 39.8 / 23.4
     - 
     - 39.2 / 22.9
   * - worst flop clock-pin slew at SS (ps)
     - 51.3
     - 
     - 51.4
     - 
     - 51.0
   * - setup at SS / hold at FF, flow's extraction (ps)
     - -16.8 / +14.8
     - 
     - -9.5 / +15.1
     - 
     - +4.4 / +15.3
   * - slew or capacitance over a limit, flow's extraction
     - 0
     - 
     - 0
     - 
     - 2 (323.9 and 322.0 ps against 320 ps)
   * - hold cells added by the repair stage
     - not counted
     - 
     - 7,186
     - 
     - 7,062
   * - instances at the end
     - 
     - 
     - 176,322
     - 
     - 175,904

I1's late side was the routed tree's own, and its early side the ungated leaves of tap 7 and the single leaves of a few bank 6 and 7 gates (``clockgate$_1760`` at 474.2 ps, ``clknet_leaf_51_clk_core_tap_7`` at 476.2 ps), which capture the AXI inputs at the east edge. Its failing paths were all AXI input paths, the worst ``axi_awready`` to ``u_axi_manager.order_count[3]`` at -16.8 ps, where the capture clock arrived 438.4 ps early at SS against the reference register's 545.8 ps late. I3 delayed 56 leaves, which took the earliest flop to 482.7 ps and the skew to 76.0 ps, and left one failing endpoint, ``axi_bid[4]`` to ``u_axi_manager.b_valid_q[2]``. That register stands at x = 65.9 um beside bank 2's slice, about 300 um from its port, and the path runs through twelve inverters of repeated wire. I5 gave it and ``b_valid_q[0]`` (``axi_bid[2]``, -9.6 ps) a clock delay of their own in the first round, and no other input register needed one in the later rounds.

From I5's ``eco.log``::

   eco: clock delay: 56 leaves delayed, latest flop at 562.6 ps, floor 486.6 ps at SS
   eco: clock skew: u_axi_manager.b_valid_q\[2\]$_SDFF_PP0_ captures axi_bid[4] at -11.0 ps, its clock delayed
   eco: 24 routing violations left, 36 of their nets taken off, detailed routing again (1)
   eco: 3 routing violations left, 6 of their nets taken off, detailed routing again (4)
   eco: 0 routing violations, 0 in the whole check, 0 antenna violations, 0 nets without wires
   eco: after: setup 4.4 ps (TNS 0.0) at SS, hold 15.3 ps (TNS 0.0) at FF, 2 electrical violations
   clock_report: clk_core slow: 39060 flops, insertion mean 507.0 ps, min 483.4, max 561.6, skew 78.2 ps

The router violations of I2, I4 and I5 lay at the south-west corner of bank 3's data macro, x = 170 to 175 um and y = 25 to 50 um, on M6 and M2, among them the net of a core input repeater that climbs from the south edge to the macro's corner. The two slew violations that the flow reads on I5 (323.9 ps at ``rebuffer2881/A``) are 302.1 ps at sign-off.

Sign-off checks
---------------

The sign-off's checks ran on copies of I3's and I5's final layouts, each group with an ``--out`` of its own: ``--only slack,electrical`` (``-j 4``) and ``--only power,ir`` (``-j 2``), and on I5 also ``--only frozen``, ``--only structure,crossings,equiv`` and ``--only drc,lvs`` (``-j 6``). On I5 the structure check passed 7 of 7 items, the crossings check 5 of 5 and the equivalence check 6 of 6 (compared with ``scan_en`` at 0, the scan outputs left out), with the spare cells in the netlist. The deck DRC passed 3 of 3 items on its draw of 122 of the die's 608 windows (886 s; 142,444 markers in the 15 rules that stock blocks break too were not judged), and LVS 7 of 7 (287 s), tracing the GDS's metal and vias to the cells' pins. I1, I2 and I4 were not judged by the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Release 1.2
     - I3
     - I5
   * - slack, worst setup at SS (goal +10 ps)
     - +8.6 ps
     - -0.7 ps (``axi_bid[4]`` to ``b_valid_q[2]``), FAIL, 41 of 42 items
     - +10.5 ps (``axi_rdata[178]`` to ``u_axi_manager.r_data_q[0][178]``), PASS, 42 of 42 items
   * - slack, worst hold at FF (goal +10 ps)
     - +5.9 ps
     - +13.2 ps
     - +13.8 ps (the same in ``shift``)
   * - slack, ``shift`` at SS
     - +157.5 ps
     - not read
     - setup +134.5 ps, hold +21.0 ps
   * - electrical
     - 13 of 13, slew 283 ps
     - 13 of 13
     - 13 of 13, worst slew 302.1 ps against 320 ps, capacitance 13.9 fF
   * - power on the workload (goal 117 mW)
     - 115.91 mW
     - 116.95 mW
     - 116.85 mW
   * - static IR drop VDD / VSS (goal 2.7%)
     - 2.43% / 2.36%
     - 2.43% / 2.36% (17.0 / 16.5 mV)
     - 2.43% / 2.36% (17.0 / 16.5 mV), bank 3's tag macro
   * - frozen (pins, pin order, outline)
     - 3 of 3
     - not run
     - 3 of 3

The workload draws 0.94 mW more than on release 1.2. The repair stage adds 7,062 hold cells on I5 against 2,065 on release 1.2, and the spare set, the 58 clock delay buffers and the new placement add the rest. The power check does not split the rise by cause, and ``make power-report`` was not run on the candidates, so the share of each is not known. The power goal is met by 0.15 mW.

Own checks on I5
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Command
     - Result
     - Figures
   * - ``make clock-check``
     - pass
     - skew 78.2 ps at SS, mean 507.0 ps at SS and 315.4 ps at FF (36.6 and 20.9 ps below release 1.2, an interface change), port registers within 22.9 ps of the mean at FF, flop clock-pin slew 51.0 ps
   * - ``make handoff``
     - pass
     - delivered netlist, SPEF and constraints: ``func`` SS setup +4.42 ps and hold +31.98 ps, FF hold +15.30 ps; ``shift`` SS setup +121.41 ps, FF hold +15.30 ps; every one of 39,113 register clock pins clocked in both modes and corners; models on the delivered budgets: SS setup +4.93 ps, FF hold +21.28 ps
   * - ``make scan-shift``
     - pass
     - 17 chains, 39,083 flops; chains 0 and 10 to 12 (2,439 flops) and 16 (47) invert, the others (2,440) do not
   * - ``make check_floorplan CHECK_LAYOUT=final``
     - pass
     - chain balance 2,439 to 2,440 flops; 1,924 of 1,924 spare cells in place; every logic cell within 18.93 um of a whole cluster
   * - ``make check_floorplan-broken-spares``
     - pass
     - the check fails on the final DEF with ``spare_c07_03_buf_1`` removed, as it must
   * - ``make gds-repeat``
     - pass
     - two merges of the final DEF, 37 minutes apart, gave the same file (SHA-256 ``aec19f9c...``); the CI trial of runs/ci-sixth.rst, a fresh clone built from nothing, wrote the same final DEF (``800aa9eb...``), netlist (``9920e506...``) and GDS file

The figures of the flow's extraction (the hand-off's views) and of the sign-off's differ as release 1.2's did: setup +4.4 against +10.5 ps, hold +15.3 against +13.8 ps.

What was not run
----------------

No whole sign-off and no release run were made on any candidate, so the clocks, rtl, gatesim, antenna, constraint audit (sdc, constrained and exceptions on the routed layout) and record checks have not judged I5's layout (the CI trial of runs/ci-sixth.rst ran routing, slack and the constraint checks of the placed design on the same layout), and the goals were read from the slack, power and ir checks rather than by the goals check. The sign-off's clocks check, which gives its own mean insertion, was run on no candidate. ``make reset-x`` and ``make equiv-layout`` were not run on I5 in this build; the CI trial of runs/ci-sixth.rst builds the same layout and runs the equivalence check.
