Clock tree and routing at full size
===================================

The placed design of the floorplan and placement record went through the clock tree, global and detailed routing, fill and the GDS merge (RTL of commit d3c0c41, flow of commit 68949ed without its last change to the tag macros' spacing). The stages took 6.3, 3.5 and 0.1 minutes at 8 threads, and the clock tree stage peaked at 11.6 GB.

Clock tree
----------

A trunk along the die's horizontal centre line feeds one tap in each bank slice; the tree builder works below the taps, and the 16 macro clock pins hang on copies of nearby leaf buffers, tuned to the flop mean.

.. list-table::
   :header-rows: 1

   * - Figure (own clock report)
     - SS
     - FF
   * - clk_core insertion, mean of 39,060 flops
     - 483.7 ps
     - 309.3 ps
   * - clk_core skew over all flops
     - 47.8 ps
     - 49.3 ps
   * - worst of 4,460 port registers from the mean (limit 45.5 ps)
     - 20.8 ps
     - 16.0 ps
   * - macro clock pins against the flop mean
     - -11.2 to -22.4 ps
     - -11.3 to -23.0 ps
   * - clk_reg, 53 flops, skew
     - 0.7 ps
     - 0.5 ps

Timing through the stages
-------------------------

::

  cts: before repair, setup -43.0 ps at SS, hold -65.2 ps at FF and -88.7 ps at SS
  cts: after repair, setup -0.8 ps at SS, hold 9.8 ps at FF and 13.3 ps at SS
  route: after global routing, setup -92.6 ps at SS, hold -22.6 ps at FF
  route: after repair, setup -11.9 ps at SS, hold 4.2 ps at FF
  route: 0 routing violations and 0 antenna violations left
  route: extracted, setup -56.0 ps at SS, hold 4.6 ps at FF and 9.3 ps at SS
  finish: 0 wiring violations, 0 antenna violations
  merge_gds: 154373 shapes on M7, 1998 reserved tracks, 0 shapes on them

Detailed routing left no violation on M2 to M7 and no antenna violation, and the GDS has no shape above M7 and none on a reserved M7 track. After extraction the slow corner misses setup by 56 ps, 6% of the period. The hold repair added most of the growth from 118,024 synthesized cells to 177,111 routed instances (taps aside); SLVT is 14.3% of them.

What failed
-----------

Second run
----------

With the buffers renamed and the tag macros a halo apart (commit 11b3eca), the placed design of the same RTL was taken through the tree, routing and GDS again. Clock tree 7.9 minutes at 11.5 GB, routing 8.0 minutes at 5.3 GB, at 6 threads. Routed clk_core insertion is 445.5 ps at SS with 49.6 ps of skew, and the port registers stay within 17.3 ps of the mean at SS and 13.5 ps at FF (limit 45.5 ps)::

  cts: after repair, setup 6.0 ps at SS, hold 10.0 ps at FF and 18.1 ps at SS
  route: after repair, setup -22.9 ps at SS, hold 2.9 ps at FF
  route: 0 routing violations and 0 antenna violations left
  route: extracted, setup -7.7 ps at SS, hold 1.6 ps at FF and 9.7 ps at SS
  merge_gds: 153187 shapes on M7, 1998 reserved tracks, 0 shapes on them

The routed netlist has 164,990 instances (taps aside), SLVT 15.0% of them, and the equivalence checker proved it equal to the RTL with scan_en held at 0. The stage has no timing repair after detailed routing, so the extracted miss of 7.7 ps stands; a repair round on extracted parasitics is the next step. Antenna figures are zero because the kit's technology LEF has no antenna rules.

The first whole sign-off on this layout could not read its netlist: the clock tree script had named a trunk buffer and the net it drives alike (``clk_core_feed_0``), which the netlist reader rejects, so equivalence, structure and crossings ended in errors. The buffers now carry a ``_buffer`` suffix; the layout was rebuilt from the placed database (second run above) and signed off again (runs/signoff-first.rst). The layout tool also warned that the back-to-back tag macros abutted; the floorplan now keeps them a halo apart.
