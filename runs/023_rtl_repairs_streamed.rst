Run 023: the RTL repairs and the repair margins streamed and signed off
=======================================================================

The RTL of main (unchanged in function since commit ad1926e, which run 022 took; only comments of
``rtl/clock_reset.sv`` changed after it) with the flow of commit d32e0e6 up to the repair on the routed database,
started by ``make signoff SIGNOFF_ARGS=--record`` at 01:02 from an empty build folder. Commit d32e0e6 differs from
run 022's flow only in the thread count of the stages before routing (12 instead of 4). The second route stopped
with FLW-0989 (below) and ran again with commit 5fa989f, then finishing, the stream and one whole sign-off run in
both modes at SS, TT and FF. The bench changes of commit f6dec86 were on main when sign-off ran.

This machine is faster than run 022's (synthesis 5 min 8 s against 7 min 15 s), and the stages before routing ran
on 12 threads: the whole chain to the stream took 4 h 40 min, and sign-off about another hour and a half.

From synthesis to the stream
----------------------------

Every figure up to the route stage's first pass equals run 022's, so the thread count does not change the results.

.. code-block:: text

   stage                              end     time       figures (SS unless named)
   synthesis and floorplan            01:10    8 min     utilization 51.23% at the start of placement
   placement                          01:24   14 min     global placement 9 min 42 s; 16 chains of 1,184 to
                                                         1,185 flops; as run 022
   tree stage                         01:43   19 min     (run 022: 48 min)
   hold stage                         01:58   15 min     last session setup -6.4 ps, hold -45.0 ps (68 ep),
                                                         as run 022
   global route                       02:12   14 min     no overflow, 28.50%, M2 45.88%, 1,268,218 um
   repair on the global routes        02:27   15 min     -11.4 ps (TNS -37 ps), hold -19.0 ps (20 ep), 41 slew
                                                         misses, as run 022
   route stage                        03:23   56 min     46,541, 8,635, 6,722, 225, 6, 0 violations after its six
                                                         passes (55 min 47 s on 14 threads, 24.9 GB)
   repair on the routed database      04:42   79 min     below
   second route (after the restart)   05:43   38 min     12 violations cleared: 6,825 after the first pass,
                                                         then 154, 4, 1, 1, 0; 0 nets without wires; flow
                                                         timing -59.5 ps (TNS -754 ps, 38 ep), hold +7.5 ps,
                                                         0 slew and 0 load misses
   finishing, stream and abstract     05:44

The repair on the routed database, in session order (flow timing; changed nets on placement estimates until the
last session routes them):

.. code-block:: text

   5_4_1 SS func design   setup -27.4 ps (51 ep), hold -20.9 ps (20 ep), 21 slew misses -> 0 (75 cells)
   5_4_2 FF func hold     hold -41.1 ps (354 ep) -> 0.0 (301 hold buffers)
   5_4_3 FF shift hold    hold -41.1 ps (17 ep) -> 0.0 (9)
   5_4_4 SS shift hold    hold +1.0 ps, nothing to do
   5_4_5 SS func setup    6 hold cells off the stems of 4 inputs whose setup misses; setup +0.4 ps
   5_4_6 FF func hold     hold -41.1 ps (13 ep) -> +5.0 ps with the 5 ps endpoint margin (1,096 cells)
   5_4_7 FF shift hold    hold -16.0 ps (11 ep) -> +5.0 ps (51 cells)
   5_4_8 SS func setup    setup -129.3 ps (120 ep) -> -8.2 ps estimated (19 cells), routed -55.6 ps
                          (TNS -506 ps, 32 ep), hold +7.5 ps; 12 router violations after 20 passes

Compared with run 020, the routed database before its repair is much closer to meeting timing (-27.4 ps and 21 slew
misses at SS, against -50.1 ps and 177), which the slew and load margins applied after placement and the RTL
repairs gave together. The fast-corner sessions with the 5 ps margin in ps cost the slow corner most of the rest:
their hold cells took setup at SS from +0.4 ps to -129.3 ps before the last session.

The second route's restart
--------------------------

The second route first stopped with FLW-0989 in its slew and load repair (commit b3f2a9f, which had run only on a
route stage database until now). The repair sessions route their changes incrementally on the input's global
routes, and the repair's own route leaves none in its database. A first mend (commit 132f963) routed the input
globally before the repair; the global router routes no net that already has wires, so the copy had no global
routes either, and it was reverted (bc2d760). Commit 5fa989f leaves the repair out, with a warning, on an input
without global routes, and the stage ran again from the repair's database. The repair's last session had read no
slew or load miss on its own routes, and sign-off's electrical check passes (below), so the left-out repair cost
nothing here.

Sign-off
--------

``SIGNOFF FAIL p2p_initiator (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, routing,
lvs, parasitics, slack, electrical, constrained; open: clocks``. The checks ran from 05:44 to about 06:40.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 020
     - Run 023
   * - Setup, SS, func
     - -41.9 ps, 107 endpoints, TNS -1,471 ps
     - -59.5 ps, 38 endpoints, TNS -754 ps (fab_rx_hdr[29] to u_fabric_rx.receive_data[27])
   * - Hold, TT and FF
     - -10.5 and -28.4 ps
     - met at every corner in both modes, worst +4.1 ps
   * - Slew and load
     - 9, 9 and 14 pins over at SS, TT and FF
     - met
   * - Open nets (routing, lvs, parasitics)
     - 51
     - 0
   * - Clock slew at TT
     - 108.3 ps, 7 pins
     - 78.1 ps, 161 of 18,944 pins
   * - Skew at SS (own clock report)
     - 104.2, 76.6, 42.6 ps
     - 79.9, 85.8, 34.5 ps
   * - Insertion at SS
     - 503.5, 512.9, 493.6 ps
     - 499.1, 537.3, 488.8 ps
   * - Macros within 20 to 60 ps of their writers' mean
     - 10 of 11
     - 9 of 11 (SQE bank 1 2.0 ps, SQE bank 2 16.6 ps)
   * - Static IR drop at SS (flow's own analysis)
     - 2.22 and 2.48 mV (run 018)
     - 2.51 mV on VDD, 2.56 mV on VSS, 62.1 mW
   * - Power (sign-off)
     - 84.1 mW
     - 83.6 mW

routing, lvs, parasitics and electrical fail only on rows of ``signoff/pending`` for run 020's misses (open nets,
slew, hold at TT and FF) that this layout no longer has; the tool asks for each to be removed. ``signoff/pending``
now holds run 023's misses. With those rows, ``signoff run --only lvs,parasitics,electrical,slack,routing`` on the same
layout (06:41 to 07:05) gave lvs, electrical, parasitics and routing PASS and slack OPEN (35 of 36 items, setup at SS
under its pending row).

The worst setup path at SS:

.. code-block:: text

   0.3600    0.8187 v input external delay (from u_completer.g_capture[3].slice_data[6], 458.7 ps)
   0.0246    0.8481 v input1327/Y (BUFx3_ASAP7_75t_SL)
   0.0305    0.8786 v hold28489/Y (BUFx4_ASAP7_75t_SL)
   ...
   0.1262    1.1271 v _126617_/Y (OR3x1_ASAP7_75t_SL)
   0.1071    1.2341 v hold26224/Y (HB4xp67_ASAP7_75t_R)
   0.0224    1.2565 v _126618_/Y (OA21x2_ASAP7_75t_SL)
   0.0261    1.2826 v hold22980/Y (BUFx4_ASAP7_75t_SL)
   0.0321    1.3147 v hold_end27521/Y (HB1xp67_ASAP7_75t_R)
             1.3148   data arrival time
             1.2553   data required time (register clocked at 407 ps after the edge)
            -0.0595   slack (VIOLATED)

The project's own checks in ``make signoff``: check_floorplan passes (51.23%, SLVT 16.6% of 119,424 cells);
the scan shift simulation fails on chains 4 and 5, which hold the unclocked registers (14 of 16 chains shift);
xcheck passes (22 outputs over 400 cycles); slot_gate_proof passes (64 s); clock_report fails at SS on insertion,
clk_div2's skew and two macro offsets and passes at FF; clock_mismatch fails at SS on 7 macros' earliest writers
and passes at FF; the views were written and the M7 reservation check passes on them (1,503 tracks free).

A clock pin without a net
-------------------------

structure, crossings, equiv and gatesim fail on one cause. The tree builder left the clock pin of
``u_ordering_tracker.g_record[21].u_record_gate.u_icg_copy_10`` without a net, so three registers of record 21's
block count (bits 12, 13 and 15) have no clock. The gate copy's pin is on ``clk_div2`` after the tree stage's
pre-tree hook and open after ``clock_tree_synthesis``, on this placement with every gate variant that was tried
(below), so the builder drops it. In gate-level simulation every notice of tag 21 then has bit 12 of blocks_good set
(4,096 over the count), from seed 2 and from all ones.

Commit fe3f6af records every sink of the root nets before the tree is built. Afterwards, a sink without a net joins
the net of the nearest sink of its root that the tree reached. The tree stage then stops if any clock pin of the
layout has no net. On this placement, the repair joins the pin to ``clknet_leaf_33_clk_div2``. The check fails on
this run's 4_1_cts.odb and passes on its 3_place.odb. The whole tree stage of commit db2e3f6 (with the gate changes
below) then ran on this run's placement in 14 min 29 s: it joined 1 of its 1,516 root sinks again, the same pin, and
found every clock pin with a net. No routed layout has these changes yet.

The rtl check also finds points that it cannot match: ``fab_tx_hdr[25]``, ``u_fabric_tx.fab_tx_hdr[27]``, context
bank 0 write data bits 32 to 38 and SQE bank 0 write data bit 1. The RTL registers ``alloc_flush_addr[8:2]``,
``trk_alloc_flush_addr[8:2]``, ``sqe_wr_data[1]`` and ``fab_tx_hdr[25]`` have no partner in the final netlist. equiv,
which compares the synthesized netlist with the final one, differs only at the three unclocked registers. This run
does not show whether those points follow from the unclocked registers or from this RTL's synthesis. Run 020's rtl
check passed on the earlier RTL.

Clock slew at TT and the tree stage trials
------------------------------------------

On this run's global routes at TT, 141 of 18,958 clock pins were over 60 ps, on 11 leaf nets. The worst was
``u_command_builder.sqe_clk`` at 143.4 ps. That gate has 12 registers, some on either side of SQE bank 0, so its net
goes round the macro: 120 um of wire for registers 22 um apart. Next came gate copies with 22 registers, at 61 to 87
ps. Three tree stage variants ran on this run's placement, through the tree stage and global routing only, on three
threads (branch work merged as commits 0e52a9b and 449b58e):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Clock pins over 60 ps at TT
     - Divided clocks' mean register arrival
     - Trunk nets
   * - run 023 (ICGx4)
     - 141 on 11 nets
     - 466.4 ps
     - 2,311
   * - groups split at macros, ICGx8DC over 12 registers
     - 0
     - 494.8 ps
     - 4,113
   * - groups split at macros, ICGx5
     - 47 on 5 nets
     - 471.0 ps
     - 2,209
   * - groups split at macros, ICGx5, ICGx8DC over 20 registers
     - 0
     - 485.7 ps
     - 3,373

The last variant is the one on main now.

Not checked by this run
-----------------------

- The tree stage changes (the dropped-sink repair and check, the split groups and the gate sizes) have no routed
  layout.
- The repair on the extracted routes of the second route (commit b3f2a9f) was left out, see above.
