==============================
p2p_initiator specification
==============================

The p2p_initiator is the peer-to-peer NVMe initiator of one storage engine in a 144-lane PCIe Gen5 switch.
The switch's embedded controller hands it transfer requests, each naming a peer address, a starting LBA, a length and
a queue. The block turns every request into NVMe read commands whose PRP entries point into a peer's BAR, so that the
SSD writes its data straight into GPU or accelerator memory. The SSD fetches the commands and PRP lists from the
block's own memory over the fabric and posts its completions back into it. Before a completion is passed on to the
controller, the block reads once from the peer, so that the SSD's posted data writes are known to have arrived.

The block is implemented flat in ASAP7 at 1.125 GHz, with about 116,000 cells after synthesis (run 014) and 11 SRAM
macros. Its ports, packet formats and registers are specified in the p2p_initiator interface document. This document
describes the design behind them, its floorplan and clocking, and the budgets that the implementation has to meet.

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Function
   * - fabric_rx
     - clk_core
     - Receives TLPs and returns receive credits. Steers SSD memory reads to the completer, writes SSD completion
       queue entries (CQEs) into the CQE ring and passes flush read completions to the tracker.
   * - completer
     - clk_core
     - Decodes SQ and PRP list reads, reads the SQE or PRP banks in read slots and assembles completions with data.
   * - fabric_tx
     - clk_core
     - Arbitrates completions, flush reads and doorbell writes in that order and sends each only with transmit
       credits.
   * - window_translator
     - clk_div2
     - Holds ``NUM_WINDOWS`` peer BAR windows in flops (8 in this implementation, 8 to 24 legal), checks each request,
       matches and translates its address and splits it into segments.
   * - command_builder
     - clk_div2
     - Builds one SQE and one PRP list row per segment and writes them in write slots.
   * - ordering_tracker
     - clk_div2
     - Keeps the context of every command, reads the CQE ring, issues the flush read and releases one notice per
       request when the last flush returns.
   * - queue_manager
     - clk_div2
     - Keeps SQ tail and head and CQ head and phase for eight queue pairs and rings the doorbells.
   * - axil_regs
     - clk_div2
     - AXI4-Lite register file: windows, aperture base, queue and doorbell addresses, namespaces, timeout, status and
       counters.
   * - controller_queues
     - clk_div4
     - Request queue in and notice queue out, with 4-deep FIFOs across to clk_div2.
   * - clock_reset
     - root
     - Clock mux, phase counter, divider gates, reset synchronizers, core drain sequencer and the in-reset flags.

A request enters through controller_queues and is checked by the window translator (tag busy, alignment, zero length,
queue disabled, first window miss, in that order). A request that fails a check becomes an error item that reaches the
tracker without a slot. An accepted request is walked one segment per clk_div2 cycle. The next address is the smallest
of the selected window's end, the next 32 KiB boundary and the request's end, so a segment never exceeds 32 KiB and never
touches more than eight 4 KiB pages, which one PRP list row covers. A window miss part way through ends the walk.
Requests are walked one at a time, in the order taken, so a walk that waits for a slot of its queue holds up the
requests behind it on every queue until the slot frees or that queue is disabled.

For each segment the builder takes the tail slot of the queue from the queue manager, writes the SQE row and the
context in one clk_div2 cycle and the PRP list row in the next, and then commits the slot. The queue manager rings the
SQ tail doorbell after the PRP row's write slot has passed. The SSD then reads the SQE and, for segments of more than two
pages, the PRP list row through the completer.

When the SSD posts a CQE, fabric_rx writes it into the CQE ring and sends the row number to the tracker. The tracker
reads the row, checks the command identifier against the slot's state and generation, hands the SQ head and the new CQ
head to the queue manager, and sends a one-dword flush read to the last dword of the segment's translated range. When
the flush completion returns, the segment is finished. A request's notice is sent once its walk has ended and every
segment has finished or timed out.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 28 16 42

   * - Clock
     - Source
     - Period
     - Logic
   * - clk_core
     - port ``clk_core`` through the clock mux
     - 888.889 ps
     - fabric_rx, completer, fabric_tx, the SRAMs and their access slots
   * - clk_div2
     - divider gate on the root, every second edge
     - 1777.778 ps
     - translator, builder, tracker, queue manager, AXI4-Lite registers
   * - clk_div4
     - divider gate on the root, every fourth edge
     - 3555.556 ps
     - controller request and notice queues
   * - scan_clk
     - port ``scan_clk``
     - 10 ns
     - every flop in shift mode

The clock mux (``clock_mux`` wrapper) selects ``scan_clk`` when ``scan_mode`` is high and ``clk_core`` otherwise. Its
output is the root. A two-bit phase counter on the root counts the root edges since the last clk_div4 edge. The
clk_div2 gate is enabled while ``phase[0]`` is 1 and the clk_div4 gate while the phase is 3, so every rising edge of a
divided clock is a clk_core edge delayed by one gate. The SDC defines the divided clocks as generated clocks of clk_core
with ``-edges {1 2 5}`` and ``-edges {1 2 9}``. A clk_core edge that is also a clk_div2 edge is an even edge, and the edge
between two clk_div2 edges is an odd edge. The flop ``slot_even_next`` in clock_reset is high in every clk_core cycle
that ends at an even edge, and units that need the parity keep their own registered copy of it.

The switch's AXI4-Lite master and embedded controller run on the switch's own divided clocks, and ``div_sync`` marks
their phase. While power-on reset is active, and in the cycle that releases it, the phase counter is loaded from
``div_sync``. Afterwards it runs free, and a ``div_sync`` pulse at any phase other than 3 only sets the sticky phase
error flag (STATUS bit 0), so a divided clock never gets a short cycle. The divided clocks run throughout every reset.

There are two modes. In ``func`` the SDC holds ``scan_mode`` and ``scan_en`` at 0 and times clk_core, clk_div2 and
clk_div4. In ``shift`` both are held at 1 and only scan_clk is timed. The test enable of both divider gates is
``scan_mode``, so in shift mode all three trees carry scan_clk and the phase counter is shifted like any other flop.
Every register group with a common enable (the 512-bit data registers, window registers, context, queue and slot
tables) is clocked through a ``clock_gate`` instance whose test enable is ``scan_en``.

Clock-domain crossings
----------------------

All crossings between clk_core, clk_div2 and clk_div4 are synchronous and timed at their real edges, with no false
path and no multicycle path between them. The RTL follows four rules so that every value is seen exactly once.

* A clk_core register read by clk_div2 logic changes only at even edges.
* clk_core logic acts on a clk_div2 signal only at odd edges, once per clk_div2 cycle.
* A valid/ready handshake between clk_core and clk_div2 follows the two rules above, and a word transfers in each
  clk_div2 cycle in which valid and ready are both high.
* clk_div2 and clk_div4 exchange data only through FIFOs with binary pointers. Both pointers of a FIFO are reset while
  either side is in reset.

Because the rules are not visible to static timing, each crossing is timed against the closest pair of edges.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Launch to capture
     - Setup window
     - Note
   * - clk_core to clk_div2
     - 888.889 ps
     - timed from an odd launch edge, although the data changes only at even edges
   * - clk_div2 to clk_core
     - 888.889 ps
     - even launch edge to the following odd edge
   * - clk_div2 to clk_div4
     - 1777.778 ps
     - clk_div2 edge that is not a clk_div4 edge to the next clk_div4 edge
   * - clk_div4 to clk_div2
     - 1777.778 ps
     - clk_div4 edge to the next clk_div2 edge
   * - clk_div2 to an SRAM input
     - 888.889 ps
     - write slot, see section Budgets
   * - SRAM output to clk_div2
     - 888.889 ps
     - CQE ring and context port A reads at an odd edge, captured at the next even edge

Hold at a crossing is checked at the common edge. The divided clocks are meant to arrive 20 to 60 ps after clk_core at
the macros, which adds hold margin to clk_div2 launches and removes it from clk_core launches into clk_div2. At the
other crossing registers the divided clocks are brought to about 20 ps after the mean arrival of clk_core's registers
(section Clock tree), and the mismatch must stay within 80 ps everywhere.

Resets
======

There are four asynchronous, active-low reset inputs. ``por_n`` resets the whole block, including the phase counter and
the fabric credit counters, which nothing else resets. ``rst_core_n``, ``rst_div2_n`` and ``rst_div4_n`` reset one
domain each and can be asserted alone. The reset of a domain is ``por_n`` AND its own input. Each is brought in by a
``reset_sync`` wrapper, three plain scan flops in the served domain, so assertion and release are both synchronous. The
ASAP7 scan flop has no reset pin, and every flop therefore resets synchronously. The synchronizer outputs are forced
inactive while ``scan_mode`` is high. The four reset inputs are the only asynchronous inputs. Their paths to the first
synchronizer flop are bounded with ``set_max_delay -ignore_clock_latency`` and have no hold check
(``set_false_path -hold``), because the synchronizer, not the timing, makes them safe.

A domain's registers take their reset values two edges of its clock after its synchronizer's last stage falls, since a
register joins power-on reset with the domain's own reset and fans out to the domain. The ports are held off earlier,
from the synchronizer's last stage itself: every port whose logic is in the domain, or whose transfer must reach it,
has its ready (or, for an output, its valid) gated by that stage combinationally, and the gate opens again only when
the domain's joined reset register has risen. So no port takes a transfer at an edge at which the logic behind it, or
a domain that the transfer must reach, is in reset. The interface document gives the edges. ``ec_req_ready`` on
clk_div4 sees a clk_div2 reset through its ready register, because the port's output budget leaves no room for a
clk_div2 launch between two clk_div4 edges. So that the register closes the port before clk_div2's registers reset
in every phase, it also samples three-flop synchronizers of ``rst_div2_n`` and ``por_n`` on clk_core, whose last
stages fall by clk_div2's edge 2. The AXI4-Lite channel registers are reset by power-on reset alone, so that an access
taken before the hold-off is answered across a clk_div2 reset.

Each domain publishes a registered in-reset flag to the other two. The clk_core flag seen by clk_div2 rises only when
the core reset is asserted after the drain, because the tracker must still read the ring for the CQEs that the drain
hands on. No port accepts a transfer while the logic behind it, or a domain that the transfer must reach, is in
reset, and the SRAM contents survive every reset.

A core reset does not take effect at once. The synchronized request first starts a drain, in which fabric_rx stops
accepting, every accepted read is completed and its completions sent, every accepted CQE is written to the ring and its
event handed to the tracker, and fabric_tx finishes the TLP it holds. The drain ends when the core units report idle,
and after 512 clk_core cycles at the latest. The sequencer in clock_reset then enters reset, and its state takes the
place of the synchronizer's last stage for the core's ports and for ``core_rst_n``. The credit counters keep counting
through the drain and the reset, and the credits of any TLP discarded at a drain time-out are returned after the reset
ends.

The table counts clk_core edges from the first edge at which ``rst_core_n`` is low, which is edge 1. The drain lasts n
cycles, where n is at most 512.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - 3
     - The synchronizer's last stage falls.
   * - 4
     - The sequencer starts the drain.
   * - 4 + n
     - The drain ends and the sequencer enters reset. The core's hold-off keeps ``fab_rx_ready``, ``fab_rx_np_ready``
       and ``fab_tx_valid`` low at every edge after this one, and the clk_core flag to clk_div2 is set at the next
       clk_div2 edge.
   * - 5 + n
     - ``core_rst_n`` falls. This is the first edge of the hold-off, so a completion held back by ``fab_tx_ready`` is
       withdrawn here.
   * - 6 + n
     - The core's registers take their reset values, and do so at every edge up to the one at which ``core_rst_n``
       rises. These edges are the core reset.

A drain held to its limit therefore ends at edge 516, the held completion is withdrawn at edge 517 and the core reset
starts at edge 518. The sequencer stays in reset for at least four cycles. Counting as edge 1 of the release the first
edge at which ``rst_core_n`` is high, it leaves reset at edge 4 of the release, but not before edge 8 + n, so a
release during the drain shortens neither the drain nor the reset. ``core_rst_n`` rises at the next edge, which is the
last edge of the core reset, and the core's hold-off is open from the edge after that.

The table gives the effect of each reset input asserted alone. A dash means that the unit carries on.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Unit or port
     - por_n
     - rst_core_n
     - rst_div2_n
     - rst_div4_n
   * - clock_reset
     - Phase counter loaded from ``div_sync``. All domains and credit counters reset.
     - Drain, then core reset. Flag to clk_div2 high from the end of the drain.
     - Flags only.
     - Flags only.
   * - fabric_rx
     - Reset. Credit accounting reset, then PH 16, PD 16 and NPH 8 returned.
     - Stops accepting, writes accepted CQEs and hands on their events, then resets. Credit accounting carries on
       and RX_DROPPED is kept.
     - Accepts nothing while clk_div2 is in reset. RX_DROPPED cleared.
     - ``-``
   * - completer
     - Reset.
     - Completes accepted reads, then resets. UR_COUNT is kept.
     - Completes accepted reads. Accepts no new ones. UR_COUNT cleared.
     - ``-``
   * - fabric_tx
     - Reset, credit counters cleared.
     - Sends accepted completions and the TLP it holds, then resets. Credit counters carry on.
     - Sends what it holds. Gets no new flush or doorbell requests.
     - ``-``
   * - window_translator
     - Reset, every window disabled.
     - Holds its state.
     - Reset, every window disabled.
     - Carries on with requests already taken.
   * - command_builder
     - Reset.
     - Carries on during the drain. Holds its state and lands no SQE or PRP row write at an edge of the core reset.
     - Reset.
     - ``-``
   * - ordering_tracker
     - Reset, every slot free, every record free.
     - Carries on during the drain. Holds its state and makes no SRAM access or fabric request during the reset.
       Slot ageing carries on.
     - Reset. Later CQEs of earlier commands are dropped as writes to a disabled queue, and their flush completions
       are stale.
     - Notices produced meanwhile are dropped and counted, their records freed.
   * - queue_manager
     - Reset, every queue disabled.
     - Holds its state and requests no doorbell.
     - Reset, every queue disabled until QCTRL.enable is written.
     - ``-``
   * - axil_regs
     - Reset.
     - STATUS bit 2 reads 1.
     - The registers reset; the AXI4-Lite channel does not. No ``axil_*ready`` is high; only the response of an
       access taken before the hold-off is presented.
     - STATUS bit 3 reads 1.
   * - controller_queues
     - Reset, both FIFOs empty.
     - Requests accepted until the FIFO is full.
     - Both FIFOs empty. No request accepted.
     - Reset, both FIFOs empty. No request accepted and no notice presented.
   * - fabric ports
     - No transfer, no credit return.
     - ``fab_rx_ready`` and ``fab_rx_np_ready`` low. Transmit drains, then idle.
     - ``fab_rx_ready`` and ``fab_rx_np_ready`` low.
     - ``-``
   * - AXI4-Lite ports
     - No transfer.
     - ``-``
     - No ``axil_*ready`` high. Only the response of an access taken before the hold-off is presented.
     - ``-``
   * - controller ports
     - No transfer.
     - ``ec_req_ready`` low once the FIFO is full. No new notice.
     - ``ec_req_ready`` low. A notice already presented stays until taken.
     - No transfer.

The port-level details, including the first access after each reset, are given in the interface document, section
Reset behaviour at the ports.

Memories and access slots
=========================

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 19 19

   * - Group
     - Macros
     - Row
     - Written by
     - Read by
   * - SQE banks
     - 4 x fakeram_256x128
     - 16 bytes of one SQE per bank
     - builder, odd edges
     - completer, even edges
   * - PRP banks
     - 4 x fakeram_256x128
     - 2 PRP entries per bank
     - builder, odd edges
     - completer, even edges
   * - CQE ring
     - 1 x fakeram_256x128
     - one 16-byte CQE
     - fabric_rx, even edges
     - tracker, odd edges
   * - Context
     - 2 x fakeram_256x64
     - 64 bits of one context per bank
     - tracker, both edges
     - tracker, both edges

Every macro is clocked by clk_core through the ``sram_256x128`` or ``sram_256x64`` wrapper. The completer reads the four
banks of one group together at an even edge, which gives one 64-byte completion beat every two clk_core cycles. The
builder's rows launch from clk_div2 registers at an even edge and are written at the odd edge after it, so each group has
one write slot in every clk_div2 cycle. The builder needs two slots per SQE (the SQE row, then the PRP row), which
matches one SQE every two clk_div2 cycles.

The tracker is the only user of the context macros. It uses the odd edges from its clk_div2 registers (port A) and the
even edges through clk_core staging registers loaded at the odd edge before (port B). That gives two accesses per
clk_div2 cycle against the one and a half needed: a write at allocation, and reads at the CQE and at the flush
completion. Read data from port A and from the CQE ring is taken by a clk_div2 register at the next even edge. Port B
data is taken by a clk_core register at the next odd edge and then by clk_div2.

The kit's simulation model of these macros ORs each write into the row. Every simulation therefore uses the project's
own plain-write models of ``fakeram_256x128`` and ``fakeram_256x64``, which keep the kit's ports and read timing, replace
the row on a write and drive X on ``rd_out`` while ``ce_in`` is low.

Window translator
=================

Each window holds a base, an end (exclusive) and a translation, all 4 KiB granular, and is stored as the offset
``translation - base`` when applied. A window matches when base <= address < end. Each window computes its match and its
own minimum of its end, the next 32 KiB boundary and the request's end in parallel. A one-hot select of the
lowest-numbered match then picks that minimum as the next address and carries the window's offset into the stage
register. No add or subtract follows the select. The second stage adds the offset and derives the block count (1 to
64), the block offset and the LBA of the segment.

Window fields are written to shadow registers and applied by a write to the window's CTRL register. An enable is
refused, with the sticky window error flag, when the window is empty or overlaps another enabled window. An apply takes
effect between two segments, and the offset in the stage register keeps every segment translated by the window that cut
it.

Ordering tracker pipeline
=========================

The tracker keeps a slot table of 256 entries in flops (state FREE, WAIT_CQE, WAIT_FLUSH or RETIRE, generation bit,
bank and orphan bits, quarantine bit and a three-bit age) and a record table of 64 entries indexed by request tag (active, walk done, segments
outstanding, failed, lowest failed block offset with its status and NVMe status, block count and queue). The context
row in SRAM holds the request tag, queue, block offset, block count and flush address of each slot. Five events act on
these tables: allocation from the builder, a CQE event from fabric_rx, a flush completion from fabric_rx, the slot
scan, which times out aged slots and ends the segments of a disabled queue that wait for their CQE, and the release of
a completed record as a notice. The context is written at allocation, before the builder commits the slot, so no
CQE can arrive ahead of it. The stages, stalls and bypasses,
and the hazards that the cycle model found, are given in the document Ordering tracker pipeline.

Model checking
==============

The ordering rules are checked in Murphi before the tracker's RTL is written, with one model of the messages between
SSD, peer, block and controller and one cycle model of the tracker pipeline. ``make model`` runs both outside CI.
Their sizes, results, what they leave out and what was decided because of them are given in the document Model
checking. Two decisions came from them. A slot released while its flush read is outstanding keeps that read as an
orphan on the other tag bank. Clearing a queue's enable stops a walk on that queue at its next block offset, and a walk
waiting for a slot of it, with QUEUE_DISABLED. It ends every segment of the queue still waiting for its CQE with
QUEUE_DISABLED and quarantines its slot, while segments waiting for their flush completion finish normally. Setting the
enable frees those slots, and software sets it only when every request on the queue has had its notice and the SSD's
queue pair has been re-created. This is also how software recovers a slot whose CQE was lost.
A request outstanding at a clk_div2 reset gets no notice, and the controller treats it as abandoned. The flush read
proves that the data has arrived only if the switch keeps the SSD's posted writes to the peer in order ahead of it,
as PCIe ordering on one path does, which the integration must preserve.

Floorplan
=========

The die is fixed at 288.576 x 207.360 um (59,839 um2, within the project's limit of 59,840 um2), a rectangle of
1.4:1. The core keeps one placement step inside each die edge, 1.728 um in x (the least common multiple of the 192 nm
reservation grid and the 54 nm site) and 2.160 um in y (eight rows, which keeps the macro pins on M4 tracks), and is
285.120 x 203.040 um. The outline was sized so that the cell area with scan flops, before taps, buffers and the clock
tree, and the macro area together fill 52% of the core. The floorplan takes the die as given and reports the
utilization against its core.

The cell estimate comes from ``make unit_cells`` on run 014's synthesis (``NUM_WINDOWS`` = 8). Synthesis keeps the
hierarchy only in the names of flops, clock gates and macros. Every other gate is counted with the unit whose registers
and macros take most of its loads, resolved from the registers back through the logic, and a gate that drives ports
alone is counted with its drivers. Cells include the 260 clock gates, and the area is taken with scan flops.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Flops
     - Cells
     - Area (um2)
   * - fabric_rx
     - 2,120
     - 7,772
     - 1,271.4
   * - fabric_tx
     - 866
     - 4,638
     - 625.2
   * - completer
     - 1,444
     - 5,470
     - 837.8
   * - window_translator
     - 1,906
     - 11,808
     - 1,774.2
   * - command_builder
     - 798
     - 3,969
     - 569.8
   * - ordering_tracker
     - 8,005
     - 68,642
     - 8,658.0
   * - queue_manager
     - 264
     - 3,621
     - 427.5
   * - axil_regs
     - 2,732
     - 8,597
     - 1,548.3
   * - controller_queues
     - 746
     - 1,257
     - 312.0
   * - clock_reset
     - 46
     - 147
     - 26.3
   * - Total
     - 18,927
     - 115,921
     - 16,050.5

The largest register groups are counted with the logic that feeds them:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Register group
     - Flops
     - Cells
     - Area (um2)
   * - ordering_tracker slot table, 256 x 9 bits
     - 2,304
     - 22,341
     - 2,800.5
   * - ordering_tracker record table, 64 x 66 bits
     - 4,224
     - 30,229
     - 3,962.1
   * - window_translator windows
     - 1,248
     - 2,535
     - 599.1
   * - axil_regs window and queue registers
     - 2,496
     - 2,756
     - 948.7
   * - fabric_rx CQE buffer
     - 1,408
     - 1,607
     - 530.0
   * - fabric_tx transmit data, 512 bits
     - 512
     - 1,648
     - 267.1
   * - completer completion data and capture slices, 2 x 512 bits
     - 1,024
     - 2,679
     - 494.6

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - fakeram_256x128 (9)
     - 16.72 x 84.00 um, 1,404.48 um2 each, 12,640.32 um2
   * - fakeram_256x64 (2)
     - 16.72 x 42.00 um, 702.24 um2 each, 1,404.48 um2
   * - Macro area
     - 14,044.80 um2
   * - Cell area with scan flops
     - 16,050.5 um2 (run 014's synthesis)
   * - Core area at 52%
     - (16,050.5 + 14,044.8) / 0.52 = 57,876 um2
   * - Core outline at 1.4:1
     - width sqrt(1.4 x 57,876) = 284.7 um, height 203.3 um
   * - Core used
     - 285.120 x 203.040 um (1,485 M7 reservation pitches by 752 rows), 57,890.8 um2, 52.0%
   * - Die
     - 288.576 x 207.360 um, 59,839 um2
   * - Utilization at the start of placement
     - 52.03% (run 014, with the 577 tie cells and the resizing of the floorplan stage)

The cell area is taken with scan flops because scan replacement comes after the floorplan. SDFHx1 is 0.0729 um2 larger
than DFFHQNx1, so the 18,927 flops add 1,380 um2. A core sized from plain flops would be 55,222 um2 and would land at
54.5% after replacement. ``NUM_WINDOWS`` is 8, the lowest legal count, and each further window adds about 1,150 cells
(run 001).

The first plan of about 50,000 cells and 7,300 um2 assumed about 12,000 flops, of which 1,500 were in the tracker's
slot and record tables. The tables hold 6,528 flops, and with the next-state logic of the five events that act on
every entry they synthesize to 52,570 cells, more than the whole first plan. A window also costs twice the flops that
were assumed (156 in the translator and 156 shadow flops in the register file), so eight windows take the 2,500 flops
planned for sixteen, while the 512-bit data registers of fabric_tx and the completer (1,536 flops, 4,327 cells) are a
small share.

Macro placement
---------------

The 84 um macros stand in one row along the south edge. East of the fabric band the eight SQE and PRP macros form four
face-to-face pairs. In pair k, SQE bank k is mirrored so that its pins face east and PRP bank k faces west, and the
channel between them holds the slice-k read select, the 128-bit capture register, the write data registers and the
hold delay cells. The backs of neighbouring pairs abut. The CQE ring ends the row at the east core edge, facing west
into a fifth channel behind PRP bank 3. Every channel is 10 um wide, and the fabric logic takes the band along the
whole west edge, which is 84.640 um wide (285.120 - 9 x 16.72 - 5 x 10) against a minimum of 35 um. The coordinates
are those of run 014's floorplan, in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 28 22 20 30

   * - Macro or channel
     - x (um)
     - y (um)
     - Orientation
   * - fabric band
     - 1.728 to 86.368
     - 2.160 to 205.200
     - no macro
   * - SQE bank 0, channel 0, PRP bank 0
     - 86.368 to 129.808
     - 2.160 to 86.160
     - MY, channel, R0
   * - SQE bank 1, channel 1, PRP bank 1
     - 129.808 to 173.248
     - 2.160 to 86.160
     - MY, channel, R0
   * - SQE bank 2, channel 2, PRP bank 2
     - 173.248 to 216.688
     - 2.160 to 86.160
     - MY, channel, R0
   * - SQE bank 3, channel 3, PRP bank 3
     - 216.688 to 260.128
     - 2.160 to 86.160
     - MY, channel, R0
   * - channel 4, CQE ring
     - 260.128 to 286.848
     - 2.160 to 86.160
     - channel, R0
   * - context bank 0, channel, context bank 1
     - 243.408 to 286.848
     - 163.200 to 205.200
     - MY, channel, R0

The two context macros stand side by side in the north-east corner, facing each other across their own channel, which
leaves 77.04 um between them and the row. The translator, builder, tracker and queue manager fill the north-centre
region between the fabric band and the context pair. Every macro is flush with a core edge, so no short rows are left
beside it, and none is rotated, since the M4 pins of these macros are on one vertical edge. The macro figures are from
the kit's abstracts.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Edge
     - Pins
     - Placement
   * - West
     - 1,345
     - Transmit on the lower half beside the completion data, receive on the upper half. 673 pins in 103.7 um need a
       pitch of 154 nm, met on every second M4 track (96 nm).
   * - North
     - 374
     - AXI4-Lite (114) and controller queues (260) above the north-centre logic, on M5.
   * - South
     - 41
     - ``clk_core`` alone under the south macro channel nearest the centroid of the register clock pins, reset and
       scan under the fabric band.

Clock tree
==========

All three clocks start at the ``clk_core`` pin. The pin sits on the south edge, under the channel of the south macro
row that lies nearest the centroid of the register clock pins after the first global placement, so that the path from
the pin to the middle of the sinks is short and runs between the macros rather than under them. A BUFx16f on the first
row above the pin drives the trunk to the root cells. The root cells are the clock mux, the clk_core root buffer and
the two divider gates, which stand together at the centroid of the sinks, so that the three trees share their first
wire. Clock nets that reach no register get double spacing on M5 and M6 at the layers' own width, since a
double-width wire on either layer meets its vias in shapes that break the rectangles-only rule.

Every register hangs from one group driver. Every clock gate of the functional logic is cloned before the tree is
built: its registers are split into groups of at most 24 by repeated halving along the longer side of their spread,
and halved further while a group spreads over more than 30 um in either direction, and one copy of the gate stands at
the centre of each group, an ICGx5, or an ICGx8DC for a group of more than 20 registers. The copies share the enable
and the test enable of the gate, so the enable of a gate is checked against a clock arrival close to that of its own
registers. The registers that no gate serves are grouped the same way on each root net, and each group gets a BUFx4f
clock buffer at its centre. The tree builder then builds one tree on each root net alone (the clk_core root buffer's
net and the two divider gates' nets), whose sinks are the group drivers, 24 to a cluster within 40 um, and builds
nothing below a driver. Every tree net longer than 80 um is then buffered, before any measurement. The builder
balances the drivers' clock inputs but not the drivers' own delay and load, so after the tree a trim step measures the
mean arrival of each group's registers and puts a chain of BUFx4 trim buffers ahead of each group driver that lands
earlier than the 90th percentile of its clock's groups, the number of buffers nearest the gap, in four rounds. The
first round puts in half the buffers that 20 ps a buffer calls for, and the later rounds size each chain by the delay
that the chains in place measure from their first buffer's input to their group driver's input. Long tree nets are
buffered again once the macros hang from the tree, and a group that then lands more than 0.3 buffer past the target
loses the buffers next to its driver that leave it at most that far past. The root clock mux is taken in its SLVT
form. The divider gates are not cloned.

The macro clock pins are taken off the tree during clock tree synthesis and joined to the register tree afterwards,
each through a buffer of its own hung from a tree net within 80 um while one is near, so that the hold stage's
long-wire repair leaves it alone, and aimed 20 ps earlier than its final offset. After that repair the hold stage
brings each macro to 40 ps ahead of the mean arrival of the divided-clock registers that write it, or to 65 ps ahead
of the latest of them where that is later, with a chain of buffers ahead of its clock buffer, so that the crossing
mismatch keeps 15 ps for routing and the later repairs. A macro that lands later than that is reported and left.
After the tree is built, a chain of buffers ahead of each divider gate brings that clock's registers towards 20 ps after
the mean arrival of clk_core's registers, inside the 0 to 70 ps that the insertion targets and the mismatch limit
allow, and on the side that hold at the macros needs. Delay is only added, in whole buffers, so a divided clock that
already lands later stays there. clk_core is delayed only if a divided clock lands more than 60 ps after it. After the
last round the stage checks that each divided clock's registers land 0 to 70 ps after clk_core's, and stops outside
that window. The port
registers of each interface are to be balanced as a group, which no step of the flow does yet. The project's own clock
report gives skew, insertion delay and crossing mismatch at both corners.

The clock report uses these definitions. Arrivals are the late rising arrivals at clock pins with the constraints'
derates, counted from the ``clk_core`` port.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Definition
   * - Insertion delay
     - latest arrival at a register or macro clock pin of the domain, at SS
   * - Skew
     - latest less earliest arrival at the register and macro clock pins of the domain
   * - Crossing mismatch
     - at every endpoint captured by one clock from another, on its worst setup path, the capture clock's arrival at
       the endpoint's register less the launch clock's arrival at the startpoint's register

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Value
   * - Insertion delay, clk_core
     - at most 350 ps
   * - Insertion delay, clk_div2 and clk_div4
     - at most 420 ps
   * - Skew within each domain
     - at most 80 ps
   * - clk_core against a divided clock at crossing registers and macros
     - at most 80 ps
   * - Divided clock after clk_core at the macros
     - 20 to 60 ps
   * - Port registers against their group mean
     - within 5% of the period (44.4, 88.9, 177.8 ps)

Power and routing
=================

Signal routing uses M1 to M7. M1 and M2 carry the rails, M5 and M6 the lower straps and M8 and M9 the upper straps, and
the M9 straps are the supply pins of the block. M5 straps run over every macro to reach its M4 supply stripes.

One M7 track in three is reserved for the top level across the whole block. On the kit's M7 grid (offset 16 nm, pitch
64 nm, counted from the die's west edge) these are the tracks at x = 0.016 + 0.192 k um. The block is placed on a
192 nm grid in x so that the reservation lines up with the top's tracks. The flow puts a routing obstruction on every
reserved track, the power grid's via stacks through M7 avoid them, and the abstract LEF leaves them free. Across the
288.576 um die the M7 grid has 4,509 tracks, and 1,503 of them are reserved (run 014's floorplan), which leaves 3,006
to the block.

Test
====

Every flop, including the reset synchronizers and the phase counter, is replaced by a scan flop after floorplan and
stitched by location after global placement into 16 chains, kept separate for each clock tree, with a lockup latch
where a chain must change tree. No chain ends on the first stage of a synchronizer. The ASAP7 scan flop has only an
inverted output, so the chains invert, and the scan shift simulation accounts for that. Shift mode is timed at 100 MHz.

Budgets
=======

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and 10% on the
typical-only SRAM views. Setup uncertainty is 3% of each period (26.667, 53.333, 106.667 and 300 ps) and hold
uncertainty 8 ps. Flop and delay cell figures below are read from the kit's LVT and RVT libraries at a light load and
are estimates, as is every wire delay.

SRAM read path
--------------

The completer reads at an even edge and the capture flop beside the pins takes the data at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - clk_core period
     - 888.9
   * - Setup uncertainty
     - -26.7
   * - Skew, budgeted at the domain limit
     - -80.0
   * - Clock OCV on the uncommon part (estimate)
     - -17.5
   * - Access, 218 ps + 10% for the typical-only view
     - -239.8
   * - SQE or PRP select, two levels (estimate)
     - -60.0
   * - Pin to capture flop, about 10 um (estimate)
     - -30.0
   * - Capture setup, SDFHx1 (estimate)
     - -25.0
   * - Margin
     - 409.9

In the following cycle the 128-bit slice of each channel travels to the transfer register in the fabric band. From
channel 3 that is about 150 um west and 40 um north. The rows are 64-byte blocks and the data stays address-aligned, so
the path holds no shifter. Of 888.9 ps, 26.7 ps of uncertainty, 80 ps of skew, 17.5 ps of OCV, 65 ps of clock-to-output
and 25 ps of setup leave 675 ps for about 200 ps of buffered wire. Across the macros the bus runs on M6 above the M4
macro obstructions, with M5 and the unreserved M7 tracks for the vertical legs.

Completer latency
-----------------

The first beat of a read leaves within 8 clk_core cycles of the edge that accepted it.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Stage
     - Register
   * - 0
     - TLP accepted
     - receive register
   * - 1
     - aperture hit, class, row and length decoded
     - decode register
   * - 2
     - wait for an even edge (at most one cycle)
     - decode register held
   * - 3
     - address sampled by the four banks at an even edge
     - SRAM
   * - 4
     - 218 ps access, slice select
     - capture register
   * - 5
     - header and data to the fabric band
     - transfer register
   * - 6
     - arbitration, completions first
     - transmit register
   * - 7
     - beat transferred when ``fab_tx_ready`` is high
     - ``fab_tx_*``

The table shows the worst case, in which edge 2 is odd. Seven cycles are used, and the eighth covers one TLP (a flush read or doorbell write) that already holds the transmit
register when the completion arrives. Because completions have first priority, a second loss cannot happen. The bound
also needs the read to find its even slot free on time, which the non-posted ready rule of the interface document
ensures. That rule lets the next read in only when its first row will meet edge 3 of its own count.

Translator loop
---------------

The next segment's address depends on the match, select and minimum of the current one, so that loop must close in one
clk_div2 cycle at SS.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - clk_div2 period
     - 1777.8
   * - Setup uncertainty, 3%
     - -53.3
   * - Skew, budgeted at the domain limit
     - -80.0
   * - Clock-to-output, SDFHx1 at SS (estimate)
     - -65.0
   * - Setup (estimate)
     - -25.0
   * - Available for logic and wire
     - 1554.4
   * - Available after 5% OCV on the data path
     - 1480.4

The loop holds about 23 levels: 3 to fan the address out to 24 windows, about 11 for the comparisons and the three-way
minimum inside each window, 4 for the one-hot priority, 4 for the AND-OR select and 1 for the load mux. The comparisons
against the 32 KiB boundary need no incrementer, since end < (A + 1) x 32 KiB holds exactly when end[63:15] <= A. At
about 46 ps per level (2.2 ns for 48 levels, the estimate in the design review, case 9), 23 levels take about
1,060 ps, which leaves about 420 ps. The figure is an estimate until placed timing at SS is recorded.

SRAM write slot
---------------

A builder row launches from a clk_div2 register at an even edge and is written at the next odd edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Even edge to odd edge
     - 888.9
   * - Setup uncertainty
     - -26.7
   * - clk_div2 later than clk_core, at the mismatch limit
     - -80.0
   * - Clock OCV on the uncommon part (estimate)
     - -35.0
   * - Clock-to-output at SS (estimate)
     - -65.0
   * - Macro setup, 50 ps + 10%
     - -55.0
   * - Two hold delay cells at SS (estimate)
     - -140.0
   * - Channel wire (estimate)
     - -30.0
   * - Margin
     - 457.2

Hold at the macros
------------------

The hold check of a clk_div2 launch into a macro is made at the even edge itself. At FF the divided clock offset shrinks
to about half and OCV takes most of the rest.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item at FF
     - ps
   * - Macro hold, 50 ps + 10%, and 8 ps uncertainty
     - 63
   * - Divided clock offset at FF, lower end
     - -10
   * - Clock OCV, 5% of about 420 ps of uncommon tree at FF (estimate)
     - +21
   * - Clock-to-output at FF (estimate)
     - -30
   * - Wire (estimate)
     - -3
   * - Shortfall before delay cells
     - 41

One HB4xp67 (35 ps at FF) and one HB3xp67 (27 ps) cover the shortfall with about 20 ps to spare. The SQE and PRP groups
have about 1,100 inputs launched from clk_div2 (4 x 2 x 138), and the context banks and ring address about 160 more.
Two cells on each of these take about 240 um2 in the channels. The offset is a margin, not a guarantee, so hold at FF after routing
is the figure that counts.

Port budgets
------------

Port delays are written with ``at_mean_arrival`` of the port's own clock, and the port registers are held within 5% of
the period of their group mean. The internal part is what remains for the path between the pin and its register.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Interface
     - External
     - Internal
     - Arithmetic
   * - Fabric in
     - 360 ps
     - 433 ps
     - 888.9 - 360 - 26.7 - 44.4 - 25 (setup)
   * - Fabric out
     - 400 ps
     - 353 ps
     - 888.9 - 400 - 26.7 - 44.4 - 65 (clock to output)
   * - AXI4-Lite in
     - 800 ps
     - 811 ps
     - 1777.8 - 800 - 53.3 - 88.9 - 25
   * - AXI4-Lite out
     - 800 ps
     - 771 ps
     - 1777.8 - 800 - 53.3 - 88.9 - 65
   * - Controller in
     - 1,600 ps
     - 1,646 ps
     - 3555.6 - 1600 - 106.7 - 177.8 - 25
   * - Controller out
     - 1,600 ps
     - 1,606 ps
     - 3555.6 - 1600 - 106.7 - 177.8 - 65
   * - ``div_sync``, ``scan_in``, ``scan_out``
     - 40% of period
     - 60% less margins
     - no budget stated, held to 40% of their clock's period

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF. The minimum external delay is 0, so an input
register clocked up to 44 ps late against the mean needs that much plus 8 ps of hold delay on its input path.

IR drop
-------

The limit is 3% of the nominal 0.7 V, 21 mV on VDD and 21 mV on VSS, from the switch's supply to the block's cells. The
drops of the switch's grid and of the block add, so the limit is shared: 2% (14 mV) for the switch's grid down to the
block's M9 supply pins, and 1% (7 mV) for the block, measured from those pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - SRAMs, 9 x 3.0 mW + 2 x 1.8 mW
     - 30.6 mW
   * - Logic and clock at TT (estimate)
     - 40 to 60 mW
   * - Current at 0.7 V
     - 101 to 130 mA
   * - Macro row along the south edge
     - 27 mW, 38.6 mA
   * - Allocation: M8 and M9 straps
     - 3 mV
   * - Allocation: M5 and M6 straps with their vias
     - 2 mV
   * - Allocation: M1 and M2 rails
     - 2 mV

The macro row draws about a third of the current from a strip 84 um high, so the M5 straps over the macros and the M8
and M9 straps above the south half are the ones to check first in the static analysis.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Estimate
   * - Cells after synthesis
     - about 116,000 at 8 windows (115,921 cells and 11 macros in run 014)
   * - Flops
     - 18,927, of which the windows take 2,496 and the slot and record tables 6,528 (run 014)
   * - SLVT share
     - at most 28% of cells, LVT first
   * - Power at TT
     - about 31 mW of SRAMs and 40 to 60 mW of logic and clock
