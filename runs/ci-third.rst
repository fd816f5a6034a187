CI on a fresh clone
===================

``.ci/run`` ran on a fresh clone of commit 2c8bf13 with an empty HOME, as CI runs it, and passed in 3,866 s (64 minutes) against the 180-minute limit. The machine also ran the whole sign-off of runs/signoff-third.rst at 5 cores during the same hour, so each part below is slower than it would be alone. The times come from stamping each line of the run's output.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Part of ``make ci``
     - Time
     - Result
   * - ``function`` (sign-off lock, design, bench)
     - 32 s
     - design and bench pass, lock not applicable in a clone
   * - ``coverage``
     - 40 s
     - pass
   * - ``mutants mutant-survivors``
     - 323 s
     - mutants pass (253 s), survivors as the review states
   * - ``place check_floorplan check-sources`` (synthesis to placement)
     - 142 s
     - pass
   * - ``placed-checks``
     - 73 s
     - placement, grid and macros pass
   * - ``early``
     - 370 s
     - exceptions, constrained and sdc pass on the placed design
   * - ``gds`` (clock tree, routing, repair stage, GDS)
     - 987 s
     - 0 routing violations
   * - ``check-gds check-vt``
     - 14 s
     - pass
   * - ``routed-checks`` (sign-off routing and slack)
     - 1,840 s
     - slack 42 of 42 items, routing 6 of 6 items
   * - ``equiv-layout``
     - 44 s
     - EQUIVALENT

The sign-off's routing and slack checks on the routed layout are the longest part. The CI run that landed commit 107aba0 took 7,556 s, and where that time went is not on record.
