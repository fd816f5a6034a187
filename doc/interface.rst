======================
Humenne-L1D Interface
======================

Humenne-L1D has eight core ports, one AXI4 manager port, a register port, two clocks with their resets, and scan. Every port is a scalar or a packed vector, and core ``N`` runs from 0 to 7. The core ports and the AXI4 port are synchronous to ``clk_core``, the register port to ``clk_reg``, and the resets are asynchronous. This document gives what you see at these ports and registers, in enough detail to verify the block from it. The internal design and the port budgets are in *Humenne-L1D Specification*.

Core ports
==========

Request
-------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``coreN_req_valid``
     - in
     - 1
     - a request is offered
   * - ``coreN_req_ready``
     - out
     - 1
     - the port takes a request in this cycle, driven from a register
   * - ``coreN_req_addr``
     - in
     - 34
     - byte address
   * - ``coreN_req_op``
     - in
     - 4
     - opcode
   * - ``coreN_req_be``
     - in
     - 8
     - byte enables of a store
   * - ``coreN_req_wdata``
     - in
     - 64
     - store data, or the operand of an atomic
   * - ``coreN_req_cmpdata``
     - in
     - 64
     - compare value of a compare-swap
   * - ``coreN_req_tag``
     - in
     - 6
     - returned with the response

A request is transferred in every cycle in which ``coreN_req_valid`` and ``coreN_req_ready`` are both high. While ready is low the block ignores the request inputs, so the core may change or withdraw its request.

Response
--------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``coreN_rsp_valid``
     - out
     - 1
     - a response is driven in this cycle
   * - ``coreN_rsp_data``
     - out
     - 64
     - load data, old value of an atomic, or 0
   * - ``coreN_rsp_tag``
     - out
     - 6
     - the tag of the request
   * - ``coreN_rsp_error``
     - out
     - 1
     - the request failed

The response port has no ready, so the core must take every response in the cycle it is valid. Each request gets exactly one response. The block does not interpret tags. If a core has two requests with one tag outstanding, it cannot tell their responses apart unless their order is defined (see `Ordering`_).

Request format
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address bits
     - Use
   * - ``addr[1:0]``
     - ignored
   * - ``addr[2]``
     - half of the 64-bit word for a 32-bit atomic (1 selects ``word[63:32]``)
   * - ``addr[3]``
     - word within the 128-bit row (0 selects ``row[63:0]``)
   * - ``addr[5:4]``
     - row within the 64-byte line
   * - ``addr[8:6]``
     - bank
   * - ``addr[13:9]``
     - set
   * - ``addr[33:14]``
     - tag

Every operation works on the aligned 64-bit word at ``addr[33:3]``, and the layout is little endian. For a store, ``be[i]`` enables byte *i* of the word, which is ``wdata[8i+7:8i]``. A store with no enabled byte changes no memory and is answered like any store. Every store and atomic answered without an error marks its line dirty, even one that changes no byte (no byte enabled, a failed compare-swap, a minimum or maximum that keeps the word). The byte enables are ignored for every other opcode.

.. list-table::
   :header-rows: 1
   :widths: 8 14 48 30

   * - Op
     - Name
     - Action
     - Response data
   * - 0
     - ``LOAD``
     - read the word
     - the word
   * - 1
     - ``STORE``
     - write the enabled bytes
     - 0
   * - 2
     - ``ADD32``
     - half = half + ``wdata[31:0]``, modulo 2\ :sup:`32`
     - ``{32'b0, old half}``
   * - 3
     - ``ADD64``
     - word = word + ``wdata``, modulo 2\ :sup:`64`
     - old word
   * - 4
     - ``SMIN32``
     - half = signed minimum of half and ``wdata[31:0]``
     - ``{32'b0, old half}``
   * - 5
     - ``SMIN64``
     - word = signed minimum of word and ``wdata``
     - old word
   * - 6
     - ``UMIN32``
     - half = unsigned minimum of half and ``wdata[31:0]``
     - ``{32'b0, old half}``
   * - 7
     - ``UMIN64``
     - word = unsigned minimum of word and ``wdata``
     - old word
   * - 8
     - ``SMAX32``
     - half = signed maximum of half and ``wdata[31:0]``
     - ``{32'b0, old half}``
   * - 9
     - ``SMAX64``
     - word = signed maximum of word and ``wdata``
     - old word
   * - 10
     - ``UMAX32``
     - half = unsigned maximum of half and ``wdata[31:0]``
     - ``{32'b0, old half}``
   * - 11
     - ``UMAX64``
     - word = unsigned maximum of word and ``wdata``
     - old word
   * - 12
     - ``CAS32``
     - if half equals ``cmpdata[31:0]``, half = ``wdata[31:0]``
     - ``{32'b0, old half}``
   * - 13
     - ``CAS64``
     - if word equals ``cmpdata``, word = ``wdata``
     - old word
   * - 14, 15
     - reserved
     - treated as a load for the cache state, changes no memory
     - 0 with ``rsp_error`` set

Responses and errors
--------------------

A load returns its word, a store returns 0, and an atomic returns the old value of its word or half. Every error response has ``rsp_data`` = 0. A request gets an error response in these cases:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cause
     - Effect
   * - reserved opcode
     - no memory change
   * - the refill of its line returned an AXI error
     - no memory change, the line stays invalid, every request to the line that reaches the bank while the line waits for its refill gets the same response, ``AXI_READ_ERRORS`` counts the refill once. Of the requests to the line transferred around the end of the refill, which of them get that response is free, and the others miss again and fetch the line.
   * - its tag word failed parity
     - both ways of the set are invalidated without write-back, ``PARITY_ERRORS`` counts it, ``PARITY_INFO`` records it

A B response with an error has no request to answer. It is counted in ``AXI_WRITE_ERRORS``, and the written-back data is lost. A parity error found by a refill's tag write or by a flush has no request to answer either. It is counted and recorded like any other. After a refill it costs the set's other way, which is lost without write-back, and during a flush the set's dirty lines are not written back.

Latency and throughput
----------------------

Latency is counted in ``clk_core`` cycles, from the cycle in which a request is transferred (cycle 0) to the cycle in which its ``rsp_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Request
     - Latency
   * - load hit
     - 6 cycles
   * - store or atomic hit
     - 7 cycles
   * - limit for a load hit
     - 7 cycles

These hold when the line is present, the skid buffer is empty, no other core wins the bank in that cycle, no hazard holds the bank, and the core's response arbiter is free. A miss takes as long as the refill and any write-back before it, and no bound is given.

Each bank takes one request a cycle. A store or an unchained atomic holds its bank for two cycles, and the atomics of a chain to one word run at one a cycle. An operation that reads the row of the store or unchained atomic ahead of it waits one cycle more, so stores to one row run at one every three cycles. An all-hit load stream in which the eight cores address eight different banks in every cycle is taken at eight requests a cycle, with ready never falling. Misses that wait for their refill, and up to two requests queued behind them, do not lower a bank's rate. With three or four requests queued in a bank, a request that could wait, as defined in *Ordering* (hits under a miss), can be taken one cycle late, so that back-to-back such requests go at one every second cycle (atomics at one every third), and with four queued it is not taken at all if it could wait for a reason of its own, until a queued request replays.

Ordering
--------

Operations of one core to one 64-bit word complete in the order that core issued them, and each sees the effect of the ones before it. Any other order is free, so one core's responses to different words can return out of issue order. Every place where requests meet on one address or resource has the outcome below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - two cores to one word in one cycle
     - The bank serves them one after the other, and which goes first is free. Two stores leave the data of the one served second. Two atomics are both applied, and their results follow the order served. No update is lost.
   * - a store and a load to one row
     - They take effect in the order they reach the bank, which is free between cores. A load served after a store to its word returns the store's bytes. A load never sees part of a store.
   * - atomic chains from several cores
     - Consecutive atomics to one word form one chain, whichever core sent them. Each sees the result of the one before it, so the final value is the operations applied in the order served, and the returned old values are the partial results of that order. The interleaving of cores is free.
   * - hits under a miss
     - Requests to other lines, the set's other way included, are served while the miss waits and may respond before it, even from the same core. They are taken at one a cycle while at most two requests are queued in the bank's four-entry replay queue. With three or four queued, a request that could wait is held in the bank, with the requests behind it, until it is sure of a queue entry. A request could wait for a reason of its own when its set has a miss or a queued request or no miss entry is free, and because of the request just ahead of it in the bank when that one is to the same set, could take the last free miss entry, or is an atomic and it is one too. With four queued, a request that could wait for a reason of its own is held until a queued request replays, and one that could wait only because of the request ahead is taken one cycle late. With three queued, a request that could wait is taken one cycle late when the request ahead of it could wait for a reason of its own or follows an atomic that waits. Back-to-back requests that are taken late go at one every second cycle, and atomics at one every third, because they no longer chain. Requests to the missing line or to the line it evicts wait and complete after the refill, in the order they arrived. A second miss in the same set waits until the first refill has finished. A bank has at most four misses outstanding, and further misses wait. A miss that wrote back a dirty line counts among the four until that write's B response has arrived.
   * - refill against requests
     - When a refill completes, the bank takes no new request until the missing request and every request waiting on that line have been served. A request that arrives meanwhile sees all their stores.
   * - write-back and refill of one line
     - A line is not read over AR until the B response of an earlier write-back of that line has arrived.
   * - flush against traffic
     - While a flush runs, ``coreN_req_ready`` is low at every core. Requests that reached a bank before the flush started complete normally. Requests still in a skid buffer wait until their bank has finished its part of the flush, which can be before ``FLUSH.BUSY`` falls. Every store and atomic whose response came before the ``FLUSH`` write was acknowledged is in L2 memory when ``FLUSH.BUSY`` reads 0. With no request waiting in a skid buffer when the flush starts, every line is invalid then. A flush written before the reset sweep has finished starts when it has finished.
   * - an error and a counter clear
     - Errors that reach the counter in the cycle in which the clear takes effect are kept. Which errors close to a clear are kept is free.
   * - a register access during a core reset
     - See `Register port`_.
   * - a register access during a register reset
     - See `Register port`_.

AXI4 manager
============

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Value or use
   * - ``axi_awid``
     - out
     - 5
     - ``{bank, miss entry}``, or ``{bank, n}`` for a flush
   * - ``axi_awaddr``
     - out
     - 34
     - line address, ``[5:0]`` = 0
   * - ``axi_awlen``
     - out
     - 8
     - 1 (two beats)
   * - ``axi_awsize``
     - out
     - 3
     - 5 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - 1 (INCR)
   * - ``axi_awcache``
     - out
     - 4
     - ``4'b0011``
   * - ``axi_awprot``
     - out
     - 3
     - ``3'b000``
   * - ``axi_awvalid``
     - out
     - 1
     -
   * - ``axi_awready``
     - in
     - 1
     -
   * - ``axi_wdata``
     - out
     - 256
     -
   * - ``axi_wstrb``
     - out
     - 32
     - all ones
   * - ``axi_wlast``
     - out
     - 1
     - on the second beat
   * - ``axi_wvalid``
     - out
     - 1
     -
   * - ``axi_wready``
     - in
     - 1
     -
   * - ``axi_bid``
     - in
     - 5
     -
   * - ``axi_bresp``
     - in
     - 2
     - any value but 0 is an error
   * - ``axi_bvalid``
     - in
     - 1
     -
   * - ``axi_bready``
     - out
     - 1
     -
   * - ``axi_arid``
     - out
     - 5
     - ``{bank, miss entry}``
   * - ``axi_araddr``
     - out
     - 34
     - line address, ``[5:0]`` = 0
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arcache``, ``axi_arprot``
     - out
     - 8, 3, 2, 4, 3
     - as on AW
   * - ``axi_arvalid``
     - out
     - 1
     -
   * - ``axi_arready``
     - in
     - 1
     -
   * - ``axi_rid``
     - in
     - 5
     -
   * - ``axi_rdata``
     - in
     - 256
     -
   * - ``axi_rresp``
     - in
     - 2
     - any value but 0 is an error
   * - ``axi_rlast``
     - in
     - 1
     -
   * - ``axi_rvalid``
     - in
     - 1
     -
   * - ``axi_rready``
     - out
     - 1
     - driven from a register

Every transaction moves one 64-byte line in two beats. Beat 0 carries bytes 0 to 31 of the line (rows 0 and 1) and beat 1 bytes 32 to 63 (rows 2 and 3). Within a beat, the even row is ``data[127:0]`` and the odd row ``data[255:128]``.

No two outstanding reads share an ID, and no two outstanding writes share an ID, so up to 32 of each can be outstanding. A read and a write with the same ID can be outstanding together, because a miss reads its line while the write-back of its victim still waits for B. The write-back of a miss carries the miss entry's ID. A flush gives each bank's write-backs the IDs ``{bank, 0}`` to ``{bank, 3}`` in turn, starting from any of them, and an ID is used again only after its B response.

The manager sends at most one AR and one AW every two cycles, and at most one W beat every two cycles. At most eight writes can have had their AW handshake without all their W beats. The W beats of a write never precede its AW handshake and follow the order of the AW handshakes.

``axi_rready`` comes from a register and allows one beat a cycle. R beats of different IDs may be interleaved, and the beat with ``axi_rlast`` high is taken as beat 1 of its line. ``axi_rready`` can be low while the bank that a beat belongs to has no room, but the manager never waits for W progress before it takes R, so the subordinate may hold W behind R. An R beat with an error fails the whole refill. ``axi_bready`` is high outside reset.

Register port
=============

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``reg_req``
     - in
     - 1
     - an access is requested, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - byte address, ``[1:0]`` ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid in the acknowledge cycle

Protocol
--------

Cycles here are ``clk_reg`` cycles. You raise ``reg_req`` and hold it, with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, until you see ``reg_ack``. ``reg_ack`` is high for exactly one cycle, and for a read ``reg_rdata`` is valid in that cycle. ``reg_rdata`` is 0 in every other cycle and in the acknowledge cycle of a write, except that it is free while the register domain is in reset and in the first cycle after it leaves reset. The block ignores ``reg_req`` in the acknowledge cycle, and a ``reg_req`` seen high in the cycle after it starts a new access.

The table gives the cycle of ``reg_ack`` when ``reg_req`` is first high in cycle 0. These counts hold at the target clock periods, whatever their phase.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - ``reg_ack`` in cycle
   * - ``ID``, ``CONFIG``, ``STATUS`` or an unmapped address
     - 1
   * - register kept in ``clk_core``, handshake idle
     - 4
   * - register kept in ``clk_core``, requested in the cycle after the acknowledge of an access to a register kept in ``clk_core``
     - 5
   * - register kept in ``clk_core``, requested in the cycle after the acknowledge of a ``CONFIG`` write made with no configuration send under way
     - 9
   * - register kept in ``clk_core`` while the core domain is in reset
     - 1

After a write to ``CONFIG`` and after either reset ends, the configuration is sent to the core domain ahead of any waiting access, which delays an access to a register kept in ``clk_core`` by one handshake. One requested later during the send that follows a ``CONFIG`` write is acknowledged before cycle 9, never before cycle 4. The handshake is idle from the second cycle after the acknowledge of an access to a register kept in ``clk_core`` and from the cycle after the acknowledge of any other access, once a configuration send has finished.

While the core domain is in reset, a register kept in ``clk_core`` is answered like one kept in ``clk_reg``, with ``reg_rdata`` = 0. A write to it is dropped, and ``STATUS.ACCESS_DROPPED`` is set. An access that is crossing to ``clk_core`` when the core reset starts is answered the same way, and any effect it had is undone by that reset. The register domain sees the core reset one or two cycles after ``rst_core_n`` falls and four cycles after it rises, so an access requested in the first cycles of a core reset is acknowledged by cycle 3. Registers kept in ``clk_reg`` work normally. While the register domain is in reset, ``reg_ack`` stays low and no access is taken. A request still held when that reset ends is taken as a new access.

Register map
------------

Only ``reg_wdata[0]`` is used, by ``CONFIG`` and ``FLUSH``, and a write of any value clears a counter or ``PARITY_INFO``. Writes to read-only or unmapped addresses are acknowledged and ignored, and unmapped addresses read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 9 23 16 24

   * - Addr
     - Name
     - Clock
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``ID``
     - reg
     - read only
     - ``0x4C31_4408``
     - ``[31:0]`` identifier
   * - 0x04
     - ``CONFIG``
     - reg
     - read and write
     - 0
     - ``[0] PARITY_INJECT``
   * - 0x08
     - ``FLUSH``
     - core
     - write ``[0]`` = 1 starts a flush
     - 0
     - ``[0] BUSY``, ``[1] DONE``
   * - 0x0C
     - ``STATUS``
     - reg
     - read only, a read clears ``[1]``
     - ``[1]`` = 0
     - ``[0] CORE_IN_RESET``, ``[1] ACCESS_DROPPED``
   * - 0x10
     - ``PARITY_ERRORS``
     - core
     - read only, a write clears
     - 0
     - ``[31:0]`` tag parity errors
   * - 0x14
     - ``AXI_READ_ERRORS``
     - core
     - read only, a write clears
     - 0
     - ``[31:0]`` failed refills
   * - 0x18
     - ``AXI_WRITE_ERRORS``
     - core
     - read only, a write clears
     - 0
     - ``[31:0]`` B responses with an error
   * - 0x1C
     - ``PARITY_INFO``
     - core
     - read only, a write clears
     - 0
     - ``[0] VALID``, ``[3:1] BANK``, ``[8:4] SET``, ``[9] DIRTY_LOST``

Unused bits read 0. The three counters saturate at 0xFFFF_FFFF. Errors of several banks in one cycle are all counted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - ``CONFIG.PARITY_INJECT``
     - Every tag word written while it is set stores inverted parity, so the next access to that set fails parity. This includes the LRU update of a load hit and the invalid words that a flush writes. A hit that changes neither the LRU bit nor a dirty bit writes no tag word. A request that misses usually gets an error response itself, because its own replay is the next access to the refilled set. The reset sweep and the invalidation after a parity error always store correct parity.
   * - ``FLUSH.BUSY``
     - A flush runs. It is set by the write that starts the flush and falls when every bank has written back its dirty lines, invalidated every set and received every B response. It does not wait for responses that are still on their way to the cores. A write of 1 while ``BUSY`` is set is acknowledged and ignored.
   * - ``FLUSH.DONE``
     - Set when a flush ends, cleared when one starts.
   * - ``STATUS.CORE_IN_RESET``
     - The core domain is in reset, as seen in ``clk_reg``.
   * - ``STATUS.ACCESS_DROPPED``
     - An access to a register kept in ``clk_core`` was answered during a core reset.
   * - ``PARITY_INFO.VALID``, ``BANK``, ``SET``
     - Set on every parity error, with the bank and set of the last one. When several banks report in one cycle, the lowest bank is recorded. ``BANK`` and ``SET`` read 0 while ``VALID`` is 0.
   * - ``PARITY_INFO.DIRTY_LOST``
     - Sticky. A valid dirty way was invalidated by a parity error. A write to ``PARITY_INFO`` clears it together with the other fields.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Port
     - Dir
     - Use
   * - ``clk_core``
     - in
     - core clock, for the core ports, the AXI4 port and the cache
   * - ``clk_reg``
     - in
     - register clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - core domain reset, active low, asserted asynchronously
   * - ``rst_reg_n``
     - in
     - register domain reset, active low, asserted asynchronously

Either clock may run slower than its target in *Humenne-L1D Specification*, section *Targets*, but never faster, and the acknowledge counts of `Protocol`_ hold at the target periods only. Both clocks must run while a reset is asserted. The minimum length of each reset, at the target periods and with slower clocks, is given and derived in *Humenne-L1D Specification*, section *Minimum reset length*.

Resets
------

No port accepts a transfer while the logic behind it is in reset. The gated outputs (``coreN_req_ready``, ``coreN_rsp_valid``, the AXI valids, ``axi_rready``, ``axi_bready`` and ``reg_ack``) fall as soon as their reset input falls. Each reset can be asserted alone, with this effect.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Part
     - ``rst_core_n`` alone
     - ``rst_reg_n`` alone
   * - core ports
     - ``coreN_req_ready`` and ``coreN_rsp_valid`` low. Requests accepted before the reset get no response.
     - untouched, traffic continues
   * - cache contents
     - every line invalidated by the reset sweep, dirty data lost
     - untouched
   * - AXI4 port
     - every valid and ``axi_rready``, ``axi_bready`` low, transactions in flight dropped
     - untouched
   * - registers kept in ``clk_core`` (``FLUSH``, the counters, ``PARITY_INFO``)
     - reset values, a running flush abandoned
     - keep their values, a running flush continues
   * - registers kept in ``clk_reg`` (``CONFIG``, ``STATUS``)
     - keep their values, ``STATUS.CORE_IN_RESET`` set
     - reset values
   * - ``CONFIG`` in the core domain
     - sent again first after the reset ends
     - sent again after the reset ends, so the core sees 0
   * - register port
     - see `Protocol`_
     - ``reg_ack`` low

Because transactions in flight are dropped, the cores and the AXI subordinate must be reset together with ``rst_core_n``.

After ``rst_core_n`` rises, every bank clears its tag macro before ``coreN_req_ready`` can rise, and the AXI valids stay low until then. Counting the first rising edge of ``clk_core`` at which ``rst_core_n`` is sampled high as edge 0, ``coreN_req_ready`` is first high after edge 34. A request offered in the first cycle in which ready is high is taken and served normally. After ``rst_reg_n`` rises, the first register access is taken in the first cycle after the register domain leaves reset, two ``clk_reg`` edges later.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``scan_en``
     - in
     - 1
     - shift enable for both domains, low in function mode
   * - ``scan_in``
     - in
     - 17
     - chain inputs
   * - ``scan_out``
     - out
     - 17
     - chain outputs

Chains 0 to 15 are clocked by ``clk_core`` and chain 16 by ``clk_reg``. The shift mode is described in *Humenne-L1D Specification*, section *Clocking*. The chains are stitched after placement, so in the RTL ``scan_out`` is tied to 0.
