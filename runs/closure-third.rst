Third layout: port budgets on extracted wires, kept port buffers
================================================================

This record covers the layouts built after the second whole sign-off (runs/signoff-second.rst). All were built with ``make gds THREADS=8`` from the netlist of the RTL freeze (commit d3c0c41, 118,024 cells) on a new machine, where the whole flow to GDS takes about 20 minutes (clock tree 206 s, routing 468 s, repair stage 136 s). The figures are the flow's own unless a line says sign-off.

What changed
------------

- The routing and repair stages read the constraints again once the wires have parasitics, so that the port budgets count from the registers' mean clock arrival on those wires.
- The port buffers that placement inserts are kept from the later repairs (dont_touch).
- The repair stage runs a second round when its routes still fail, calls the router again while violations are left, and counts the ports that meet logic without a buffer.

Runs that decided something
---------------------------

**Rebuild of commit 78c8a74.** The flow of commit 107aba0 rebuilt the layout of commit 78c8a74 stage for stage: 413 router violations after the first call and none after the third, -120.5 ps extracted before the repair stage and +0.6 ps after it, 159,382 instances. ``signoff run --only power,ir`` (sign-off 1.6d) on it gave 158.8 mW and::

   VDD  Worstcase IR drop: 2.79e-02 V   Percentage drop  : 3.98 %
   VSS  Worstcase IR drop: 2.76e-02 V   Percentage drop  : 3.94 %

The second whole sign-off had read 47.6 mV on VSS on the same layout with an earlier version of the command. On these results the own IR report per rail rebuilds VDD within 1.5% and VSS within 3.2% of the sign-off, so the rail asymmetry that it could not attribute is gone. All eight tag macros are the worst instances of both rails (23.3 to 27.9 mV), and the worst path splits into 8.0 mV at the feed contact, 10.9 mV of M6, 5.4 mV of M7 and 3.0 mV below M6 (*Humenne-L1D Specification*, section *IR budget*).

**Setup on the AXI input paths.** The sign-off had read -17.4 ps from ``axi_bid[3]`` to ``u_axi_manager.b_valid_q[0]``, where the repair stage read +0.6 ps. The constraints place each input budget at a reference register whose clock arrival is nearest the mean, and they choose it when they are read. The repair stage read them before extraction, so the reference register's extracted arrival lay 19.7 ps from where the budget assumed. On the same database the path reads::

   constraints read before extraction, SS and FF loaded    +0.6 ps
   constraints read again after extraction                 -19.1 ps
   the same with SS alone, as the sign-off times it        -19.9 ps

The routing stage read them the same way at global routing, and hold repair had put four hold cells (158 ps) on this path. Both stages now read the constraints again on their parasitics. With that, the repair stage starts from -23.0 ps and ends at +3.6 ps.

**Port buffers.** The repair stage now counts the inputs that reach a gate and the outputs that a gate drives with no buffer, inverter or hold cell between. On the rebuilt layout of commit 78c8a74 it names the same 16 ports as the sign-off (``axi_bresp[0]`` and ``[1]``, ``axi_rresp[0]`` and ``[1]``, the eight ``coreN_req_valid``, ``reg_req``, ``reg_write``, ``rst_core_n`` and ``rst_reg_n``). Placement had buffered each of them, and setup repair had taken the buffers out. With the buffers kept, the count is 0.

**Every port buffered, not taken.** Buffering every data port (2,664 buffers, register ports too) and fixing the port nets moved the placement, so that routing read -99.8 ps before the repair stage. That stage's repair then changed 2,285 cells, the router rerouted 7,501 nets and stopped at 50, 48 and 39 shorts on M6 and V5 at the corners of the data macros of banks 3 and 4 (x = 172 and 205 um). A repair limited to cells of the same footprint, with no cell moves, routed clean but left -63.4 ps on the response crossbar. Placement therefore buffers only the ports that meet gates, as before.

**Second repair round.** In the first layout with the new constraints, one scan net that the router had taken round the macro row came back with 440 ps of slew at the input of a repair buffer. A second round of the repair stage mended it.

**Tag macros onto the feed columns, not taken.** Moving each pair of tag macros along its channel onto the nearest feed column (13 um for the centre banks) lowered the placed-design IR analysis from 34.4 to 33.4 mV, for longer tag wires in four banks. It is listed with the grid candidates in the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Commit 78c8a74
     - This layout, before the repair stage
     - This layout, after it
   * - setup WNS at SS, flow extracted
     - +0.6 ps (-19.1 ps with the constraints read again)
     - -23.0 ps
     - +3.6 ps
   * - hold WNS at FF, flow extracted
     - +9.8 ps
     - +8.5 ps
     - +9.1 ps
   * - electrical violations (scan enable's case lifted)
     - 0
     - 90
     - 0
   * - ports that meet logic without a buffer
     - 16
     -
     - 0
   * - router violations
     - 0
     - 0
     - 0

Instances
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Count
     - Commit 78c8a74
     - This layout
   * - routed instances, taps aside
     - 153,231
     - 151,326
   * - hold buffers HB1xp67 to HB4xp67
     - 11,316
     - 9,162
   * - clock tree buffers
     - 5,728
     - 5,582
   * - repair buffers named rebuffer
     - 15,854
     - 15,939
   * - port buffers
     - 955
     - 1,000

The hold cells fell by 2,154. The input budgets, now placed on the clock arrivals of the wires, are the likely cause, which was not traced path by path.

What was not checked
--------------------

The whole sign-off of this layout is recorded in runs/signoff-third.rst. The all-port trial and the tag trial were judged by the flow alone. The rebuilt layout of commit 78c8a74 had only power and ir of the sign-off run again.
