=========================
p2p_initiator interface
=========================

The block connects to the switch through a fabric TLP interface on clk_core, an AXI4-Lite control port on clk_div2,
and the embedded controller's request and notice queues on clk_div4. Every interface is valid/ready. A beat transfers
at a rising edge of the interface clock at which valid and ready are both high, and valid, once high, holds with its
payload until that edge. Ready may change in any cycle.

Clocks at the ports
===================

The AXI4-Lite and controller ports are timed on the block's clk_div2 and clk_div4, whose rising edges are rising edges
of ``clk_core``. The switch marks the phase of its own divided clocks with ``div_sync``. It must drive ``div_sync``
high in the clk_core cycle that ends at each rising edge of its clk_div4 and low in the three cycles between. The
block's clk_div4 then rises at those edges, and its clk_div2 at those edges and at the edges two clk_core cycles later.
The phase is taken from ``div_sync`` during power-on reset only. A later ``div_sync`` pulse in the wrong cycle sets
STATUS.phase_error and changes nothing else.

Ports
=====

Directions are seen from the block.

Fabric receive (west edge, clk_core)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fab_rx_valid``
     - in
     - 1
     - a beat is presented
   * - ``fab_rx_ready``
     - out
     - 1
     - the block accepts a beat of any class (registered)
   * - ``fab_rx_np_ready``
     - out
     - 1
     - the block accepts a non-posted TLP in this cycle (registered, implies ``fab_rx_ready``)
   * - ``fab_rx_sop``
     - in
     - 1
     - first beat of a TLP
   * - ``fab_rx_eop``
     - in
     - 1
     - last beat of a TLP
   * - ``fab_rx_hdr``
     - in
     - 128
     - TLP header, DW0 in bits [31:0]
   * - ``fab_rx_data``
     - in
     - 512
     - payload, address-aligned
   * - ``fab_rx_dwen``
     - in
     - 16
     - bit k marks payload DW k valid
   * - ``fab_rx_cr_valid``
     - out
     - 1
     - a receive credit return, one cycle per return
   * - ``fab_rx_cr_type``
     - out
     - 3
     - credit type of the return
   * - ``fab_rx_cr_count``
     - out
     - 8
     - number of credits returned

Fabric transmit (west edge, clk_core)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fab_tx_valid``
     - out
     - 1
     - a beat is presented
   * - ``fab_tx_ready``
     - in
     - 1
     - the switch accepts the beat
   * - ``fab_tx_sop``
     - out
     - 1
     - first beat of a TLP, always 1
   * - ``fab_tx_eop``
     - out
     - 1
     - last beat of a TLP, always 1
   * - ``fab_tx_hdr``
     - out
     - 128
     - TLP header, DW0 in bits [31:0]
   * - ``fab_tx_data``
     - out
     - 512
     - payload, address-aligned
   * - ``fab_tx_dwen``
     - out
     - 16
     - bit k marks payload DW k valid
   * - ``fab_tx_cr_valid``
     - in
     - 1
     - a transmit credit grant, one cycle per grant
   * - ``fab_tx_cr_type``
     - in
     - 3
     - credit type of the grant
   * - ``fab_tx_cr_count``
     - in
     - 8
     - number of credits granted

AXI4-Lite slave (north edge, clk_div2)
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``axil_awaddr``
     - in
     - 16
     - write byte address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``axil_wdata``
     - in
     - 32
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - write strobes, all zero means no write
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - OKAY (00) or SLVERR (10)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``axil_araddr``
     - in
     - 16
     - read byte address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``axil_rdata``
     - out
     - 32
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - OKAY (00) or SLVERR (10)

Controller queues (north edge, clk_div4)
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ec_req_valid``
     - in
     - 1
     - a transfer request is presented
   * - ``ec_req_ready``
     - out
     - 1
     - the block accepts the request
   * - ``ec_req_data``
     - in
     - 128
     - request, see section Requests
   * - ``ec_ntc_valid``
     - out
     - 1
     - a notice is presented
   * - ``ec_ntc_ready``
     - in
     - 1
     - the controller accepts the notice
   * - ``ec_ntc_data``
     - out
     - 128
     - notice, see section Notices

Clock, reset and test (south edge)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 1.125 GHz clock from the switch's tree
   * - ``div_sync``
     - in
     - 1
     - phase of the switch's divided clocks, clk_core domain
   * - ``scan_clk``
     - in
     - 1
     - 100 MHz shift clock, asynchronous to the others
   * - ``por_n``
     - in
     - 1
     - power-on reset of the whole block, asynchronous, active low
   * - ``rst_core_n``
     - in
     - 1
     - reset of the clk_core domain, asynchronous, active low
   * - ``rst_div2_n``
     - in
     - 1
     - reset of the clk_div2 domain, asynchronous, active low
   * - ``rst_div4_n``
     - in
     - 1
     - reset of the clk_div4 domain, asynchronous, active low
   * - ``scan_mode``
     - in
     - 1
     - selects scan_clk on every tree and forces the reset synchronizers inactive
   * - ``scan_en``
     - in
     - 1
     - shift enable of every scan flop and test enable of the functional clock gates
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs. Every scan flop inverts the shifted data.

Fabric TLPs
===========

Every TLP that the block sends is one beat (sop and eop both 1). The block handles only one-beat TLPs. A beat with sop
high and eop low starts a malformed TLP, whose beats are accepted and discarded up to eop and counted once in
RX_DROPPED.

Header
------

The header carries DW0 in ``hdr[31:0]``, DW1 in ``hdr[63:32]``, DW2 in ``hdr[95:64]`` and DW3 in ``hdr[127:96]``, with
the PCIe bit positions inside each DW. Traffic class, attributes, TD, EP and the TLP processing hint are 0 in every TLP
that the block sends and are ignored on receive.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - DW
     - Bits
     - Field
   * - 0
     - [31:29], [28:24]
     - fmt, type
   * - 0
     - [23], [19]
     - tag[9], tag[8]
   * - 0
     - [9:0]
     - length in DW (0 means 1024)
   * - 1 (request)
     - [31:16], [15:8], [7:4], [3:0]
     - requester ID, tag[7:0], last BE, first BE
   * - 2, 3 (request, fmt[0] = 1)
     - DW2, DW3
     - address[63:32], {address[31:2], 2'b00}
   * - 2, 3 (request, fmt[0] = 0)
     - DW2, DW3
     - {address[31:2], 2'b00}, 0
   * - 1 (completion)
     - [31:16], [15:13], [12], [11:0]
     - completer ID, status (0 SC, 1 UR, 4 CA), BCM (0), byte count
   * - 2 (completion)
     - [31:16], [15:8], [6:0]
     - requester ID, tag[7:0], lower address

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - TLP
     - fmt
     - type
     - Class
   * - MRd
     - 000, 001
     - 00000
     - non-posted
   * - MWr
     - 010, 011
     - 00000
     - posted
   * - Message
     - any
     - 10xxx
     - posted
   * - Cpl, CplD
     - 000, 010
     - 01010, 01011
     - completion
   * - IO and configuration requests, MRdLk
     - any
     - other
     - non-posted

The block sends a 3DW header for an address below 4 GiB and a 4DW header otherwise, and it accepts both. A flush read
or doorbell carries as requester ID the value that the DEVICE_ID register held when fabric_tx took the request, so a
request held across a clk_div2 reset keeps the block's ID. A completion carries DEVICE_ID as its completer ID.

Data
----

Data is address-aligned. ``data[32k+31:32k]`` is DW k of the 64-byte block that holds the TLP's address, so the first
DW of a TLP sits at k = address[5:2], and ``dwen[k]`` marks DW k valid. A one-beat TLP therefore never crosses a 64-byte
boundary. Byte enables are treated as all ones. The block sends first BE 1111 and last BE 0000 for a one-DW request, and
it ignores the byte enables of the requests that it receives.

Received TLPs
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - TLP
     - Handling
   * - MRd that hits aperture pages 0 to 7, at most 128 DW, not crossing a 4 KiB page
     - served by the completer, see section Completions sent
   * - Any other non-posted TLP
     - one Cpl with status UR, counted in UR_COUNT
   * - MWr of 4 DW, 16-byte aligned, that hits a CQE row (section Aperture)
     - written to the CQE ring, event sent to the tracker
   * - Any other posted TLP
     - dropped, counted in RX_DROPPED
   * - Cpl or CplD whose tag matches a slot waiting for its flush
     - flush completion, status SC is success and any other status is FLUSH_ERROR
   * - Any other completion
     - dropped, counted in STALE_FLUSH

Completions sent
----------------

Each 64-byte block that a served read touches is one row of the SQE or PRP group (chosen by offset[11] of that block)
and gives one CplD. The CplD carries the requested DWs of that block, address-aligned, with ``dwen`` set for them. Its
length is the number of those DWs, the byte count is the number of bytes remaining including this completion, the lower
address is address[6:0] of its first DW, and the tag and requester ID are copied from the request. The status is SC. The
completions of one read are sent in address order.

A UR completion is a Cpl with length 0, the request's tag and requester ID, and for an MRd a byte count equal to the
request's length in bytes and a lower address equal to address[6:0]. For any other request the byte count is 4 and the
lower address 0.

Requests sent
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - TLP
     - Fields
   * - Flush read
     - MRd, length 1, address = the segment's translated start + 512 x blocks - 4, tag {bank, generation,
       slot[7:0]}, first BE 1111, last BE 0000
   * - SQ tail doorbell
     - MWr, length 1, address {SQDB_HI, SQDB_LO[31:2], 2'b00} of the queue, data DW = the 5-bit tail, zero-extended
   * - CQ head doorbell
     - MWr, length 1, address {CQDB_HI, CQDB_LO[31:2], 2'b00} of the queue, data DW = the 5-bit head, zero-extended

The generation and bank bits of every slot are cleared only by por. When a slot that waits for its flush completion is
released early, by a re-enable of its queue or by a clk_div2 reset, its outstanding read is remembered as an orphan and
the slot's next flush read uses the other bank. The orphan's completion only clears the orphan, so it cannot finish a
reused slot. A slot that already has an orphan is not released early but stays quarantined until its own flush
completion returns.

Credits
=======

Credit types are 0 PH, 1 PD, 2 NPH, 3 NPD, 4 CPLH and 5 CPLD. Data credits are 16-byte units. One (type, count) pair is
carried per cycle in each direction, and counts of one type may be merged into one return or grant.

Receive credits (``fab_rx_cr_*``) describe the block's buffers. After por the block returns PH 16, PD 16 and NPH 8 once,
in any order. It returns the credits of a TLP when its buffer entry frees: PH 1, and PD ceil(length / 4) for a posted
TLP with data, NPH 1 for a non-posted TLP. A CQE write therefore takes PH 1 and PD 1. NPD, CPLH and CPLD are infinite.
The block never returns them and the switch does not count them. The switch must not send a TLP without its credits.
With credits obeyed ``fab_rx_ready`` falls only for reset or drain, and when the 16 flush completion events wait for the
tracker, which a tracker held in a long core reset can cause. The NPH credit of a read is returned within 4 clk_core
cycles of the edge that accepted it.

Transmit credits (``fab_tx_cr_*``) are granted by the switch for PH, PD, NPH, CPLH and CPLD, after por and then as it
frees space. The block counts them in 12-bit counters that only por resets, so the switch must not hold more than 4,095
of one type granted and unused. NPD is never consumed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - TLP sent
     - Credits consumed
   * - CplD
     - CPLH 1, CPLD ceil(bytes / 16)
   * - Cpl
     - CPLH 1
   * - Flush read
     - NPH 1
   * - Doorbell write
     - PH 1, PD 1

fabric_tx chooses completions first, then flush reads, then doorbell writes. A completion may use the completion
credits granted on ``fab_tx_cr_*`` in the same cycle. A TLP that lacks its credits does not hold up TLPs of another
kind, with one exception: in a cycle in which the switch grants completion credits that still leave the waiting
completion short, no flush read or doorbell write is transferred at the edge after the one that samples that grant.

Non-posted ready and read latency
=================================

The switch may present a non-posted TLP only in a cycle in which ``fab_rx_np_ready`` is high. Posted writes and
completions are gated by ``fab_rx_ready`` alone, so they pass reads that wait. ``fab_rx_np_ready`` is low in the cycle
after a non-posted TLP is accepted, and it rises again only when a read accepted in that cycle still meets the latency
bound.

The first completion beat of an accepted read is transferred within 8 clk_core edges of the edge that accepted it,
provided ``fab_tx_ready`` is high and completion credits are held throughout. The rows of one read are read in
consecutive even slots, so a multi-row read gives one beat every two clk_core cycles. Single-row reads presented back to
back are accepted one every two clk_core cycles. After a read of n rows, with no other read waiting,
``fab_rx_np_ready`` allows the next non-posted TLP to be accepted at the latest 2n cycles after the edge that accepted
the read. A non-posted TLP answered with UR counts as one row.

Credit loop latency
-------------------

The receive buffer of 8 non-posted headers limits read throughput once the switch's credit loop is long. At full rate a
single-row read is accepted every second cycle, so 8 reads span 16 cycles, and the credit of the first read must be
usable by the edge that accepts the ninth. The block returns that credit within 4 cycles of accepting the read. The
switch's credit loop latency, from the edge at which a credit return is sampled to the first edge at which a TLP using it
can be accepted, must therefore be at most 12 clk_core cycles. With that loop the np_ready rule still sustains one
64-byte beat every two cycles. The 16 posted header credits carry one CQE write per SQE, one every four clk_core cycles,
and allow a loop of 60 cycles, so they do not limit.

The testbench's switch model uses a loop of 12 clk_core cycles in both directions. In the transmit direction it grants
CPLH 8, CPLD 32, NPH 4, PH 4 and PD 4 after por and grants each credit back 12 cycles after the TLP that used it. That
is enough for one completion beat every two cycles (8 beats of 4 data credits in 16 cycles) and one flush read every
four cycles.

Aperture
========

The SSDs see a 64 KiB aperture at APERTURE_BASE, which is 64 KiB aligned. An address hits when address[63:16] equals
APERTURE_BASE[63:16], and offset = address[15:0]. Every queue starts on a 4 KiB page, as NVMe requires of a physically
contiguous queue.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Offset
     - Contents
     - SRAM row
   * - 0x1000 q + 0x040 s
     - SQE of slot s of SQ q (q 0 to 7, s 0 to 31)
     - SQE banks, row {q, s}
   * - 0x1000 q + 0x800 + 0x040 s
     - PRP list of slot s of SQ q
     - PRP banks, row {q, s}
   * - 0x8000 + 0x1000 q + 0x010 r
     - CQE r of CQ q (r 0 to 31)
     - CQE ring, row {q, r}
   * - 0x8000 + 0x1000 q + 0x200 to 0xFFF
     - nothing
     - none

The global slot number {q, s} (0 to 255) is also the index of the command's context and slot state.

SQE
---

Bank b of the SQE group holds bytes 16b to 16b + 15 of the SQE, that is DWs 4b to 4b + 3 with DW 4b in bits [31:0].
Every SQE is an NVMe Read. T is the segment's translated start, and pages is the number of 4 KiB pages that
[T, T + 512 x blocks) touches (1 to 8).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - DW
     - Contents
   * - 0
     - [31:16] command identifier {7'b0, generation, slot[7:0]}, [15:14] PSDT 0, [9:8] FUSE 0, [7:0] opcode 0x02
   * - 1
     - NSID of the queue
   * - 2 to 5
     - 0
   * - 6, 7
     - PRP1 = T
   * - 8, 9
     - PRP2: 0 for one page, (T & ~0xFFF) + 0x1000 for two pages, otherwise the list pointer
       APERTURE_BASE + 0x1000 q + 0x800 + 0x40 s
   * - 10, 11
     - SLBA = the request's starting LBA + the segment's block offset
   * - 12
     - [15:0] NLB = blocks - 1, [31:16] 0
   * - 13 to 15
     - 0

PRP list row
------------

The row holds eight 64-bit entries, two per bank, with entry 2b in bits [63:0] of bank b and entry 2b + 1 in bits
[127:64]. Entry k is (T & ~0xFFF) + 0x1000 (k + 1) for k < pages - 1 and 0 otherwise. The row is written for every
segment, whether or not PRP2 points to it.

CQE
---

The block reads these fields of a CQE and ignores the rest.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Use
   * - DW2[4:0]
     - SQ head (SQHD, low 5 bits) of the queue
   * - DW3[7:0], DW3[8]
     - slot and generation of the command identifier
   * - DW3[31:17]
     - status, any non-zero value is COMMAND_ERROR and is reported in the notice

The queue is the one of the CQ page, and the CQ head becomes r + 1.

Requests
========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ec_req_data
     - Field
   * - [63:0]
     - peer byte address, a multiple of 512
   * - [102:64]
     - starting LBA
   * - [118:103]
     - block count in 512-byte blocks, 1 to 65,535
   * - [121:119]
     - queue
   * - [127:122]
     - request tag

At most 64 requests are outstanding, one per tag. The controller must not reuse a tag before it has taken that tag's
notice. The checks at entry are made in this order: tag busy, misaligned address, zero length, queue disabled, first
address outside every window. Requests are walked one at a time, in the order taken. A walk that waits for a free slot
of its queue therefore holds up the requests behind it on every queue, until the slot frees or the queue is disabled.

Notices
=======

Exactly one notice is sent for every request accepted on ``ec_req``, unless a reset loses it as described in section
Reset behaviour at the ports, or the request gets TAG_BUSY while an earlier TAG_BUSY notice for its tag is still
waiting, in which case the two are merged into one notice and the second is counted in NTC_DROPPED. It is sent when the
walk has ended and every segment has finished, timed out or been ended by a queue disable. The order of notices
between requests is free. When several requests complete in one cycle, the lowest tag goes first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ec_ntc_data
     - Field
   * - [5:0]
     - request tag
   * - [11:8]
     - status
   * - [31:16]
     - blocks_good
   * - [46:32]
     - NVMe status of the reported failure (CQE DW3[31:17]), 0 otherwise
   * - [50:48]
     - queue
   * - other bits
     - 0

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Code
     - Status
     - Meaning and blocks_good
   * - 0
     - OK
     - every block transferred, blocks_good = block count
   * - 1
     - MISALIGNED
     - address[8:0] is not 0, blocks_good = 0
   * - 2
     - ZERO_LENGTH
     - block count 0, blocks_good = 0
   * - 3
     - WINDOW_MISS
     - the first address misses every window, blocks_good = 0
   * - 4
     - WINDOW_MISS_MIDWAY
     - the walk stopped at a window miss
   * - 5
     - COMMAND_ERROR
     - a CQE with non-zero status
   * - 6
     - FLUSH_ERROR
     - a flush completion with status other than SC
   * - 7
     - TIMEOUT
     - a segment's CQE or flush did not come in time
   * - 8
     - QUEUE_DISABLED
     - the queue is not enabled at entry (blocks_good = 0), or it was disabled while the request was outstanding
   * - 9
     - TAG_BUSY
     - the tag has an active request, blocks_good = 0, nothing else changes

For statuses 4 to 7, and for QUEUE_DISABLED after entry, blocks_good is the number of blocks from the start of the
request that are known good before the first failed block. It is the lowest block offset, counted from the request's
start, of any segment that failed, timed out, was ended by a queue disable or was never written. The status and NVMe
status are those of the failure at that offset, and the first one seen wins a tie. A later failure at a higher offset
does not change the notice.

Timeouts
--------

A shared tick fires every TIMEOUT_TICK clk_div2 cycles and increments the age of every slot waiting for its CQE or its
flush, saturating at 7. With TIMEOUT_TICK at 0 no slot ages and none times out, whatever TIMEOUT_LIMIT holds. A scan
checks one slot per clk_div2 cycle. A slot whose age is at least TIMEOUT_LIMIT is
finished once with TIMEOUT, so it times out between (TIMEOUT_LIMIT - 1) x TIMEOUT_TICK and
TIMEOUT_LIMIT x TIMEOUT_TICK + 256 clk_div2 cycles after it was allocated or its flush was sent. A timed-out slot stays
allocated and unusable until its own CQE or flush completion arrives, or until its queue is enabled again, which frees
every such slot of the queue. Its late CQE or completion frees the slot and touches no request.

A CQE that never comes leaves its slot quarantined, and the queue's next walk that needs that slot waits for it, with
every request behind it. Software recovers by clearing QCTRL.enable, which ends that walk, waiting for the notice of
every request on the queue, deleting and re-creating the SSD's queue pair and setting QCTRL.enable, which frees the
slot (section Registers). Requests on the other queues then move again.

When the timed-out segment is the last one outstanding of a request whose walk has ended, the request's notice
follows. With ``ec_ntc_ready`` held high and no reset, ``ec_ntc_valid`` rises with that notice at most 7 + 2n clk_div2
cycles after the clk_div2 edge at which the scan quarantines the slot, where n is the number of other notices presented
on ``ec_ntc`` in between. The 7 cycles are the context read and the finish stage (3), the record and notice registers
(2) and the notice FIFO into clk_div4 (2), and every notice ahead takes one clk_div4 cycle. TAG_BUSY notices go first
and a lower complete tag goes ahead of a higher one, so the notice can wait behind every other tag. If no tag is
reused and no TAG_BUSY item arrives meanwhile, n is at most 63 and the bound is 133 clk_div2 cycles.

Registers
=========

The AXI4-Lite port reaches 32-bit registers at 16-bit byte addresses. Address bits [1:0] are ignored. Bits that no
field names read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 16 38

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5032_5001
     - [31:0] block identifier
   * - 0x0004
     - STATUS
     - RO, W1C
     - 0
     - [0] phase_error (W1C), [1] window_error (W1C), [2] core_in_reset (RO), [3] div4_in_reset (RO)
   * - 0x0008
     - DEVICE_ID
     - RW
     - 0
     - [15:0] requester and completer ID
   * - 0x0010
     - APERTURE_LO
     - RW
     - 0
     - [31:16] base[31:16], [15:0] read 0
   * - 0x0014
     - APERTURE_HI
     - RW
     - 0
     - [31:0] base[63:32]
   * - 0x0018
     - TIMEOUT_TICK
     - RW
     - 0
     - [31:0] clk_div2 cycles per tick. 0 stops ageing and turns timeouts off, whatever TIMEOUT_LIMIT holds
   * - 0x001C
     - TIMEOUT_LIMIT
     - RW
     - 7
     - [2:0] ticks. 0 times a slot out at its first check while TIMEOUT_TICK is not 0
   * - 0x0020
     - STALE_CQE
     - RO, write clears
     - 0
     - CQEs whose slot was not waiting or whose generation differed
   * - 0x0024
     - STALE_FLUSH
     - RO, write clears
     - 0
     - completions that matched no waiting flush
   * - 0x0028
     - RX_DROPPED
     - RO, write clears
     - 0
     - unsupported posted TLPs, malformed TLPs, CQEs to a disabled queue
   * - 0x002C
     - TIMEOUTS
     - RO, write clears
     - 0
     - slots timed out
   * - 0x0030
     - UR_COUNT
     - RO, write clears
     - 0
     - requests answered with UR
   * - 0x0034
     - NTC_DROPPED
     - RO, write clears
     - 0
     - notices lost to a clk_div4 reset and merged TAG_BUSY items

Counters are 16 bits wide in [15:0] and saturate. Any write to a counter clears it.

Queue q has its registers at 0x0100 + 0x20 q.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 16 38

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - +0x00
     - QCTRL
     - RW
     - 0
     - [0] enable
   * - +0x04
     - NSID
     - RW
     - 0
     - [31:0] namespace of the queue's commands
   * - +0x08
     - SQDB_LO
     - RW
     - 0
     - [31:2] SQ tail doorbell address, [1:0] read 0
   * - +0x0C
     - SQDB_HI
     - RW
     - 0
     - [31:0] address[63:32]
   * - +0x10
     - CQDB_LO
     - RW
     - 0
     - [31:2] CQ head doorbell address, [1:0] read 0
   * - +0x14
     - CQDB_HI
     - RW
     - 0
     - [31:0] address[63:32]
   * - +0x18
     - QSTATUS
     - RO
     - 0x0100_0000
     - [4:0] sq_tail, [12:8] sq_head, [20:16] cq_head, [24] cq_phase

Clearing QCTRL.enable ends the queue's work in progress:

* The walk of a request on the queue stops at its next block offset with QUEUE_DISABLED. A segment that waits for a
  slot of the queue is ended in the same way instead of waiting, and no further segment of the request is written.
* Every segment of the queue that waits for its CQE is ended with QUEUE_DISABLED and its slot is quarantined, whether
  or not the SSD has fetched its SQE. A CQE for that slot that arrives later is dropped as a write to a disabled queue
  and counted in RX_DROPPED. A CQE that fabric_rx accepted before the register changed but that the tracker takes
  after it is dropped without a count, and its slot stays quarantined.
* A segment that waits for its flush completion is not ended, since the peer still answers the flush read.

The walk sees the cleared enable one clk_div2 cycle after the register changes. The tracker's slot scan (section
Timeouts) ends the waiting segments, each of them at most 260 clk_div2 cycles after the register changes, plus one
cycle for every cycle in which the scan waits while the tracker checks a CQE or flush completion or the core is in
drain or reset. A CQE that the tracker took before the register changed finishes its segment normally.
The notice of each request follows, as for any request, once its walk has ended and every segment has finished, and
its blocks_good follows the rule of statuses 4 to 7. No doorbell is issued for a disabled queue, although one issued
before the register changed is still sent, and a request that reaches the entry check while its queue is disabled
gets QUEUE_DISABLED with blocks_good 0.

Writing QCTRL.enable from 0 to 1 sets the queue's pointers to 0, cq_phase to 1 and frees the queue's quarantined slots,
except a slot that waits for its flush completion and already has an orphan (see Requests sent). Software must enable
a queue only after creating its queue pair on the SSD. It may disable a queue at any time, and it must enable it again
only when every request on it has had its notice and the SSD's queue pair has been deleted and re-created.

Window w, for w below ``NUM_WINDOWS``, has its registers at 0x1000 + 0x20 w. All are RW with reset 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Offset
     - Name
     - Fields
   * - +0x00, +0x04
     - BASE_LO, BASE_HI
     - base [31:12] ([11:0] read 0), base [63:32]
   * - +0x08, +0x0C
     - END_LO, END_HI
     - end, exclusive, same layout
   * - +0x10, +0x14
     - TRANS_LO, TRANS_HI
     - translation, same layout
   * - +0x18
     - CTRL
     - [0] enable. Writing 1 applies the shadow fields, writing 0 disables. Reads give the active enable.

BASE, END and TRANS writes go to shadow registers and read back from them. A CTRL write of 1 is refused when the shadow
window is empty (end not above base) or overlaps another enabled window. A refused enable sets STATUS.window_error and
leaves the window as it was. Re-applying an enabled window is allowed and is checked against the other windows only.
The translated address is address - base + translation.

AXI4-Lite behaviour
-------------------

* One write and one read may be outstanding. AW and W may come in either order, and the next write is accepted after
  the B response of the previous one has been taken.
* An address outside the map, including a window at or above ``NUM_WINDOWS`` and the gaps between registers, answers
  SLVERR, whatever ``wstrb`` holds. A write there changes nothing and a read returns 0.
* Any non-zero ``wstrb`` writes the whole register. An all-zero ``wstrb`` writes nothing and answers OKAY.
* A write to a read-only register or bit changes nothing and answers OKAY.
* The B response of a CTRL write comes after the apply and overlap check. A refused enable still answers OKAY.
* A read returns the state after every write whose B response came before the read's address was accepted.
* No ``axil_*ready`` is high while clk_div2 is in reset; only the response of an access taken before the hold-off is
  presented then (section Reset behaviour at the ports).

Reset behaviour at the ports
============================

Each reset input is taken in by a three-flop synchronizer in every domain it reaches. Count as edge 1 the first rising
edge of a domain's clock at which the input is low. The synchronizer's last stage falls at edge 3, and from then every
port whose logic is in that domain, or whose transfer must reach it, is held off: its ready, or its valid for an output,
is low at every edge of the port's own clock after edge 3 until the reset ends. The domain's registers take their reset
values at edge 5, after the register that joins power-on reset with the domain's own reset, so no transfer is taken at
an edge at which the logic behind it, or a domain that it must reach, is in reset. A core reset first drains, and the
edge at which the drain ends takes the place of edge 3 for the core's hold-off. The specification, section Resets, gives
these edges. Each input must stay low for at least 16 clk_core cycles with clk_core running, and ``por_n`` must see at
least one ``div_sync`` pulse while it is low.

The AXI4-Lite channel registers are reset by power-on reset alone, so every access taken before the hold-off is
answered, across a clk_div2 reset if need be. ``axil_awready``, ``axil_wready`` and ``axil_arready`` follow the
hold-off above, and ``axil_bvalid`` and ``axil_rvalid`` are not held off. A read taken by edge 3 returns the register's
value before the reset. A write whose address and data were both taken by edge 3 is applied before the registers reset
at edge 5, except a window CTRL write, which is answered OKAY without being applied if its overlap check has not ended
when the hold-off begins or has not yet started. A write of which only the address or only the data was taken by edge 3 takes the
other half once the port opens again, and is then applied to the reset registers and answered. After power-on reset
the response registers are empty.

``ec_req_ready`` on clk_div4 takes a clk_div2 reset through its ready register, which also samples synchronizers of
``rst_div2_n`` and ``por_n`` on clk_core. Their last stages fall by clk_div2's edge 2, so the port is low at every
clk_div4 edge after clk_div2's edge 4.

Releases are counted in the same way. Count as edge 1 of a release the first edge of the port's own clock at which the
last reset input that the port depends on is high. The port's ready is high again by edge 17, that is within 16 cycles
of edge 1. After a core reset, edge 1 is the first clk_core edge after the end of the drain at which ``rst_core_n`` is
high, so a release during the drain is counted from the drain's end. A transfer offered in the first cycle in which
ready is high is accepted and handled normally.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports
     - por_n
     - rst_core_n
     - rst_div2_n
     - rst_div4_n
   * - ``fab_rx_ready``, ``fab_rx_np_ready``
     - low
     - low within 8 cycles after the input falls, until the core leaves reset
     - low
     - unaffected
   * - ``fab_rx_cr_*``
     - idle, then PH 16, PD 16, NPH 8
     - returns carry on during the drain, then those of discarded TLPs after the reset
     - returns carry on
     - unaffected
   * - ``fab_tx_*``
     - idle, transmit credit counters cleared
     - completions of accepted reads and the TLP held are sent, then idle. Credits kept.
     - completions of accepted reads are sent, no new flush or doorbell
     - unaffected
   * - ``axil_*``
     - idle
     - unaffected, STATUS.core_in_reset reads 1
     - every ``axil_*ready`` low; only the response of an access taken before the hold-off is presented. The registers
       take their reset values; the channel registers do not reset
     - unaffected, STATUS.div4_in_reset reads 1
   * - ``ec_req_ready``
     - low
     - high until the 4-entry FIFO is full
     - low, requests in the FIFO lost
     - low, requests in the FIFO lost
   * - ``ec_ntc_*``
     - idle
     - no new notice, queued notices still sent
     - a presented notice holds until taken, queued notices lost
     - idle, notices lost and counted in NTC_DROPPED

A drain cut short by its limit discards what is left. A received TLP that is discarded gets its credits back after the
reset. A completion that ``fab_tx_ready`` held back is withdrawn, and ``fab_tx_valid`` falls without a transfer. That is
the only case in which valid falls before ready.

After a clk_div2 reset every queue is disabled and every window, register and counter is at its reset value. Software
must delete and re-create the SSD's queue pair before it sets QCTRL.enable again. Requests accepted before the reset get
no notice. CQEs of earlier commands that arrive while their queue is disabled are dropped and counted in RX_DROPPED.
Flush completions of earlier commands are dropped and counted in STALE_FLUSH, except the own completion of a slot that
the reset kept waiting (section Requests sent), which frees that slot.

After a clk_div4 reset, requests taken by the translator before the reset go on, and their notices are sent if they are
produced after the reset has ended. The controller must accept a notice for a tag that it does not hold and may discard
it. Until such a request ends, a new request with the same tag gets TAG_BUSY.

Concurrent access
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Builder write and completer read of one SQE or PRP row
     - The write uses an odd slot and the read an even slot, so they never collide. The read returns the old row or
       the new one, depending only on which slot comes first. The four banks of a group are written in one slot, so a
       row is never half old and half new. The SQ tail doorbell is sent only after both the SQE row and the PRP row of
       the slot have been written, so an SSD that reads only entries below the tail never sees a partial row.
   * - CQE write and tracker read of one ring row
     - fabric_rx writes in an even slot and the tracker reads in an odd slot. The event is sent after the write, so
       the read returns the new CQE. The SSD cannot write the row again before the CQ head has passed it, which happens
       only after the tracker has read it.
   * - Allocation and CQE of one slot
     - The context is written and the slot state set before the slot is committed and its doorbell sent, so no CQE for
       the slot can be processed before its context exists.
   * - AXI4-Lite write to a window in use
     - Field writes go to the shadow and have no effect on traffic. A CTRL write takes effect between two segments. A
       segment is cut and translated by one version of the window, and a walk in progress may use the old window for
       some segments and the new one for later ones.
   * - Two queues on one doorbell path
     - Doorbells are sent one at a time, round robin over queues and kinds. The order between queues is free. Within one
       queue and kind the values are coalesced, so only the latest value is sent, and each value is ahead of the
       previous one in ring order by 1 to 31.
   * - Completion, flush read and doorbell at fabric_tx
     - A completion goes first, then a flush read, then a doorbell. A TLP without credits does not hold up the others.
   * - Posted writes and completions behind a waiting read
     - They pass it. Only non-posted TLPs wait for ``fab_rx_np_ready``.
   * - CQE write to the CQ of a disabled queue
     - The write is discarded, its credits are returned and it is counted in RX_DROPPED. The row is not written and
       the tracker gets no event, so no slot, request or doorbell changes. Enabling the queue resets its pointers.
   * - Notice against a clk_div4 reset
     - A notice produced while clk_div4 is in reset, one waiting in the crossing FIFO when the reset begins, and one
       presented on ``ec_ntc`` when it begins are lost and counted in NTC_DROPPED, and the request's record is freed.
       A notice produced after the reset ends is delivered.
   * - Two flush completions for one slot
     - The first one whose generation and bank match the slot's and finds it waiting frees the slot and toggles its
       generation. A second completion then finds the slot free, or waiting again with the other generation, and is
       dropped and counted in STALE_FLUSH. Since a timed-out slot is kept until its own completion arrives, a stale
       completion can only match again if a duplicate arrives after two further uses of the slot.
   * - Late CQE for an earlier use of a slot
     - Its generation differs or the slot is not waiting for a CQE, so it is dropped and counted in STALE_CQE.
   * - Timeout against a late CQE or flush completion
     - The segment is finished exactly once, by whichever comes first. A late arrival after the timeout only frees the
       slot.
   * - Queue disable against a CQE already accepted
     - The segment is finished exactly once. A CQE that the tracker took before the register changed reaches its check
       ahead of the scan and finishes the segment. One that fabric_rx accepted but the tracker takes after the change
       is dropped without a count, and the scan ends the segment with QUEUE_DISABLED.
   * - Reuse of a request tag
     - A request whose tag has an active record gets a TAG_BUSY notice, or is merged into one that is still waiting
       (section Notices), and changes nothing else. The original request goes on and sends its own notice with the
       same tag. The order of the two notices is free, and the one whose
       status is not TAG_BUSY belongs to the original.
   * - Several requests complete in one cycle
     - One notice per cycle, lowest tag first.
   * - AXI4-Lite read and write to one register
     - A read accepted after the write's B response returns the new value. A read accepted while the write is still
       outstanding returns the old or the new value.
   * - APERTURE or DEVICE_ID write while the SSDs use them
     - The new value applies from the next TLP decoded or sent. Software changes them only while the queues are idle.
