Model checking
==============

The miss, replay and write-back rules of the bank were checked with two Murphi models before the bank RTL was written. The message model follows one bank and the AXI manager message by message. The pipeline model follows the bank pipeline cycle by cycle, with its tables and only the stalls and bypasses that this specification states. Both are in ``model/``, and you run them with ``make model``, which uses the open model checker Rumur (Debian package ``rumur``). The make fragment ``model/model.mk`` writes the sized copy of each model, the generated C verifier (compiled with ``cc -O2 -mcx16``) and the logs under ``build/model/``. A run fails when the model reports an error or is still running after five minutes. ``make model-faults`` switches off each rule below in turn and fails unless the model then reports the expected error, so every check has been seen to fail.

Data is not kept as values. Every copy of a word (data macro row, row register, hold register, victim buffer, refill buffer, W data, R beat, memory) carries a stale bit that is set when a newer value of the word is made anywhere. A store or atomic makes the newer value. A load, an atomic operand, a written-back row and a refilled row must not be stale when they are used. Each operation also carries its age among the operations in flight, and an operation that is performed while an older operation to the same word waits anywhere in the bank is an ordering error.

Message model
-------------

``model/messages.m`` has one bank with two sets of one way, four lines of two beats, two miss entries and a replay queue of two. A lookup is atomic, and a request that could wait is taken only while the queue has a free entry. A hit performs at once, and a miss takes an entry, or joins the replay queue when a lock, the set's miss or the lack of a free entry stops it. Each entry reads its dirty victim into the single victim buffer, sends AW and then the two W beats in AW order, and issues AR once its victim is clean or read out and no write-back of its line waits for B. The subordinate returns the R beats of open reads in any interleaving, commits a write only after its last W beat and then sends B, and takes W data only once the manager has taken every R beat that it owes. The manager's R register passes a beat to the bank only while the refill buffer has a free beat slot. A beat is written into the victim's rows once the victim is read out, and the refill's tag write and the replays follow the last beat.

A message that the receiving state does not expect is an error: an R beat for an entry without an AR or out of beat order, a W beat without its AW or out of order, and a B for an ID without a write-back.

Pipeline model
--------------

``model/pipeline.m`` has one bank with two sets of two ways. Set 0 is used with three lines, so that misses evict, and set 1 with one line. A line has one row of two words. There are two miss entries and a replay queue of two. One rule is one clock cycle, and the inputs of the cycle are chosen by the checker: a new request or none, refill data for a waiting entry, and a tag parity error on the data stage's word.

The model contains the tag stage at the head of the input buffer, the data, row and execute stages, the tag and data macros (one port each), the tag write buffer with its ``must`` flag and the data stage bypass, the row register, the hold register and atomic chains, the in-pipeline set and line compare, the miss entries with victim read-out and refill write at the data macro, the replay queue with the drain before a line's replay, the parity invalidation and the reset sweep. The tag macro powers up with arbitrary contents, and no request is taken before the sweep has written every set.

The tag stage holds its operation for these reasons, and no others:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Hold
     - Condition
   * - Data macro busy
     - The operation in the row stage writes in the next cycle (store, or atomic that ends a chain), and the held operation reads the macro.
   * - Row written later
     - The operation in the data stage is a store or atomic to the same row and the held operation does not continue its chain.
   * - Victim and refill
     - A victim read-out or a refill write waits for the data macro.
   * - Replay start
     - A refill has completed and the pipeline is not yet empty, or another line is replaying.
   * - Replay queue room
     - A new request that could wait (its set has a miss or a queued operation, or no miss entry is free) finds the queue full after the data stage's operation.
   * - Must word drain
     - The tag write buffer holds a ``must`` word, and the data stage holds an operation or refill tag write of another set.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - Ownership
     - At most one miss per set (message model invariant). A hit finds its own line in the row it touches, so no victim is used after its read-out or after refill data reached its rows. A refill write waits until the victim is read out.
   * - Data
     - Loads and atomic operands are never stale. A written-back row and a refilled row are never stale. A clean valid line agrees with memory, and a line outside the cache is up to date in memory.
   * - Order
     - An operation is performed only when no older operation to its word waits in the input buffer, a stage, the replay queue or a miss entry.
   * - Tag words
     - A ``must`` word never meets a ``must`` word of another set that is not draining. A word that changes valid, dirty or tag is never dropped from the tag write buffer.
   * - No drop
     - The replay queue never overflows.
   * - Deadlock
     - No reachable state is stuck (the checker's stuttering test: every next state is the same state).

Results
-------

Each run took four threads of the build machine.

.. list-table::
   :header-rows: 1
   :widths: 22 40 13 13 12

   * - Run
     - Size beyond the file
     - States
     - Rules fired
     - Time
   * - ``messages``
     - two operations in flight
     - 13,615,409
     - 40,143,648
     - 87 s
   * - ``pipeline``
     - three operations in flight, every kind, word 0 of each line, no parity error
     - 5,671,097
     - 16,765,355
     - 100 s
   * - ``pipeline_parity``
     - two operations in flight, every kind, both words of line 0, one parity error
     - 4,807,417
     - 10,429,597
     - 63 s

Every run reports no error.

Counterexamples and rules
-------------------------

Each counterexample below led to a rule of this specification. The switch named in each case turns the rule off in the model, and ``make model-faults`` shows the counterexample again. The testbench repeats each one as a directed case at the core ports.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Switch
     - Counterexample
     - Rule
   * - ``AR_WAITS_FOR_B``
     - A store makes line V dirty. A miss to line A of V's set evicts V, and V's write-back is sent. A load of V misses after A's replay, its AR goes out before the subordinate commits V's W data, and the refill brings the old V.
     - AR of a miss waits while a write-back of the same line has no B.
   * - ``AR_WAITS_FOR_READOUT``
     - Two misses with dirty victims. Miss 1's victim holds the victim buffer while its W waits, because the subordinate takes W only after its R beats are taken. Miss 2's beats fill the refill buffer but cannot be written over its unread victim, so miss 1's R beat waits for room. Nothing moves.
     - AR is issued only once the victim is clean or read out.
   * - ``RESERVE_ALL_REPLAYS``
     - A load misses, and a store and a load of its line fill the replay queue behind it. After the refill the primary waits for queue room that only the replays behind it can free. Nothing moves.
     - The primary and the replays of a filled line need no replay queue room, because they always hit. Only a new request that could wait is held for it, since a replay takes back its own entry.
   * - ``REPLAY_BY_LINE``
     - A store to line X misses. Loads Ya and Yb of line Y in the same set are queued behind it for the set. After X's replay, Ya replays and misses, taking the entry for Y, while Yb stays queued with its old cause. A new operation Yc to Y is queued for Y's line, and Y's replay runs Yc before the older Yb. With Yc a store, Yb returns Yc's data.
     - A line's replay takes every queued operation of that line in arrival order, whatever it was queued for.
   * - ``STICKY_MUST``
     - A refill's tag write enters the buffer for set 1 and the primary load's word replaces it. Taken from the load's word alone, the flag says LRU only. A store to a clean line of set 0 follows with no free tag cycle, and its ``must`` word replaces the buffer, so the tag macro never learns of the refill.
     - A word that replaces a buffered word of the same set keeps the ``must`` flag of either.
   * - ``MUST_DRAIN_HOLD``
     - The same sequence with the flag kept: the store's ``must`` word meets the refill's ``must`` word of the other set, because nothing after a refill tag write or a parity invalidation leaves a free tag cycle.
     - The tag stage issues no read while the buffer holds a ``must`` word and the data stage holds an operation or refill tag write of another set, so the word drains in that cycle. After a store this cycle is free anyway.
   * - ``LATE_REPLAY_WAITS``
     - A store misses and two loads of its line queue behind it. During the line's replay the first queued load reads a tag word with bad parity, and the set is invalidated. The second queued load now misses, goes back to the queue behind the set's own miss entry and is replayed again at once, forever.
     - An operation that misses during its own line's replay goes back to the queue, waits for that replay to end, and then replays as a new miss.

Decisions of the models
-----------------------

Some points were left open by the rules and were fixed in the models as follows. The RTL is expected to follow them.

* The lock and join checks use the miss entries and queue as they stand at the start of the data stage. This is the tag stage compare against the miss entries, the queue and the operation in the data stage, registered.
* A replay phase runs for one line at a time, in the order the refills complete, and replays of every kind go ahead of new requests.
* An operation queued for its line keeps its place. A replay for another cause that misses again goes to the end of the queue.
* A miss entry is free once its line's last replay has entered. Its write-back stays recorded under its AXI ID until B arrives, and the entry reads out a new dirty victim only after that B, so an ID never has two writes open.
* A parity error on the tag word read by a refill's tag write is not modeled. The rule for it is open.

The RTL differs from these choices in four places, each on the safe side of the checked rule. A queued operation that must wait again keeps its slot and its age instead of going to the end of the queue. A miss entry stays busy until its write-back's B response, not only until its line's last replay. A parity error on the refill's tag word read is settled in the specification (section *Errors*): the error is counted, the other way is dropped and the refilled way is installed. The replay queue room hold is decided from the queue before the data stage's outcome, with that operation counted whenever it could wait, so the RTL holds a request in every cycle in which the model does and in some more. The first three are not checked by the models, and the testbench's ``review_pipeline`` and ``errors`` runs cover them.

What the models leave out
-------------------------

The sizes are the smallest at which requests collide, and each cut leaves something out:

* Two sets and two miss entries cannot make every entry busy while a set is free, so the queue cause "no free miss entry" is never reached. Four entries and 32 sets are not modeled.
* One row per line stands for four, and one victim read-out cycle and one refill write cycle stand for four each. The order of rows within a line is not checked.
* The message model has one way per set, so victim choice and hits to the other way during a miss are checked only in the pipeline model. It has one bank, so the manager's arbitration between banks and the W order across banks are not checked.
* The pipeline model takes AXI as one refill event per miss, with the write-back to memory at read-out. Refill errors, the response queue, the crossbars, flush and the bus widths are not modeled.
* The input buffer takes a request only when its head leaves in that cycle, so it never holds two. The stream can still issue one operation a cycle.
* With three operations in flight the replay queue of two does not overflow even without the queue room hold, so that hold is exercised only from four operations, which run past five minutes.
* Three operations in flight are checked without parity errors and without the second word, and parity errors with the second word only with two operations in flight, because the full size runs past five minutes.
* Stores write a whole word, and atomics are one read-modify-write kind. Byte enables and the atomic arithmetic are left to the testbench.
