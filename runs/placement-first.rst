Placement at full size
======================

The floorplan, grid and placement stages ran on the full netlist at the SS corner with the functional constraints (5% OCV, 25 ps setup uncertainty, ideal clocks, placement parasitics). Scan flops were swapped in after the floorplan and 17 chains stitched after the first global placement.

Grid against timing
-------------------

The first placement used a light power grid (M6 straps 10 um apart everywhere). It missed the execute stage::

  worst ps   ends   total ps  start -> end
     -44.8     34     -419.9  g_bank[*].u_bank.execute_stage_follower -> g_bank[*].u_bank.u_data_sram.u_macro/wd_in[*]
     -23.7      1      -23.7  u_axi_manager.head_onehot_q[*] -> u_axi_manager.order_count[*]
     -18.3      1      -18.3  g_bank[*].u_bank.in_ready_q -> g_bank[*].u_bank.buffer_request[*][*]

An IR estimate of that grid gave 96 mV, because the current ran along the single-track M7 straps to the next M6 crossing. The grid was then aligned so that a VDD and VSS pair of M6 straps sits beside every row of feed points (M6 every 5 um in the strips, every 10 um over the macro row). The denser grid moved the placement, the same netlist then met timing at +22.2 ps, and the estimated drop fell to 32 mV, still over the 21 mV limit. The estimate is the layout tool's own at TT and an activity of 0.1 (124 mW), not the sign-off's, which runs the bench's workload.

The bank RTL was then changed (commit d3c0c41): the row register doubles as the hold register, so the follower select left the execute path, and the store decode moved a stage earlier.

Results
-------

.. list-table::
   :header-rows: 1

   * - Path (worst setup slack, ps)
     - Light grid, first netlist
     - Aligned grid, first netlist
     - Aligned grid, commit 6437405
   * - Whole design
     - -44.8 (TNS -542.7)
     - +22.2 (TNS 0)
     - +23.3 (TNS 0)
   * - Execute stage (row and execute registers to the data macro)
     - -44.8
     - +22.2
     - +29.0
   * - Request crossbar grant loop (core port head to head)
     - 
     - +71.5
     - +51.9
   * - Response crossbar grant loop
     - 
     - +57.0
     - +52.0
   * - Utilization after placement
     - 
     - 65.3%
     - 64.2%

The atomic hold loop measured +86.0 ps on the first netlist. On commit 6437405 its report named the old hold register, which the RTL no longer has, and gave no figure; the report now names the row register.

The die is 383.616 x 153.360 um (2.501:1): the 2.5:1 outline at 58% of the synthesized cell and macro area is 377 um wide, and the script grows it to the next size at which the 40 um grid of feed points lies 10 to 20 um inside both edges.

Congestion (R13)
----------------

Global routing of the placed design (commit 6437405) ended with no overflow. The map (runs/placed_congestion.png) shows the crossing buses over the macro row, worst between banks 3 and 4 near the middle of the die; the tightest tile of the first netlist was at 123% of what detailed routing can fill, and 14.1% of the die was above 100% (8.7% with the light grid). Detailed routing decided it: see the routing record.
