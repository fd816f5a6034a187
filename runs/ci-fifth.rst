CI on release 1.2's sources
===========================

``.ci/run`` ran on a fresh clone of commit 06a6b60 with an empty HOME and ``CI=true`` (``env -i`` with only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE kept), its build folder a link to an empty folder, and passed: ``ci exit 0 after 3465 s`` (58 minutes). The release sign-off of commit 49fae32 ran beside it the whole time, first its checks of the routed layout and then its constraint audit, so this time is longer than a run on an idle machine; commit 3c32549's run, beside one layout flow only, took 2,610 s (runs/ci-fourth.rst).

Every sign-off part that CI runs passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 317 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  macros       11 of 11 items passed, 148 s
   PASS  placement    2 of 2 items passed, 42 s
   PASS  exceptions   3 of 3 items passed, 450 s
   PASS  constrained  19 of 19 items passed, 452 s
   PASS  sdc          23 of 23 items passed, 454 s
   PASS  slack        42 of 42 items passed, 1588 s
   PASS  routing      6 of 6 items passed, 2275 s

The own checks in it passed too: the floorplan check, the GDS layer check (187,256 M7 shapes, none on the 1,969 reserved tracks), the SLVT share (10.8% of 160,703 instances) and the equivalence of the final netlist with the RTL (EQUIVALENT with ``scan_en`` low). The CI build's final DEF and netlist have the digests ``ed0829d0...`` and ``61ba3a86...``, those of the release build, so CI rebuilt release 1.2's layout.

On the same build, ``make scan-shift`` passed (17 chains, 39,083 flops, the longest of 2,860) and ``make handoff`` wrote and checked every view in 122 s; *Humenne-L1D Integration Notes* give their figures.
