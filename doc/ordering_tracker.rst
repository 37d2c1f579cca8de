=========================
Ordering tracker pipeline
=========================

The ordering tracker runs on clk_div2. It takes one item per cycle from the command builder (a segment with its slot,
or an error item without one), the CQE events and flush completions that fabric_rx hands over, and the shared timeout
tick. It owns the two context macros and drives the flush read requests to fabric_tx and the notices to
controller_queues. Every event that needs the context goes through one check stage and one context read, so that the
slot table, the record table and the context row are each changed by exactly one stage per event.

Tables
======

The slot table has one entry per SQ slot (256, slot = {queue, SQ index}) in flops.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - state
     - 2
     - FREE, WAIT_CQE, WAIT_FLUSH or RETIRE. RETIRE holds a finished slot until its context read has returned.
   * - gen
     - 1
     - generation, sent in the CID and the flush tag, toggled whenever the slot is freed
   * - quarantined
     - 1
     - the slot timed out and its segment has been finished
   * - age
     - 3
     - ticks since allocation or since the CQE, saturating at 7
   * - bank
     - 1
     - flush tag bit 9 of the slot's next flush read
   * - orphan
     - 1
     - a flush read with the other bank value may still return

The command identifier of a slot's SQE is {7'b0, gen, slot}, and the tag of its flush read is {bank, gen, slot}. A
slot is offered to the queue manager (``slot_free``) when it is FREE, not quarantined and not held in the allocation
register. The record table has one entry per request tag (64) in flops: active, walk_done, outstanding (9 bits),
failed, fail_offset (16), fail_status (4), fail_nvme (15), block_count (16) and queue (3). walk_done is set by the
item that carries the walk's last mark. Every error item of the translator carries it, and a segment that the builder
ends with QUEUE_DISABLED because its queue is disabled keeps the mark of that segment, so the translator's own
QUEUE_DISABLED item, or the last segment, ends the walk.

The slot table is clocked in eight groups of 32 slots, one per queue, each through its own clock gate. A group's
gate is enabled during a clk_div2 reset, at every tick and at a re-enable pulse of its queue, and when the allocation
register, the check stage or the finish stage holds a slot of the group. It is also enabled while the scan points into
the group, the timeout is on or the group's queue is disabled, and K has no event. The enable is decoded from these
registers and the slot number's queue bits, never from a slot's next state, so it may be high in a cycle in which no
slot of the group changes.

The context row of a slot is written at allocation and read for every CQE, flush completion and timeout of the slot.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Context bits
     - Field
   * - [5:0]
     - request tag
   * - [8:6]
     - queue
   * - [24:9]
     - block offset of the segment from the request start
   * - [31:25]
     - blocks in the segment
   * - [93:32]
     - flush address [63:2]; bits [8:2] are all ones, since the flush read is of the last dword of a block
   * - [127:94]
     - 0

Bits [63:0] are held by ``u_context_bank0`` and bits [127:64] by ``u_context_bank1``.

Stages
======

Cycle n is the clk_div2 cycle in which the item is held by the stage's register. The context macros and the CQE ring
are clocked by clk_core, so each clk_div2 cycle has an odd edge in its middle and an even edge at its end.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Register
     - Action in its cycle
   * - A
     - allocation
     - Holds the builder's item. Port A writes the context row at the odd edge. At the end of the cycle the slot
       becomes WAIT_CQE with age 0, and the record is opened or updated.
   * - E
     - (handshake)
     - A CQE event or a flush completion is accepted when valid and ready are both high.
   * - R
     - ``ring_rd_valid``, ``ring_rd_row``
     - The CQE ring row is read at the odd edge and taken into the CQE register at the even edge.
   * - K
     - CQE register, completion queue head
     - The check stage. It looks up the slot, decides the outcome, writes the slot table and, if the context is
       needed, loads the port B request register. The SQ head and the CQ row go to the queue manager.
   * - B1
     - port B request
     - The clk_core staging registers take the request at the odd edge, and the macros read it at the even edge.
   * - B2
     - port B item
     - A clk_core register takes the row at the odd edge, and the clk_div2 data register at the even edge.
   * - F
     - finish item and context
     - The finish stage. A CQE without error puts its flush read into the flush queue. Otherwise the segment is
       finished in its record, and a RETIRE slot becomes FREE with its generation toggled.
   * - N
     - notice
     - Holds the notice until ``ntc_ready``. It is loaded from the registered record table.

A CQE accepted in cycle n reaches K in n + 2 and F in n + 5, and its flush read is presented to fabric_tx from n + 6.
Port A is used only for allocation writes and port B only for reads, so the two ports never meet on a macro edge.

The check stage takes one item per cycle, in this order:

#. the CQE in the CQE register,
#. the head of the two-entry completion queue,
#. the slot found by the slot scan.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check stage input and slot
     - Outcome
   * - CQE, WAIT_CQE with equal gen, CID[15:9] = 0
     - Status 0: WAIT_FLUSH, age 0, context read for the flush. Status not 0: RETIRE, context read, finished with
       COMMAND_ERROR. Quarantined: FREE, no record change.
   * - CQE, any other slot state
     - Stale, counted in STALE_CQE.
   * - Completion, bank differs and orphan set
     - The orphan has returned: orphan cleared, counted in STALE_FLUSH.
   * - Completion, WAIT_FLUSH with equal gen and bank
     - RETIRE, context read, finished OK or FLUSH_ERROR. Quarantined: FREE, no record change.
   * - Completion, any other slot state
     - Stale, counted in STALE_FLUSH.
   * - Scan, WAIT_CQE slot of a disabled queue, not quarantined
     - Quarantined, context read, finished with QUEUE_DISABLED.
   * - Scan, any other WAIT_CQE or WAIT_FLUSH slot, age at least TIMEOUT_LIMIT, not quarantined
     - Quarantined, context read, finished with TIMEOUT, counted in TIMEOUTS.

Every CQE that reaches K gives a ``cqe_done`` pulse, stale or not, because its CQ row is consumed either way. A CQE
event whose queue is disabled is accepted and dropped before the ring read.

Stalls and bypasses
===================

The pipeline has these stalls and no others:

* A CQE event is not accepted while the core is in drain or reset, while every flush queue entry is reserved, or in
  the cycle after a completion lost the check stage to a CQE.
* A completion is not accepted while the core is in drain or reset, or when the completion queue will be full.
* A completion waits at K while a CQE is there.
* The slot scan waits, with its pointer held, while K has an event or the core is in drain or reset.
* The flush request is held while the core is in drain or reset.
* The notice waits for ``ntc_ready``.

Once accepted, a CQE never waits, and the B1, B2 and F stages never stall. Every accepted CQE reserves a flush queue
entry, which it gives back at K when it needs no flush read, or when its flush read is taken by fabric_tx. A CQE holds
its reservation for six cycles when fabric_tx takes the read at once, so one CQE every two cycles needs three entries.
The flush queue has eight, and the rest covers the cycles in which fabric_tx sends completions first.

The pipeline has these bypasses and merges:

* ``slot_free`` of the slot held in the allocation register is low, so the slot is never offered twice.
* When the allocation and the finish stage update one record in the same cycle, their updates are merged into one
  write: outstanding changes by the sum, and of the failures present (the record's, the finish stage's, then the
  allocation's) the one at the lowest offset is kept, the earlier one on a tie.
* When K frees a slot in the same cycle as a queue re-enable pulse, K's update wins and the re-enable does not touch
  that slot.

Hazards and their resolution
============================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hazard
     - Resolution
   * - A slot freed at K is allocated again before its context read at the end of B1, so the read returns the new
       command's context.
     - The slot stays RETIRE until F, after the read, and only then becomes FREE.
   * - A timeout and the slot's own CQE or completion at K in one cycle.
     - K takes one item per cycle, and the timeout is served only when K has no event. The later item sees the
       quarantine.
   * - The late CQE or completion of a timed-out slot.
     - It frees the slot and touches no record, so the segment is finished once.
   * - The slot's own late CQE frees a timed-out slot while the timeout's context read is in B1.
     - The read is taken at the even edge of B1. The earliest allocation of the freed slot writes at the odd edge of
       the cycle after, so the read sees the old row.
   * - A queue re-enable frees a slot that waits for its flush completion. With a one-bit generation the slot can be
       reused twice and a flush read with the same tag sent while the first is still outstanding, and the late
       completion then finishes the later command.
     - The re-enable toggles the slot's bank and sets orphan. The next flush read of the slot carries the other tag
       bit 9, and the old completion is recognized by its bank. A slot that already has an orphan is not freed by a
       re-enable and waits for its own completion.
   * - The allocation and the finish stage change one record in one cycle.
     - The two updates are merged into one write.
   * - A CQE and a completion at K in one cycle.
     - The CQE goes first and the completion waits in its queue. After a completion has lost once, no CQE is accepted
       in the next cycle, so a gap reaches K two cycles later.
   * - More CQEs without error in flight than the flush queue holds.
     - Each CQE reserves a flush queue entry at acceptance.
   * - A CQE at K for a slot being allocated in the same cycle.
     - The slot is still FREE in the registered table, so the CQE is stale.

Resets
======

While ``core_in_reset_div2`` is high the tracker accepts no event, starts no timeout and presents no flush read. The
items already accepted finish their ring read and context read, which take at most five cycles, because the macros and
the staging registers have no reset. Slot ageing carries on. While ``div4_in_reset_div2`` is high the notice output is
low, and each notice that reaches the notice register is dropped, counted in NTC_DROPPED and its tag released. A
TAG_BUSY item for a tag whose TAG_BUSY notice is still waiting is dropped and counted in NTC_DROPPED as well.

Counters
========

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Counter
     - Clear bit
     - Counts
   * - STALE_CQE
     - 0
     - CQEs found stale at K
   * - STALE_FLUSH
     - 1
     - completions found stale at K, orphans included
   * - TIMEOUTS
     - 3
     - timeouts served at K
   * - NTC_DROPPED
     - 5
     - notices dropped during a clk_div4 reset and merged TAG_BUSY items

The counters are 16 bits and saturate. A clear and an increment in the same cycle leave the counter at the increment.

Clock gating of the slot table
==============================

A slot group's registers load at a clk_div2 edge only when the group's gate enable (``group_enable``) is high, and
the enable is decoded from the events described under Tables. An update would be lost if a group could load a value
different from the one it holds at an edge at which its enable is low. ``make slot_gate_proof`` checks with
SymbiYosys that this cannot happen in any of the eight groups, for any field of any of their 32 slots, from any state
and with any input. It replaces a testbench check that compared the slot table with ``state_next`` and the other
next-state signals at every clk_div2 edge. That check read the tracker's internal signals by hierarchical name, which
the testbench may not do.

The proof reads ``rtl/ordering_tracker.sv`` unchanged, with a model of ``clock_gate`` and a checker bound into the
tracker, both in ``formal/slot_gate``. The ICG is taken to pass a rising edge exactly when its enable was high before
that edge, and ``scan_en`` is taken to be low, as in functional mode. The model passes every edge, so every group
register loads its reset or next-state value at each edge. The checker asserts that a value loaded at an edge with the
group's enable low equals the value held before it. The context macros are black boxes with free outputs. No register
of the tracker has an initial value, which the run checks, so the first step of a two-step bounded check ranges over
every state and input. The property spans one edge, so the bounded check is a complete proof. The edge is split into
three branches by the reset inputs, and each branch is checked on its own.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 36 22

   * - Branch
     - ``por_div2_rst_n``
     - ``div2_rst_n``
     - Value loaded
     - Result
   * - update
     - 1
     - 1
     - ``state_next`` and the other next-state signals
     - proven
   * - div2_reset
     - 1
     - 0
     - clk_div2 reset values
     - proven
   * - por_reset
     - 0
     - 0 or 1
     - power-on reset values
     - fails

The power-on branch fails at an edge at which ``por_div2_rst_n`` is low and ``div2_rst_n`` is still high. The enable
has no power-on term, so only the groups with an event take the power-on values, and the others keep theirs.
``div2_rst_n`` is registered from ``por_div2_rst_n``, so this is the first clk_div2 edge of every power-on reset. From
the next edge ``div2_rst_n`` is low and every gate is open, and every group takes the power-on values for as long as
``por_div2_rst_n`` stays low. The counterexample loads slot 255 of group 7 from WAIT_FLUSH to FREE. On a copy of the
RTL the proof passes with ``!por_div2_rst_n`` added to the enable, and also with the power-on branch taken only while
``div2_rst_n`` is low.

The proof is run with:

.. code-block:: sh

   make slot_gate_proof

It works in ``build/slot_gate_proof`` (``SLOT_GATE_DIR``) and runs the three branches at once on three threads
(``SLOT_GATE_THREADS``, 1 to 4). It prints the branches that failed, with the counterexample's trace, the enable's
inputs at the failing edge and the slots that changed, and ends with one ``slot_gate_proof: PASS`` or
``slot_gate_proof: FAIL`` line. It fails on a missing tool, a branch that fails, is undecided or does not finish, and
on no result within 600 s. ``make slot_gate_proof_bad`` runs the proof on a copy of the tracker without the finish
stage's release term, which must make the update branch fail.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Result (commit 5a9bec1)
     - Value
   * - update, div2_reset
     - proven
   * - por_reset
     - fails, slot 255 of group 7
   * - Time, 3 threads
     - 62 to 72 s in three runs
   * - Time, 1 thread
     - 94 s
   * - Without the finish stage's release term
     - update fails, slot 20 of group 0 freed with the gate closed

Model
=====

The pipeline is checked by ``model/murphi/tracker_pipeline.m`` with rumur. One firing of its clock rule is one clk_div2
cycle, and it has every stage, stall, bypass and merge above and no others. It runs from three start states in one
state space.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Start state
     - Content
   * - two requests
     - two requests of one or two segments, one queue re-enable
   * - rare events
     - one request, and one of a core drain, a clk_div4 reset or a TAG_BUSY item
   * - two re-enables
     - two one-segment requests, two queue re-enables

Every start state has two slots of one queue, two request tags, a one-bit generation, segments of one block, a flush
queue of two entries (eight in the RTL) and a completion queue of two. The builder's item is the allocation register,
and the model lets the builder take a slot in the cycle after its release, one cycle earlier than the RTL can. The builder may take either free slot and either free tag. The SSD
completes each command once, with any status, at any time. The peer completes each flush read once, with any status,
at any time. A timeout may hit any waiting slot in any cycle in which K is free, which covers every tick, limit and
scan position. A re-enable is allowed when every request has had its notice, and it removes the SSD's commands of the
queue, as software deleting the queue pair does.

The model checks these properties:

* Ownership: a slot is allocated only when free; a context read returns the row of the use that K acted on; a CQE or
  completion accepted as current belongs to the slot's current use, and one of the current use is never dropped as
  stale; a flush tag is never reused while a read with it is outstanding.
* Data (R6): the notice's blocks_good is the lowest offset of a failed, timed-out or unwritten segment, or the block
  count, and its status is that failure's.
* Order (R2): each segment is finished once, and a record is released as a notice only after its walk has ended and
  every segment has finished.
* Timeouts (R1): a quarantined slot is freed only by its own CQE, its own completion or a re-enable.
* Deadlock freedom: from every reachable state, once the controller stops and the neighbours answer at once, some work
  moves at least every four cycles until every request has had its notice and every slot is free with no orphan.
  No new work enters then, so work cannot move for ever without ending.

The cover points of the model (a late CQE and a late completion of a timed-out slot, an orphan left and returning, a
re-enable that keeps a slot with an orphan, a timeout during a flush, the allocation and finish on one record, a lower
offset failing after a higher one, a port B read of a slot freed in the same cycle or during a core drain, a notice
dropped in a clk_div4 reset, a TAG_BUSY notice, a full flush queue reservation) are each reached.

The model leaves out the following, which the unit testbench covers instead: ring rows and their overwrite (the CQE is
carried with its event), the CQ and SQ head values, queues other than one, requests of more than two segments, the
stale CQE (the modelled SSD never sends one), the clk_div2 reset, counter values, the exact tick and scan timing, and a
second TAG_BUSY for one tag.

It is run with:

.. code-block:: sh

   rumur --threads 4 --deadlock-detection off --pack-state off -o tracker_pipeline.c model/murphi/tracker_pipeline.m
   gcc -O2 -mcx16 -o tracker_pipeline tracker_pipeline.c -lpthread
   ./tracker_pipeline

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Result
     - Value
   * - States
     - 26,988,871
   * - Rules fired
     - 41,804,939
   * - Time (4 threads)
     - 110 s
   * - Memory
     - 2.6 GB
   * - Errors
     - none

Counterexamples
===============

Each line is a design the model rejected, with the failing case, and each case is a test for the testbench. The first
cannot be seen at the ports of the RTL, because the allocation register delays the earliest reuse of a released slot
past the context read. The test still belongs in the testbench, where it guards the release at F.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Rejected design
     - Failing case
     - Model message
   * - Slot freed at K
     - A CQE with error status frees slot 0 at K, the builder allocates slot 0 in the next cycle, and the context read
       of the CQE returns the new command's row.
     - port B read of a released context row
   * - Re-enable frees a slot waiting for its flush without bank and orphan
     - Slot 0 times out in WAIT_FLUSH, the queue is re-enabled, slot 0 is used once more and then again, and its
       flush read goes out with the tag of the first, still outstanding read.
     - flush tag reused while a read with that tag is outstanding
   * - CQE accepted without a flush queue reservation
     - Two CQEs without error are in flight while fabric_tx holds ``flush_ready`` low, and a third arrives at F with
       the queue full.
     - flush queue overflow
   * - Allocation and finish write one record separately
     - The second segment of tag 0 is allocated in the cycle in which the first finishes, the decrement is lost, and
       the request never sends its notice.
     - no work moves while draining
   * - Late CQE of a timed-out slot treated as current
     - Slot 0 times out in WAIT_CQE, then its CQE arrives with error status and finishes the segment again.
     - segment finished twice
   * - Re-enable acts on a slot that K frees in the same cycle
     - The timed-out slot's own completion reaches K in the cycle of the re-enable pulse, the slot gets an orphan that
       never returns, and a later timed-out flush of the slot is never released.
     - no work moves while draining
   * - Timeout scan does not skip quarantined slots
     - Slot 0 times out, the scan finds it again, and its segment is finished twice.
     - segment finished twice

Reset of clk_div2
-----------------

Generation, bank and orphan bits are cleared by por alone. A clk_div2 reset frees every slot, with two exceptions
that keep a flush read sent before the reset from finishing a reused slot. A slot that waits for its flush completion
becomes free with an orphan on the other bank, as at a re-enable. A slot that already has an orphan stays in
WAIT_FLUSH, quarantined, until its own completion returns. Each step gives the same result when repeated, because the
reset lasts several cycles. The cycle model does not include the clk_div2 reset.

