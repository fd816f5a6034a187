==========================
Humenne-L1D Specification
==========================

Humenne-L1D is the shared L1 data cache of one GPU compute cluster. Eight cores send loads, stores and atomics through a request crossbar to eight line-interleaved banks, and a response crossbar returns one response for every request. Each bank holds 4 KB of data and the tags of its 32 sets of two ways, so the cache holds 32 KB. It is write-back and write-allocate. Refills and victims move over one AXI4 manager with 256-bit data, and the L2 behind that port keeps the clusters coherent, so the cache never snoops.

The block is built flat, as the single level ``humenne_l1d``, on ASAP7 with M8 and M9 removed. You will find the ports, opcodes, registers, latencies and the outcome of colliding requests in *Humenne-L1D Interface*. This document describes how the block works inside and derives its sizes and margins. The findings of the design review and the tests that cover them are listed in *Humenne-L1D Design Review*.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Core clock ``clk_core``
     - 1.1 GHz (909 ps) at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF
   * - Register clock ``clk_reg``
     - 200 MHz (5 ns), asynchronous to ``clk_core``
   * - Clock uncertainty
     - setup 25 ps on ``clk_core`` and 150 ps on ``clk_reg``, hold 8 ps on both
   * - Modes
     - functional (``func``), and scan shift (``shift``) at 100 MHz in both domains
   * - Outline
     - rectangle at 2.5:1, starting utilization 58%
   * - Layers
     - signals on M2 to M7, power grid on M1 to M7, nothing above M7, the top's M7 tracks left empty
   * - Threshold voltage mix
     - SLVT on at most 25% of instances
   * - Static IR drop
     - at most 3% per rail at TT

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - Core port (8)
     - ``core_port``
     - two-entry request skid buffer with registered ready, response output register
   * - Request crossbar
     - ``req_xbar``
     - a round-robin arbiter and an 8:1 multiplexer for each bank
   * - Bank (8)
     - ``bank``
     - pipeline, tag write buffer, hold register, row register, miss entries, replay queue, response queue, refill and victim buffers, flush sequencer, reset sweep
   * - Atomic unit (one per bank)
     - ``atomic_unit``
     - 64-bit add, magnitude compare, compare-swap and result select
   * - Response crossbar
     - ``rsp_xbar``
     - a round-robin arbiter for each core over the banks' response queues
   * - AXI manager
     - ``axi_manager``
     - AR and AW arbitration over the banks, W beats in AW order, R and B steered by ID
   * - Register block
     - ``reg_block``
     - registers in ``clk_reg``, the handshake to ``clk_core``, error counters
   * - Wrappers
     - ``data_sram``, ``tag_sram``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - macros, integrated clock gate, two-flop synchronizer, reset synchronizer

``NUM_BANKS`` is the sizing parameter. The interleave takes the bank from address bits, so only 4 or 8 are possible. With 8 banks the tag is 20 bits and the tag word of a set is 46 bits wide, which is exactly the width of the tag macro. With 4 banks the tag word grows to 48 bits and no longer fits, so 8 is the only size that this macro supports.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 50

   * - Macro
     - Count
     - Size (um)
     - Contents
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - data, one 128-bit row at address ``{set, way, row}``
   * - ``fakeram_32x46``
     - 8
     - 6.08 x 11.2
     - the tag word of one set

Both are the platform's macros, placed behind ``data_sram`` and ``tag_sram``. Read data is valid only in the cycle after the read, so every stage captures it there. The macros have no write mask, so every partial write is a read-modify-write of a whole row. The project keeps its own simulation model of each macro because the platform's model ORs a write into the old contents. Every pin of both macros is on M4 on the west edge in R0.

The tag word is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - 45
     - ``lru``
     - the way to replace next
   * - 44
     - ``parity``
     - even parity over bits 43 to 0
   * - 43:24
     - way 1 ``tag``
     - address bits 33 to 14
   * - 23, 22
     - way 1 ``dirty``, ``valid``
     -
   * - 21:2
     - way 0 ``tag``
     - address bits 33 to 14
   * - 1, 0
     - way 0 ``dirty``, ``valid``
     -

Parity leaves out the LRU bit because a wrong LRU bit only changes which way is replaced. A hit to way *w* and a refill into way *w* both set ``lru`` to the other way. A miss takes an invalid way as its victim (way 0 first), or else way ``lru``.

Bank pipeline
=============

A request accepted at a core port moves through these stages, each of which ends in a register or a macro clock edge.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - The request is written into its core port's skid buffer.
   * - 1
     - crossbar
     - The bank's arbiter grants a skid buffer head, and the request is written into the bank's two-entry input buffer.
   * - 2
     - tag
     - The input buffer head is checked against every hazard below. If it may go, the tag macro read is issued.
   * - 3
     - data
     - The tag word (or the bypassed buffer word) is checked: parity, tag compare, hit and way. The data macro read is issued with ``{set, way, addr[5:4]}``.
   * - 4
     - row
     - A load selects its word into the response queue. A store or atomic captures the whole row in the row register.
   * - 5
     - execute
     - A store merges its bytes, or an atomic computes its word from the row register or the hold register. The merged row is written to the data macro and the response is pushed.

A response crosses the response crossbar in the cycle after it is pushed and is driven from the core port's output register in the cycle after that. The row stage holds only a word select for loads, because a path from the macro output through the atomic unit back to the macro write pins does not fit the period (see `Timing budgets`_).

A store or an unchained atomic reads its row in the data stage and writes it at the end of the execute stage, so it takes two data macro cycles. The operation right behind it may read in the row stage's cycle if it does not touch that row. The write then takes the next macro cycle, ahead of any read.

An atomic followed by an atomic to the same 64-bit word starts a chain, whatever cores they come from. The hold register keeps the whole 128-bit row with the running result, and each following atomic of the chain takes its operand from the hold register, so a chain runs at one atomic per cycle. The last atomic of a chain is known when the operation behind it does not continue the chain, and it writes its merged row in its own execute cycle, as an unchained atomic does.

Load hits update the LRU bit without a free tag macro cycle. Their tag word goes into the one-entry tag write buffer, which drains in the next free tag cycle.

Hazards
-------

The bank input stage applies every hold below. While it holds, ``in_ready`` is low, and the crossbar grants nothing to that bank.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Hazard
     - Rule
   * - Row being written
     - An operation that touches a row whose write is pending waits until that write has been made. Other operations go ahead.
   * - Atomic chain
     - The chained atomic takes its operand from the hold register, never from the macro. The chain's row is written once, by its last atomic.
   * - Tag word in the buffer
     - The data stage uses the tag write buffer's word instead of the macro's output when the sets match. The select is computed in the tag stage from the buffer as it will be at the end of that cycle, including a word that the data stage writes into it on that edge, and is registered.
   * - Tag write buffer occupied
     - A word for the buffer's own set replaces it. A word that changes valid, dirty, tag or parity is marked ``must``. An LRU-only word that finds the buffer holding another set is dropped. A ``must`` word replaces an LRU-only word of any set. A ``must`` word never meets a ``must`` word of another set that is not draining in that cycle, because every store and unchained atomic leaves a free tag cycle. An assertion checks this.
   * - Follower of a miss
     - The tag stage compares set and line with every operation in the data, row and execute stages, with the miss entries and with the replay queue. An operation behind one that misses or joins the replay queue, in the same line or its victim line, joins the replay queue too, because the miss entry is written only at the end of the data stage.
   * - Locked line
     - An operation to a line or victim line that a miss has locked joins the replay queue. Hits to the set's other way go ahead.
   * - Second miss in a set
     - It joins the replay queue and replays when the first miss of the set has finished, so a set never has two misses.
   * - Miss entries full
     - A new miss joins the replay queue and replays when an entry is free.
   * - Queue space
     - An operation is admitted only while the replay queue and the response queue keep a free entry for every operation already admitted and not yet pushed into them, replays included. The response queue is deep enough that this never throttles a conflict-free load stream.
   * - Victim read-out
     - A dirty victim is read into the victim buffer in four data macro reads, during which the bank admits nothing.
   * - Refill write
     - Refill writes have priority over new requests at the data macro.
   * - Write-back pending
     - A miss whose line still has a write-back without its B response issues no AR until that response arrives.
   * - Refill completion
     - See `Replay`_.

Misses and replay
=================

A miss takes one of the bank's four miss entries and locks its line and its victim line. A dirty victim is read into the 512-bit victim buffer and written back over AW and W, at 128 bits a cycle to the AXI manager. The refill is requested over AR only once the victim is clean or has been read out, so accepting R never depends on W making progress. A miss to a line whose write-back has not yet had its B response waits for it, because AXI does not order a read behind a write.

The two R beats go into the bank's full-line refill buffer. The AXI manager registers R at the east edge, drives ``axi_rready`` from a register, and passes a beat to a bank only while that bank's ``r_room`` is high. Because refill writes have priority at the data macro, a waiting beat is always drained, and no wait forms a cycle. The refill writes the four rows of the victim way.

The refill's tag write is a read-modify-write that passes through the pipeline like an operation, with the same tag word bypass. It rewrites only the victim way and the LRU bit, so a dirty bit that a store set on the other way during the miss is kept.

Replay
------

When a refill completes or fails, the bank stops admitting new requests and lets its pipeline drain. It then runs the refill's tag write, then the missing operation, then the queued operations of that line in arrival order. Replays are exempt from the follower rule for their own line. Admission resumes after the line's last replay has entered the pipeline, and the lock is released then. An operation that was queued because every miss entry was busy, or because of a second miss in the same set, replays when its cause has cleared, after the replays of the finishing line.

Errors
------

A refill that returns an error response leaves the line invalid. Its missing and queued operations return error responses and change no memory. Each failed refill is counted once, and each B response with an error is counted.

A tag word that fails parity is counted, its operation returns an error response, and both ways of the set are invalidated without write-back. When a valid dirty way is lost that way, a sticky flag is set. The bank and set of the last parity error are kept.

While ``PARITY_INJECT`` is set, every tag write except the reset sweep and the parity invalidation stores inverted parity, so the next read of that set fails parity.

Other bank functions
====================

Flush
-----

A flush start makes every bank stop admitting, finish its misses and pending write-backs, then walk all 32 sets. Each valid dirty way is written back through the victim buffer, and an invalid word is written to the set. A bank's busy flag falls when it is done and every B response has arrived. Operations admitted before the flush starts complete normally. The core ports hold ``coreN_req_ready`` low while any bank flushes.

Reset sweep
-----------

No flop reset reaches the valid and dirty bits, which live in the tag macro. After its reset ends, each bank writes 32 all-zero tag words (sets 0 to 31), which are invalid with correct parity, and then raises ``init_done``. Ready stays low at every core port and the AXI valids stay low until every bank has done so. The macro models power up unknown, so a missed sweep shows as unknown values in simulation.

Clock gates
-----------

The refill buffer and the victim buffer are loaded through ``clock_gate`` cells, because they are wide and written only during misses.

.. include:: model_checking.rst

Crossbars and AXI manager
=========================

Each bank's arbiter grants one of the eight skid buffer heads a cycle, round-robin, while the bank's ``in_ready`` is high. The pointer moves past the granted core. A grant pops the head at the end of the cycle. ``coreN_req_ready`` comes from a register, so no path runs from a request input to the ready output. Each core's response arbiter takes one response a cycle from the heads of the banks' response queues, also round-robin.

Both crossbars close a grant loop in one cycle, from a queue head to its arbiter and back to pop the head. The longest runs from core 0 to bank 7, across most of the die width and back. These loops decide where the arbiters are placed, and SLVT cells may be used on them. If a loop cannot close at placement, the seventh cycle of load latency that the requirements allow goes to a registered grant.

The AXI manager arbitrates AR and AW round-robin over the banks into output registers. It pushes the bank number into a W order queue at each AW handshake, takes the four victim rows of the bank at the queue's head and assembles them into two beats. R and B are steered to their bank by ID.

Crossings and resets
====================

Register block
--------------

The register port, ``ID``, ``CONFIG`` and ``STATUS`` are kept in ``clk_reg``. The flush control, the error counters and ``PARITY_INFO`` are kept in ``clk_core``, where their events occur. Every access to a register kept in ``clk_core`` crosses through one four-phase level handshake whose request and acknowledge are idle at 0. The configuration is sent over the same handshake after each write and again after either reset ends.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Crossing
   * - handshake request
     - ``clk_reg`` to ``clk_core``
     - level through a ``sync_cell``
   * - access write flag, address and write data
     - ``clk_reg`` to ``clk_core``
     - not synchronized, held stable from the rise of the request until the acknowledge is seen
   * - handshake acknowledge
     - ``clk_core`` to ``clk_reg``
     - level through a ``sync_cell``
   * - read data
     - ``clk_core`` to ``clk_reg``
     - not synchronized, held stable from the rise of the acknowledge until the request falls
   * - ``rst_core_n``, ``rst_reg_n``
     - asynchronous
     - a ``reset_sync`` into each clock (four in all)

Every path that crosses between the clocks is held to a maximum delay of 0.9 ns, which keeps the held data well inside the two-flop synchronizer's delay. ``scan_en`` is constant in ``func`` and is not a crossing.

Reset synchronizers
-------------------

Each reset input has a ``reset_sync`` in both clocks. All four sit at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - Output
     - From
     - Clock
     - Clears
   * - ``core_rst_n``
     - ``rst_core_n``
     - ``clk_core``
     - core ports, crossbars, banks, AXI manager, core side of the register block
   * - ``reg_rst_n``
     - ``rst_reg_n``
     - ``clk_reg``
     - registers kept in ``clk_reg``, the ``clk_reg`` side of the handshake
   * - ``core_rst_in_reg_n``
     - ``rst_core_n``
     - ``clk_reg``
     - the ``clk_reg`` side of the handshake, and drives ``STATUS.CORE_IN_RESET``
   * - ``reg_rst_in_core_n``
     - ``rst_reg_n``
     - ``clk_core``
     - the ``clk_core`` side of the handshake

A ``reset_sync`` asserts its output asynchronously and releases it after two edges of its own clock. Every other flop is reset synchronously by one of these outputs, because no ASAP7 scan flop has an asynchronous reset. Only control state is reset (valid bits, pointers, counters and state machines), and datapath registers have none.

Each side of the handshake is cleared while either domain is in reset. While the core domain is in reset, the ``clk_reg`` side answers an access to a register kept in ``clk_core`` at once. The effect of each reset at the ports is given in *Humenne-L1D Interface*, section *Resets*.

Minimum reset length
--------------------

You must hold each reset input low for at least 20 ns, which is four ``clk_reg`` periods and 22 ``clk_core`` periods.

Each reset input also reaches the other domain through a ``reset_sync`` in that domain's clock, which asserts asynchronously, so a pulse of any length asserts the reset in both domains at once. The length is set by what must finish while the input is still low. The reset must last until the handshake is idle on both sides, both of its synchronizers hold the idle level, and the core pipeline is cleared, whatever the phase between the clocks. The slowest order of those steps is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Edges
     - Worst case
   * - the ``clk_reg`` side clears its handshake state
     - 1 of ``clk_reg``
     - 5.0 ns
   * - the cleared request crosses and passes the ``clk_core`` synchronizer
     - 2 of ``clk_core``
     - 0.9 + 1.8 ns
   * - the ``clk_core`` side clears its handshake state and the pipeline's valid bits
     - 1 of ``clk_core``
     - 0.9 ns
   * - the cleared acknowledge crosses and passes the ``clk_reg`` synchronizer
     - 2 of ``clk_reg``
     - 0.9 + 10.0 ns
   * - total
     -
     - 19.5 ns

The release that follows takes two more edges of each clock, and the bank reset sweep starts after it, so neither is part of the minimum length.

Floorplan and clocking
======================

Floorplan
---------

The die is cut into eight vertical bank slices, with bank 0 at the west. The eight data macros stand in one row at mid-height, in pairs that face each other (MY, then R0), so that two banks share one logic channel between their macros' pin edges. Each tag macro sits in its bank's channel. The strip above the macro row holds the core ports of cores 0 to 3 and the north half of each bank's request multiplexer, and the strip below holds cores 4 to 7 and the south half. The AXI manager sits at the east edge, and the register block, the reset synchronizers and the scan ports at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - north
     - cores 0 to 3, west to east in core order
   * - south
     - cores 4 to 7, west to east in core order
   * - east
     - AXI4
   * - west
     - register port, clocks, resets and scan

If the macro row cannot be routed over (see `Track budget`_), the fallback is the macros turned R90 in two rows of four, 33 um tall, provided their rotated M4 pins can be reached.

Clocking
--------

``clk_core`` enters at the west edge and is balanced to every flop and macro clock pin of the core domain. ``clk_reg`` serves only the register block and its synchronizers at the west edge. Budgets count from the mean clock arrival at the block's registers, and minimum delays are 0.

In ``shift`` both clocks run at 10 ns with ``scan_en`` high. No scan chain mixes the two domains (see *Humenne-L1D Interface*, section *Scan*), so shift needs no lockup latch. Constraint files are written in ps and fF, as the kit's Liberty is.

Sizes and margins
=================

Outline
-------

The outline follows from the cell and macro area at the starting utilization *u* and the aspect ratio *k*:

.. math::

   A = \frac{N_{scan} a_{scan} + N_{other} a_{other} + A_{macro}}{u},
   \qquad W = \sqrt{k A}, \qquad H = W / k

The estimate uses about 30,000 scan flops at 0.3645 um² (``SDFHx1``) and 55,000 other cells at a mean of about 0.10 um² (the kit's small gates and buffers lie between 0.058 and 0.131 um²). The macros take 8 x 16.72 x 84.0 + 8 x 6.08 x 11.2 = 11,780 um².

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - scan flops
     - 10,935 um²
   * - other cells
     - 5,500 um²
   * - macros
     - 11,780 um²
   * - total at u = 0.58
     - 48,650 um²
   * - W x H at k = 2.5
     - 348.7 x 139.5 um, rounded to 350 x 140 um

This figure is an estimate. The first synthesis replaces the cell counts and fixes the outline.

Timing budgets
--------------

Every stage is budgeted at SS, 0.63 V and 100 C. Of the 909 ps period, the setup uncertainty leaves 884 ps. The figures below use the kit's typical-only macro Liberty with its 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - Nominal
     - Derated
   * - data macro and tag macro clock to output
     - 218 ps
     - 240 ps (10%)
   * - macro setup
     - 50 ps
     - 55 ps (10%)
   * - scan flop clock to output (``SDFHx1``, RVT)
     - about 100 ps
     - 105 ps (5%)
   * - scan flop setup
     - about 40 ps
     -
   * - one logic level, RVT, typical load
     - about 40 ps
     - 42 ps (5%)

The logic of a stage gets (884 - launch - capture) / 1.05. SLVT cells in the kit take about two thirds of the RVT delay.

.. list-table::
   :header-rows: 1
   :widths: 13 37 12 12 13 13

   * - Stage
     - Path
     - Launch, capture
     - Logic allowed
     - Logic estimated
     - Margin
   * - tag
     - input buffer head, hazard compares against about 13 entries, issue, tag macro pins
     - 105, 55
     - 690 ps
     - 13 levels, 520 ps
     - 170 ps
   * - data
     - tag macro, bypass select, tag compare, way, data macro address
     - 240, 55
     - 561 ps
     - 10 levels, 400 ps
     - 160 ps
   * - data, parity
     - tag macro, 44-bit parity, flop
     - 240, 40
     - 575 ps
     - 7 levels, 300 ps
     - 275 ps
   * - row
     - data macro, word select, response queue
     - 240, 40
     - 575 ps
     - 4 levels, 160 ps
     - 415 ps
   * - execute
     - row register, word select, atomic unit, result select, merge, data macro write pins
     - 105, 55
     - 690 ps
     - 780 ps RVT, 515 ps SLVT
     - -90 ps RVT, 175 ps SLVT
   * - hold loop
     - hold register, operand select, add or compare, result select, hold register
     - 105, 40
     - 704 ps
     - 740 ps RVT, 490 ps SLVT
     - -35 ps RVT, 215 ps SLVT
   * - grant loops
     - skid buffer head, 330 um to the arbiter, grant, 330 um back, pop
     - 105, 40
     - 704 ps
     - 840 ps RVT (942 ps with the launch)
     - -135 ps RVT

The execute stage and the hold loop do not close in RVT, so their cells may be SLVT, as may the grant loops. The eight atomic units and their merge paths take about 12,000 cells, well inside the SLVT share. Most of a grant loop is wire, which SLVT does not speed up, so the registered grant is its fallback. If the execute stage still misses after synthesis, you can capture the selected 64-bit old word in the row stage, which has the slack to take the word select.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Ports
     - Outside
     - Inside
     - Rule
   * - core request and response
     - 360 ps
     - 524 ps
     - captured in the core port's first flop, ready and response driven from flops
   * - AXI4
     - 500 ps
     - 384 ps
     - registered at the east edge in both directions
   * - register port
     - 2,250 ps
     - 2,600 ps
     - of the 5 ns ``clk_reg`` period less its 150 ps uncertainty
   * - scan ports in ``func``, every port in ``shift``
     - 40% of the port's clock period
     -
     -

The inside share is the period less the uncertainty and the outside delay. Because 500 + 500 + 25 ps exceeds the period, ``axi_rready`` cannot follow ``axi_rid`` in the same cycle, which is why R is registered at the edge and ready comes from a register. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 3 fF (5 fF on AXI4).

IR budget
---------

The limit is 3% of 0.7 V, 21 mV, per rail at TT. The block is flat, so the whole limit belongs to this level.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Load
     - Power
   * - 8 data macros at 3.5 mW
     - 28.0 mW
   * - 8 tag macros at 0.8 mW
     - 6.4 mW
   * - logic, estimate until the workload activity replaces it
     - about 60 mW
   * - total
     - about 95 mW, 136 mA per rail

Each rail is fed at every node of a 40 um grid whose outer nodes lie 10 to 20 um inside the die edges. On 350 x 140 um that places 9 columns (x = 15 to 335 um) and 4 rows (y = 10, 50, 90, 130 um), 36 feed points per rail at about 3.8 mA each. A feed point is one point on the rail's nearest M7 strap.

An M7 wire wider than 0.032 um needs 0.072 um of spacing, and the deck wants each V6 as wide as its M7, so every M7 strap is a single 0.032 um track at 12.5 ohm/um. The top's tracks (x = 0.016 + 0.192 *k* um) leave one VDD and one VSS strap in every 0.192 um. The current of a feed point must leave its strap within about a micron. With the rail's M6 straps every *s* um across it and about 8.2 ohm a V6 cut, the drop there is about

.. math::

   \Delta V_{feed} \approx \frac{I_{feed}}{2} \sqrt{r_{M7} R_{V6} s}

which is 9.6 mV at s = 0.25 um and 19 mV at s = 1 um. The grid therefore has a dense M6 and M5 patch a few um wide across each feed point and a sparse M6 grid between.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the drop
     - Allowance
   * - feed point into its M6 patch
     - 10 mV
   * - M7 and M6 mesh between feed points
     - 5 mV
   * - M5 down to the M1 rails, vias included
     - 6 mV
   * - total per rail
     - 21 mV

The center banks are the weak spot. The feed rows at y = 50 and 90 um lie over the macro row (y = 28 to 112 um), where M6 must stay sparse, so their patches are kept short. The sign-off IR analysis on each routed layout decides.

Track budget
------------

The crossing nets of the die run east to west, so the critical cut is a vertical line through a data macro near x = 175 um. The macros block M1 to M4, so over the macro row only M6 runs horizontally. M2 in the strips is left to the cells' own wiring.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Layer
     - Extent
     - Pitch
     - Tracks
   * - M6
     - over the macro row, 84 um
     - 0.064 um
     - 1,312
   * - M6
     - over the two strips, 56 um
     - 0.064 um
     - 875
   * - M4
     - over the two strips, 56 um
     - 0.048 um
     - 1,166
   * - total
     -
     -
     - 3,353

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Nets across the cut
     - Count
   * - request heads of 8 cores, 182 bits each
     - about 1,450
   * - response queue heads to the far cores
     - about 580
   * - AXI traffic of banks 0 to 3
     - about 420
   * - total
     - about 2,450, 73% of the tracks

The AXI count holds only if the victim rows and the AR and AW lines of banks 0 to 3 are merged west of the cut, so that one victim bus and one request bus cross it. Without that merge about 1,050 AXI nets cross, and the total reaches 92%. Keep the M6 grid sparse over the macro row, and judge every floorplan at global route.
