IR split and grid candidates at the tag macros
==============================================

This record splits the static IR drop of the layout of commit 7a3ca77 into the part that the macros' current causes and the part that the standard cells' current causes, measures how the worst drop follows the cells' power in each channel, and tries two grid changes at the tag macros. The layout is that of release 1.1, whose sign-off ir check read 20.04 mV on VDD and 19.89 mV on VSS, both at bank 3's tag macro, against 21 mV. The aim is at most 18.9 mV on both rails without moving a feed point.

Each analysis is the router's own static solver on a saved design with the sign-off's 40 feed points of each rail (``make grid-ir`` and ``make grid-ir-split``, 4 threads). Powers come from the release 1.1 sign-off's power table of the same layout, 130.45 mW with 63.84 mW in the macros. An instance takes its own power from the sign-off's instance table where the design has an instance of that name, and otherwise its cell type's mean from runs/power/cell_power_7a3ca77.tsv. The macros have typical-only models, so all figures here are estimates.

How the split works
-------------------

The solver is linear, so the drop with all current equals the drop with the macros' current alone plus the drop with the cells' current alone. ``GRID_IR_CURRENT=macros`` or ``cells`` sets the other part's power to 0, and ``scripts/ir_split.py`` checks the sum pin by pin. At each standard-cell pin of both designs the parts add up to the whole within 0.001 mV, the rounding of the voltage file. A macro's voltage is read over several nodes of its own, so at macro pins the sum is never below the whole and exceeds it by up to 0.14 mV at a tag macro and 1.8 mV at a data macro. The macro part of a tag macro is therefore given as read, and its cell part lies between the whole less the macro part and the cell part as read, at most 0.14 mV apart.

``GRID_IR_BOXES`` with ``GRID_IR_BOX_SCALE`` scales the cells whose centre lies in the given boxes, after the scale to the table's total, so a box removes power rather than moving it. The channels are the boxes between facing data macros over the macro row (y = 34.56 to 118.56 um): banks 0 and 1 at x = 18.88 to 78.86 um, banks 2 and 3 at 112.30 to 172.28 um, banks 4 and 5 at 205.72 to 265.70 um, banks 6 and 7 at 299.14 to 359.12 um. The two middle ones are the centre channels.

Split at the tag macros
-----------------------

The routed design is the release build's final database, with the clock tree and the repair buffers, and all 597,369 of its instances take their own power (scale 1.000). The placed design is the release build's placed database, where 142,751 of 148,713 instances take their own power, the rest their type's mean, and the cells are scaled by 1.824 to the table's total to stand in for the clock tree.

.. list-table:: Routed design, drop in mV
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Tag macro
     - VDD
     - macros
     - cells
     - VSS
     - macros
     - cells
     - sign-off VDD / VSS
   * - bank 0
     - 21.29
     - 14.68
     - 6.61
     - 21.47
     - 14.87
     - 6.61
     - 16.54 / 16.32
   * - bank 1
     - 21.81
     - 14.86
     - 6.98
     - 22.15
     - 15.24
     - 7.03
     - 17.03 / 16.83
   * - bank 2
     - 24.08
     - 16.23
     - 7.98
     - 24.40
     - 16.41
     - 8.03
     - 19.10 / 19.06
   * - bank 3
     - 24.98
     - 16.63
     - 8.35
     - 25.08 (worst)
     - 16.76
     - 8.38
     - 20.04 / 19.89 (worst)
   * - bank 4
     - 24.98 (worst)
     - 16.56
     - 8.46
     - 24.75
     - 16.40
     - 8.46
     - 19.82 / 19.63
   * - bank 5
     - 23.75
     - 15.89
     - 7.95
     - 24.02
     - 16.11
     - 7.95
     - 18.82 / 18.64
   * - bank 6
     - 22.74
     - 15.14
     - 7.67
     - 22.96
     - 15.36
     - 7.67
     - 17.68 / 17.63
   * - bank 7
     - 22.34
     - 14.92
     - 7.43
     - 22.78
     - 15.35
     - 7.46
     - 17.38 / 17.43

The worst pin of both rails is a tag macro. On VDD the analysis puts banks 3 and 4 level at 24.98 mV, and the sign-off puts bank 3 first. The sign-off reads 0.80 (VDD) and 0.79 (VSS) of the analysis at bank 3's tag macro, 0.76 to 0.80 at the other tag macros and 0.72 at the median pin, and it ranks the tag macros in the same order. The analysis is about 25% high, so its falls are carried to the sign-off in proportion below. At the worst pins the macros' part is two thirds and the cells' part one third.

.. list-table:: Placed design, drop in mV
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Tag macro
     - VDD
     - macros
     - cells
     - VSS
     - macros
     - cells
   * - bank 0
     - 21.30
     - 14.68
     - 6.63
     - 21.48
     - 14.87
     - 6.63
   * - bank 1
     - 21.80
     - 14.86
     - 6.96
     - 22.14
     - 15.24
     - 7.01
   * - bank 2
     - 24.58
     - 16.23
     - 8.51
     - 24.92
     - 16.41
     - 8.57
   * - bank 3 (worst of both rails)
     - 25.57
     - 16.63
     - 8.96
     - 25.70
     - 16.76
     - 8.98
   * - bank 4
     - 25.44
     - 16.56
     - 8.91
     - 25.23
     - 16.40
     - 8.90
   * - bank 5
     - 24.22
     - 15.89
     - 8.45
     - 24.50
     - 16.11
     - 8.43
   * - bank 6
     - 22.72
     - 15.14
     - 7.67
     - 22.94
     - 15.36
     - 7.66
   * - bank 7
     - 22.24
     - 14.92
     - 7.33
     - 22.68
     - 15.35
     - 7.34

The macro parts of the two designs agree to 0.01 mV, since the macros and the grid are the same. The placed design's cell part is up to 0.6 mV higher. It has no clock tree or repair buffers yet, and the scale spreads their power over the placed cells in proportion instead.

Sensitivity to the cells' power
-------------------------------

Each region run removes the cells of one region (scale 0), and the difference from the cells' run is that region's part of the drop. Figures are at bank 3's tag macro on the routed design, in mV of the analysis per mW removed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Region
     - Power
     - VDD
     - VSS
   * - all macros, for comparison
     - 63.84 mW
     - 0.261
     - 0.263
   * - all standard cells, uniform
     - 66.61 mW
     - 0.125
     - 0.126
   * - centre channels, banks 2 to 5
     - 16.99 mW
     - 0.268
     - 0.271
   * - channel of banks 2 and 3
     - 7.90 mW
     - 0.480
     - 0.484
   * - channel of banks 4 and 5
     - 9.10 mW
     - 0.087
     - 0.089
   * - channel of banks 0 and 1
     - 7.71 mW
     - 0.069
     - 0.068
   * - channel of banks 6 and 7
     - 8.78 mW
     - 0.010
     - 0.010
   * - rest of the die, outside the centre channels
     - 49.62 mW
     - 0.077
     - 0.076

For all macros alike the worst drop moves 0.26 mV per mW, and for the block as a whole 0.19 mV per mW (24.98 mV at 130.45 mW). Two more runs of the routed design split the macros' part by macro type, each with the macros' current alone and a copy of the cell type table in which the other type's mean is 0 (so these take the type means, not each macro's own power). At bank 3's tag macro the eight tag macros' 19.72 mW give 11.14 mV (VDD) and 11.29 mV (VSS), 0.565 mV per mW, and the eight data macros' 44.12 mW give 5.54 and 5.63 mV, 0.126 mV per mW. The tag macros' own current is thus about 45% of the worst drop, and the data macros weigh no more per mW than the cells. The macros' clock gates cut the tag macros by 11.8 mW and the data macros by 10.2 mW in the placed analysis of commit ecd79fa, and these figures give about 8.0 mV for that change, consistent with the 8.0 mV (0.36 mV per mW) that it measured.

A channel's cells matter almost only to the tag macros in it, so a cut in one centre channel moves the worst point to the other. Removing the whole channel of banks 2 and 3 leaves bank 4 on top and cannot take 1.1 mV off the worst pin of either rail. The cuts below are therefore taken over every pin. ``scripts/ir_split.py`` estimates them from the region parts, and each was then run with all current and the region's cells scaled down by the estimated share.

.. list-table:: Cell power to remove, routed design
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cut
     - uniform, all cells
     - centre channels only
     - outside the centre channels
   * - worst pin 1.1 mV lower in the analysis
     - 8.76 mW (13%), run: 23.88 / 23.99 mV
     - 4.10 mW (24%), run: 23.84 / 23.99 mV
     - 14.36 mW (29%)
   * - 18.9 mV at the sign-off, in proportion (VDD, which needs more)
     - 11.32 mW (17%), run: 23.56 / 23.67 mV
     - 5.30 mW (31%), run: 23.51 / 23.66 mV
     - 18.55 mW (37%)
   * - the 13.45 mW cuttable
     - run: 23.29 / 23.40 mV, about 18.68 / 18.56 mV at the sign-off
     - 79% of the channels' power, where 31% is needed
     - run: 23.99 / 24.06 mV, about 19.25 / 19.08 mV at the sign-off

The run figures are the worst VDD / VSS drop of the analysis after the cut, against 24.98 / 25.08 mV before. The 18.9 mV row scales the analysis by the sign-off's reading at the worst pin, so it needs 5.7% off VDD and 5.0% off VSS (23.56 and 23.83 mV in the analysis). The 13.45 mW of cuttable non-macro power meets 18.9 mV only if it is spread like the cells' power, with about 0.2 mV to spare, or falls in the centre channels, where 5.3 mW of it suffice. Taken from outside the centre channels it leaves about 19.2 mV on VDD. The analysis mV per mW carry to the sign-off at about 0.8 times, so a uniform cut gives about 0.10 mV per mW there.

Grid candidates
---------------

Two grid changes at the tag macros were built with ``make grid-straps``, which draws extra straps on the standing grid database with the vias that pdngen used for the same crossings, and placed with ``make place THREADS=8`` in their own folders. The feed points and every standing strap stay as they are, and the straps stop at the data macros' edges, so the critical cut of the track budget through a data macro is untouched.

- **M6 in the tag channels.** An M6 pair of both rails, 0.544 um wide, halfway between each standing pair (2.5 um pitch instead of 5 um) in y = 90 to 110 um, across each of the four tag channels: 32 straps, 667 V5 and 4,996 V6 vias. A vertical cut through a tag channel loses about 75 of the 1,312 M6 tracks over the macro row, and keeps the channel's M4 and M2 besides.
- **M7 in the tag channels.** An M7 strap of each rail on the free period beside each standing strap in y = 84 to 120 um across the same channels: 1,250 straps and 9,376 V6 vias. The M7 straps then take both free tracks of every period there, so these windows keep no M7 track for signals.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Standing grid
     - M6 in the tag channels
     - M7 in the tag channels
   * - worst VDD drop, placed design, bank 3 tag macro
     - 25.57 mV
     - 23.54 mV (-7.9%)
     - 24.24 mV (-5.2%)
   * - of it, macros / cells
     - 16.63 / 8.96 mV
     - 15.18 / 8.49 mV
     - 15.27 / 8.97 mV
   * - worst VSS drop, placed design, bank 3 tag macro
     - 25.70 mV
     - 22.72 mV (-11.6%)
     - 24.14 mV (-6.1%)
   * - of it, macros / cells
     - 16.76 / 8.98 mV
     - 14.35 / 8.64 mV
     - 15.19 / 8.99 mV
   * - sign-off VDD / VSS, read or in proportion
     - 20.04 / 19.89 mV (read)
     - about 18.45 / 17.58 mV
     - about 19.00 / 18.68 mV
   * - candidate grid on the standing placement, VDD / VSS
     - 25.57 / 25.70 mV
     - 23.52 / 22.70 mV
     - 24.20 / 24.09 mV
   * - M6 at global route, resource and use
     - 1,165,092, 46.24%
     - 1,129,476, 46.29%
     - 1,165,092, 46.42%
   * - M7 at global route, resource and use
     - 535,613, 18.25%
     - 535,613, 18.40%
     - 454,363, 16.97%
   * - overflow on any layer
     - 0
     - 0
     - 0
   * - tightest area and share of the die above 100%
     - 124%, 13.3%
     - 122%, 12.9%
     - 124%, 14.1%
   * - placed setup WNS / TNS at SS, flow
     - -86.7 / -4,189.4 ps
     - -70.2 / -2,852.1 ps
     - -91.5 / -4,592.3 ps
   * - sign-off placement, grid and macros on the placed design
     - not run here
     - pass (4, 7 and 11 items)
     - pass (4, 7 and 11 items)

The standing column is the release build's placement, which ``make place THREADS=8`` rebuilt in this study's own folder with the same DEF checksum. The congestion maps of the three placements (``make place_images``) show no new hot spot at the tag macros, and the tightest area lies at a pin edge of a centre data macro in all three. The placed slacks come before the clock tree and repair, differ by up to 21 ps between the three placements, and are not judged here.

The M6 candidate brings both rails under 18.9 mV at the sign-off's proportion, with about 0.45 mV to spare on VDD, and costs M6 tracks only inside the tag channels. The M7 candidate misses VDD by about 0.1 mV and leaves no M7 signal track over the tag channels. Neither is in flow/: landing the M6 candidate needs the straps drawn in pdn.tcl, and then the whole layout and the sign-off's power and ir.

Reproducing
-----------

The release build's placed and final databases and feed points were read in place. With ``R`` that build's flow folder and ``T`` the sign-off's instance table::

   make grid-ir-split GRID_IR_DB=$R/place.odb GRID_IR_SOURCES=$R/power_sources.toml \
     GRID_IR_POWER=runs/power/cell_power_7a3ca77.tsv GRID_IR_INSTANCES=$T \
     GRID_IR_SIGNOFF_MV="VDD=20.04 VSS=19.89" GRID_IR_SPLIT_OUT=build/grid_ir/place_7a3ca77
   make grid-ir-split ... GRID_IR_DB=$R/final.odb GRID_IR_SPLIT_OUT=build/grid_ir/final_7a3ca77

A cut is one run with all current, for example the centre channels' 5.30 mW::

   make grid-ir GRID_IR_DB=$R/final.odb ... GRID_IR_BOX_SCALE=0.6881 \
     GRID_IR_BOXES="112.30 34.56 172.28 118.56 205.72 34.56 265.70 118.56"

The uniform cuts take the box ``0 0 378 151.2``, and the region outside the centre channels takes seven boxes that tile the rest of the die. The split by macro type uses ``GRID_IR_CURRENT=macros`` without ``GRID_IR_INSTANCES`` and with ``GRID_IR_POWER`` a copy of runs/power/cell_power_7a3ca77.tsv in build/ whose ``fakeram_256x128`` or ``fakeram_32x46`` mean is set to 0. The candidates, after ``make place THREADS=8`` of the standing build::

   make grid-straps THREADS=8 GRID_STRAPS_DIR=build/cand_m6 \
     GRID_STRAPS_M6="18.88 90 78.86 110 112.30 90 172.28 110 205.72 90 265.70 110 299.14 90 359.12 110"
   make grid-straps THREADS=8 GRID_STRAPS_DIR=build/cand_m7 \
     GRID_STRAPS_M7="18.88 84 78.86 120 112.30 84 172.28 120 205.72 84 265.70 120 299.14 84 359.12 120"
   make place THREADS=8 FLOW_DIR=build/cand_m6
   make placed-checks FLOW_DIR=build/cand_m6
   make grid-ir-split GRID_IR_DB=build/cand_m6/place.odb GRID_IR_SOURCES=build/cand_m6/power_sources.toml ...

What was not checked
--------------------

Neither candidate was taken through the clock tree, routing and repair, so their router violations, timing and the sign-off's own power and ir are unknown, and the drop at the sign-off is the analysis carried over in proportion. The sign-off's placement, grid and macro checks were run on the candidates' placed designs only. The cuts assume that power leaves the cells of a region in proportion to their power; a real cut takes particular cells, whose places decide its effect. The regions are boxes over the macro row, so cells of the strips above and below the centre channels count as the rest of the die.
