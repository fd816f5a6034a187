====================
Humenne-L1D Releases
====================

Each release hands off one routed layout of ``humenne_l1d``. A release is built from the commit of its sources with ``make signoff THREADS=8`` in a clean clone, and its layout must come out byte for byte as that of the commit it hands off. The final DEF and netlist are compared by their SHA-256. A GDS stream carries its write time, so the GDS is compared by the SHA-256 that ``make digests`` gives with the write times cleared (``scripts/gds_digest.py``).

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 26 28

   * - Version
     - Sources
     - Layout
     - Sign-off
     - Open at the release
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
