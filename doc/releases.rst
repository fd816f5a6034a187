====================
Humenne-L1D Releases
====================

Each release hands off one routed layout of ``humenne_l1d``. A release is built from the commit of its sources with ``make signoff THREADS=8`` in a clean clone, and its layout must come out byte for byte as that of the commit it hands off. The final DEF and netlist are compared by their SHA-256. A GDS stream carries its write time, so the GDS is compared by the SHA-256 that ``make digests`` gives with the write times cleared (``scripts/gds_digest.py``). From release 1.3 on, the merge writes those times as zeros, so the file's own SHA-256 is the same on every build and equals the cleared one.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 26 28

   * - Version
     - Sources
     - Layout
     - Sign-off
     - Open at the release
   * - 1.2 (tag ``v1.2``)
     - commit 49fae32
     - commit 2d613d6
     - SIGNOFF PASS at the release bars, 31 checks passed (runs/release-1.2.rst)
     - nothing in the pending list; the weaknesses that the read-me lists, among them 5.9 ps of hold slack at FF and 162.6 ps of clock skew at SS
   * - 1.1 (tag ``v1.1``, commit 0604280)
     - commit 8c5aad4
     - commit 7a3ca77
     - SIGNOFF PASS at the release bars, 29 checks passed (runs/release-1.1.rst)
     - nothing in the pending list; the weaknesses that the read-me lists, among them about 1 mV of IR margin and 8.9 ps of setup and hold slack
   * - 1.0 (tag ``v1.0``, commit e4fc83a)
     - commit 2b3af5b
     - commit ecd79fa
     - SIGNOFF FAIL, not signed off (runs/signoff-third.rst); ``--release`` was not run
     - static IR drop 3.93% (27.5 mV) on VDD and 3.89% (27.3 mV) on VSS against 3%, clock slew at TT 68.8 ps on 5 of 39,097 register clock pins against 60 ps, and no record of figures

Layout that the sources build
=============================

The sources from commit 08eeeda build a layout of the RTL of commit d494eb1, whose behaviour at the ports is that of *Humenne-L1D Interface* as it now stands. It is not a release, and no tag marks it. It is not signed off: a sign-off run of every check but sdc, constrained, exceptions, clocks, levels and record passed all 26 checks that it ran, among them slack, power, ir, electrical, routing, drc, lvs, equiv, rtl, frozen and goals, and ended SIGNOFF PARTIAL (runs/signoff-08eeeda.rst); sdc, constrained, exceptions and clocks passed on the layout of commit e954764, whose constraint files these are. By those checks it meets the release 1.3 goals of power (112.42 mW), setup (+10.7 ps), hold (+14.5 ps) and IR drop (2.38% and 2.31%), and the own clock check passes. Release 1.2 stays the release to use until release 1.3 has its clean-clone run at the release bars, its record and its tag. runs/clock-insertion-1.3.rst records the layout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - SHA-256
   * - ``final.def``
     - ``0ccd34eb5223881b58b218012c9f63e80dac737789100207bf24db82ef4388b6``
   * - ``final.v``
     - ``26ff5dca864815f1957de233d672ae2fc1344d6ac383ec5f2c0ab4bab2b0c837``
   * - ``final.gds``
     - ``ed5f1db9007de858b48f20643be079ba0c80a6a5495108be8e119a8955ef208e``

The interface changes against release 1.2 in its behaviour and its clock insertion. A bank takes hits at one a cycle while misses wait, with the cases of a nearly full replay queue that *Humenne-L1D Interface*, section *Ordering*, states, and atomic chains run at one a cycle. An access raised in the first cycles of a core reset is acknowledged by its third cycle. By the flow's clock report of the repair stage, the mean insertion of ``clk_core`` is 478.3 ps at SS and 296.8 ps at FF, 65.3 ps and 39.5 ps below release 1.2's 543.6 ps and 336.3 ps, and that of ``clk_reg`` 63.2 ps and 36.2 ps, against release 1.2's 64.9 ps and 36.9 ps. The sign-off's own mean, which its clocks check gives, has not been read on this layout. A top level balanced to release 1.2 must take this layout's timing models and figures, since 65.3 ps of insertion at SS exceeds the block's setup slack at its inputs.

Release 1.2
===========

Release 1.2 hands off the layout of commit 2d613d6, rebuilt for power. It was built from a clean clone of commit 49fae32 beside the locked limits and testbench, with the release bars (``make signoff THREADS=8 SIGNOFF_FLAGS=--release``). Commits after 2d613d6 up to 49fae32 renew the recorded figures, empty the pending list and add a record; none changes an input of a layout stage. The tag ``v1.2`` marks the commit that adds this entry and the run record runs/release-1.2.rst.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - SHA-256
   * - ``final.def``
     - ``ed0829d09e8851595f54c929b5ea30373fe7ef5777045ea1b576b22392a85b3d``
   * - ``final.v``
     - ``61ba3a860b6b274db4cd9c7c3ea333f0deeceb19e21657530e010b25cf90f5bc``
   * - ``final.gds``, write times cleared
     - ``738c5cda57ffe1bd19b4307d0b40b72a934ebc00d2639fa162001d3628d43039``
   * - ``final.gds`` of the release build, as written
     - ``f103234720f04bc5ffde4de22c44c24d926d2f9a5ed65d803a821333074a8d0d``

The workload draws 115.91 mW (release 1.1: 130.45 mW), and the static IR drop is 17.0 mV on VDD and 16.5 mV on VSS (release 1.1: 20.0 and 19.9 mV), both at bank 3's tag macro. Pins, pin order and outline are release 1.1's, and the sign-off's frozen check held them to release 1.1's layout. The own checks that ``make signoff`` runs after the sign-off passed in the release clone, and ``make handoff`` on the CI build of runs/ci-fifth.rst, whose final DEF and netlist have the release build's digests, wrote and checked every hand-off view.

The interface changes in its clock insertion. By the flow's clock report of the repair stage, the mean insertion of ``clk_core`` is 543.6 ps at SS and 336.3 ps at FF, against release 1.1's 474.0 ps and 305.3 ps, and that of ``clk_reg`` 64.9 ps and 36.9 ps, against 63.6 ps and 36.5 ps. A top level balanced to release 1.1 must take release 1.2's timing models and figures, since 69.6 ps of insertion at SS exceeds the block's setup slack.

Release 1.1
===========

Release 1.1 hands off the layout of commit 7a3ca77, in which each SRAM macro is clocked through its own clock gate. It was built from a clean clone of commit 8c5aad4 beside the locked limits and testbench, with the release bars (``make signoff THREADS=8 SIGNOFF_FLAGS=--release``). No input of a layout stage or of the sign-off configuration changed between commits 7a3ca77 and 8c5aad4, The tag ``v1.1`` marks commit 0604280, which records the release. Since commit 8c5aad4 it changes documents, records, make targets and the split of the GDS merge from the fill stage, but no input of a layout stage or of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - SHA-256
   * - ``final.def``
     - ``97ece1e90d81738c170a242e7a863e30c3808d0ed311f1ad8f25205a27791e2b``
   * - ``final.v``
     - ``69d0353fe18cf27e09efc1e68b7016f0e44bd849985ca7eba5ef413396bd6ae4``
   * - ``final.gds``, write times cleared
     - ``42c5c20180ce16b1c1f1a2312340e8d9622032ad22d1601ca8dcdeaf7fcb10a4``
   * - ``final.gds`` of the release build, as written
     - ``37f1934e34473f8371e1f3c21abb1198cc18d1b0efac480f2742401fb959c371``

The own checks that ``make signoff`` runs after the sign-off passed, and ``make handoff`` on the release build wrote and checked every hand-off view. The mean clock insertion of ``clk_core`` is 474.0 ps at SS and 305.3 ps at FF, and that of ``clk_reg`` 63.6 ps and 36.5 ps, by the flow's clock report of the repair stage. The top level aligns its interface clocks to these figures. Release 1.0 had other pin positions, scan chain lengths and clock insertion, so a top level built against release 1.0 must take the pins and timing models of release 1.1 again.

Release 1.0
===========

Release 1.0 handed off the layout of commit ecd79fa with its open items. The third whole sign-off, from a clean clone of commit 2b3af5b, ended SIGNOFF FAIL with 25 checks passed, the clock slew at TT failed, and the IR drop and the missing record open in the pending list. No digest of its final files was recorded. The tag ``v1.0`` was made on commit e4fc83a and is not in the landed repository, so that commit is the reference.
