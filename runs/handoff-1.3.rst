Release 1.3 checks on release 1.2's layout
==========================================

Release 1.3 holds the hand-off views, the clock tree and the GDS to new targets (*Humenne-L1D Design Review*, fourth round, rows U2 and U3). The checks for them were run on the layout of release 1.2 in a build seeded from the release build at ``THREADS=8``, so that only the floorplan and fill stages reran. The final DEF and netlist came out with the release digests (``ed0829d0...`` and ``61ba3a86...``). The figures below are of the sources of commit 9418b13 unless a row names another commit, and the hand-off checks gave the same figures again on commit 6cb180b.

Timing targets
--------------

The sign-off configuration now holds the worst setup and hold slack to at least 10 ps each as goals. ``signoff run --only slack,goals`` on this layout (commit 2d1fe46, 1,580 s for the slack check) read the release figures and failed both goals, which the pending list carries with their figures. The four older goals had no figure in a run of these two checks alone, which the sign-off reports as an error of the run, not of the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Goal
     - Target
     - Measured
     - Pending row
   * - ``setup_slack_ns``
     - at least 0.010
     - 0.008637 (SS, ``func``)
     - ``humenne_l1d:goals:setup_slack_ns``
   * - ``hold_slack_ns``
     - at least 0.010
     - 0.005918 (FF, both modes)
     - ``humenne_l1d:goals:hold_slack_ns``

Clock check
-----------

``make clock-check`` reads the flow's clock report of the final repair stage (``reports/clock_eco.txt``, or the repair log's lines) and the repair stage's last clock slew line, and fails on a missing report, an unparsed line or a missed bound. It runs among the own checks of ``make signoff`` and not in CI, since it fails on this layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bound of ``clk_core``
     - Limit (ps)
     - Measured (ps)
     - Result
   * - skew at SS
     - 80
     - 162.6 (517.2 to 679.7)
     - FAIL, pending row ``clock_check_skew``
   * - mean insertion at SS
     - 544.6 (543.6 + 1)
     - 543.6
     - pass
   * - mean insertion at FF
     - 337.3 (336.3 + 1)
     - 336.3
     - pass
   * - port registers from the mean at FF
     - 40
     - 27.9
     - pass
   * - flop clock-pin slew at SS
     - 52
     - 51.2
     - pass

``make clock-check-broken`` passed. The check accepted a copy of the report with the skew cut to 62.6 ps, and failed on a missing report and a line cut short (exit 2), on a repair report without a clock slew line (exit 2), and on each bound missed by 0.1 ps in that copy, the release report's own 162.6 ps skew included (exit 1).

Reproducible GDS
----------------

The merge now writes the stream's write times as zeros, so its file digest equals the digest with the times cleared, and the digests of older releases in *Humenne-L1D Releases* still compare with ``make digests``. Two merges of the same final DEF, the first by ``make gds`` into ``build/flow/`` and the second by ``make gds-repeat`` into ``build/gds_repeat/``, were written at 19:10:11 and 19:15:26 and are the same file.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - SHA-256
   * - ``build/flow/final.gds``
     - ``738c5cda57ffe1bd19b4307d0b40b72a934ebc00d2639fa162001d3628d43039``
   * - ``build/gds_repeat/final.gds``
     - ``738c5cda57ffe1bd19b4307d0b40b72a934ebc00d2639fa162001d3628d43039``

This is also release 1.2's GDS digest with the write times cleared. ``make gds-repeat-broken`` planted a write time in a copy's header, which ``cmp`` then told apart while its cleared digest stayed the same.

Hand-off views as delivered
---------------------------

``make handoff`` now times the delivered netlist, SPEF and constraints of each mode at SS and FF, and each corner's timing model on the delivered port budgets. It fails on a negative setup or hold slack and on a register clock pin that no clock reaches. The views were written from this layout, and the run failed only on the setup slack of ``func`` at SS, the -1.08 ps that the plan expects of release 1.2's layout. The pending row ``handoff_timing`` carries it.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Mode
     - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Unclocked registers
   * - ``func``
     - SS
     - -1.08, ``axi_rvalid`` to ``clockgate$_1329/ENA``
     - +22.57
     - 0 of 39,113
   * - ``func``
     - FF
     - +150.75
     - +8.05
     - 0 of 39,113
   * - ``shift``
     - SS
     - +132.14
     - +22.57
     - 0 of 39,113
   * - ``shift``
     - FF
     - +486.27
     - +8.05
     - 0 of 39,113

The models are of ``func``. Each was written in a session of its own that read only its corner's libraries. The driving cell that the closing notes of the sign-off warn about is left out. The model's constraints have no ``set_driving_cell`` line, and the model's port slacks lie within 0.16 ps over and 1.27 ps under the block's at SS (0.00 and 0.57 ps at FF), where a clock driver's 25 ps would show. The delivered port delays count from a register's clock arrival, which a model lacks, so the model timing moves each delay by that arrival as the timer reads it on one port of each clock, direction and side (at SS 567.28 ps for setup at the ``clk_core`` inputs and 490.25 ps for hold). The data inputs keep their delivered driving cells and the clock ports have none.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Model
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - ``humenne_l1d_ss.lib``
     - +3.46 at ``axi_rvalid`` (block's port paths -1.08)
     - +41.57 at ``reg_addr[4]`` (block's port paths +39.02)
   * - ``humenne_l1d_ff.lib``
     - +155.93 (block's port paths +154.12)
     - +11.88 at ``reg_addr[4]`` (block's port paths +10.81)

The model reads 4.5 ps more setup at ``axi_rvalid`` than the netlist, because the delivered constraints drive the clock port through a buffer whose delay the netlist timing counts and the model by design does not. A top level that drives the clock port slowly should expect that much less.

In ``shift`` the delivered constraints hold the scan enable at its loads, not at its port. The hand-off takes the case analysis off the port and puts it on the 39,083 pins that the enable's buffers and inverters drive, and leaves the test enables of 1,866 clock gates free, with no path ending at them. The sign-off's ``shift`` mode still reads ``constraints/shift.sdc``. A timer that passes no rising edge through a gate whose test enable is held at 1 would leave the flops behind the gates unclocked. This timer did not do so here: the count of unclocked registers was 0 in both modes with the source constraints, and stayed 0 on the hand-off's. Without the false paths, the freed test enables added paths from ``scan_en`` under the clock crossing bound, at -3,925 ps.

The router's timer clocks the flops behind a gate either way, so the change was also read with OpenROAD and the kit's own libraries, as an integrator with the open tools would time the views. On release 1.2's delivered ``shift`` SS views with the old constraints, that timer left 36,304 register clock pins unclocked, all behind ``ICGx1`` gates (*Diagnosis of release 1.2 before release 1.3*, section on the views as delivered). ``make timing-gap GAP_TIMER=openroad`` on the delivered netlist, SS SPEF and ``shift`` constraints written by this hand-off (build of the branch's last commit, 95e38fd) counted none of 39,113 clock pins unclocked, with a worst setup slack of +132.28 ps and a worst hold slack of +22.58 ps:

::

   timing_gap: shift slow setup worst 132.28 ps, 3318 endpoints in build/diagnosis/openroad_shift_ss_new/setup.tsv
   timing_gap: shift slow hold worst 22.58 ps, 3132 endpoints in build/diagnosis/openroad_shift_ss_new/hold.tsv
   timing_gap: 39113 clock pins in build/diagnosis/openroad_shift_ss_new/sinks.tsv
   timing_gap: shift slow 0 unclocked register clock pins

The FF corner was not read in that timer.

``make handoff-broken`` passed. Besides the earlier faults, a model held to 400 ps of clock uncertainty failed its setup and hold slack, the ``func`` constraints with 40 ps of setup and hold uncertainty failed both slacks at SS (-16.08 and -9.43 ps), and ``shift`` constraints that hold ``clk_reg`` at 0 failed with 53 unclocked registers.

Not run
-------

The model timing is not a top-level run, and no top level read these views. The border-hop hold table and the flow's repair of scan paths (row U3) belong to the release 1.3 layout, which has not been built, so no shift-mode hop of a balanced chain was timed.
