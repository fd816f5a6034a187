Second layout: outline, grid, chains, repair after routing
==========================================================

This record covers the layouts built on the way from the first whole sign-off (runs/signoff-first.rst) to the second. All were built with ``make gds THREADS=8`` from the netlist of the RTL freeze (commit d3c0c41, 118,024 cells), on the die of 378.000 x 151.200 um that the new lock holds. The figures are the flow's own unless a line says sign-off.

What changed
------------

- The die takes the frozen outline from the settings (58.0% of the core), and the floorplan check holds it.
- Each rail's feed rows lie on the centre of its own M6 strap, 0.64 um apart, one row in each logic strip and every edge within 20 um of a feed point. M6 pairs run every 5 um over the macro row as in the strips, and M7 pairs every 0.384 um. The grid candidates and their placed-design IR figures are in *Humenne-L1D Specification*, section *IR budget*.
- Chains are cut by bank slice (two a slice) and reordered by clock leaf once the tree stands. The hold buffers HB1xp67 to HB4xp67 are allowed.
- Data ports that meet gates get a buffer (955 in the final netlist), and the scan enable tree has at most 24 loads a net.
- Clock leaves aim at 70 ps of slew instead of the libraries' 37.5 ps.
- A repair stage on the routed database (``flow/eco.tcl``) repairs slew with the scan enable's case lifted, setup at SS and hold at FF on extracted parasitics, and routes the touched nets again.

Runs that decided something
---------------------------

**Placement, first grid.** Global routing of the placed design showed no overflow on any layer (M6 at 46%, M7 at 17%), and placed setup +27.7 ps at SS. The placed-design IR analysis of the chosen grid gave 34.3 mV (VDD) and 34.4 mV (VSS) at the first sign-off's 160.4 mW, against 59.2 mV for the first layout's grid. The local part (least drop of any pin) is 9.0 mV, and the worst pins are the tag macros of banks 3 and 4.

**Clock tree, first try.** The stage stopped in the chain reordering: ``scan_out[8] is not driven through buffers``. Placement repair had put an inverter pair between the last flop of chain 8 and its port. The reordering then followed such cells back to the last flop.

**Whole sign-off on the second layout, stopped.** ``equiv`` failed with 751 of 39,097 registers and two outputs differing from the synthesized netlist, and the workload hung on the final netlist, so ``power`` and ``ir`` could not run. The own equivalence check failed on the same netlist. The cause was the reordering's fix above: the inverter pair that it moved to the new last flop also drove functional loads of the old one. The reordering now moves only the buffer that drives the port and nothing else, and the own equivalence check of the next layout was EQUIVALENT. The scan shift check of that layout also failed, in its own netlist trace, which did not count ``CKINVDCx`` cells as inverters; the trace now does.

**Routing after the fix.** The router stopped with 413 violations, over bank 3's data macro, once its count no longer fell. The route stage now calls the router again from the standing wires while violations are left, up to three times. The next run closed in its third call with 0 violations.

**Repair after routing.** Extracted setup was -120.5 ps at SS (TNS -365.5 ps), hold -2.5 ps at FF, with 66 electrical violations. Resizing and buffering left -56.9 ps: the worst paths run from the data macros of banks 0 and 1 to victim-buffer rows placed near the AXI manager, up to 290 um away, and the macro's output timing does not grow with its load, so a buffer at the pin gains nothing. Repeaters every 80 um along those wires (20 cells) closed it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First layout (commit 11b3eca)
     - Before repair
     - After repair
   * - setup WNS at SS, flow extracted
     - -7.7 ps
     - -120.5 ps
     - +0.6 ps
   * - setup TNS at SS
     -
     - -365.5 ps
     - 0
   * - hold WNS at FF, flow extracted
     - +4.6 ps
     - -2.5 ps
     - +9.8 ps
   * - electrical violations (scan enable's case lifted)
     - 45 at sign-off
     - 66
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
     - First layout (commit 11b3eca)
     - This layout
   * - routed instances, taps aside
     - 164,990
     - 153,231
   * - cells named by hold repair
     - 20,701
     - 10,595
   * - hold buffers HB1xp67 to HB4xp67
     - 0 (barred)
     - 11,319
   * - clock tree buffers
     - 6,547
     - 5,728
   * - repair buffers named rebuffer
     -
     - 15,854

Hold repair at the clock tree added 4,583 cells and 766 more after routing, where the first layout added about 47,000 in all. The setup repair at global routing added most of the rebuffer cells, since global routing read -280.8 ps at SS before it.

What was not checked
--------------------

The whole sign-off of this layout is recorded in runs/signoff-second.rst. The grid candidates were judged at placement only, with the first sign-off's cell powers scaled to its total.
