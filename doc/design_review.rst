==========================
Humenne-L1D Design Review
==========================

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets. Every fault that could be shown with a failing case is listed here with its severity, the fix that the design now carries, and the test or layout run that covers it. Rows C1 to C4 come from a second review after the first fixes. Model checking of the bank later found four more rules, P1 to P4, which are listed in *Humenne-L1D Specification*, section *Rules from model checking*, and the covers below name them where they apply. The design itself is described in *Humenne-L1D Specification*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Bank 3 misses and receives both R beats in consecutive cycles while a store ahead of the refill holds the data macro. A one-beat refill buffer is overwritten before 384 bits are written, and four misses of one bank can return eight beats in eight cycles. ``axi_rready`` also cannot depend on ``axi_rid`` in the same cycle, because the two port delays and the uncertainty exceed the period.
     - high
     - A full-line refill buffer in each bank. R is registered at the east edge, ``axi_rready`` comes from a register, and a beat is passed to a bank only while that bank has room.
     - ``+test=review_refill`` (back-to-back and interleaved beats to one bank under stores), message model
   * - R2
     - Core 1 loads line A of set 5, which misses and picks way 0. One cycle later core 2 stores to line C, which sits in way 0. The miss entry is written only at the end of the data stage, so the store hits and writes way 0, and the refill of A then overwrites it. A second miss in that slot picks the same victim.
     - high
     - The tag stage compares with the miss entries and the replay queue as they will stand after the data-stage operation has allocated or queued, and an operation behind a missing or queued one, in the same line or victim line, joins the replay queue.
     - pipeline model, ``+test=review_pipeline``
   * - R3
     - Response queue space was reserved only up to the miss decision, which leaves out the operations in the row and execute stages. Four pushes meet three free entries while the core's arbiter serves another bank, and one response is lost.
     - high
     - Admission reserves a response slot for every operation admitted and not yet pushed. Replay queue room is reserved only for new arrivals, because a replay keeps its own entry and the primary never waits (P1).
     - ``+test=review_queues`` (all eight banks answer one core at once, one response checked per request), pipeline model and ``+test=review_pipeline`` (P1)
   * - R4
     - Atomics A1 and A2 to word W are followed by a load of W. The chain's row was written in the next free macro cycle while the hold register still held only A1's result, so A2's add was lost, and the late write met the load's read.
     - high
     - The row register doubles as the chain's hold register and keeps the whole row, and the last atomic of a chain writes its merged row in its own execute cycle.
     - pipeline model, ``+test=review_pipeline`` (chains of 1 to 8 atomics, then a load, a store and an atomic to the same word, the same row and another row)
   * - R5
     - An unchained ``UMAX64`` that reads its row in the data stage and writes it one cycle later must fit word select, a 64-bit compare, result select and merge between two macro edges. At SS in RVT that is about 200 ps longer than the time left after the macro's clock to output and setup.
     - medium
     - Stores and atomics capture the row in a row register and execute in the next cycle, so they answer one cycle after loads. The remaining shortfall in RVT is closed with SLVT cells on the execute stage and the hold loop.
     - placed timing at SS of the execute stage and the hold loop, recorded in ``runs/``
   * - R6
     - A miss to A takes way 0 of set 5, and a later load of B in way 1 waits for A's refill because the whole set is locked. With four misses outstanding, one hit in eight is queued, and the replay queue fills.
     - medium
     - A miss locks only its line and its victim line. The refill rewrites only the victim way and the LRU bit of the current tag word, so a dirty bit set on the other way during the miss is kept.
     - ``+test=review_queues`` (a store to the other way during a miss, then an eviction of that way, with the written-back data checked)
   * - R7
     - With one victim buffer per bank, the dirty victim of miss 1 waits for W, so miss 2 cannot read its victim out and its R beats cannot be written. R then waits on W, which an interconnect may hold behind R, and the port deadlocks.
     - high
     - AR is issued only once the victim is clean or has been read out.
     - message model (deadlock), ``+test=review_refill`` (W held until every outstanding R beat is accepted)
   * - R8
     - With toggle handshakes, a ``clk_reg`` reset after one flush returns the request toggle to 0, which the core side takes as a new flush. A ``clk_core`` reset replays or loses configuration writes, and a counter read during it is never acknowledged.
     - high
     - Four-phase level handshakes idle at 0, cleared while either domain is in reset. During a core reset, registers kept in ``clk_core`` answer at once with defined data and a status bit, and the configuration is sent again afterwards.
     - ``+test=core_reset``, ``+test=reg_reset``, ``+test=reset_min``
   * - R9
     - The valid and dirty bits in the tag macro are never reset. The first access reads an unknown tag word, which shows as unknown values in simulation and as random dirty lines written to the L2 in silicon.
     - high
     - After the core reset each bank writes an invalid word to all its sets before ready rises, and the AXI valids stay low until then. The macro models power up unknown.
     - four-state reset simulation (no control output unknown), ``+test=core_reset`` (access in the first cycle ready allows)
   * - R10
     - An upset of the LRU bit fails parity, and the set is invalidated with an acknowledged store of another core in it.
     - medium
     - Parity covers the ways' fields only. The bank and set of the last parity error, and a sticky flag for a lost dirty line, are kept in a register. The four-bank tag word is 48 bits wide, not 47.
     - ``+test=errors`` (parity injection through ``CONFIG``, with the counter, the error response and ``PARITY_INFO`` checked)
   * - R11
     - A power strap wider than one M7 track between two reserved tracks violates the wide-wire spacing rule, and the deck wants each V6 as wide as its M7, so every strap is a single track. At the estimated power the drop near the center banks reaches up to 36 mV, above the limit.
     - high
     - Single-track M7 straps, each rail fed at every node of the 40 um grid, and M6 and M5 meshes sized to carry the current between feed points, with a dense patch at each feed point.
     - sign-off IR analysis per rail on each routed layout, with the per-rail report recorded in ``runs/``
   * - R12
     - Core 0's skid buffer head requests bank 7 at the far end of the die, and the grant must return to pop the head in the same cycle. The loop is longer than the period in RVT.
     - medium
     - The arbiters are placed to shorten the loops, SLVT cells are allowed on them, and the seventh cycle of load latency is kept free for a registered grant if a loop cannot close.
     - placed timing at SS of the grant loops of both crossbars, recorded in ``runs/``
   * - R13
     - The nets that cross the middle of the die need about three quarters of its horizontal tracks, and over the macro row only M6 runs horizontally, so a dense M6 grid there leaves too few.
     - medium
     - Victim rows move at 128 bits a cycle, the M6 grid stays sparse over the macro row, and every floorplan is judged at global route, with two rows of R90 macros as the fallback.
     - global-route congestion map and overflow of each floorplan, recorded in ``runs/``
   * - C1
     - Set 5 holds a clean line V in its LRU way. A store to V is followed in the next cycle by a load of a third line of set 5. The store's dirty bit is still in the tag write buffer when the load reads the tag macro, so the load's miss sees V clean, evicts it without write-back, and the store is lost. A refill has the same gap: its tag write would replace a dirty bit that was buffered after its tag read.
     - high
     - The data stage takes the tag write buffer's word when the sets match. The select is computed in the tag stage from the buffer as it will be at the end of that cycle and is registered. The refill's tag write is a read-modify-write that passes through the pipeline like an operation, with the same bypass, after the pipeline has drained.
     - pipeline model, ``+test=review_pipeline``
   * - C2
     - A load L, a store S and a load N to three different sets arrive back to back. N's LRU update takes the one-entry tag write buffer while S's dirty bit is waiting in it, so S's line is later evicted clean and the store is lost.
     - high
     - Words that change valid, dirty, tag or parity are marked ``must`` and are never displaced by an LRU-only word. A word that replaces a buffered word of its own set keeps the ``must`` flag of either (P3). Two ``must`` words of different sets never meet, because the tag stage leaves the port free to drain a buffered ``must`` word before a word of another set can reach it (P3), and an assertion checks this.
     - pipeline model, ``+test=review_pipeline`` (S's line then evicted and its written-back data checked, and the P3 cases)
   * - C3
     - A store P misses. Right after its refill completes, a load N to the same word is admitted ahead of P's replay, hits the refilled line and returns the old data.
     - high
     - When a refill completes, admission stops, the pipeline drains, and the refill's tag write, the missing operation and the queued operations of the line run first. The line's replay takes every queued operation of the line, oldest first, whatever it was queued for (P2). An operation that misses during its own line's replay replays afterwards as a new miss (P4). Admission resumes after the line's last replay.
     - pipeline model, ``+test=review_pipeline`` (C3, P2 and P4)
   * - C4
     - The core reset's minimum length was derived from its own synchronizer alone, about 5 core cycles. A pulse that short can fall between two edges of ``clk_reg`` (5 ns), so the register side never sees it, keeps its handshake state and does not send the configuration again, while the core side runs on reset defaults.
     - high
     - Each reset reaches the other domain through a synchronizer that asserts asynchronously, so a pulse of any length is seen there. The minimum length of both resets is 20 ns, four ``clk_reg`` periods, which covers the release of every synchronizer and the handshake clear.
     - ``+test=reset_min``

Testbench runs
==============

The covers above name these runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Contents
   * - ``+test=review_refill``
     - refill beats back to back and interleaved under store traffic, and W held behind R
   * - ``+test=review_pipeline``
     - a miss followed by a store to its victim line and by a second miss in its set, atomic chains of every length, cases C1 to C3, and the directed cases of rules P1 to P4
   * - ``+test=review_queues``
     - eight banks answering one core at once, and a store to the other way during a miss with the eviction that follows
   * - ``+test=core_reset``, ``+test=reg_reset``
     - each reset alone in mid-traffic, and an access in the first cycle allowed after it
   * - ``+test=reset_min``
     - both resets at their minimum length, alone and together, from a random state and in each cycle of a register access, and case C4
   * - ``+test=errors``
     - AXI read and write errors and tag parity injection
