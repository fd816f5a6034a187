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
     - two-entry request skid buffer with registered ready and a registered bank request, response output register
   * - Request crossbar
     - ``req_xbar``
     - a round-robin arbiter and an 8:1 multiplexer for each bank
   * - Bank (8)
     - ``bank``
     - pipeline, tag write buffer, row register, miss entries, replay queue, response queue, refill and victim buffers, flush sequencer, reset sweep
   * - Atomic unit (one per bank)
     - ``atomic_unit``
     - 64-bit add, magnitude compare, compare-swap and result select
   * - Response crossbar
     - ``rsp_xbar``
     - a round-robin arbiter for each core over the banks' response queues
   * - AXI manager
     - ``axi_manager``
     - AR and AW arbitration over the banks into output registers, W beats in AW order, R input buffer, R and B steered by ID
   * - Register block
     - ``reg_block``
     - registers in ``clk_reg``, the handshake to ``clk_core``, error counters
   * - Wrappers
     - ``data_sram``, ``tag_sram``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - macros, integrated clock gate, two-flop synchronizer, reset synchronizer

``NUM_BANKS`` is the sizing parameter. The interleave takes the bank from address bits, so only 4 or 8 are possible. With 8 banks the tag is 20 bits and the tag word of a set is 46 bits wide, which is exactly the width of the tag macro. With 4 banks the tag word grows to 48 bits and no longer fits, so 8 is the only size that this macro supports. ``tag_sram`` stops elaboration with an error for any other tag word width, so a wrong size never reaches synthesis.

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

Parity leaves out the LRU bit because a wrong LRU bit only changes which way is replaced. A hit to way *w* and a refill into way *w* both set ``lru`` to the other way. A hit that changes neither the LRU bit nor a dirty bit writes no tag word. A miss takes an invalid way as its victim (way 0 first), or else way ``lru``.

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
     - The next operation is checked against the holds below, and the tag macro read is issued.
   * - 3
     - data
     - The tag word (or the bypassed buffer word) is checked for parity, tag match and way. The operation hits, misses or waits in the replay queue, and a hit or a victim read issues the data macro read with ``{set, way, addr[5:4]}``.
   * - 4
     - row
     - A load selects its word into the response queue. A store or atomic captures the whole row in the row register, with the addressed 64-bit word in its low half.
   * - 5
     - execute
     - A store merges its bytes, or an atomic computes its word from the row register. The merged row is written to the data macro and the response is pushed.

The tag stage serves, in this order, a victim read, the next step of a replay or a flush, a queued operation that may replay, and the input buffer head. A response crosses the response crossbar in the cycle after it is pushed and is driven from the core port's output register in the cycle after that. A path from the macro output through the atomic unit back to the macro write pins does not fit the period (see `Timing budgets`_), so a store or atomic executes one stage after a load answers.

A store or an unchained atomic reads its row in the data stage and writes it at the end of the execute stage, so it takes two data macro cycles. The operation right behind it may read in the row stage's cycle if it does not touch that row. The write then takes the next macro cycle, ahead of any read.

Atomic chains
-------------

An atomic to the same 64-bit word as the atomic directly ahead of it in the data stage is that atomic's follower, whatever cores they come from. A follower reads no row. While its leader executes, the row register takes the leader's result instead of a macro read, so the row register doubles as the chain's hold register and the follower executes on it in the next cycle. A chain therefore runs at one atomic a cycle. The leader writes its row unless the row stage holds an executing follower, so the row is written once, by the last atomic of the chain, in its own execute cycle. If the leader does not execute because it waits in the replay queue, its follower has no row and waits in the replay queue too.

Admission
---------

``in_ready`` is a register. Its next value assumes that a request arrives whenever ``in_ready`` is high, which keeps the request crossbar out of this logic. It is high in the next cycle only when every condition below holds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Rule
   * - bank state
     - The reset sweep is done, and no flush is started or active, no victim is being read out, no finished refill waits for its replay, and no line is replaying.
   * - input buffer
     - The input buffer will hold at most one request.

Room in the response queue and the replay queue is checked in the tag stage (see `Holds`_), so a request that waits on a miss holds neither a response slot nor a spare queue entry.

The response queue holds five responses, a head register and a four-slot ring. Five is the least depth at which a chain of atomics, whose responses are pushed in the execute stage, runs at one a cycle.

Holds
-----

The tag stage holds its operation for the reasons below and no others. A held operation stays where it is, in the input buffer, the replay queue or the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Hold
     - Rule
   * - Row stage writes
     - An operation that reads the data macro waits while the row stage holds a store or atomic, which writes the macro in the next cycle.
   * - Refill row
     - An operation that reads the data macro waits while a refill row is pending, because refill writes go first.
   * - Row written later
     - An operation that reads the data macro waits while the data stage holds a store or atomic to the same row.
   * - Must word drain
     - An operation that reads the tag waits while the tag write buffer holds a ``must`` word and the data stage holds an operation, a refill tag write or a flush step of another set. The tag port then drains the buffer (rule P3).
   * - Response slot
     - A request, replay or primary waits while the room flag is low. The flag is a register. It is set for the next cycle when responses held + requests in the data stage + responses still to come from the row and execute stages + flag + 1 <= 5, or <= 6 when the queue pops in this cycle.
   * - Replay queue entry
     - A new request that could wait waits while the queue holds four operations, or three and the data stage holds a new request that could wait. In the tag stage a request could wait when its set has a locking miss entry or a queued operation, the data stage holds an operation of its set, no miss entry is free or one is and the data stage holds an operation, or it is an atomic behind an atomic. In the data stage it could wait when its registered compares found a lock, a queued operation of its line or a busy set, when it is a follower whose leader does not execute, or when no miss entry is free.

An operation leaves the response count when it pushes its response, waits or takes a miss entry, and its replay counts again from the tag stage. A replay that waits again keeps its own queue entry, and the primary never waits, so neither the primary nor any replay waits for a queue entry (rule P1). Both room tests start at registers and compare by set, so they stay off the tag macro address. A follower reads no row, so only the must word drain and the two room holds hold it.

Data stage outcome
------------------

The compares against the miss entries and the replay queue are made in the tag stage, against the entries and the queue as they will stand after the clock edge. That includes a miss entry or a queue entry that the data-stage operation adds in the same cycle. The result is registered, so the data stage only reads it. An operation that waits goes to the replay queue if it is a new request, and keeps its entry if it is a replay.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Locked line
     - An operation to a line or victim line that a miss entry locks waits. The line's own primary and the replays of its line's replay phase are exempt from that entry's lock. Hits to the set's other way go ahead.
   * - Line already queued
     - A new request to a line that has an operation in the replay queue waits, so that it stays behind it. Together with the lock, this keeps every operation behind a missing or queued operation of its line or victim line (review case R2).
   * - Follower without a leader
     - A follower whose leader did not execute waits.
   * - Second miss in a set
     - A miss to a set whose miss entry is still locking waits, so a set never has two misses.
   * - Miss entries full
     - A miss waits when no miss entry is free.
   * - Hit or miss
     - Otherwise a hit executes and a miss takes a miss entry.

Locks and queueing take precedence over the parity check, so an operation that waits is not checked. What a parity error does is given in `Errors`_.

Tag word and write buffer
-------------------------

Every tag word that the data stage writes goes into the one-entry tag write buffer, which drains in the next cycle in which the tag stage leaves the port free. The tag stage reads the macro for any waiting operation that needs the tag, even one that is held for another reason, and the read of a held operation is discarded. The input buffer's head is an exception: it stays the same until it leaves, so the word read for it while it waits is kept in a 46-bit register, and the tag stage reads the macro for it again only after the macro was written. While the kept word stands in for a read the port stays with the tag stage, so the tag write buffer drains exactly when it would after a read.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Behaviour
   * - Bypass
     - The data stage uses the tag write buffer's word instead of the macro's output when the sets match. The select is computed in the tag stage from the buffer as it will be at the end of that cycle, including a word that the data stage writes into it on that edge, and is registered.
   * - Same set
     - A word for the buffer's own set replaces it, and the ``must`` flag becomes the OR of both words' flags (rule P3).
   * - ``must``
     - A word that changes valid, dirty, tag or parity is marked ``must``. A ``must`` word replaces an LRU-only word of any set.
   * - LRU-only word
     - An LRU-only word that finds the buffer holding another set is dropped.
   * - Two ``must`` words
     - A ``must`` word never meets a ``must`` word of another set that is not draining, because of the must word drain hold. An assertion checks this.

Misses and replay
=================

A miss takes one of the bank's four miss entries in the data stage and locks its line and its victim line. A dirty victim is read into the 512-bit victim buffer and written back over AW and W, at 128 bits a cycle to the AXI manager. The refill is requested over AR only once the victim is clean or has been read out, so accepting R never depends on W making progress.

A miss entry stays busy until the B response of its write-back has arrived, even after its line's lock is released, because its number is the AXI ID of both its AR and its AW. An ID is therefore never reused before its B. The AR of an entry whose line matches a write-back still waiting for B is held until that B arrives, because AXI does not order a read behind a write. Each entry makes this compare on its own, and a rotating pick chooses among the entries that are ready to send AR.

The two R beats go into the bank's full-line refill buffer. The AXI manager registers R at the east edge, drives ``axi_rready`` from a register, and passes a beat to a bank only while that bank's ``r_room`` is high. Because refill writes have priority at the data macro, a waiting beat is always drained, and no wait forms a cycle. The refill writes the four rows of the victim way.

The refill's tag write is a read-modify-write that passes through the pipeline like an operation, with the same tag word bypass. It rewrites only the victim way and the LRU bit, so a dirty bit that a store set on the other way during the miss is kept.

Replay
------

When a refill completes or fails, the bank stops admitting new requests and lets its pipeline drain. Requests already in the input buffer stay there until the line's replay has ended. At the end of the drain it marks every queued operation of that line, compared by line whatever it was queued for (rule P2). It then runs the refill's tag write, the primary, and the marked operations oldest first. One queued replay is in flight at a time, so they issue one every second cycle. A replay is unmarked when it issues. A replay that must wait again keeps its entry and its age. A marked replay that misses during its own line's replay therefore stays queued and replays later as a new miss (rule P4). Once no marked operation is left and the last one has reached the data stage, the line's lock is released and admission resumes.

An unmarked queued operation replays when it is the oldest queued operation of its line, its set has no miss and a miss entry is free. These replays go ahead of new requests.

Errors
------

A refill that returns an error on either beat still writes its rows, and its tag write leaves the way invalid. The bank reports the failed refill once, when the second beat is written. The primary and the marked operations of the line answer with error responses and change no memory. Each B response with an error is reported.

A tag word that fails parity in the data stage is reported, its operation returns an error response, and both ways of the set are invalidated without write-back. A miss with bad parity still takes its miss entry, which is cancelled one cycle later, so the parity check stays off the allocation path. A miss with bad parity that cannot take an entry waits in the replay queue instead and is checked again when it replays. Every parity error reports the set, and whether a valid dirty way was lost.

A refill's tag write that reads bad parity reports the error, drops the set's other way (a lost dirty line is reported if that way was valid and dirty), and installs the refilled way. A flush step that reads bad parity reports the error and writes nothing back.

While ``PARITY_INJECT`` is set, every tag word written carries inverted parity, the LRU-only words of load hits and the invalid words of a flush included. Only the reset sweep and the parity invalidation write correct parity. A miss whose refill word was injected makes the next access to its set fail parity, which is often the primary's own replay.

Other bank functions
====================

Flush
-----

A flush start makes every bank stop admitting. Queued and in-flight operations finish first, and every miss entry becomes free, its B response included. The bank then walks sets 0 to 31. For each set it reads the tag word through the pipeline, writes an invalid word, and writes back each valid dirty way through the victim buffer. Flush write-backs take the IDs ``{bank, 0}`` to ``{bank, 3}`` in turn, and an ID is not used again before its B response, so up to four are outstanding per bank. A bank's busy flag falls when the walk is done and every B response has arrived. It does not wait for responses still in the response queue. A start that arrives during the reset sweep is remembered and runs after it. The core ports hold ``coreN_req_ready`` low while a flush is active.

Reset sweep
-----------

No flop reset reaches the valid and dirty bits, which live in the tag macro. While its reset is held, each bank writes the all-zero word to set 0 in every cycle. After the reset ends, it writes the word to sets 0 to 31, one a cycle, and then raises ``init_done``. The all-zero word is invalid with correct parity. ``init_done`` is high after the 34th ``clk_core`` edge after ``rst_core_n`` rises (two edges for the reset synchronizer and 32 for the sweep). Ready stays low at every core port and the AXI valids stay low until every bank has done so. The macro models power up unknown, so a missed sweep shows as unknown values in simulation.

Clock gates
-----------

The refill buffer and the victim buffer are loaded through ``clock_gate`` cells, because they are wide and written only during misses. So is the row register, which only the execute stage reads, in the cycle after ``row_stage_execute``, the gate's enable.

Each SRAM wrapper also clocks its macro through a ``clock_gate`` cell enabled by the macro's chip enable. The macro's Liberty model charges its clock pin on every edge, enabled or not, and on the testbench's workload a bank enables its tag macro in about 52% and its data macro in about 61% of the cycles (simulation of the RTL, seed 1, from reset to the end of the run). The gate changes nothing at the macro's pins in an enabled cycle, and in an idle cycle the read data, which no logic reads then, holds its last value. The macros are on no scan chain, so the gate's test enable is tied low. The testbench's macro models make the read data unknown after an idle clock edge, and the gate removes those edges, so a read of stale data would no longer show as an unknown value in simulation. The benches passed on the ungated macros before the gates went in, which is the only evidence that no such read exists.

Rules from model checking
-------------------------

Four of the rules above were found by the model checking in `Model checking`_, and the design review refers to them by these names. The section *Counterexamples and rules* there gives the counterexample that each model switch shows.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Rule
     - Stated in
     - Model switch
   * - P1
     - `Holds`_
     - ``RESERVE_ALL_REPLAYS``
   * - P2
     - `Replay`_
     - ``REPLAY_BY_LINE``
   * - P3
     - `Holds`_, `Tag word and write buffer`_
     - ``STICKY_MUST``, ``MUST_DRAIN_HOLD``
   * - P4
     - `Replay`_
     - ``LATE_REPLAY_WAITS``

.. include:: model_checking.rst

Crossbars and AXI manager
=========================

Each bank's arbiter grants one of the eight skid buffer heads a cycle, round-robin, while the bank's ``in_ready`` is high. The pointer moves past the granted core. A grant pops the head at the end of the cycle. Each core port presents its head's bank as a registered one-hot request (``head_request``), so the grant loop starts at a flop rather than at an address decoder. ``coreN_req_ready`` comes from a register, so no path runs from a request input to the ready output. Each core's response arbiter takes one response a cycle from the heads of the banks' response queues, also round-robin.

Both crossbars close a grant loop in one cycle, from a queue head to its arbiter and back to pop the head. The longest runs from core 0 to bank 7, across most of the die width and back. These loops decide where the arbiters are placed, and SLVT cells may be used on them. If a loop cannot close at placement, the seventh cycle of load latency that the requirements allow goes to a registered grant.

The AXI manager arbitrates AR and AW round-robin over the banks into output registers. Each output register loads only when it is empty, which keeps ``axi_arready`` and ``axi_awready`` off the arbiters. An AW is taken only while fewer than eight writes wait for W beats, counting the writes in the eight-entry W order queue and a write whose last beat waits in the W output register. The manager pushes the bank number into that queue at each AW handshake, takes the four victim rows of the bank at the queue's head, one a cycle, and assembles them into two beats. R enters a two-entry input buffer, which gives the full beat rate with ``axi_rready`` from a register, and a beat's number within its line is taken from ``axi_rlast``. While ``axi_rready`` is high at most one entry is full, so the free entry loads the R channel in every such cycle and its valid flag marks a beat, which keeps ``axi_rvalid`` off the entries' clock gates. R is steered to its bank by ID. B is registered once before it reaches the banks.

Crossings and resets
====================

Register block
--------------

The register port, ``ID``, ``CONFIG`` and ``STATUS`` are kept in ``clk_reg``. The flush control, the error counters and ``PARITY_INFO`` are kept in ``clk_core``, where their events occur. Every access to a register kept in ``clk_core`` crosses through one four-phase level handshake whose request and acknowledge are idle at 0. The configuration is sent over the same handshake after each write and again after either reset ends, and a pending send goes ahead of a waiting access so that writes reach the core side in order.

The error pulses of the banks are registered once near the register block and then counted, so several banks can add to a counter in one cycle. The flush control drives ``flush_active``, which is ``FLUSH.BUSY`` and stalls the core ports, and it holds a flush start until ``init_done_all`` shows that every bank's reset sweep is done.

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
     - ``reset_sync`` cells (see `Reset synchronizers`_)

Every path that crosses between the clocks is held to a maximum delay of 0.9 ns, which keeps the held data well inside the two-flop synchronizer's delay. ``scan_en`` is constant in ``func`` and is not a crossing.

Reset synchronizers
-------------------

Each reset input has a ``reset_sync`` in both clocks, and ``rst_core_n`` has a fifth one for the port gates.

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
     - the ``clk_reg`` side of the handshake, and through a ``sync_cell`` drives ``STATUS.CORE_IN_RESET``
   * - ``reg_rst_in_core_n``
     - ``rst_reg_n``
     - ``clk_core``
     - the ``clk_core`` side of the handshake, through a ``sync_cell``
   * - ``port_rst_n``
     - ``rst_core_n``
     - ``clk_core``
     - gates ``coreN_req_ready``, ``coreN_rsp_valid``, the AXI valids, ``axi_rready`` and ``axi_bready``

A ``reset_sync`` asserts its output asynchronously and releases it after two edges of its own clock. Every other flop is reset synchronously by one of these outputs, because no ASAP7 scan flop has an asynchronous reset. Only control state is reset (valid bits, pointers, counters and state machines), and datapath registers have none.

A ``reset_sync`` output can fall at any point of a cycle, so the register block takes ``core_rst_in_reg_n`` and ``reg_rst_in_core_n`` through a ``sync_cell`` in the same clock wherever they are used as data. In ``clk_reg`` the synchronized copy drives ``STATUS.CORE_IN_RESET``, the answer to accesses during a core reset and the resend of the configuration, and only the ``clk_reg`` handshake flops are cleared by ``core_rst_in_reg_n`` itself. In ``clk_core`` the synchronized copy clears the acknowledge and the request synchronizer, so that both are cleared at the same edge. A synchronized copy follows its reset one or two edges after the assertion and two edges after the release.

The port gates have a synchronizer of their own with few loads, so the gated outputs fall as soon as ``rst_core_n`` falls and their paths do not run through the reset tree that reaches every register. ``reg_ack`` is gated in the same way by ``reg_rst_n``.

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

The release that follows takes two more edges of each clock, and two more for the synchronized copies in the register block, and the bank reset sweep starts after it, so none of these is part of the minimum length. A synchronized copy is asserted for at least one cycle after a pulse of any length, because its first stage samples the ``reset_sync`` output low at the edge that releases it, so it adds nothing to the length.

With either clock slower than its target, each reset must be held for at least 20 ns and for at least three periods of each clock plus 1.8 ns, which is the sum of the edges and crossings above.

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

The pins are frozen at their places in release 1.1, the layout of commit 7a3ca77. The cores abut the north and south edges and are wired to those places, while the pin placer chose its slots from the netlist, so a new netlist would have moved them. The floorplan stage therefore places every signal pin from the pin table ``flow/pins.tsv``, which gives each pin's layer and rectangle as release 1.1's final DEF has them, and it stops if a port of the netlist has no row or a row names no port. ``make pin-table`` wrote the table from that DEF, whose SHA-256 the table records. The edge rules above still hold and are checked on the placed design, and the sign-off's frozen check fails a final layout whose pins, pin order or outline differ from release 1.1's. With the table, ``make gds THREADS=8`` at commit 9062354 rebuilt release 1.1's final DEF byte for byte. A port that a later netlist adds needs a row of its own, within its edge's rules.

Every signal pin of a macro lies on its pin edge, where the buses that leave the macro row on M6 also turn down. During global placement a 4 um strip beside each pin edge, outside the halo, is held to half the cell density, so that the wires into the pins find room. Without it, the router left 37 shorts and spacing errors on M6 at the pin edge of bank 3's data macro, next to the centre of the die, on the netlist with the macro clock gates.

If the macro row cannot be routed over (see `Track budget`_), the fallback is the macros turned R90 in two rows of four, 33 um tall, provided their rotated M4 pins can be reached.

Clocking
--------

``clk_core`` enters at the west edge and is balanced to every flop and macro clock pin of the core domain. The clock gate of each macro is placed beside the macro's clock pin and driven by a copy of the nearest leaf buffer, chosen so that the macro pin meets the flops' mean arrival. The tree is built as eight taps, one for each bank slice, each delayed until its flops meet the mean of the latest tap's flops, so the deepest branch below any tap sets the insertion of the whole block. Placement spreads some gated registers along their data paths, such as each bank's 512 victim rows along the way to the AXI write data over up to 272 um, and one gate's branch across such a spread was 298 ps deep. The tree stage therefore splits each clock gate whose sinks span more than 80 um (half the perimeter of their box) into copies on the same clock, enable and test enable, one for each part of a median split of the sinks, placed at the part's middle (runs/clock-insertion-1.3.rst). The tree is built on placement estimates, which read every leaf under 50 ps of slew. Once routed, a few leaves whose flops straddle the macro row came out above 70 ps at SS, so the repair stage gives the flops of any leaf above 52 ps at SS a buffer of their own. ``clk_reg`` serves only the register block and its synchronizers at the west edge. Budgets count from the mean clock arrival at the block's registers, and minimum delays are 0.

In ``shift`` both clocks run at 10 ns with ``scan_en`` high. No scan chain mixes the two domains (see *Humenne-L1D Interface*, section *Scan*), so shift needs no lockup latch. Constraint files are written in ps and fF, as the kit's Liberty is.

Sizes and margins
=================

Outline
-------

The outline follows from the cell and macro area at the starting utilization *u* and the aspect ratio *k*:

.. math::

   A = \frac{N_{scan} a_{scan} + N_{other} a_{other} + A_{macro}}{u},
   \qquad W = \sqrt{k A}, \qquad H = W / k

The plan estimated about 30,000 scan flops at 0.3645 um² (``SDFHx1``) and 55,000 other cells at a mean of about 0.10 um², with 8 x 16.72 x 84.0 + 8 x 6.08 x 11.2 = 11,780 um² of macros. Synthesis replaces these counts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Plan
     - First synthesis
     - RTL freeze
   * - cells
     - about 85,000
     - 141,451
     - 118,024 (corrected planned size)
   * - registers
     - about 30,000
     - 41,631
     - 39,097
   * - area, macros included
     - 28,215 um²
     - 34,421 um²
     - 31,819 um² by the cells' outlines
   * - macro area
     - 11,780 um²
     - about 11,500 um²
     - 11,781 um²
   * - *A* at u = 0.58
     - 48,650 um²
     - 59,350 um²
     - 54,860 um²
   * - W x H at k = 2.5
     - 348.7 x 139.5 um, rounded to 350 x 140 um
     - 385.2 x 154.1 um
     - 378.000 x 151.200 um die

The macro area of the synthesis is the Liberty figure, which is about 280 um² below the macros' outlines. The RTL of release 1.3 (commit d494eb1) synthesizes to 120,405 cells and 39,445 registers with an area of 31,841.5 um² by the synthesis report, against 119,470 cells, 39,097 registers and 31,670.4 um² for the frozen RTL in the same synthesis. The netlist of the RTL freeze differs from the first synthesis in that inferred clock gates replaced about 24,000 enable multiplexers.

The cell count is above the plan for two reasons. First, the design has about 40,000 flops instead of 30,000. The replay queue and the held requests of the miss entries store whole requests, and each bank also has a response queue and two 512-bit buffers (refill and victim). Second, synthesis adds about 23,500 inverters, because the kit's flops that have a scan twin have only an inverted output. The bank count cannot be lowered to save area, because four banks need a 48-bit tag word and the tag macro is 46 bits wide.

Of the inverters, 13,799 sit right behind a flop's QN, and 17,400 of the pins that they drive are D pins of flops. These are the hold multiplexers of enabled registers that have no clock gate, which need the stored value itself at D. Synthesis builds them from AO32 and AO221 cells on the true value. Two synthesis trials tried to absorb the inversions. Letting registers hold their complement gave 120,439 cells, and clock gates from 4 bits upwards in place of 16 gave 122,259 cells with 4,875 gates. Neither took inverters out, so the netlist of the freeze stands, and its 118,024 cells are the corrected planned size of the level. Inverting multiplexers (AOI22 on the complement of the data) would absorb the hold inversion, and they remain open as a mapping change.

The outline was fixed at RTL freeze and is a floorplan setting. The netlist's 20,038 um² of cells and 11,781 um² of macros at 58% give a core of 54,886 um² and, with the core 2.16 um inside the die and each side rounded to the row and track steps, a die of 378.000 x 151.200 um (57,153.6 um², 2.5:1). The floorplan script takes this outline as it stands and reports the utilization of the netlist that it is given. The feed grid follows the die (see `IR budget`_), and the sign-off holds the die area as a goal. From release 1.3 the placement also holds 148 clusters of spare cells, 1,628 gates and 296 tie cells of 176.94 um² in all (0.9% of the netlist's cell area), which the outline takes without change (see `Spare cells`_).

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
     - data macro, word select, response queue or row register
     - 240, 40
     - 575 ps
     - 4 levels, 160 ps
     - 415 ps
   * - execute
     - row register, atomic unit, result select, merge, data macro write pins
     - 105, 55
     - 690 ps
     - 780 ps RVT, 515 ps SLVT
     - -90 ps RVT, 175 ps SLVT
   * - hold loop
     - row register, add or compare, result select, row register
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

The execute stage and the hold loop do not close in RVT by these estimates, so their cells may be SLVT, as may the grant loops. The eight atomic units and their merge paths take about 12,000 cells, well inside the SLVT share. Most of a grant loop is wire, which SLVT does not speed up, so the registered grant is its fallback. The row register captures the row with the addressed word in its low half, so the word select sits in the row stage, which has the slack for it. The estimates for the execute stage and the hold loop were made with the word select and an operand select still in them, so they are pessimistic by one or two logic levels.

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

Power by group
--------------

The figures of this section come from the power check of the release 1.1 sign-off (``signoff run --release`` from commit 8c5aad4) on the layout of commit 7a3ca77. The power check passed its 4 items, and the run ended with SIGNOFF PASS. Commit 8c5aad4 changes no input of a layout stage, and its power table gives the 130.45 mW of the fifth whole sign-off with the same groups. The workload is the bench's ``+test=workload`` run on the final netlist, 10,018 cycles of ``clk_core`` at 0.909 ns, at TT and with the parasitics that the sign-off extracts. ``make power-report SIGNOFF_OUT=... LAYOUT=...`` rebuilds the tables here from a sign-off folder and its final layout in about 20 minutes. The clock nets are walked from the ports to every clock pin, and each cell's power is taken from the power table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group (``scripts/power_groups.py``)
     - Instances
     - Power
     - Share
   * - macros, Liberty and the added 3.5 mW and 0.8 mW
     - 16
     - 63.84 mW
     - 48.9%
   * - clock tree
     - 6,120
     - 29.21 mW
     - 22.4%
   * - flops
     - 39,097
     - 16.14 mW
     - 12.4%
   * - logic
     - 76,573
     - 7.98 mW
     - 6.1%
   * - repair buffers
     - 19,095
     - 6.92 mW
     - 5.3%
   * - clock gates
     - 1,882
     - 5.09 mW
     - 3.9%
   * - port buffers
     - 1,000
     - 0.75 mW
     - 0.6%
   * - hold buffers
     - 11,111
     - 0.52 mW
     - 0.4%
   * - total
     -
     - 130.45 mW
     -

The tree and the gates are 8,002 cells and draw 34.29 mW, which is also the clock power that the sign-off reports. The trunk, from the feed repeaters to the delay buffers, and the eight taps take 0.43 mW of it, so nearly all of the tree's power lies below the taps. The branches above the gates run from the taps to the gates and to the leaves of the free flops. Branches and leaves behind a gate lie between a gate and its flops.

.. list-table::
   :header-rows: 1
   :widths: 24 8 36 11 11 10

   * - Level
     - Cells
     - Cells by size
     - Internal
     - Switching
     - Total
   * - trunk
     - 19
     - BUFx16f 9, BUFx4 10, LVT
     - 0.10 mW
     - 0.10 mW
     - 0.20 mW
   * - taps
     - 8
     - BUFx12f, LVT
     - 0.05 mW
     - 0.18 mW
     - 0.23 mW
   * - branches above the gates
     - 1,037
     - BUFx16f 387, BUFx12f 333, BUFx6f 204, BUFx8 79, BUFx4 34, LVT
     - 6.51 mW
     - 8.47 mW
     - 14.98 mW
   * - clock gates
     - 1,882
     - ICGx8DC SLVT 1,866, ICGx4 LVT 16 (macros)
     - 4.25 mW
     - 0.67 mW
     - 5.09 mW
   * - leaves above the gates
     - 360
     - BUFx4 226, BUFx8 116, BUFx6f 11, BUFx16f 6, BUFx12f 1, LVT
     - 1.10 mW
     - 1.08 mW
     - 2.17 mW
   * - copies of leaves for the macro gates
     - 16
     - BUFx4 to BUFx16f, LVT
     - 0.07 mW
     - 0.02 mW
     - 0.09 mW
   * - branches behind the gates
     - 893
     - BUFx12f 340, BUFx16f 288, BUFx24 265, SLVT
     - 1.67 mW
     - 1.32 mW
     - 3.08 mW
   * - leaves behind the gates
     - 3,781
     - BUFx12f 2,482, BUFx16f 1,052, BUFx24 247, SLVT
     - 5.79 mW
     - 2.34 mW
     - 8.44 mW
   * - ``clk_reg``, one branch and five leaves
     - 6
     - BUFx12f 5, BUFx8 1, LVT
     - 0.01 mW
     - 0.00 mW
     - 0.01 mW

The tree builder is given LVT buffers from BUFx4 to BUFx16f, and synthesis gives each inferred gate an RVT ``ICGx1``. In the final layout, however, every inferred gate is an SLVT ``ICGx8DC`` and every buffer behind a gate is an SLVT BUFx12f, BUFx16f or BUFx24. These sizes already stand in the database of the clock tree stage, whose setup repair resized 81,747 instances, 62,424 of them to another threshold voltage. The tree builder's call on the taps chose them, as the record *Clock gate sizes, a candidate* later traced.

The switching power of each clock net is shared between its wires and the pins that it drives by their capacitance. The pin loads are Liberty's and the wire loads come from the sign-off's extraction at TT, as the timer reads both. The gates' clock pins take the largest share, because the clock pin of ``ICGx8DC`` is 6.32 fF against 2.14 fF for ``ICGx1`` and 0.48 fF for a flop.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load of the tree's 14.19 mW of switching power
     - Power
     - Share
   * - clock pins of the gates
     - 6.44 mW
     - 45.4%
   * - wires
     - 3.10 mW
     - 21.9%
   * - inputs of tree buffers
     - 2.37 mW
     - 16.7%
   * - clock pins of the flops
     - 2.16 mW
     - 15.2%
   * - clock pins of the macros
     - 0.12 mW
     - 0.8%

No gate drives flops directly. Of the 1,866 flop gates, 1,863 drive a single buffer and 3 drive two or more, and the 16 macro gates drive their macros. For 1,250 gates that one buffer is the whole branch, a leaf of 15.1 flops on average, and these leaves take 3.64 mW. The gates stand close to their flops, with a median distance of 2.1 um from a gate to the centroid of its flops, 7.5 um at the 90th percentile and 21.1 um at most, so placement is not a lever.

.. list-table::
   :header-rows: 1
   :widths: 36 10 11 11 11 10 11

   * - Leaves
     - Count
     - Under 5 sinks
     - 5 to 15
     - Over 15
     - Mean
     - Power
   * - above the gates, ``clk_core``
     - 360
     - 80
     - 268
     - 12
     - 7.6
     - 2.17 mW
   * - behind the gates
     - 3,781
     - 1,388
     - 1,692
     - 701
     - 9.6
     - 8.44 mW
   * - ``clk_reg``
     - 5
     - 0
     - 5
     - 0
     - 10.6
     - 0.01 mW

Clock-gate coverage is taken from the workload's activity of each pin. A flop's clock edges are half the toggles of its clock pin, and an edge whose data is unchanged is one that does not toggle its output, so each flop counts its edges less its output toggles. A gate's enable share is the toggles of its output over those of its clock pin. The flops' internal power was fitted per cell type over their clock edges, output toggles and D toggles (misfit under 4% rms), which gives ``SDFHx1`` RVT 1.20 fJ for each clock edge and 0.65 fJ for each output toggle. That energy prices the unchanged edges below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Flops
     - Count
     - Edges per cycle
     - Clock edges
     - Unchanged
     - Clock-pin power of unchanged edges
   * - behind a gate
     - 36,304
     - 0.154
     - 55.9 million
     - 81.0%
     - 5.99 mW
   * - clocked free
     - 2,793
     - 0.984
     - 27.6 million
     - 88.0%
     - 3.34 mW
   * - all
     - 39,097
     - 0.213
     - 83.5 million
     - 83.3%
     - 9.33 mW

The flop gates are enabled in 17.8% of the cycles on average. Of the 1,866, 1,259 are enabled in under 10% of the cycles, 255 in 10 to 25%, 88 in 25 to 50% and 96 in 50 to 80%. The other 168 are enabled in 95% of the cycles or more, 72 of them in 99% or more. Of the free flops of ``clk_core``, 1,129 belong to registers with an enable that synthesis left without a gate, and 781 of them to registers of 4 bits or more.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 15 15

   * - Largest register groups clocked free or behind gates that are mostly on
     - Flops
     - Free
     - Enable
     - Unchanged edges
     - Their clock-pin power
   * - ``g_bank[*].u_bank.row_register``
     - 1,024
     - 512
     - 100% (32 gates)
     - 71%
     - 1.00 mW
   * - ``g_bank[*].u_bank.u_response_queue.head_data``
     - 592
     - 0
     - 99% (40 gates)
     - 72%
     - 0.56 mW
   * - ``u_coreN.rsp_data``, 8 x 64
     - 512
     - 512
     - no enable
     - 80%
     - 0.56 mW
   * - ``g_bank[*].u_bank.entry_state``
     - 96
     - 96
     - free, with an enable
     - 98%
     - 0.13 mW
   * - ``u_req_xbar`` and ``u_rsp_xbar`` arbiters, ``above_q``
     - 128
     - 128
     - free, with an enable
     - 91%
     - 0.16 mW

The levers below are estimates from this one workload. The sizing session reads the final layout with the sign-off's parasitics, libraries, port loads and activity, swaps cells in memory and has the timer sum the power again. It reproduces the power table within 0.14% for the 72,318 cells that it prices. Timing is not judged in any of the cases. The coverage estimates count the flops' clock-pin energy of the unchanged edges and the leaf power that those flops share, less the power of the new gates at the size of ``ICGx1``, so they are upper bounds. The register count of a lower threshold takes one gate for each register name.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Lever
     - Basis
     - Estimated saving
   * - flop gates at ``ICGx1`` RVT in place of ``ICGx8DC`` SLVT
     - sizing session
     - 7.0 mW
   * - buffers behind the gates one size down, in LVT
     - sizing session
     - 4.2 mW
   * - both, with the worst flop clock-pin slew at TT going from 35.6 to 40.0 ps
     - sizing session
     - 11.7 mW
   * - branches above the gates rebuilt for the smaller clock pins
     - 1,037 buffers draw 6.51 mW of internal power
     - not estimated
   * - the 1,250 gates whose branch is one leaf driving their flops directly
     - the leaves' power, which overlaps the line above it
     - at most 3.6 mW
   * - the 168 gates enabled 95% or more taken out
     - gate power and clock pins, less the added edges
     - 1.6 mW at today's sizes, 0.1 mW with ``ICGx1`` gates
   * - gating the free registers with an enable of 4 bits or more (a lower inference threshold), 781 flops and about 125 gates
     - clock-pin energy and leaf share, less 0.26 mW of gates
     - at most 1.4 mW
   * - an enable for ``row_register`` that follows its loads, in the RTL (its free half is in the line above)
     - clock-pin energy and leaf share
     - at most 1.3 mW
   * - enables for ``head_data`` and ``rsp_data`` that follow their loads, in the RTL
     - clock-pin energy only
     - about 1.1 mW
   * - repair buffers at the smallest size of their VT
     - sizing session
     - 0.7 mW

The figures point first at the sizes below the trunk. The gates and the buffers behind them are sized far above what they drive, and smaller cells would save about 11.7 mW. With the repair buffers, that takes the workload to about 118 mW, so reaching 117 mW needs a rebuilt upper branch or at least one of the coverage levers as well, whose figures are upper bounds. The repair buffers themselves draw 6.92 mW, but 5.71 mW of it is the switching of the nets that they drive, which stays with whatever drives those nets, so they are a small lever. Each lever needs a new layout, and the sign-off's power and ir judge it.

The levers taken for release 1.2 (the layout of commit 2d613d6) are the sizes below the trunk and the cells of the branches behind the gates. The tree stage holds each flop gate and the buffers behind it at the sizes of their own tree call, so the gates stay RVT ``ICGx1``, and it builds those branches from LVT BUFx4 to BUFx8 only. The coverage levers were not taken: a lower clock-gating threshold adds one gate for each enable and register group, 612 gates at 12 bits and 3,013 at 4 bits, far more than the estimate above assumed (record *Power recovery candidates for release 1.2*). ``make power-report`` on the record run of that layout, whose layout the release run rebuilt, gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.1
     - Release 1.2
     - Instances in 1.2
   * - macros
     - 63.84 mW
     - 63.92 mW
     - 16
   * - clock tree
     - 29.21 mW
     - 18.20 mW
     - 7,035
   * - flops
     - 16.14 mW
     - 16.07 mW
     - 39,097
   * - logic
     - 7.98 mW
     - 7.89 mW
     - 76,863
   * - repair buffers
     - 6.92 mW
     - 6.80 mW
     - 19,083
   * - clock gates
     - 5.09 mW
     - 1.53 mW
     - 1,882
   * - port buffers
     - 0.75 mW
     - 0.77 mW
     - 1,000
   * - hold buffers
     - 0.52 mW
     - 0.73 mW
     - 13,600
   * - total
     - 130.45 mW
     - 115.91 mW
     -

The tree and the gates draw 19.78 mW in 8,989 cells, against 34.29 mW in 8,002. The branches above the gates take 8.60 mW in 884 buffers, the gated branches 1.72 mW in 1,067 and the leaves behind the gates 5.54 mW in 4,770, mostly BUFx8 (4,138); the leaves behind the gates drive 7.6 flops on average. The clock pins of the gates now take 2.22 mW of the tree's 9.02 mW of switching power, against 6.44 mW of 14.19 mW. Clock-gate coverage is unchanged: 36,304 flops behind gates, 2,793 clocked free, and 9.30 mW of clock-pin power on edges whose data does not change.

IR budget
---------

The limit is 3% of 0.7 V, 21 mV, per rail at TT. The block is flat, so the whole limit belongs to this level.

The first whole sign-off measured 160.4 mW on the testbench's workload, not the 95 mW of the plan. The macros take 86.5 mW of it (the Liberty's 52.1 mW and the 34.4 mW that the sign-off adds), the clock tree 31.1 mW, the flops 17.7 mW, the clock gates 4.5 mW and the rest of the logic 20.6 mW (``scripts/power_groups.py`` on that run's power table). Each rail carries 229 mA.

Each rail is fed at every node of its own 40 um grid, one point a node on one of its M7 straps. The columns lie at x = 9 to 369 um and the nominal rows at y = 15.6, 55.6, 95.6 and 135.6 um, so each logic strip has a row and no die edge lies more than 20 um from a feed point. The VDD row is the centre of a VDD M6 strap next to the nominal row, and the VSS row the centre of the VSS strap 0.64 um below it. Each rail thus has 40 points, at about 5.7 mA each.

An M7 wire wider than 0.032 um needs 0.072 um of spacing, and the deck wants each V6 as wide as its M7, so every M7 strap is a single 0.032 um track at 12.5 ohm/um. The top's tracks (x = 0.016 + 0.192 *k* um) leave two free tracks in every 0.192 um, and the grid takes one VDD and one VSS strap in every second period (0.384 um). M6 straps are 0.544 um wide in VSS and VDD pairs every 5 um, over the macro row too. M5 straps are 0.12 um wide in pairs every 2.7 um, and over each macro 1.08 um apart.

The drop splits into a local part, from the contact through V6 into its M6 strap and down to the nearest cells, and a mesh part between feed points. The placed-design IR analysis (``make grid-ir``: the router's own solver, the sign-off's feed points, and each cell type's mean power from the first sign-off, scaled to its total) gives the local part as the drop at the pins nearest a feed point, and the mesh part as the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the drop at 160.4 mW
     - VDD
     - VSS
     - Allowance
   * - local, least drop of any pin (mean within 1 um of a feed point)
     - 9.0 mV (13.6 mV)
     - 8.9 mV (13.9 mV)
     - 8 mV
   * - mesh, to the worst pin (bank 4's and bank 3's tag macros)
     - 25.3 mV
     - 25.5 mV
     - 13 mV
   * - total
     - 34.3 mV
     - 34.4 mV
     - 21 mV

The worst pins are the tag macros of the centre banks. Each draws about 3.9 mW in 6 x 11 um, in a channel of dense logic between two data macros and between the feed rows at 55 and 95 um. Grid candidates were judged with the same analysis on one placement, at the power of the first sign-off.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Grid
     - Worst drop
     - Taken
   * - rows between the pair (first layout), M6 every 10 um over the macro row, M7 pairs every 0.576 um
     - 59.2 mV
     - no
   * - each rail on its own strap
     - 57.1 mV
     - yes
   * - and M6 every 5 um over the macro row
     - 38.3 mV
     - yes
   * - and rows moved to 19.7 um
     - 38.0 mV
     - no, 0.3 mV for a row at the 20 um edge limit
   * - and M7 pairs every 0.384 um
     - 34.4 mV
     - yes
   * - and M5 pairs every 1.35 um
     - 33.6 mV
     - no, 0.8 mV for twice the M5 power tracks
   * - and M6 every 2.5 um in the strips
     - 33.7 mV
     - no, 0.7 mV
   * - and M6 every 2.5 um everywhere
     - 28.3 mV
     - no, 47% of the M6 tracks over the macro row
   * - and M7 pairs in every period
     - 29.9 mV
     - no, no M7 left for signals
   * - each pair of tag macros moved along its channel onto the nearest feed column (centre banks 13 um), judged on a later placement that read 34.4 mV without the move
     - 33.4 mV
     - no, 1.0 mV for longer tag wires in four banks

The sign-off's ir on the routed layout reads less than this analysis. On the layout of commit 78c8a74 it gave 27.9 mV (VDD) and 27.6 mV (VSS), both at bank 4's tag macro, at 158.8 mW. All eight tag macros are the worst instances of both rails (23.3 to 27.9 mV), and the worst standard cell, beside bank 4's tag macro, reads 22.3 mV. The own IR report per rail (``make ir-report``) splits the worst VDD path as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the worst path, bank 4's tag macro
     - Drop
     - Share
   * - feed contact: the feed point's M7 track and the V6 cuts under it
     - 8.0 mV
     - 29%
   * - M6 from the feed column, about 21 um east
     - 10.9 mV
     - 40%
   * - M7 up to the next M6 strap pair, 10 um
     - 5.4 mV
     - 20%
   * - V5, M5, V4 and the macro's M4 pins
     - 3.0 mV
     - 11%

The feed contact is about 1.1 ohm, a single 0.032 um M7 track and the V6 cuts along one 0.544 um M6 strap, which is the widest M6 that the kit allows, so its part only falls with the current per point (3.3 to 8.1 mA, 5.7 mA on average). Even the densest candidate misses the limit at the measured power. Both parts scale with the current, so the limit needs the power below about 100 mW with this grid, or a denser M6 over the macro row, which the crossing nets cannot spare (see `Track budget`_). The layouts after the first cut the clock tree's leaf buffers and the hold padding. The sign-off's power and ir on each routed layout decide.

The macros' clock gates (see `Clock gates`_) took the workload's power to 130.4 mW, of which the macros take 63.8 mW, and the sign-off's ir on the layout of commit 7c0a1a1 then read 20.0 mV (2.86%) on VDD and 19.9 mV (2.84%) on VSS, both at bank 3's tag macro. The limit is met with about 1 mV to spare, so a layout that adds power must be judged with the sign-off's power and ir again.

The solver is linear, so the worst drop splits into a part from the macros' current and a part from the standard cells' current. The placed-design IR analysis runs with each current alone (``make grid-ir-split``), and further runs remove the cells of one region, such as a channel between facing data macros. The table gives these figures for the routed layout of commit 7a3ca77 as built for release 1.1, with each instance's power from that release's sign-off power table (runs/power/cell_power_7a3ca77.tsv and the instance table it was made from). At the tag macros the analysis reads about 25% above the sign-off, so a fall is carried to the sign-off in proportion. The macros have typical-only models, so all of these are estimates. The run record *IR split and grid candidates at the tag macros* gives every tag macro, the placed design and two grid candidates.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - At bank 3's tag macro, routed layout of commit 7a3ca77
     - VDD
     - VSS
   * - drop, analysis (sign-off of release 1.1)
     - 24.98 mV (20.04 mV)
     - 25.08 mV (19.89 mV)
   * - macros' part
     - 16.63 mV, 67%
     - 16.76 mV, 67%
   * - of it, the tag macros' own current (19.7 mW) and the data macros' (44.1 mW), at type means
     - 11.14 mV, 5.54 mV
     - 11.29 mV, 5.63 mV
   * - standard cells' part
     - 8.35 mV, 33%
     - 8.38 mV, 33%
   * - change per mW of the macros' power, all macros alike
     - 0.261 mV
     - 0.263 mV
   * - per mW of the cells' power, all cells alike (66.6 mW)
     - 0.125 mV
     - 0.126 mV
   * - per mW of the cells in the centre channels, banks 2 to 5 (17.0 mW)
     - 0.268 mV
     - 0.271 mV
   * - per mW of the cells in the tag macro's own channel (7.9 mW)
     - 0.480 mV
     - 0.484 mV
   * - per mW of the cells outside the centre channels (49.6 mW)
     - 0.077 mV
     - 0.076 mV
   * - cell power to remove for 18.9 mV at the sign-off: all cells alike, centre channels, outside them
     - 11.3, 5.3, 18.6 mW
     - 9.9, 4.6, 16.4 mW

The changes are in the analysis's mV, about 0.8 times as much at the sign-off. The tag macros' own current makes about 45% of the worst drop (0.565 mV per mW of tag macro power), and the data macros weigh about as much per mW as the cells. The cuts are taken over every pin, since a cut in one centre channel moves the worst point to the other. Removing the 13.45 mW of cuttable non-macro power from all cells alike gives about 18.7 mV on VDD and 18.6 mV on VSS at the sign-off. The power levers therefore reach 18.9 mV only if the cut is spread like the cells' power or falls in the centre channels, and taken from outside them it leaves about 19.2 mV on VDD. A second M6 pair of 0.544 um straps between the standing pairs inside each tag channel, from y = 90 to 110 um, gives about 18.5 mV and 17.6 mV by the same proportion, with no overflow at global route and no strap over a data macro.

Release 1.2 takes both. Its grid stage adds that M6 pair in each tag channel, from x = 5 um past one data macro to 5 um short of the next: straps up to the macros' edges left 16 router violations at bank 3's pin edge. The pairs add 32 straps, 571 V5 and 4,164 V6 cuts, and move no feed point. With 115.91 mW on the workload, the sign-off's ir on the layout of commit 2d613d6 read 17.0 mV (2.43%) on VDD and 16.5 mV (2.36%) on VSS, both at bank 3's tag macro (record *Power recovery candidates for release 1.2*). Without the pairs, a layout at 117.49 mW read 18.97 mV and 18.8 mV, and with them a layout at 117.32 mW read 17.1 mV and 16.6 mV, so the pairs take about 1.9 mV off VDD and 2.2 mV off VSS.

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

The AXI count holds only if the victim rows and the AR and AW lines of banks 0 to 3 are merged west of the cut, so that one victim bus and one request bus cross it. Without that merge about 1,050 AXI nets cross, and the total reaches 92%.

The power grid takes its share of these tracks. A VSS and VDD pair of 0.544 um M6 straps every 5 um covers 1.184 um in 5, about 24% of the M6 tracks over the macro row, which leaves about 1,000 of the 1,312 there. The first layout had the pairs 10 um apart over the macro row. The IR budget needs the 5 um pitch (see `IR budget`_), and global routing of the placed design on the 378 x 151.2 um die shows M6 at 46% and no overflow on any layer with it. A 2.5 um pitch would take 47% of the M6 tracks over the macro row, which the crossing nets cannot spare. Release 1.2 halves the pitch only inside the tag channels between y = 90 and 110 um, 5 um clear of the data macros, so the cut through a data macro keeps its tracks; at global route the windows with overflow between y = 90 and 110 um rose from 202 to 371 and the total overflow from 22,798 to 24,032, and detailed routing ended clean without a second round. Every floorplan and grid is judged at global route.

Release 1.3
===========

Release 1.2 met its power targets but left the top level little margin. The sign-off read +8.6 ps of setup at SS and +5.9 ps of hold at FF, the hand-off views, which carry the flow's own extraction, read -1.08 ps of setup, ``clk_core`` had 162.6 ps of skew at SS, the 16 core scan chains ran from 1,276 to 2,860 flops, the layout had no spare cells and the GDS changed with every write. Release 1.3 is a new layout of the RTL as *Humenne-L1D Interface* states it, against the targets below. They are the release's own and tighter than the limits, which stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - Measure
   * - setup at SS and hold at FF, both modes
     - at least +10 ps each
     - the sign-off's slack check, held as goals in the sign-off configuration
   * - hand-off views timed as delivered, SS and FF, both modes
     - no negative slack and no unclocked register
     - ``make handoff``
   * - skew of ``clk_core`` at SS
     - at most 80 ps
     - ``make clock-check`` on the repair stage's clock report
   * - flop clock-pin slew at SS, port registers from the mean at FF
     - at most 52 ps, at most 40 ps
     - the same
   * - mean insertion of ``clk_core``
     - at most 1 ps above 543.6 ps at SS and 336.3 ps at FF
     - the same; a change of it is an interface change
   * - 16 ``clk_core`` scan chains
     - each within 2% of their mean, at most 2,489 flops
     - ``make check_floorplan``
   * - spare cells
     - about 1% of the instances, a spare of each kind within about 20 um of any logic cell
     - ``make check_floorplan``
   * - power on the workload, static drop a rail
     - at most 117 mW, at most 2.7%
     - the sign-off's goals, as in release 1.2
   * - GDS
     - the same file digest on every build of the same sources
     - ``make gds-repeat``

Timing margins
--------------

The repair stage closes timing on its own extraction, which the hand-off SPEF and timing models also carry, and the sign-off extracts again. *Diagnosis of release 1.2 before release 1.3* compares the two on release 1.2's layout path by path. The sign-off's extraction holds 12 to 20% less capacitance on nets of every size, so it reads setup better and hold worse than the flow, and its timer takes another register as the reference of the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check and paths
     - Sign-off minus flow, near the worst slack
     - Flow margin
   * - setup at SS, register paths
     - +11.18 ps at least
     - 4 ps
   * - setup at SS, port paths
     - +2.76 ps at least, +10.73 ps on the worst
     - 4 ps
   * - hold at FF, register paths
     - -1.79 ps at the 5th percentile, -14.10 ps at worst
     - 14.5 ps
   * - hold at FF, paths from the core inputs
     - down to -30.45 ps
     - 14.5 ps, with the minimum input delay lowered by a further 30 ps

The setup margin is 10 - 6.3 = 3.7 ps, rounded up to 4 ps, where 6.3 ps is the smallest gap of the worst path over release 1.2 and its candidates. A margin of 7.5 ps, from the smallest gap of a port path, resized about 6,000 cells in the first repair round and left router violations, so input registers that still miss the aim get a clock delay of their own instead (see `Clock skew`_). The hold margin is 10 + 4.1 = 14.1 ps, rounded up to 14.5 ps, which covers the register paths. The core input paths lose up to 30.45 ps at sign-off, mostly on short nets driven by small inverters, so their minimum input delay is lowered by 30 ps during the hold repair alone. From its second round the repair stage takes back hold cells from paths that start at an input port and have less than 8 ps of setup at SS, 10 ps less the smallest port-path gap rounded up, while the worst hold slack through each cell at FF less its delay stays above the hold margin (44.5 ps at the core inputs): the later steps of the round move the clock arrivals that the first hold repair counted on, and on the layout of commit 31681fc the AXI read data inputs kept 41 to 53 ps of hold slack behind four hold cells while the sign-off read +7.7 ps of setup on them (runs/clock-insertion-1.3.rst). The timing models err by about 1.3 ps against the block, which the margins cover. The hold cells that the margins add count against the power goal.

Clock skew
----------

On release 1.2 the repair stage hung copies of slow leaves' buffers on the nets above them, which took the latest flop from 590.8 to 679.7 ps. The repair stage now sizes a slow leaf's buffer up, two steps where the leaf is more than a tenth over the 52 ps aim and one step otherwise, and splits only a leaf whose buffer is already ``BUFx16f``. Feeding the copies from the level above was tried and lengthened the upper nets (runs/clock-candidates-1.3.rst). Behind a clock gate the net above the leaf buffer is the gate's own output, and two copies there took an ``ICGx1`` to 160 ps and its flops 120 ps after every other flop, so the groups of such a leaf get a buffer of their own below the leaf buffer instead, one stage more (runs/clock-insertion-1.3.rst).

The routed tree itself spreads over more than 80 ps at SS, because the ungated leaves of tap 7 at the east edge and the single leaves of a few bank 6 and 7 gates arrive about 30 ps before the mean. The repair stage therefore delays every leaf whose earliest flop lies more than 76 ps before the latest flop of the block with one ``BUFx4`` ahead of its leaf buffer, about 15 ps at SS. The east-edge leaves capture the AXI inputs, so this also returns setup to the port paths. An input register that still misses the setup aim after a repair round gets a delay buffer on its own clock pin, where the paths that it launches keep 40 ps of slack.

Spare cells
-----------

A later functional change must be possible in metal alone, so the layout carries clusters of spare gates. Each cluster is one row of 13 RVT cells: two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, one ``BUFx2`` (the kit's smallest buffer), ``AOI22x1``, ``OAI22x1``, ``AO22x1`` and ``XOR2x1``, with a ``TIELOx1`` and a ``TIEHIx1`` that tie every input. The kit has no multiplexer, so an ``AO22`` with the second inverter on its select stands in for one. RVT leaks least, and a spare leaks from tape-out until an ECO uses it. Outputs are open, so the equivalence check sees the spares as cells that drive nothing.

A spare is reached by a wire in x and then in y, so on a lattice of pitch *px* by *py* the farthest point from every cluster lies *px*/2 + *py*/2 away. The lattice has *px* = 18.684 um, a twentieth of the core width and a fifth of the 93.42 um pitch of the bank pairs, so that it repeats with the banks and each channel between data macros holds three columns, and *py* = 15.12 um, 56 rows, so that each logic strip holds two cluster rows. A point whose cluster would reach a macro's halo is dropped, which leaves 148 of the 200 points. The worst reach is then 9.34 + 9.96 = 19.3 um, at the south edge of the north strip.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Cells
     - Area (um²)
     - Share of the logic cells
   * - spare gates
     - 1,628
     - 164.00
     - 1.0%
   * - tie cells
     - 296
     - 12.95
     - 0.2%
   * - whole set
     - 1,924
     - 176.94
     - 1.2%

The place stage puts the clusters down after the global placement that follows the scan stitch, FIRM and dont-touch with their tie nets, so the repairs and the scan ordering's clean-up of unloaded buffers leave them in place. Spare flops are not added, because a flop off the chains fails the chain cover, one on a chain changes the balanced lengths, and one with a tied clock is an unclocked register. ``flow/spares.tsv`` lists the clusters with their points and instance names (``spare_c<column>_<row>_<kind>_<n>``), and ``make check_floorplan`` finds every one of them in the layout by kind, place, status and ties.

Scan chains
-----------

A pattern load takes as many shift cycles as the longest chain. Release 1.2 gave each bank slice two chains, and the slices hold from 2,552 to 5,720 flops, so the longest chain had 2,860 flops. The place stage now sorts the ``clk_core`` flops from west to east and cuts them into 16 runs of equal length, two to each slice pitch, which the chains take in the order of their ``scan_in`` ports; on the layout of commit 08eeeda that is 39,380 flops in runs of 2,461 or 2,462. Every slice holds more flops than a run, so a chain crosses at most one slice border. The longest chain takes 24.62 us to load at the 10 ns shift period, against 28.60 us on release 1.2.

A chain now meets flops of several bank slices' clock trees. The ``SI`` pin of each scan flop of the kit has a hold check without a condition, whose table is the larger of its two checks with ``SE`` high, so the functional hold repair times every scan hop with the functional clock arrivals, and ``make scan-hops`` confirms on the sign-off's parasitics that lifting the scan enable's case analysis changes no hop.

GDS
---

The GDS merge writes every time stamp of the stream as zero, so two merges of the same DEF give the same file, and ``make gds-repeat`` shows it. Releases up to 1.2 carry their write times and are compared by the digest with the times cleared, which ``make digests`` still prints.
