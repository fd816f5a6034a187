Second whole sign-off
=====================

``signoff run signoff/humenne_l1d.toml -j 5`` on the layout of commit 78c8a74 (runs/closure-second.rst), started from the committed configuration at patience 9. This record was written while the run was still going: the lines below are those that it had printed by then, and the checks that had not ended are listed at the end.

Lines from the run
------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 99 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    7 of 7 items passed, 214 s
   PASS  placement    4 of 4 items passed, 269 s
   PASS  bench        16 of 16 items passed, 338 s
   PASS  coverage     3 of 3 items passed, 546 s
   PASS  grid         7 of 7 items passed, 561 s
   PASS  crossings    5 of 5 items passed, 700 s
   PASS  equiv        6 of 6 items passed, 766 s
   PASS  rtl          6 of 6 items passed, 1725 s
   PASS  lvs          7 of 7 items passed, 1885 s
   FAIL  electrical   12 of 15 items passed, 4059 s
           fail pending/slew/func/SS: nothing fails under the pending row humenne_l1d:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row humenne_l1d:electrical:slew/shift/SS: remove the row
           fail port_buffers: 16 ports meet logic with no buffer or pad between: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1], core0_req_valid and 11 more
   PASS  parasitics   3 of 3 items passed, 4066 s
   FAIL  slack        41 of 44 items passed, 4087 s
           fail setup/func/SS: -0.0174 ns (at least 0), axi_bid[3] to u_axi_manager.b_valid_q[0]$_SDFF_PP0_/D; 29 of 81513 endpoints miss, by 0.1293 ns in all
           fail pending/hold/func/FF: nothing fails under the pending row humenne_l1d:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row humenne_l1d:slack:hold/shift/FF: remove the row
   PASS  corners      11 of 11 items passed, 4089 s
   PASS  power        4 of 4 items passed, 4192 s
   PASS  macros       11 of 11 items passed, 4408 s
   PASS  gatesim      24 of 24 items passed, 5206 s

The ir sessions had ended as well, with these lines in ``ir/VDD.log`` and ``ir/VSS.log``::

   VDD  Worstcase IR drop: 2.79e-02 V   Percentage drop  : 3.98 %
   VSS  Worstcase IR drop: 4.76e-02 V   Percentage drop  : 6.80 %

Diagnosis
---------

**Hold and slew are closed.** Hold at FF is +9.4 ps in both modes (the first layout: -1.1 ps), and no pin is over the 320 ps slew limit or a capacitance limit in either mode (the first layout: 45 pins). The rows that listed them were removed from ``signoff/pending``.

**Setup at SS misses by 17.4 ps on 29 endpoints.** Every failing path starts at an AXI input (``axi_bid``, ``axi_bvalid``, ``axi_rdata``) and ends at an input register of the AXI manager. The flow's own extracted timing after the repair stage read these paths at 0 to +0.6 ps, so the repair stage's port-path estimate is about 18 ps optimistic. The fix is a setup margin on input-port paths in the repair stage. Paths between registers and through the macros meet.

**Port buffers: 16 ports still meet logic directly** (40 in the first layout). Placement buffers every data port that reaches gates, but the repairs that follow remove or bypass some of those buffers (setup repair at global routing removed 3,193 buffers). The port buffers need protecting from the repairs, or a second pass after them.

**Power is 158.8 mW** (first layout 160.4 mW). By group (``scripts/power_groups.py``): macros 86.3 mW, clock tree 29.5 mW (5,764 buffers; 31.1 mW before), flops 18.2 mW, logic 11.5 mW, repair buffers 7.2 mW, clock gates 4.7 mW, hold buffers 0.8 mW (11,343 cells), port buffers 0.7 mW. The leaf slew aim of 70 ps and the smaller hold padding saved only 1.6 mW, because the tree still drives its leaves with BUFx12f and larger cells. Below about 100 mW the new grid would meet the IR limit by the placed-design analysis, so the clock tree is the next power item.

**IR drop fell but misses.** VDD is 3.98% (27.9 mV) and VSS 6.80% (47.6 mV), both worst at bank 4's tag macro, against 3% (first layout 7.18% and 9.51%). The placed-design analysis had read about 34 mV on both rails. The own report per rail (``make ir-report``) rebuilds the VDD drop within 1.5% of the sign-off, but VSS at 7.6 mV against 47.6 mV, so it stops with exit 2: the via resistance split that it uses was fitted on the first layout's grid. Why VSS is 20 mV worse than VDD on a grid that is built alike is therefore not yet known.

Not judged when this record was written
---------------------------------------

``ir`` as a check (its sessions had ended), ``drc``, ``routing``, ``mutants``, ``goals``, ``levels`` and ``record``, and the constraint audit behind ``sdc``, ``exceptions``, ``constrained`` and ``clocks``, which traces each of the 2,834 ports twice per mode at SS (about three hours for ``func``). The own checks of this layout were run separately and pass: equivalence of the final netlist, scan shift through all 17 chains, four-state reset simulation, the GDS layer check, the SLVT share (15.7%), the floorplan check and the sources check. The hand-off views of this layout were written and checked by ``make handoff``.
