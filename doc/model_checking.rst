Model checking
==============

The ordering rules of the tracker are checked in Murphi with rumur before its RTL is written. The models are in
``model/murphi``, and ``make -C model/murphi model`` generates each verifier with ``rumur --threads 4``, compiles it
with ``gcc -O2 -mcx16`` and runs it for at most five minutes. The target fails on any error, counterexample, deadlock,
missing pass line or time-out. It runs outside CI.

Ordering messages model
-----------------------

``ordering_messages.m`` holds the messages between the embedded controller, the block, the SSD and the peer at
transaction level. The block is reduced to the translator walk, the builder's slot allocation, the SQ tail doorbell,
the tracker's slot table and request records, and the notice queue. The SSD fetches the SQE after the doorbell, reads
the PRP row, posts one data write to the peer and then its CQE, or fails the command without data. The peer serves
a path that carries the SSD's posted writes and the block's flush reads with the PCIe ordering rules: posted writes
stay in order, a read never passes a posted write ahead of it, and a posted write may pass a read. Flush completions
return in any order. CQEs from one SSD arrive in order.

Each slot use, request and message carries a ghost bit that marks it as retired (stale) or as belonging to a request
that has already had its notice (orphan). Every handler asserts that it takes a current message as current and a
stale one as stale, so a message that a state does not expect is an error.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Queues
     - 1
   * - SQ slots
     - 2 (one command in the SSD, the other slot waiting for its flush or quarantined)
   * - Request tags
     - 2, symmetric
   * - Request
     - 1 or 2 segments of one block, the second segment may miss every window
   * - Generation
     - 1 bit
   * - Requests per round
     - 3, and a round ends only when every request has its notice
   * - Hazards per run
     - 1, either a clk_div2 reset or a queue disable
   * - Peer path
     - 4 entries, the SSD waits while it is full

.. list-table:: Properties
   :header-rows: 1

   * - Kind
     - Property
   * - Ownership
     - An SQE or PRP row is rewritten only when the SSD neither holds its command nor has it in its fetch window, and
       no CQE, flush read or flush completion of the slot's last use is in flight. The SSD never fetches or reads an
       empty or rewritten row.
   * - Data
     - An OK notice is given only when every block of the request has reached the peer. An error notice never counts
       a block in blocks_good that the peer has not received.
   * - Order
     - Exactly one notice per request, for a live tag only, after the walk has ended and every segment has finished.
       The outstanding count of a record equals its live segments.
   * - Deadlock
     - No reachable state is without progress. Because requests come in rounds, a request that never gets its notice
       stops the round and appears as a deadlock.

.. list-table:: Result
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ordering_messages
     - 15,005,386
     - 60,776,343
     - 52 s with 4 threads
     - No error found

The figures are from ``make model`` with the model as committed.

Decisions from the model
~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample below is a testbench case.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Failed property
     - Decision
   * - A two-segment request has its first segment waiting for its CQE when software disables the queue, re-creates
       the SSD queue pair and enables the queue again. The segment then times out, its quarantined slot waits for a
       CQE that the SSD no longer owes, and the walk waits at that slot for ever.
     - Deadlock
     - Clearing QCTRL.enable stops a walk on that queue with QUEUE_DISABLED at its next block offset, and a walk
       waiting for a slot of the queue stops instead of waiting. It ends at once every segment of the queue still
       waiting for its CQE, whether its SQE was fetched or not, with QUEUE_DISABLED, quarantining its slot, and a later
       CQE of that slot is dropped as a write to a disabled queue. Segments waiting for their flush completion are not
       ended. Each request's notice follows once its walk has ended and every segment has finished, with blocks_good
       as for statuses 4 to 7. Setting QCTRL.enable frees every quarantined slot of the queue.
   * - A segment's flush read is outstanding at the peer when clk_div2 is reset. Software re-creates the SSD queue pair
       and enables the queue, and the next request takes the same slot with the generation of the old flush tag,
       since the model's reset clears every generation to 0. The old completion would then release the new command before its data has reached the peer.
     - Ownership, and data through it
     - The enable takes effect at once and frees the queue's quarantined slots. A clk_div2 reset or a re-enable releases a
       slot that waits for its flush completion with its outstanding read kept as an orphan, and the slot's next flush
       read uses the other tag bank (interface document, section Requests sent). A slot that already has an orphan stays
       quarantined until its own completion returns. The tracker pipeline model checks this rule at a re-enable
       (ordering tracker document, section Model) and leaves out the clk_div2 reset, whose orphans the unit testbench
       checks. This model checks a different rule, an enable that waits until no flush read is outstanding at the
       fabric, so it does not check the orphan and bank rule.

The model also fixes these points, which the interface must state:

* Freeing a slot always toggles its generation, whether the flush completion, a late CQE of a quarantined slot or the
  enable frees it.
* The SQ head is taken from the SQHD of every CQE to an enabled queue, stale CQEs included. CQEs to a disabled queue
  change nothing.
* A clk_div2 reset ends every outstanding request without a notice, and notices still in the notice FIFO are lost.
  The controller must treat every request outstanding at that reset as abandoned. Exactly one notice per request
  holds for requests accepted after the reset.
* The flush read proves the data only if the switch keeps the posted writes of one SSD in order up to the point
  where the flush read joins them. The model assumes this. A variant in which the read may pass a posted write fails
  with an OK notice for a block that the peer has not received.
* Software re-creates the SSD queue pair only when no CQE or doorbell of the old pair is still in the fabric. These
  are posted writes that never wait on the peer, so the time software needs for the admin commands covers them.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

A version with three SQ slots, which lets two commands be in the SSD at once and complete out of order, explored about
69 million states in five minutes without finishing, so the model uses two slots. Out-of-order CQEs are therefore
not covered here. The model also leaves out:

* more than one queue, and the CQ ring, CQ head doorbells and phase bit
* the SQE and PRP reads as fabric messages (the SSD reads a row in one step)
* a flush completion with an error status, which takes the same record path as a command error
* the entry checks that need no slot (MISALIGNED, ZERO_LENGTH, WINDOW_MISS at the first address, TAG_BUSY)
* resets of clk_core and clk_div4, and more than one hazard in a run
* the timeout tick and ages, replaced by a timeout that may occur at any time while a slot waits
* flush reads that never return, which under this model's enable rule would hold the enable for ever, and in the
  design hold only their own slot
