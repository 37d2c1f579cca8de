==========================
p2p_initiator integration
==========================

The p2p_initiator is delivered as a hard block for one storage engine of the switch. It is a flat ASAP7 layout of
288.576 x 207.360 um with eleven SRAM macros along its south edge and in its north-east corner. It takes one clock,
``clk_core`` at 1.125 GHz, and makes clk_div2 and clk_div4 from it inside. Its supply pins are the M9 straps, and one
M7 track in three is left free across the whole block for the switch's own wires. Ports, packet formats and registers
are specified in the p2p_initiator interface document, and the design behind them in the p2p_initiator specification.

Figures in this document name the run that measured them. The layout now being made with the flow of commit
91d639f, which has the clock structure described under Clocks, has not been measured yet. The figures of runs 011 and
013 come from the earlier RTL and clock structure.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 288.576 x 207.360 um, 59,839 um2
   * - Core
     - 285.120 x 203.040 um, 1.728 um inside the die in x and 2.160 um in y
   * - Macros
     - nine fakeram_256x128 in one row along the south edge, two fakeram_256x64 in the north-east corner
   * - Signal layers used inside
     - M1 to M7
   * - Supply layers
     - rails on M1 and M2, straps on M5, M6, M8 and M9, pins on M9

The block's west edge must lie on the switch's 0.192 um reservation grid, so that the block's M7 tracks coincide
with the switch's (section Routing over the block). The block is placed in R0 or MX. Mirrored about the y axis (MY or
R180), its M7 tracks would lie 0.032 um off the switch's grid.

Pins
====

Every signal pin is on the die edge. Pins on the west edge are on M4, pins on the north and south edges on M5.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 10 42

   * - Interface
     - Pins
     - Edge
     - Layer
     - Span along the edge (die coordinates)
   * - Fabric receive, ``fab_rx_*``
     - 673
     - west
     - M4
     - upper half, y 103.680 to 207.360 um
   * - Fabric transmit, ``fab_tx_*``
     - 672
     - west
     - M4
     - lower half, y 0 to 103.680 um
   * - AXI4-Lite, ``axil_*``
     - 114
     - north
     - M5
     - shared with the controller queues, x 86.368 to 243.408 um
   * - Controller queues, ``ec_*``
     - 260
     - north
     - M5
     - shared with AXI4-Lite, x 86.368 to 243.408 um
   * - ``clk_core``
     - 1
     - south
     - M5
     - under one macro channel, see section Clocks
   * - ``div_sync``, ``scan_clk``, resets, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 40
     - south
     - M5
     - under the fabric band, x 0 to 86.368 um

The north span runs from the east edge of the fabric band to the first context macro, and the south span under the
fabric band ends at the first SQE macro. Within each span the pin placer chooses the order by wire length, so the
pins of a bus are not in bit order. The positions to use are those of the abstract LEF of the delivered layout; for
run 027's final database it is written by ``make views``.

Clocks
======

Clock pin
---------

``clk_core`` stands alone on the south edge, under the channel of the south macro row that lies nearest the centroid
of the register clock pins after the first global placement. The flow chooses the channel on every run and places the
pin at least 1 um inside it. The candidates are the five 10 um channels of the row.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Channel
     - Between
     - x (um)
   * - 0
     - SQE bank 0 and PRP bank 0
     - 103.088 to 113.088
   * - 1
     - SQE bank 1 and PRP bank 1
     - 146.528 to 156.528
   * - 2
     - SQE bank 2 and PRP bank 2
     - 189.968 to 199.968
   * - 3
     - SQE bank 3 and PRP bank 3
     - 233.408 to 243.408
   * - 4
     - PRP bank 3 and the CQE ring
     - 260.128 to 270.128

In run 027 the pin lies in channel 1 at x 155.424 to 155.448 um, the channel nearest the clock sinks' centroid at
global placement (x 154.277 um), with its buffer at x 154.224 um. The switch's clock tree must reach the pin from the
south, since macros stand on both sides of it for 84 um.

Inside the block a BUFx16f on the first row above the pin drives the trunk through the channel to the root cells at
the sink centroid. The root cells are the clock mux, which selects ``scan_clk`` in test, the clk_core root buffer and
the two divider gates. The divider gates pass every second and every fourth root edge, so every rising edge of clk_div2
and clk_div4 is a ``clk_core`` edge delayed by the gate and its tree. Buffer chains ahead of the divider gates bring the
divided clocks' registers to about 20 ps after the mean arrival of clk_core's registers at the tree stage. clk_core
itself is delayed only if a divided clock would still land more than 60 ps after it. After routing, a divided clock
whose latest register is over its insertion target gets its divider gate one threshold voltage faster while its
registers' mean stays after clk_core's: in run 027 clk_div2's gate went from L to SL, which brought its mean to 7.3
ps after clk_core's, and clk_div4's stayed at L. Each macro's own clock buffers take the threshold voltage that puts
its writers 20 to 60 ps after it.

Latency
-------

The constraints define clk_core at the ``clk_core`` port and clk_div2 and clk_div4 as generated clocks at the
divider gates' outputs, with the ``clk_core`` port as their source. Every latency of the three clocks is therefore
counted from the ``clk_core`` pin, through the clock mux and, for a divided clock, through its gate. The block has no
source latency of its own. The switch's latency up to the pin is added to all three alike.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target at SS, from the pin
     - Value
   * - Insertion delay, clk_core
     - at most 350 ps
   * - Insertion delay, clk_div2 and clk_div4
     - at most 420 ps
   * - Skew within each clock
     - at most 80 ps
   * - clk_core against a divided clock at crossing registers and macros
     - at most 80 ps
   * - Divided clock after clk_core at the macros
     - 20 to 60 ps

Run 027's final database, extracted, reads the following latencies from the pin (``make clock_report``). The
insertion targets at SS are not met.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock, run 027
     - Earliest to latest at SS (ps)
     - Mean at SS (ps)
     - Earliest to latest at FF (ps)
   * - clk_core, registers and macros
     - 415.5 to 473.5
     - 453.2
     - 275.3 to 324.9
   * - clk_div2
     - 435.7 to 510.4
     - 460.5
     - 276.7 to 350.1
   * - clk_div4
     - 458.8 to 472.3
     - 463.1
     - 287.2 to 305.7

The crossing mismatch is within 80 ps at SS (worst -73.7 ps, ``u_ordering_tracker.alloc_flush_addr[61]`` clocked
73.7 ps after context bank 1) and at FF (worst -48.2 ps). Against their writers' mean arrival all 11 macros are
clocked 29.4 to 55.7 ps ahead at SS; against each writer, context bank 1's latest writer lies 73.7 ps and context bank
0's earliest 18.0 ps after the bank. The figures are also given by ``make clock_mismatch`` at
every crossing and by the clock tree arcs of the Liberty model (section Liberty model).

Port budgets
============

Each port delay is written against the mean clock arrival of the registers of the port's own clock, with the
``-reference_pin`` of the register nearest that mean. An external budget therefore starts when the clock edge reaches
the block's registers, that is the edge at the ``clk_core`` pin plus the block's mean insertion delay of that clock,
and not at the pin. The switch's launching and capturing registers must be timed against that point. In run 027's final
database clk_core's mean arrival at its registers and macros is 453.2 ps at SS and 306.8 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 16 30

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Internal part (specification)
   * - ``fab_rx_*``, ``fab_tx_*``
     - clk_core
     - 360 ps
     - 400 ps
     - 433 ps in, 353 ps out
   * - ``axil_*``
     - clk_div2
     - 800 ps
     - 800 ps
     - 811 ps in, 771 ps out
   * - ``ec_*``
     - clk_div4
     - 1,600 ps
     - 1,600 ps
     - 1,646 ps in, 1,606 ps out
   * - ``div_sync``, ``scan_in`` (func mode)
     - clk_core
     - 355.556 ps
     - -
     - no budget stated
   * - ``scan_out`` (func mode)
     - clk_core
     - -
     - 355.556 ps
     - no budget stated
   * - ``por_n``, ``rst_core_n``, ``rst_div2_n``, ``rst_div4_n``
     - none
     - 888.889 ps from the pin to the first synchronizer stage, no hold check
     - -
     - the whole period is internal
   * - every port (shift mode)
     - scan_clk
     - 4,000 ps
     - 4,000 ps
     - the rest of the 10 ns period

Every minimum input and output delay is 0. The budgets assume that every input is driven by a ``BUFx2_ASAP7_75t_R``
and that every output drives 10 fF. A stronger driver or a smaller load leaves the budgets as they are, and a weaker
driver or a larger load has to be timed with the block's netlist and SPEF. In func mode ``scan_mode`` and ``scan_en``
are held at 0 and carry no timing. ``scan_clk`` is asynchronous to ``clk_core`` and is timed in shift mode only.

The AXI4-Lite and controller ports are timed in the block against its own clk_div2 and clk_div4, whose edges are
``clk_core`` edges chosen by the phase counter. The switch's masters on those interfaces run on its own divided clocks,
and their phase is tied to the block's through ``div_sync`` (section div_sync). Both ends of these interfaces are
therefore synchronous to ``clk_core`` and are timed at the edges that the divided clocks share.

Routing over the block
======================

One M7 track in three belongs to the switch across the whole block. On the kit's M7 grid (offset 16 nm, pitch 64 nm,
counted from the block's west edge) these are the tracks at x = 0.016 + 0.192 k um, k = 0 to 1,502, so 1,503 of the
4,509 M7 tracks are the switch's and 3,006 the block's (run 014's floorplan). M7 runs north to south. The block's own
wires and the via stacks of its power grid avoid the reserved tracks, and the abstract LEF leaves each of them free
over the full height, with 48 nm of clearance on either side of the track's centre line (half the 32 nm wire width
plus the 32 nm spacing). Between two reserved tracks the abstract obstructs a 96 nm strip.

The switch can route north-south wires of the kit's minimum M7 width across the block on these tracks. Every other metal layer up to M9 is obstructed over the block in the
abstract as far as the block uses it, so no other wire may cross it. The reservation is checked on the final GDS and
on the abstract by ``make check_m7_reservation``, which ``make views`` runs on the delivered files. Run 018's views
passed it (none of 5,579 merged M7 shapes in the GDS and none of the abstract's 1,503 M7 obstructions on a reserved
track).

Power
=====

The supply pins are the block's M9 straps, VDD and VSS, running north to south, 1.6 um wide, with one VDD and one
VSS strap every 21.6 um and 10.8 um between their centres. Horizontal M8 straps (0.544 um, 10.8 um pitch) lie beneath
them and connect down to M5. The switch's grid must connect to every M9 strap along its length, because the block's drop
analysis feeds every strap.

The drop limit is 3% of the nominal 0.7 V, 21 mV on VDD and 21 mV on VSS, from the switch's supply to the block's cells.
The drops of the switch's grid and of the block add, so the limit is shared between them: 2% (14 mV on each rail) for
the switch's grid down to the block's M9 pins, and 1% (7 mV on each rail) for the block, measured from those pins. The
sign-off ir check bars the block's drop at its 1% share. Inside the block the 7 mV are allocated 3 mV to the M8 and M9 straps, 2 mV to the M5 and M6
straps with their vias and 2 mV to the M1 and M2 rails.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Static drop, flow's own analysis at SS (run 027)
     - 2.33 mV on VDD, 2.34 mV on VSS (0.33% of 0.7 V each, against the block's 1%), 60.3 mW at 0.63 V
   * - Sign-off ir check (run 027)
     - PASS, 2 of 2 items, with the block's 1% bar: 5.44 mV (0.78%) on VDD, 4.19 mV (0.60%) on VSS
   * - Power at TT (specification estimate)
     - about 31 mW of SRAMs and 40 to 60 mW of logic and clock, 101 to 130 mA at 0.7 V

About a third of the current is drawn by the macro row, a strip 84 um high along the south edge, so the switch's
straps over the south half of the block carry more than those over the north half.

Resets
======

The four reset inputs are asynchronous and active low. Each is taken in by a three-flop synchronizer in every domain
that it reaches. The ports that depend on a domain are held off after the third rising edge of that domain's clock at
which the input is low, and the domain's registers reset two edges later (the interface document's reset section counts
the edges). A core reset first drains, and its hold-off starts at the end of the drain. The switch must hold each input
low for at least 16 ``clk_core`` cycles with ``clk_core`` running, and ``por_n`` must see at least one ``div_sync``
pulse while it is low. A reset input must be free of glitches but needs no timing relation to ``clk_core``. The
constraints bound the path from each reset pin to its synchronizers inside the block to 888.889 ps. After a release
every ready signal returns within the bound that the interface document gives, counted in the port's own clock. After a
core reset that bound counts from the end of the drain when the input rises before it.

Each reset can be asserted alone. The SRAM contents survive every reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Input
     - Resets
     - Seen at the ports
   * - ``por_n``
     - the whole block, with the phase counter (loaded from ``div_sync``) and the fabric credit counters
     - No transfer on any port. After release the block returns PH 16, PD 16 and NPH 8 once.
   * - ``rst_core_n``
     - the clk_core domain, after a drain of at most 512 ``clk_core`` cycles
     - ``fab_rx_ready`` and ``fab_rx_np_ready`` fall within 8 cycles and stay low until the core leaves reset.
       Accepted reads are completed and the held TLP is sent. Credits carry on, and STATUS.core_in_reset reads 1.
   * - ``rst_div2_n``
     - the translator, builder, tracker, queue manager and registers, with every queue and window disabled
     - No ``axil_*ready`` is high; only the response of an access taken before the hold-off is presented. The
       registers reset, the AXI4-Lite channel does not. ``ec_req_ready`` and ``fab_rx_ready`` are low, and the request
       FIFO is emptied.
   * - ``rst_div4_n``
     - the controller queues
     - ``ec_req_ready`` is low, and notices are lost and counted in NTC_DROPPED. STATUS.div4_in_reset reads 1.

The effect on each unit and the first access after each reset are given in the specification, section Resets, and in
the interface document, section Reset behaviour at the ports.

Queues after a clk_div2 reset
-----------------------------

A clk_div2 reset leaves every queue disabled and every window, register and counter at its reset value. Requests
accepted before it get no notice. CQEs of earlier commands that arrive while their queue is disabled are dropped and
counted in RX_DROPPED, and flush completions of earlier commands are dropped and counted in STALE_FLUSH. The reset frees
every busy slot and toggles its generation, as every release does, and toggles the bank of a slot released with an
orphan, so that such a late arrival never matches a new command. A slot that waits for its flush completion and already
has an orphan is the exception: it stays waiting until its own completion returns, which frees it and is not counted.
Only por clears the generation and bank bits. The controller brings the queues back in this order:

#. Release ``rst_div2_n`` and wait for the AXI4-Lite ready signals, at most 16 clk_div2 cycles.
#. Treat every request outstanding at the reset as abandoned.
#. Write DEVICE_ID, APERTURE_LO and APERTURE_HI, TIMEOUT_TICK and TIMEOUT_LIMIT, and each window's BASE, END and
   TRANS followed by CTRL = 1, checking STATUS.window_error after each enable.
#. Write each queue's NSID, SQDB_LO, SQDB_HI, CQDB_LO and CQDB_HI.
#. Delete the queue pair on the SSD and create it again, through the SSD's admin queue.
#. Write QCTRL.enable = 1, which sets the queue's pointers to 0 and its phase to 1.
#. Send new requests.

A queue must be enabled only after its queue pair exists on the SSD, and it is re-enabled only when every request on
it has had its notice.

div_sync
--------

``div_sync`` ties the phase of the block's divided clocks to the switch's. The switch drives it high in the
``clk_core`` cycle that ends at each rising edge of its own clk_div4 and low in the three cycles between, timed like a
clk_core output of the switch (355.556 ps of input delay). While ``por_n`` is low, and in the cycle that releases it,
the block loads its phase counter from ``div_sync``. Its clk_div4 then rises at the switch's clk_div4 edges, and its
clk_div2 at those edges and two ``clk_core`` cycles later. After power-on reset the counter runs free, and a
``div_sync`` pulse in any other cycle only sets STATUS.phase_error. The divided clocks run through every reset and
never get a short cycle.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_mode``
     - High in test. It selects ``scan_clk`` at the root mux for all three trees, opens both divider gates and holds
       every reset synchronizer inactive. Tied low in operation.
   * - ``scan_en``
     - High to shift. It selects the scan input of every scan flop and opens every functional clock gate. Tied low in
       operation.
   * - ``scan_clk``
     - 100 MHz shift clock, asynchronous to ``clk_core``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - One input and one output for each chain. Each output is driven by a buffer from the chain's last stage.

Every flop is a scan flop, 18,977 in all, stitched by location into 16 chains of 1,186 or 1,187 scan flops, with two
lockup latches (run 027). The chains
take the clk_core tree's flops first, then clk_div2's and clk_div4's, so only the chains that hold a tree boundary
change tree, and a lockup latch (``DLLx1_ASAP7_75t_L``, clocked from the previous flop's clock) stands at each of the
two boundaries (runs 011 and 014). The ASAP7 scan flop shifts through its inverted output, so the data is inverted at
every flop and not at the latches. The order of every chain, with the tree and inversion of each stage, is the scan
chain list delivered with the views. Shifting through every chain of run 027's final database was simulated over
1,283 cycles and passed (``make scan_sim``).

Shift mode is timed at 100 MHz with ``scan_mode`` and ``scan_en`` high and 4,000 ps of external delay on every port.
The capture cycle, with ``scan_mode`` high and ``scan_en`` low, is not a mode of the delivered constraints and is not
timed.

Hand-off views
==============

``make views`` writes the views from the final routed database into ``build/flow/views``, outside the repository. It
never runs the flow and stops with the name of the first input that is missing. ``make signoff`` runs it, and the
views of run 027's final database were made so.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``p2p_initiator.gds``
     - the streamed layout
   * - ``p2p_initiator.lef``
     - abstract with pins, M7 obstructions that leave the reserved tracks free, and full obstructions on the other
       layers used
   * - ``p2p_initiator.v``
     - final netlist without fill and tap cells
   * - ``p2p_initiator_ss.spef``, ``p2p_initiator_ff.spef``
     - extracted parasitics. The kit's extraction rules hold one process corner, so both files carry the same
       extraction, and ``make views`` fails if the rules ever hold more than one.
   * - ``p2p_initiator_ss.lib``, ``p2p_initiator_ff.lib``
     - Liberty timing models at SS and FF, each written in a session with its corner alone
   * - ``p2p_initiator_ss.untimed.txt``, ``p2p_initiator_ff.untimed.txt``
     - the ports that have no arc in the model, by bus, with their bit counts
   * - ``p2p_initiator_func.sdc``, ``p2p_initiator_shift.sdc``
     - the constraints of each mode as read on the final database, with propagated clocks and the reference pins
       resolved to registers of the delivered netlist
   * - ``p2p_initiator_scan_chains.txt``
     - chain, position, instance, clock tree and inversion of every scan stage

The SDC files name registers of ``p2p_initiator.v`` as reference pins, so they hold for that netlist only.

Liberty model
-------------

The model is made by OpenSTA from the routed netlist and the SPEF in func mode. It is written from the functional
constraints without their ``set_driving_cell``, since the tool counts the ports' driving cell into every arc, into the
clock tree arcs too. The tool sets the constraints' port delays, port loads and derates aside while it builds the
model.

The model is suited to the clk_core interfaces (the fabric ports, ``div_sync``, and ``scan_in`` and ``scan_out`` in
func mode). Each input has setup and hold values against the rising edge of ``clk_core``, each output a clock-to-output
delay as a table over its load, and ``clk_core`` has clock tree arcs that give the earliest and the latest arrival at
the block's clock sinks at that corner. All of these are counted from the ``clk_core`` pin.

The model does not cover:

* The AXI4-Lite and controller ports. OpenSTA builds arcs only against clocks defined on ports, and clk_div2 and
  clk_div4 are defined at the divider gates inside the block, so these ports get none. The untimed lists of
  ``make views`` show which ports are affected. They are timed with the netlist, the SPEF and the delivered SDC, or
  against the budgets of section Port budgets.
* Shift mode, which has no model. ``p2p_initiator_shift.sdc`` with the netlist covers it.
* On-chip variation. The model holds nominal delays of its corner, and the switch applies its own derate.
* Input slew. The setup and hold values are single numbers taken at the slew of an ideal driver.
* The reset inputs, whose rule is the 888.889 ps maximum delay of the constraints and not a clock relation. Their
  arcs in the model are not yet checked against that rule.

Standing of the figures
=======================

The SRAM macros have a typical view only (0.7 V, 25 C), which the flow uses at SS and at FF, with a derate of 10% on
the macros against 5% on cells and nets. Every figure that depends on a macro's delay, setup, hold, clock pin load or
power rests on that view and is an estimate until views of the macros at SS and FF are available.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - SRAM read path margin at SS
     - 409.9 ps, with a 218 ps access + 10%
     - specification, budget
   * - SRAM write slot margin at SS
     - 457.2 ps, with a 50 ps setup + 10%
     - specification, budget
   * - Hold shortfall at the macros at FF
     - 41 ps before delay cells, with a 50 ps hold + 10%
     - specification, budget
   * - Divided clock after clk_core at the macros
     - 29.4 to 55.7 ps at SS, against each macro's writers' mean arrival
     - run 027, clock report
   * - SRAM power
     - 30.6 mW (9 x 3.0 mW + 2 x 1.8 mW)
     - specification, estimate
   * - Static drop, with the macros' typical power
     - 2.33 mV on VDD, 2.34 mV on VSS
     - run 027, flow's analysis

Setup and hold slack on every path into or out of a macro, in every run, rests on the same view. The Liberty model's
port arcs run between ports and the registers beside them and hold no macro delay.
