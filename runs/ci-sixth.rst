CI on the release 1.3 candidate
===============================

``.ci/run`` ran on a fresh clone of commit 857abed with an empty HOME and ``CI=true`` (``env -i`` with only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE kept), in a folder with no sibling copy of the locked files, so the lock check had nothing to compare and was not applicable. It passed after 4,823 s (80 minutes), with the sign-off's slack, electrical, power and ir checks of the candidate and its hand-off running beside it for the first half hour. Commit 857abed holds the flow of candidate I5 (runs/release-1.3-candidates.rst). The later commits up to the one that adds this record change the documents and the floorplan check's branch for a final layout, which CI does not run, and ``make check_floorplan`` on the placed design passed again on the last of them.

Every sign-off part that CI runs passed::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  macros       11 of 11 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 310 s
   PASS  placement    2 of 2 items passed, 32 s
   PASS  exceptions   3 of 3 items passed, 395 s
   PASS  constrained  19 of 19 items passed, 396 s
   PASS  sdc          23 of 23 items passed, 397 s
   PASS  slack        42 of 42 items passed, 1524 s
   PASS  routing      6 of 6 items passed, 2102 s

The own checks in it passed too: the floorplan check of the placed design, the GDS layer check (185,672 M7 shapes, none on the 1,969 reserved tracks), the SLVT share (14.1% of 169,753 instances) and the equivalence of the final netlist with the RTL (EQUIVALENT with ``scan_en`` low, spares and tie cells included). The slack check read 0.010469 ns of setup and 0.013813 ns of hold, as on the candidate's own build.

The CI build's final DEF, netlist and GDS have the SHA-256 digests ``800aa9eb...``, ``9920e506...`` and ``aec19f9c...``, those of candidate I5's build, so the GDS file came out the same on a build from nothing. The repair stage took the same path as there, with the same counts of router violations in each further call (24, 25, 13, 3, 0).

The run took 22 minutes longer than release 1.2's CI run (runs/ci-fifth.rst): the routing stage of the new placement takes about 19 minutes against 8, and the repair stage's first round needs four further router calls.
