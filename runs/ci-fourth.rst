CI with its parts side by side
==============================

CI took 64 to 69 minutes against an aim of 30, with every part of ``make ci`` run one after the other. The run of commit 2c8bf13 (runs/ci-third.rst) spent 1,840 s in the sign-off's routing and slack checks, 987 s in the layout flow from the clock tree to the GDS, 370 s in the early constraint check and 323 s in the mutants. The parts that do not read each other's results now run side by side: the source checks (lock, design, bench, coverage, mutants and the survivors' evidence) beside the layout, the placed-design checks and the early check beside the clock tree and routing, and the checks of the routed layout beside each other. The layout flow keeps its 8 threads, so it builds the same layout as before. No check left CI.

``.ci/run`` then ran on a fresh clone of commit 368319b with an empty HOME and ``CI=true``, and passed in 2,742 s (46 minutes). The machine also ran the constraint audit of the release sign-off (two one-core processes) and some one-core analyses during that hour. The times below come from stamping each line of the run's output.

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 24

   * - Part
     - Starts at
     - Takes
     - Result
   * - ``function`` (lock, design, bench)
     - 1 s
     - 31 s
     - lock, design and bench pass
   * - ``coverage``
     - 32 s
     - 43 s
     - pass
   * - ``mutants mutant-survivors``
     - 75 s
     - 391 s
     - mutants pass (319 s), survivors as the review states
   * - synthesis to placement, ``check_floorplan``, ``check-sources``
     - 1 s
     - 122 s
     - pass
   * - ``placed-checks``
     - 123 s
     - 142 s
     - placement, grid and macros pass
   * - ``early``
     - 123 s
     - 440 s
     - exceptions, constrained and sdc pass on the placed design
   * - clock tree, routing, repair, fill
     - 124 s
     - 692 s
     - clock tree 280 s, routing 315 s, repair 92 s, 0 routing violations
   * - GDS merge
     - 816 s
     - 219 s
     - 0 shapes on the reserved tracks
   * - ``check-gds check-vt equiv-layout``
     - 1,035 s
     - 54 s
     - pass, EQUIVALENT
   * - ``routed-checks`` (sign-off routing and slack, 8 cores)
     - 1,035 s
     - 1,707 s
     - slack 42 of 42 items (1,031 s), routing 6 of 6 items (1,702 s)

The sign-off's routing check is now the larger part of CI. It checks the routed wires in strips of 2.5 million shapes, one strip after another, at a tile size of 17 um and again at 21.3 and 13.1 um wherever a marker falls on a tile edge, and each strip holds 8.5 GB. Its 28 minutes do not shrink with more cores, so CI cannot reach 30 minutes while it runs in CI. The layout before it takes 17 minutes at 8 threads.

The routing and slack checks read the DEF and not the GDS, so commit bd289ed made the GDS merge a step of its own and starts them as soon as the fill stage has written the DEF. That takes the 219 s of the merge off the longest path. ``.ci/run`` on a fresh clone of commit 3c32549, which also places the pins from the frozen table, passed in 2,610 s (44 minutes), with the machine otherwise running only one layout flow of a candidate at 8 threads. Its routed checks started at 882 s, when the fill stage had written the DEF, and took 1,728 s, while the GDS merge and the GDS checks ended beside them at 1,109 s. That run's final DEF and netlist have the digests of release 1.1's.
