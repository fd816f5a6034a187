Runs
====

Every run that decided something, with the stage it reached. Slacks are worst setup slack (WNS), total negative slack (TNS) and worst hold slack at the corners named, from the flow's own analysis unless the row says sign-off. Overflow is global-route overflow; DRC is the router's violation count. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis (synthesis-first.rst)
     - parent of fcb22f1
     - synthesis
     - -117 (estimate)
     - 
     - 
     - 
     - 
     - 22,640
   * - synthesis with inferred clock gates (synthesis-first.rst)
     - parent of fcb22f1
     - synthesis
     - -80 (estimate)
     - 
     - 
     - 
     - 
     - 20,370
   * - placement, light grid (placement-first.rst)
     - parent of 6437405
     - placement
     - -44.8 (SS)
     - -542.7
     - +26.0 (SS)
     - 0
     - 
     - 20,648
   * - placement, aligned grid (placement-first.rst)
     - parent of 6437405
     - placement
     - +22.2 (SS)
     - 0
     - 
     - 0
     - 
     - 20,648
   * - placement (placement-first.rst)
     - 6437405
     - placement
     - +23.3 (SS)
     - 0
     - 
     - 0
     - 
     - 20,038
   * - routing (routing-first.rst)
     - 68949ed, tag spacing aside
     - GDS
     - -56.0 (SS, extracted)
     - 
     - +4.6 (FF)
     - 0
     - 0
     - 
   * - whole sign-off (signoff-first.rst)
     - 
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
   * - placement, per-rail feed rows and denser grid (closure-second.rst)
     - 196b501
     - placement
     - +27.7 (SS)
     - 0
     - 
     - 0
     - 
     - 
   * - clock tree, chain tail through a repair inverter pair (closure-second.rst)
     - 70ea1fb
     - clock tree, stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - routing and repair, chain tail moved with functional loads (closure-second.rst)
     - 70ea1fb
     - GDS, not equivalent
     - -5.2 (SS, extracted)
     - -5.2
     - +9.8 (FF)
     - 0
     - 0
     - 
   * - routing, one router call (closure-second.rst)
     - 76460ef
     - routing, stopped
     - 
     - 
     - 
     - 0
     - 413
     - 
   * - routing and repair (closure-second.rst)
     - 78c8a74
     - GDS
     - +0.6 (SS, extracted)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 
   * - whole sign-off (signoff-second.rst)
     - 78c8a74
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 

   * - rebuild of commit 78c8a74, sign-off 1.6d power and ir (closure-third.rst)
     - 107aba0
     - power and ir
     - +0.6 (SS, extracted; -19.1 with constraints read again)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 
   * - every port buffered, port nets fixed (closure-third.rst)
     - ec88959
     - repair stage, stopped
     - -99.8 (SS, extracted, before repair)
     - -458.4
     - +5.3 (FF)
     - 0
     - 39
     - 
   * - routing and repair, port budgets on extracted wires (closure-third.rst)
     - ecd79fa
     - GDS
     - +3.6 (SS, extracted)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 
   * - whole sign-off from a clean checkout (signoff-third.rst)
     - 2b3af5b (layout of ecd79fa)
     - sign-off, FAIL (clocks), open (ir, record)
     - met (sign-off)
     - 0
     - +8.8 (FF, sign-off)
     - 
     - 0
     - 
   * - CI on a fresh clone (ci-third.rst)
     - 2c8bf13
     - CI, passed in 64 minutes
     - 
     - 
     - 
     - 
     - 
     -
   * - routing with the macro clock gates, floorplan of ecd79fa (closure-fourth.rst)
     - a3b9df8 to e780e52
     - detailed routing, 37 violations left
     - 
     - 
     - 
     - 12,923 (x = 160 to 200 um)
     - 37
     - 
   * - pin-edge strips, repair stage (closure-fourth.rst)
     - 7c0a1a1
     - GDS
     - +4.0 (SS, extracted)
     - 0
     - +9.1 (FF)
     - 
     - 0
     - 
   * - power and ir alone (closure-fourth.rst, ir/ir-report-7c0a1a1.rst)
     - 7c0a1a1
     - sign-off power and ir: 130.4 mW, 2.86% and 2.84%, pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - repair stage sizing up slow drivers (signoff-fourth-partial.rst)
     - 7a3ca77
     - GDS, sign-off routing, slack and electrical
     - +1.5 (SS, extracted)
     - 0
     - +9.1 (FF)
     - 
     - 0
     - 
   * - clocks alone on the working build (signoff-fifth.rst)
     - 7a3ca77
     - sign-off clocks: 16 items pass, TT clock-pin slew 35.6 ps; the stale pending row failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - fifth whole sign-off, clean clone (signoff-fifth.rst)
     - 1d22430 (layout of 7a3ca77)
     - SIGNOFF PASS, 27 checks passed
     - +8.9 (SS, sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 
     - 0
     - 
   * - CI with its parts side by side, fresh clone (ci-fourth.rst)
     - 368319b (layout of 7a3ca77)
     - CI passed in 2,742 s; sign-off routing and slack pass
     - +8.9 (SS, sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 
     - 0
     - 
   * - release 1.1 at the release bars, clean clone (release-1.1.rst)
     - 8c5aad4 (layout of 7a3ca77)
     - SIGNOFF PASS, 29 checks passed; deck DRC on four further seeds passes
     - +8.9 (SS, sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 
     - 0
     - 27,943 (placed)
   * - grid candidate, M6 pairs every 2.5 um in the tag channels (ir-split.rst)
     - 2e65279 (floorplan of 7a3ca77)
     - placement, sign-off placement, grid and macros pass
     - -70.2 (SS)
     - -2852.1
     - 
     - 0
     - 
     - 
   * - grid candidate, M7 straps in every period of the tag channels (ir-split.rst)
     - 2e65279 (floorplan of 7a3ca77)
     - placement, sign-off placement, grid and macros pass
     - -91.5 (SS)
     - -4592.3
     - 
     - 0
     - 
     - 
   * - clock gates and the buffers behind them held at their own sizes, candidate (clock-size-candidate.rst)
     - 8c5aad4 with runs/clock-size-candidate.patch
     - GDS; sign-off power, electrical and slack pass, about 117.5 mW; clocks stopped unfinished
     - -1.3 (SS, extracted)
     - -1.7
     - +8.8 (FF)
     - 
     - 0
     - 
   * - candidate C2: held gate sizes, tag-channel pairs, leaf split by macro side (power-candidates-1.2.rst)
     - e704e66 with the changes of 03a222b to 2d613d6 in part
     - GDS; sign-off power 117.32 mW, ir 17.1 / 16.6 mV and slack pass, electrical fails (one scan wire at 392.6 ps)
     - +4.0 (SS, sign-off)
     - 
     - +5.8 (FF, sign-off)
     - 
     - 0
     - 
   * - candidate B2: as C2 with BUFx4 to BUFx8 behind the gates (power-candidates-1.2.rst)
     - e704e66 with the changes of 03a222b to 2d613d6 in part
     - GDS; sign-off power 115.87 mW, ir 17.0 / 16.5 mV, slack and electrical pass
     - +6.5 (SS, sign-off)
     - 
     - +6.7 (FF, sign-off)
     - 
     - 0
     - 
   * - candidate B4, the chosen flow, record run (power-candidates-1.2.rst)
     - 2d613d6
     - GDS; sign-off placement, size, power (115.91 mW), ir (17.0 / 16.5 mV), slack, electrical and routing pass; runs/signoff.csv renewed
     - +8.6 (SS, sign-off)
     - 0
     - +5.9 (FF, sign-off)
     - 
     - 0
     - 26,836 (placed)
   * - release 1.2 at the release bars, clean clone (release-1.2.rst)
     - 49fae32 (layout of 2d613d6)
     - SIGNOFF PASS, 31 checks passed; own checks pass
     - +8.6 (SS, sign-off)
     - 0
     - +5.9 (FF, sign-off)
     - 
     - 0
     - 26,836 (placed)
   * - CI on release 1.2's sources, fresh clone (ci-fifth.rst)
     - 06a6b60 (layout of 2d613d6)
     - CI passed in 3,465 s beside the release sign-off
     - +8.6 (SS, sign-off)
     - 0
     - +5.9 (FF, sign-off)
     - 
     - 0
     - 
   * - release 1.3 checks on release 1.2's layout (handoff-1.3.rst)
     - 9418b13 (layout of 2d613d6)
     - hand-off views; setup and hold goals open, clock check fails on 162.6 ps of skew, hand-off timing fails on its setup, two GDS merges equal
     - -1.08 (SS, hand-off views)
     - 
     - +8.05 (FF, hand-off views)
     - 
     - 
     - 
   * - diagnosis of release 1.2 (diagnosis-1.3.rst)
     - cab8ecb (layout of 2d613d6)
     - timing sessions on both extractions and the hand-off's views; no layout stage
     - -1.08 (SS, flow), +8.64 (SS, sign-off)
     - 
     - +8.05 (FF, flow), +5.92 (FF, sign-off)
     - 
     - 
     - 
   * - clock tree and margin candidate S4 on release 1.2's routing (clock-candidates-1.3.rst)
     - d0fdbc8
     - repair stage; sign-off slack, electrical, power (115.95 mW) and ir
     - +2.0 (SS), +11.1 (SS, sign-off)
     - 0
     - +16.7 (FF), +6.2 (FF, sign-off)
     - 
     - 0
     - 
   * - balanced scan chains (scan-1.3.rst)
     - fd12ff1
     - GDS at THREADS=4; sign-off slack fails at -3.6 ps
     - -19.5 (SS)
     - -80.7
     - +9.5 (FF)
     - 
     - 0
     - 
   * - spare cells (spares-1.3.rst)
     - 63d3cf1
     - GDS at THREADS=4; structure, crossings, placement, electrical pass
     - -5.5 (SS)
     - -11.1
     - +9.7 (FF)
     - 
     - 0
     - 
   * - release 1.3 candidate I3 (release-1.3-candidates.rst)
     - 322cc8d
     - GDS; sign-off slack fails at -0.7 ps, power 116.95 mW
     - -9.5 (SS), -0.7 (SS, sign-off)
     - -9.5
     - +15.1 (FF), +13.2 (FF, sign-off)
     - 
     - 0
     - 
   * - release 1.3 candidate I5 (release-1.3-candidates.rst)
     - 7d461d9
     - GDS; sign-off slack, electrical, power (116.85 mW), ir and frozen pass; own checks pass
     - +4.4 (SS), +10.5 (SS, sign-off)
     - 0
     - +15.3 (FF), +13.8 (FF, sign-off)
     - 
     - 0
     - 
   * - CI on the release 1.3 candidate, fresh clone (ci-sixth.rst)
     - 857abed (layout of 7d461d9)
     - CI passed in 4,823 s; final DEF, netlist and GDS equal the candidate's
     - +10.5 (SS, sign-off)
     - 0
     - +13.8 (FF, sign-off)
     - 
     - 0
     - 
   * - layout of the mended RTL, A (rtl-mends-1.3.rst)
     - c817d6a
     - GDS; whole sign-off stopped in the constraint audit: 20 checks pass, slack and electrical fail
     - -29.3 (SS), -22.4 (SS, sign-off)
     - -178.3
     - +14.8 (FF)
     - 
     - 0
     - 
   * - layout of the mended RTL, B (rtl-mends-1.3.rst)
     - 06cd810
     - GDS; own checks pass
     - -24.6 (SS)
     - -91.0
     - +16.7 (FF), +14.3 (FF, sign-off)
     - 
     - 0
     - 
   * - layout of the mended RTL, D (rtl-mends-1.3.rst)
     - ceb0484
     - GDS; sign-off slack (42 of 42), electrical, power, frozen and routing pass, about 122.1 mW; own checks pass except the 81.2 ps skew
     - +4.1 (SS), +2.0 (SS, sign-off)
     - 0
     - +14.8 (FF), +12.2 (FF, sign-off)
     - 
     - 0
     - 
   * - layout of the RTL of d494eb1 (power-split-1.3.rst)
     - d494eb1
     - repair stage stopped with a Tcl error on an output-port endpoint; AW address registers 150 to 230 um from their pins
     - -76.3 (SS, routing stage), -79.1 (SS, repair)
     - -515.8
     - +9.1 (FF, routing stage)
     - 
     - 0
     - 
   * - layout of the RTL of d494eb1 with the AXI output budget at placement (power-split-1.3.rst)
     - e954764
     - GDS; whole sign-off stopped in the constraint audit with 25 checks passed and none failed; 113.60 mW; own checks pass except the mean insertion (557.4 / 344.1 ps)
     - +6.0 (SS), +10.2 (SS, sign-off)
     - 0
     - +16.3 (FF), +11.2 (FF, sign-off)
     - 
     - 0
     - 
   * - layout with the clock gates split (clock-insertion-1.3.rst)
     - 94ca310
     - repair stage; skew 195.5 ps at SS from leaf copies behind a gate; mean insertion 478.3 / 296.9 ps
     - -53.6 (SS, routing stage), +4.0 (SS, repair)
     - 0
     - +16.6 (FF)
     - 
     - 0
     - 
   * - layout of the split clock gates and gate-fed leaves split below (clock-insertion-1.3.rst)
     - 31681fc
     - GDS; whole sign-off stopped with 23 checks passed, setup +7.7 ps at sign-off under the +10 ps goal (signoff-31681fc.rst); own checks pass but the hand-off equivalence proof, which gave no answer in one step
     - +4.0 (SS), +7.7 (SS, sign-off)
     - 0
     - +16.6 (FF), +14.5 (FF, sign-off)
     - 
     - 0
     - 
   * - layout with hold cells taken back from the port paths (clock-insertion-1.3.rst)
     - 08eeeda
     - GDS; sign-off run without the constraint audit: 26 checks passed, none failed, SIGNOFF PARTIAL (signoff-08eeeda.rst); 112.42 mW; own checks pass
     - +4.0 (SS), +10.7 (SS, sign-off)
     - 0
     - +16.6 (FF), +14.5 (FF, sign-off)
     - 
     - 0
     - 

Synthesized areas are the netlist's cell area without the 11,781 um2 of macros. The pictures runs/placed_layout.png and runs/placed_congestion.png are of the commit 6437405 placement, and runs/routed_layout.png is the final layout of commit 2d613d6, release 1.2 (``make route_images`` on the CI build of runs/ci-fifth.rst). runs/candidate_layout_1.3.png is the final layout of the release 1.3 candidate I5, commit 7d461d9 (``make route_images`` on its build). runs/mended_layout_1.3.png is the final layout of the mended RTL, commit ceb0484, runs/layout_1.3_e954764.png that of commit e954764, and runs/layout_1.3_08eeeda.png that of commit 08eeeda (``make route_images`` on each build).

runs/signoff.csv is generated: the fifth whole sign-off wrote it (``make signoff SIGNOFF_FLAGS=--record``, that is ``signoff run --record``), and the record run of candidate B4 (``signoff run --only placement,size,power,ir,slack,electrical,routing --record``) renewed the figures of those checks: power, cell area, wire length and the slacks. It holds the figures for the sign-off's record check, which the release 1.2 run compared, 25 of 25. It is not edited by hand.
