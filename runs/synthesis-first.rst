First synthesis of the full design
==================================

The first synthesis of the whole RTL at the SS corner, with scan-ready flops and the functional constraints, gave 141,451 cells, 41,631 of them registers, and 34,421 um2 including the 16 macros. The RTL was the first complete version, before the bank was committed (the parent of commit fcb22f1). By the synthesis log's estimate of the layout, the 909 ps clock was missed by 117 ps, and the latest path ran from ``u_core_reset.rst_sync_n`` to ``axi_wvalid``.

Two causes were read from the reports.

* About 24,000 cells were enable multiplexers in front of wide registers (AO32 cells in the cell list). Clock gates inferred on enables of 16 bits or more replaced them, and the bank's response queue was cut from 8 to 5 entries, the least that keeps a conflict-free load stream at one per cycle.
* The latest path ran from the reset synchronizer of every register, through its whole buffer tree, into the combinational gates that hold the AXI valids low in reset, against the 500 ps output budget. The port gates now take a reset synchronizer of their own (commit 11f9e37).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ps)
   * - first RTL, no inferred clock gates
     - 141,451
     - 41,631
     - 34,421
     - -117
   * - inferred clock gates, 5-entry response queue
     - 122,006
     - 40,127
     - 32,150
     - -80
   * - commit d3c0c41 (bank fixes, own port reset)
     - 118,024
     - 39,097
     - 31,540
     - -57

The slacks are the synthesis tool's own layout estimate, before any repair. The count stays above the plan's 85,000 instances for three reasons: about 39,000 flops instead of 30,000 (the replay queue and the miss entries hold whole requests, plus the response queues and two 512-bit buffers per bank), about 23,500 inverters because the kit's flops that have a scan twin give only an inverted output, and a tag word that only eight banks fit (four banks need 48 bits against the macro's 46). Neither function was cut nor logic added to move the count.
