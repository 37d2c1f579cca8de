Run 013: repair on the global routes and a second detailed pass
===============================================================

Run 011's tree database (the RTL after the freeze, commit 5747e01) was taken through the hold stage again with the
macro clock stage's buffers made the tree's buffer, through global route with the slew and load repair in its hook,
through a new stage that repairs hold and setup on the global routes one corner and one mode a session, and through
two passes of the detailed router, with the flow of commit 10f489f. Four threads up to the hold stage, fourteen from
global route on.

Why a repair after global route
-------------------------------

On run 011's global routes the netlist that the hold stage had left at -42.7 ps of setup and -13.5 ps of hold at SS
(placement estimate) read -589.2 ps of setup and -105.5 ps of hold at SS, and -116.3 ps of hold at FF, and the flow
repaired nothing between the hold stage and detailed routing. Trials on that run's global routes, each in a work
folder of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Time
     - Result
   * - slew and load repair, slow corner loaded
     - 148 s
     - slew misses 837 to 37, load misses 19 to 0; setup at SS -589.2 to -241.6 ps
   * - then setup repair, slow corner loaded, 200 moves
     - 7.5 min
     - setup at SS -241.6 to -81.3 ps (TNS -36,920 to -2,913 ps), -99.8 ps once the changed nets were routed again;
       slew misses rose to 168
   * - the same two repairs, both corners loaded
     - stopped after 37 min
     - the slew and load repair alone took 7 minutes; the setup repair then made 140 moves in 30 minutes
   * - hold repair, fast corner, func mode
     - 6 min
     - hold at FF -116.3 to -53.2 ps with 1,028 delay cells, 7 endpoints left

The last trial also settled an earlier reading. Run 011's record put the slow setup repair after the tree (18 to 30 s
a move) down to the port constraints' reference pins; the same repair with one corner loaded, reference pins and
all, made about 80 moves a minute on the tree database. Loading both corners is what makes it slow.

Hold stage
----------

The hold stage ran again on run 011's tree database, because the macro clock stage had changed: its 56 long-wire
buffers are now BUFx12_ASAP7_75t_SL. They make the macros 20 to 74 ps later than the tree stage placed them (the
first PRP bank from 421.9 to 495.1 ps, the second context bank from 522.2 to 558.3 ps). The stage took 21 minutes.

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Delay cells
     - After
   * - FF, func
     - hold -98.2 ps, 4,089 endpoints
     - 4,063
     - hold -7.0 ps, 6 endpoints; setup at FF +133.0 ps
   * - FF, shift
     - hold -54.3 ps, 10 endpoints
     - 8
     - hold +0.6 ps
   * - SS, shift
     - hold +14.8 ps
     - 0
     - hold +14.8 ps
   * - SS, func
     - setup -144.7 ps, hold +4.7 ps
     - 12
     - setup -51.3 ps after 100 moves, hold -12.5 ps (20 endpoints)

Global route
------------

Global routing took 68 minutes, 30 of them in its hook's slew and load repair with both corners loaded, and ended
with no overflow after 11 extra iterations, using 30.2% of the resources:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              763069        357992           46.91%             0 /  0 /  0
   M3             1457006        561067           38.51%             0 /  0 /  0
   M4             1170999        467865           39.95%             0 /  0 /  0
   M5             1167096        215794           18.49%             0 /  0 /  0
   M6              956907        254202           26.56%             0 /  0 /  0
   M7              696058         20924            3.01%             0 /  0 /  0

The hook left 51 slew misses and 1 load miss, both corners counted.

Repair on the global routes
---------------------------

The new stage (``flow/grt_repair.tcl``) took 20 minutes for its four sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Cells added
     - After
   * - FF, func, hold
     - hold -104.5 ps, 860 endpoints; setup +103.2 ps
     - 862
     - hold -31.1 ps, 7 endpoints; setup +96.2 ps
   * - FF, shift, hold
     - hold -33.1 ps, 10 endpoints
     - 9
     - hold +0.5 ps
   * - SS, shift, hold
     - hold +14.2 ps
     - 0
     - hold +14.2 ps
   * - SS, func, hold, slew and load, setup
     - setup -176.7 ps (TNS -138,217 ps), hold -17.1 ps, 23 slew misses
     - 87
     - setup -105.7 ps (TNS -5,930 ps), hold +2.7 ps, 4 slew misses

At FF, setup on the global routes went from run 011's -157.4 ps to +103.2 ps: the completer's issue_group net,
which drove an AO21x1 at 726 ps of slew, is buffered now.

The worst setup paths left at SS, by endpoint group (400 worst endpoints):

.. code-block:: text

   268 u_fabric_tx.fab_tx_data[N]
    56 u_fabric_tx.fab_tx_hdr[N]
    30 u_fabric_rx.receive_data[N]
     8 u_ordering_tracker.g_slot_group[N].u_slot_gate.u_icg/ENA
     4 u_completer.current[N]

The transmit registers miss by up to 37.5 ps on paths from the credit inputs (``fab_tx_cr_type``, 360 ps of input
delay after clk_core's mean arrival of 580.2 ps) to the 656-bit transmit select, because their own clock arrives at
456.6 ps, 124 ps ahead of the mean: the port registers are not yet balanced as a group. The slot groups' clock gate
enables miss by up to 105.7 ps: the enable is the OR of every slot's next-state compare in the group
(``slot_write``), which reaches the gate behind the whole check stage, while the gate's own clock arrives at the
root of its subtree.

Detailed route
--------------

The route stage now runs the router's first two passes in one call (``DETAILED_ROUTE_END_ITERATION`` 1). Pin access
and track assignment took about 10 minutes, the first pass 35.5 minutes and the second 50.5 minutes, 1 hour 35 minutes
in all on fourteen threads (20.0 CPU hours, 26.2 GB at peak). The first pass left 55,030 violations, as run 011's
did; the second brought them to 11,215, a fifth:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0
   CutSpcTbl            0      0      0      0    230      0     98      0     31      0      3
   EOL                  0    947      0    159      0    229      0      3      0      1      0
   Metal Spacing      122    201      0   1252      0    130      0     46      0     46      0
   Recheck             14    372      0    245      0     30      0      0      0      0      0
   Rect Only            0      0      0      0      0      0      0      0      0     28      0
   Short                0    560     12    111      2    157      0      6      0      3      0
   eolKeepOut           0   4626      0    559      0    957      0     27      0      7      0

M2's end-of-line keep-outs are still the largest group (4,626). The routed wire is 1,081,552 um. The 28
rectangles-only misses on M6 lie on the clock trunks, whose rule doubles the width there.

Finishing and stream
--------------------

Fill, the final report and the GDS took about 15 minutes. After routing the block holds 123,171 standard cells besides fill
and taps, 4,845 of them hold delay cells (run 011: 121,842 and 3,867). The flow's final report, both corners loaded,
extracted parasitics, against run 011's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS, run 013
     - -160.7 ps
     - -7,510.0 ps
     - -85.4 ps
     - -10,699.4 ps
   * - SS, run 011
     - -627.8 ps
     - -146,368.0 ps
     - -104.6 ps
     - -16,751.9 ps
   * - FF, run 013
     - +88.4 ps
     - 0
     - -116.0 ps
     - -29,273.6 ps
   * - FF, run 011
     - -144.6 ps
     - -2,783.8 ps
     - -116.0 ps
     - -46,526.0 ps

Setup at SS is 55 ps worse than on the repaired global routes, and hold at FF 85 ps worse than the -31.1 ps that the
repair left there: detailed routing still moves hold by tens of picoseconds, and the flow has no repair on the
routed database. The static drop analysis, fed over every top strap, gave 2.40 mV on VDD and 1.87 mV on VSS.

Own checks on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - M7 reservation
     - pass: 1,503 reserved tracks of 4,509, none taken by the 6,336 merged M7 shapes of the GDS or the 1,503 of the
       abstract
   * - floorplan rules
     - pass; 13,311 SLVT cells of 122,610 (10.9%)
   * - clock report, SS
     - skew 175.2, 106.7 and 64.1 ps (clk_core, clk_div2, clk_div4); latest arrival 631.5, 555.9 and 522.9 ps;
       mismatch clk_div2 to clk_core 95.1 ps; no macro within 20 to 60 ps (-81.8 to +15.6 ps)
   * - clock report, FF
     - skew 140.6, 82.0 and 43.9 ps; latest arrival 436.1, 366.1 and 325.5 ps; mismatch 78.1 ps (met)

Against run 011 (SS skew 212.0, 142.0 and 79.7 ps, latest arrivals 684.4, 611.7 and 544.0 ps) the routed clocks are
40 to 50 ps faster at SS. The tree is the same; the clock nets route shorter after the second pass, and the macro
clock stage's long-wire buffers are BUFx12 now. clk_core's earliest register is ``u_fabric_rx.ring_write_valid``
(456.3 ps) and its latest the completer's third capture group (631.5 ps), as in run 011.

Next
----

- Every repair after the tree with one corner loaded (commit 9bd00a6): the tree stage no longer repairs setup, the
  hold stage begins with a setup session at SS, and the repair on the global routes begins with a slew and load
  session at SS in place of the global route hook. On run 011's databases the first took setup at SS from -68.4 to
  +2.4 ps in five minutes, and the second took the slew misses from 837 to 37 in about six. Together they should
  take about an hour off the tree and global route stages.
- The slot groups' clock gate enables: an enable made of the events that can change a group (the tick, the queue's
  re-enable, and a check, finish, timeout or allocation in the group) is a superset of the next-state compare and
  is reached without it. It has not been verified yet.
- The transmit registers and the other port registers have to be balanced as a group at clk_core's mean arrival.
- Hold needs a repair on the routed database.

Sign-off
--------

A whole sign-off run takes about 100 minutes beyond the stream, more than was left, so the command was run on run
013's layout in three parts side by side, each with its own results folder: the layout checks (corners,
parasitics, slack, electrical, drc, lvs, power, ir), the netlist checks (placement, grid, structure, crossings, size,
equiv, gatesim, antenna) and clocks. Lock, design, bench, coverage, mutants, rtl, macros, routing, sdc, constrained
and exceptions were not run on it; their last results are run 011's.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 013
     - Run 011
   * - slack, setup func SS
     - -160.7 ps, 516 of 39,055 endpoints; worst from the timeout scan pointer to slot group 2's clock gate enable
     - -627.8 ps
   * - slack, setup func TT and FF, output setup
     - pass
     - fail
   * - slack, hold func SS, TT, FF
     - -25.7, -28.9, -32.8 ps (42, 68 and 482 endpoints)
     - about -101 ps at each corner
   * - slack, hold shift SS, TT, FF
     - -42.3, -36.7, -39.8 ps (154, 202 and 586 endpoints)
     - about -101 ps at each corner
   * - electrical
     - slew 105 pins over at SS (93 at FF); no load miss; 3 scan inputs without a port buffer
     - slew 916 pins over at SS; 23 load misses; 5 scan inputs without a port buffer
   * - drc
     - 11 rules fail, such as 76 of M4.AUX.3 and 202 of M4.S.2
     - 18 rules fail, such as 569 of M4.AUX.3
   * - lvs
     - 508 shorts
     - 2,431 shorts
   * - clocks
     - port skew of clk_core 58.2 ps at SS (2 of 919 port registers over 44.4 ps), 53.2 at TT, 50.4 at FF; clock
       slew 269.0 ps at TT (209 of 18,929 pins over 60 ps); 11 of 16 items pass
     - port skew 53.8 ps at SS; clock slew 333.7 ps at TT; 11 of 17 items pass
   * - power, ir, corners, parasitics, and the netlist checks
     - pass
     - pass

Sign-off's hold at FF (-32.8 ps) is far from the flow's final report (-116.0 ps): the final report loads both
corners, under which a divided clock takes the slow corner's delay up to its divider gate at the fast corner too.
The checks also failed on the pending rows that no longer fail (setup at TT and FF, output setup, load, seven drc
rules); those rows are gone from the pending list.
