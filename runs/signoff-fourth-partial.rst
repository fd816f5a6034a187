Partial sign-off of the layout of commit 7a3ca77
================================================

``signoff run --only routing,slack,electrical`` (sign-off 1.6d, ``-j 6``) ran on the layout that ``make gds THREADS=8`` built in the working tree at commit 7a3ca77. It took 36 minutes and ended::

   PASS  electrical   13 of 13 items passed, 1337 s
   PASS  slack        42 of 42 items passed, 1341 s
   PASS  routing      6 of 6 items passed, 2159 s
   figures: wire_length_um=2.0311e+06 period_ns=0.909 setup_slack_ns=0.008902 hold_slack_ns=0.008902
   SIGNOFF PARTIAL humenne_l1d (not signed off): 3 passed

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Layout of commit 7a3ca77
     - Layout of commit ecd79fa (third whole sign-off)
   * - setup, func at SS
     - +8.9 ps, ``axi_bid[2]`` to ``u_axi_manager.b_valid_q[0]``
     - met, 42 of 42 items
   * - hold, func and shift at FF
     - +8.9 ps, bank 3's ``slot_eligible[2]`` to ``main_state[3]``
     - +8.8 ps
   * - worst slew, func at SS
     - 307 ps at ``rebuffer20250/A`` against 320 ps
     - 13 of 13 items
   * - worst capacitance
     - 12.1 fF against 23.0 fF
     - 13 of 13 items
   * - ports that meet logic with no buffer
     - 0
     - 0
   * - router rules, opens, shorts
     - 0, 0 of 160,600 nets, 0
     - 0

The same checks on the layout of commit 7c0a1a1, whose repair stage still kept the scan_out buffers from repair and did not size up slow drivers, gave slack 42 of 42 but electrical 7 of 13: ``load_slew68160/A`` at 538 ps and ``_198778_/Y`` (the scan_out[14] buffer) at 377 ps at SS.

Not run on this layout: power and ir (run on the layout of commit 7c0a1a1, runs/ir/ir-report-7c0a1a1.rst), clocks, sdc, constrained, exceptions, drc, lvs, gatesim, crossings, corners, parasitics, equiv, rtl and the rest of the whole sign-off. The own checks ``make check-gds check-vt equiv-layout scan-shift reset-x-layout`` passed on it.
