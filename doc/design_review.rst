==========================
Humenne-L1D Design Review
==========================

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets. Every fault that could be shown with a failing case is listed here with its severity, the fix that the design now carries, and the test or layout run that covers it. Rows C1 to C4 come from a second review after the first fixes, rows S1 to S10 from a review of the first routed layout and its whole sign-off, rows T1 to T4 from a review of the power-recovery plan that follows release 1.1, and rows U1 to U4 from a review of the plan for release 1.3. Model checking of the bank later found four more rules, P1 to P4, which are listed in *Humenne-L1D Specification*, section *Rules from model checking*, and the covers below name them where they apply. The design itself is described in *Humenne-L1D Specification*.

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
     - The tag stage takes an operation only while the response queue has a slot for it beside the responses held and those still to come from the later stages. A new request that could wait is held while the replay queue could be full, and a replay keeps its own entry and the primary never waits (P1).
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
   * - S1
     - On the 378.0 x 151.2 um die, a feed grid with a node at the centre puts all three of its rows (35.6, 75.6 and 115.6 um) over the macro row, so the cells of the north strip sit 33 um from a row and the node near bank 3's tag macro feeds 39% more area than the others.
     - high
     - Each rail's grid phase is a floorplan setting. The nominal rows lie at 15.6, 55.6, 95.6 and 135.6 um, one in each logic strip, the outer columns at 9 and 369 um, so no die edge is more than 20 um from a feed point.
     - the floorplan check (feed rows per strip and rail), the placed-design IR analysis of each candidate, the sign-off's ir
   * - S2
     - A field of contacts across the vertical M7 tracks at each node spans 10 or 11 reserved tracks and 3 or 4 straps of the other rail, which a package cannot build.
     - high
     - One point a node per rail on one M7 strap of that rail, exactly as the sign-off's sources list them. The spreading is done in the block's own metal.
     - the sources check (``make check-sources``), the integration notes
   * - S3
     - The feed row ran between the VDD and VSS M6 straps of a pair, so a contact sat 0.3 to 0.6 um off its own strap and its current ran along one 0.032 um M7 track first.
     - high
     - Each rail has its own feed rows, 0.64 um apart, on the centre of an M6 strap of its own, with V6 cuts along the whole crossing.
     - the grid stage refuses a row more than 0.3 um from an own strap, the IR report per rail. The sign-off (version 1.6d) reads 27.9 mV on VDD and 27.6 mV on VSS on the layout of commit 78c8a74, where an earlier version of the command had read 47.6 mV on VSS, and the IR report rebuilds both rails within 3.2%.
   * - S4
     - With about half of the measured drop local to the contact, the mesh alone would still exceed 21 mV, and at the plan's 95 mW the old grid would give 30 and 39 mV.
     - high
     - The specification derives the budget per rail from the measured power. The M6 straps over the macro row were doubled to a 5 um pitch and the M7 straps taken to one pair in two free-track periods, and the clock tree and hold padding were cut to lower the power. The miss stays listed until the limit is met.
     - the placed-design IR analysis of each candidate, the sign-off's power and ir, power by group in ``runs/``
   * - S5
     - The stock don't-use list bars the hold buffers, and chains snaked across the whole die, so a hop could join bank 0 to bank 3 across clock branches. Repair grew the level from 118,024 to 164,990 instances and still left -1.1 ps of hold.
     - high
     - Each bank slice has two chains, which are ordered by clock leaf once the tree stands, and HB1xp67 to HB4xp67 are allowed.
     - hold buffer and instance counts in ``runs/``, the sign-off's hold at FF in both modes, the scan shift simulation
   * - S6
     - The die of 383.616 x 153.360 um started at 56.3%, because an older rule placed the outer feed nodes 10 to 20 um inside the edges.
     - medium
     - The die is fixed at 378.000 x 151.200 um, 58.0% of the core, and the feed grid follows it.
     - the floorplan check (outline), the sign-off's goal on the die area
   * - S7
     - The constraint checks of the functional mode at SS ran out of time and were listed as faults of the sign-off command, although its patience setting scales every time-out.
     - medium
     - The audit traces each of the 2,834 ports on its own, about 2 s a port at 165,000 instances, so patience is 9 and the four rows are gone.
     - a whole sign-off that judges sdc, exceptions, constrained and clocks
   * - S8
     - Slack had left CI, so a landing with negative slack passed.
     - medium
     - The sign-off's slack check runs in CI on the routed layout again.
     - ``make ci``
   * - S9
     - Nothing repaired the routed database: the flow's extracted setup was -7.7 ps at SS, hold -1.1 ps at FF by the sign-off, and 45 pins over the slew limit.
     - medium
     - A scripted repair stage on the routed database, with extracted parasitics, before the GDS. It lifts the scan enable's case analysis while it repairs slew, because the timer leaves a constant net's slew out.
     - the stage's own before and after figures, the sign-off's slack and electrical checks
   * - S10
     - The constraints source a helper of the sign-off installation, so they do not stand alone at hand-off.
     - low
     - The hand-off writes both modes' constraints from the final database with every value resolved and checks them on the routed netlist with its parasitics.
     - ``make handoff``
   * - T1
     - Lowering the clock-gating threshold changes the netlist, and the floorplan's pin placer picks every slot from the netlist within each core's quarter of its edge. Release 1.0 and release 1.1 had different pin positions with no change to the floorplan script or its settings. The cores abut the north and south edges, so a moved pin breaks the abutment, and no check looked at exact positions.
     - high
     - Release 1.1's pin positions are written once into a committed table by a script, every later floorplan places each pin from that table, and the sign-off's frozen check holds pins, pin order and outline to release 1.1's layout.
     - the frozen check of the release 1.2 sign-off, and its planted moved pin
   * - T2
     - The integration notes tell the top to align its interface clocks to the clock pin plus 474.0 ps at SS and 305.3 ps at FF. A rebuilt tree that lowers the insertion by D while the top keeps its figure takes D of setup from every input against 8.9 ps of block slack, and D of hold from every output with minimum delays of 0. The block's own sign-off times its ports from the new mean and does not see it.
     - high
     - Power is taken below the trunk, and any change of the mean insertion is an interface change. It is given in the timing models and named with the old and new figures in the release list and the integration notes.
     - the hand-off's timing model check, the release list
   * - T3
     - On release 1.0, placement put every clock leaf under 50 ps, but routed leaves over the macro row came out above 70 ps at SS, and the sign-off read 68.8 ps at TT against 60 ps. Port-register skew was 44.7 ps at FF against 45.5 ps. Fewer and smaller leaves bring the slow leaves back, the repair stage splits them again and takes the power back, and a judgement by power and IR drop alone does not see it.
     - high
     - Every tree candidate is judged after the repair stage with the clocks, slack and electrical checks as well as power and ir, and release 1.1's working margins are kept: leaves at most 52 ps at SS, port registers at most 40 ps from the mean at FF, and the sizes near the macro row and on the macros' gates as released.
     - the flow's clock report of each candidate's repair stage, the sign-off's power, ir, slack and electrical checks on each judged candidate, and the clocks check of the release 1.2 sign-off (runs/power-candidates-1.2.rst); the clocks check itself was run on no candidate, since its audit takes about two hours, and the sizes near the macro row were not kept (LVT BUFx4 to BUFx8 behind the gates), while the leaf slew that they protected is held by the repair stage's split
   * - T4
     - The worst point is bank 3's tag macro at 20.0 mV against the job's 18.9 mV. The power target takes 13.45 mW, and every lever cuts it from the 66.65 mW drawn outside the macros, whose 63.8 mW stay. A uniform 20% cut of the cells' power gives the 1.1 mV only if the cells cause at least 5.5 mV of the drop there. An earlier placed analysis moved the worst drop by 0.36 mV per mW of macro power against 0.21 mV per mW for the block as a whole, so the cells' share may be as low as about 11%, which leaves about 19.6 mV.
     - high
     - The drop at the tag macros is first split into its macro and cell parts with two placed-design IR runs. The levers are chosen by the current that they remove near the centre channels, and the grid at the tag macros is changed as well where the cells' part is too small, without moving a feed point and within the track budget.
     - the split in *Humenne-L1D Specification*, section *IR budget*, and the sign-off's ir check on each routed candidate
   * - U1
     - The sign-off read 6.3 to 9.9 ps more setup slack than the flow's own extraction on release 1.2 and its candidates, and 2.2 to 4.1 ps less hold slack (release 1.2: flow -1.1 and +8.1 ps, sign-off +8.6 and +5.9 ps). A flow closed at +10 ps of hold on its own extraction comes out at +5.9 to +7.8 ps at sign-off and misses the goal, and closing setup at +10 ps there costs about 6 ps more than needed, in power.
     - high
     - The repair stage sets its setup and hold margins apart (4 ps and 14.5 ps), and lowers the minimum input delay of the core inputs by a further 30 ps during its hold repair, because the sign-off reads up to 30.45 ps less hold slack on those port paths than the flow. The hold cells are counted against the power goal.
     - the gap per check and per path in runs/diagnosis-1.3.rst, and the sign-off's slack and power checks on each candidate with the hand-off's timing of the delivered views (runs/release-1.3-candidates.rst)
   * - U2
     - The flow's clock report gave 543.6 and 336.3 ps on release 1.2 and the sign-off 540.8 and 338.2 ps, so by the sign-off's figure FF was already 1.9 ps over a cap of 1 ps, and candidates that differed only in leaf splits read 0.2 to 0.6 ps over it.
     - medium
     - The measure is the flow's clock report of the final repair stage, which the timing models and the integration notes carry, with 1 ps of tolerance, and ``make clock-check`` applies it. The sign-off's mean is given beside it in the release list.
     - ``make clock-check`` and ``make clock-check-broken`` on release 1.2's layout (runs/handoff-1.3.rst), and ``make clock-check`` on candidate I5 (runs/release-1.3-candidates.rst); the sign-off's mean was not read on I5, since its clocks check has not run there
   * - U3
     - In ``shift`` the test enable of every flop clock gate is held at 1, and a timer that passes no rising edge through such a gate leaves the flops behind the 1,882 gates unclocked. The flow repaired ``func`` only. Balanced chains cross slice borders, where chains meet leaves up to 64 ps after the mean at FF.
     - medium
     - The ``SI`` hold check of every scan flop of the kit holds in ``func`` too, so the functional hold repair covers every scan hop with the functional clock arrivals, and ``make scan-hops`` shows that lifting the scan enable's case changes no hop. The hand-off's ``shift`` constraints hold the scan enable at the pins that its buffers drive and leave the gates' test enables free, and ``make handoff`` counts the unclocked registers of each mode and fails on any.
     - ``make scan-hops`` on release 1.2's layout and on the balanced chains' own layout of commit fd12ff1, with the table of every hop between leaves (runs/scan-1.3.rst); ``make handoff`` on release 1.2's layout, where OpenROAD with the kit's libraries read 36,304 unclocked registers in ``shift`` on the old constraints and none on the new (runs/handoff-1.3.rst), and on candidate I5, with every register clocked in both modes (runs/release-1.3-candidates.rst); the sign-off's hold in ``shift`` on I5 is +13.8 ps
   * - U4
     - The kit has no multiplexer cell. The scan ordering stage's clean-up destroys every buffer that drives no pin unless it is fixed, and does not look at dont-touch, so a spare buffer with its output open would be removed from every cluster after the table was written.
     - medium
     - An ``AO22`` with a spare inverter replaces the multiplexer, the spares are fixed and dont-touch and skipped by every clean-up, and the floorplan check counts the layout's spares by kind and position against the committed table ``flow/spares.tsv``.
     - ``make check_floorplan CHECK_LAYOUT=final`` and ``make check_floorplan-broken`` (one spare removed) on the spare cells' own layout of commit 63d3cf1 (runs/spares-1.3.rst) and on candidate I5 (runs/release-1.3-candidates.rst)

Testbench runs
==============

The covers above name these runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Contents
   * - ``+test=review_refill``
     - refill beats back to back and interleaved under store traffic, W held behind R, and (``response_backlog``) one bank's hits answered while the other seven banks replay to the same core, so that its responses back up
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

Mutant survivors
================

The sign-off's mutant check leaves five mutants of its draw on the RTL of commit 2c5a7ed that no run catches. None of them changes what the ports show in a zero-delay simulation beyond timing that the specification leaves free, so the bench has no run that fails on them, and a run that did would be testing the implementation's own cycle timing. The patches of four of them keep their numbers from the draw on the RTL of commit d3c0c41, and the table gives both numbers, with the same places and changes. Mutant 21 of the current draw, bit 2 of bank 1's count of pending responses stuck at 0, let the bank's response queue overflow when its responses backed up. The ``response_backlog`` test in the ``review_refill`` run now catches it.

Run ``make mutant-survivors`` to show this again. It applies each mutant as a patch to its own copy of the RTL and repeats every run of the bench on the copy and on the frozen RTL, in the project's four-state simulator. These are the twelve runs that the sign-off makes, each at the length that the bench sets: ``workload``, ``random`` with seed 1, ``random`` with seed 2 and interleaved R beats and W held behind R, ``latency``, ``core_reset``, ``reg_reset``, ``reset_min``, ``flush``, ``errors``, ``review_refill`` with ``response_backlog``, ``review_pipeline``, and ``review_queues`` with ``write_ack_data``, ``atomic_chain``, ``w_order`` and ``hits_under_misses``. Monitors bound into the banks count the state that each mutant changes and fail on the event that its reason below rules out. Every output of the top is recorded in every cycle, valid or not, and compared with the same run on the frozen RTL. The target fails if a monitor counts a forbidden event, if a run fails the bench, or if the outputs differ in a run where the table says they match, and it ends with a verdict table. ``make mutant-survivors-broken`` shows the comparison failing on mutant 6, a caught mutant that has this number in both draws, and each monitor failing on a fault planted for it.

The figures below come from a run of the target on the RTL of commit 2c5a7ed, with the bench that adds ``response_backlog``. It took 208 s, of which the frozen RTL took 32 s and each copy 28 to 35 s.

.. list-table::
   :header-rows: 1
   :widths: 7 7 20 36 30

   * - Patch
     - Now
     - Change
     - Why the ports do not show it
     - How it was shown
   * - 8
     - 10
     - Bank 5: the clock pin of the clock gate of refill slot 0 is inverted, so the slot's beat registers load at the falling edge inside the arrival cycle instead of at the rising edge that ends it.
     - The beat, its entry, number and error, and the gate's enable all come from rising-edge registers (the AXI manager's R buffer and the refill buffer's own control), so both edges load the same value. A slot that receives a beat is never written to the data macro in that cycle, so the half cycle of early data reaches only the macro's address pins, while the macro is not enabled. On silicon the change halves the time of the path into the slot, which is a matter for static timing, not for simulation.
     - Over the twelve runs on the copy, 2,744 beats entered the slot. No beat input or gate enable changed between the falling edge and the next rising edge, and the slot was never written to the macro in its arrival cycle. The outputs match the frozen RTL's in every cycle of every run.
   * - 10
     - 9
     - Bank 2: ``slot_valid[0]`` is inverted where a push into replay slot 1 sets ``slot_older[0][1]``. A push takes the lowest free slot, so slot 0 is always valid then, and slot 0 is never recorded as older than slot 1.
     - Two queued operations of one line share their set, their marking and every other term of eligibility, and both picks take the lowest slot, so slot 0 still issues first. Slot 1's registered eligibility is ready one cycle sooner once slot 0 has left, so its replay can issue a cycle earlier, or once more into a set that has just become busy, where it waits again. A replay goes to the tag stage ahead of the input buffer, and the bank holds requests by the replay queue's occupancy, so the cycles in which bank 2 takes requests move too. At the ports a core's ``req_ready`` falls or rises a cycle or two earlier or later while its request waits for bank 2, a response of bank 2 moves by a cycle, and one core's responses to different words can swap. *Humenne-L1D Interface*, section *Ordering*, leaves the order free, and section *Latency and throughput* gives a bank's rate for all-hit streams, atomic chains and misses that wait for their refill, and none while the bank replays.
     - Slot 1 was eligible beside an older slot 0 of its line in 304 cycles of the twelve runs, against none on the frozen RTL, and it never issued or left the queue while slot 0 waited. In each differing run a trace of bank 2 (not part of the target) over the 80 cycles before the first change at the ports shows this eligibility as the bank's first change, 4 to 73 cycles before it. The outputs match the frozen RTL's in five runs, and the table below gives the other seven. Every response and the final memory image pass the reference model in all twelve runs, which is the bench's own pass.
   * - 27
     - 28
     - Bank 3: ``readout_row`` resets to 2 instead of 0.
     - ``readout_row`` is read only while ``readout_active`` is high. ``readout_active`` rises only at ``readout_start``, which loads ``readout_row`` with 0 at the same edge, and the reset clears it.
     - Bank 3 read out 2,035 victims (8,133 rows) over the twelve runs. On the copy ``readout_row`` was not 0 while idle in 29,841 cycles, it was never read while ``readout_active`` was low, and each row read was the one that its readout had reached. The outputs match the frozen RTL's in every cycle of every run.
   * - 93
     - 93
     - Bank 2: ``wb_valid`` stays high after the fourth row of a write-back.
     - The AXI manager takes a row only from the bank at the head of its W order queue, because ``wb_ready`` is the registered one-hot of that head. A bank joins the queue only at its next AW handshake, which comes after the fill and after the AW acceptance that raises ``wb_valid`` anyway.
     - Over 2,005 write-backs of bank 2 (8,012 rows), ``wb_valid`` was high outside the stream state in 155,169 cycles and ``wb_ready`` never was. The outputs match the frozen RTL's in every cycle of every run.
   * - 110
     - 110
     - Bank 4: ``entry_error`` of every miss entry resets to 1 instead of 0.
     - ``entry_error`` is read at the refill beats of its entry and, through ``replay_entry``, by the refill's tag write, the missing request and the queued replays of its line. All of these come after the entry's allocation, which clears the bit. A victim read also carries the bit of ``replay_entry``, which can be an entry never allocated, but nothing reads it for that kind.
     - Bank 4 allocated 2,682 miss entries over the twelve runs, and its ``entry_error`` was read 11,996 times. On the copy it differed from a copy kept with a reset to 0 in 92,824 cycles, and never at a read. The outputs match the frozen RTL's in every cycle of every run.

Mutant 10 changes the outputs in seven runs. Cycles count the rising edges of ``clk_core`` from 0 at the first edge of the run, as the bench does. The traffic that the bench generates depends on when requests are accepted and answered, so once a run parts from the frozen RTL's it does not meet it again, and the seven runs end up to 99 cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Run
     - First difference
     - Cycles that differ
     - Change at the first difference
   * - ``workload``
     - 3,937
     - 6,147
     - Core 3's ``req_ready`` is low in cycle 3,937, where it is high on the frozen RTL.
   * - ``random`` with seed 1
     - 1,822
     - 26,531
     - Core 1's ``req_ready`` is low in cycles 1,822 and 1,823 instead of 1,824 and 1,825.
   * - ``core_reset``
     - 427
     - 8,284
     - Core 6's ``req_ready`` is low in cycle 427 instead of 428, and core 2's response with tag 32 leaves at cycle 431 instead of 430.
   * - ``reg_reset``
     - 427
     - 10,683
     - As in ``core_reset``, which runs the same traffic up to its reset.
   * - ``flush``
     - 704
     - 9,917
     - Core 3's ``req_ready`` is low in cycle 704 instead of 705, and core 7's response with tag 49 leaves at cycle 708 instead of 707.
   * - ``errors``
     - 2,118
     - 30,866
     - Core 7's ``req_ready`` is low in cycles 2,118 and 2,119 instead of 2,120 to 2,125.
   * - ``review_refill`` with ``response_backlog``
     - 8,921
     - 6,622
     - Core 3's ``req_ready`` is low in cycles 8,921 to 8,923 instead of from cycle 8,924.

The equivalence checker was also run on the copies of patches 8, 10, 27 and 93, on the RTL of commit d3c0c41, against the synthesized netlist of the frozen RTL, from the reset, with registers free. The same job proves the frozen RTL equal to that netlist in under two minutes. It gave no answer for mutants 10, 27 and 93 within budgets of 15 and 30 minutes. For mutant 27 it found no relation between the registers, which is expected, because the proof needs an invariant over ``readout_active`` and not a pairing of registers. For mutant 8 it reported one difference, at bit 1 of a data macro's address, which carries the refill beat number while the macro is idle. Its witness was incomplete, and the difference is of the idle-pin kind that the sign-off sets aside in its own analysis. It was not run on mutant 110 or on the RTL of commit 2c5a7ed. The monitors and the output comparison cover only the twelve runs, so beyond them the reasons above rest on reading the RTL.
