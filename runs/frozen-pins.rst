Pins frozen at release 1.1
==========================

The floorplan placed the pins with the pin placer under edge rules, so every new netlist moved them, and release 1.0 and release 1.1 have different pin positions. The cores of the top level abut the north and south edges, so the power-recovery job, which changes the netlist, first froze them (*Humenne-L1D Design Review*, row T1).

``scripts/pin_table.py`` wrote ``flow/pins.tsv`` from release 1.1's final DEF (SHA-256 ``97ece1e9...``): 2,834 signal pins (1,016 north, 1,016 south, 688 east, 114 west), the die, the core and the 16 macros. The floorplan now makes each pin's shape from the table in the database, because ``place_pin`` centres a pin on its location and drew the 0.069 um M6 pins 1 nm too wide. It stops on a port without a row, a row that names no port, a wrong direction or layer, or a die or core that differs from the table, and ``make floorplan-broken`` shows it refusing a table without ``clk_core`` and one with an extra port.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - floorplan from the table
     - floorplan DEF byte for byte release 1.1's
   * - ``make gds THREADS=8``, twice in a build of its own
     - final DEF ``97ece1e9...`` both times, release 1.1's; the GDS differs only in its write times
   * - fresh-clone CI of commit 3c32549 (runs/ci-fourth.rst)
     - final DEF and netlist with release 1.1's digests
   * - ``signoff run --only frozen`` on the layout of the build of its own
     - PASS, 3 of 3 items (pins, pin order and outline, each 0 changes), 151 s
   * - ``signoff run --only frozen,faults`` on the same layout
     - frozen PASS, faults PASS 1 of 1 (the planted moved pin was caught), 299 s in all

The sign-off's frozen check needs a start database, and no DEF is committed, so ``make frozen-start`` writes one from the table into the build (the die, the core rows, the macros and the pins), and ``make signoff`` builds it first. The start carries the macros only because the check needs a cell; they are not held. The fault ``moved_pin`` (``tests/move_pin.py``) shifts ``axi_araddr[0]`` one track along the east edge in the copy's final DEF, and the check failed on it as it must:

::

   fail pins: 1 changes: axi_araddr[0] (was M4 377.916 4.032 378.0 4.056, is M4 377.916 4.128 378.0 4.152)
   fail pin_order: 3 changes: axi_araddr[0] (was right edge after the corner, is right edge after axi_araddr[1]), ...

A port that a later netlist adds or renames has no row, so the floorplan stops until its row is written by hand. CI does not run the frozen check; the whole sign-off does.
