Run 018: the repair on the routed database, and shift mode timed through the clock gates
=========================================================================================

Run 017's RTL (commit 1f530a3) with the flow of commits 58d6f43 to af44340, taken by ``make signoff
SIGNOFF_ARGS=--record`` from global placement to the stream, with the Makefile's thread counts (four up to the hold
stage, fourteen from global routing on). Synthesis and the floorplan were run 017's, whose inputs had not changed.
The run was started again at the tree stage once the clock gate Liberty copy (below) had joined the stage inputs.
The repair on the routed database was changed while the run went on, each change before its stage began; the
route stage's guard on the repaired database (commit af44340) was added after the last session had ended, and the
finishing stage was made again from it.

The router on the routed database
---------------------------------

Run 017's first repair session had counted 1,984,418 violations at 30% of the router's first pass. Its log showed
why: the router read 1,373,587 guides and its track assignment laid 594,431 vertical wires, as many as in the route
stage, for 194 nets to route. The database keeps the global router's guides of every net after detailed routing.
Nets that have wires count as routed, so the router's first three passes leave them alone, and the wires that track
assignment laid along their guides stay beside their real routes.

The session now clears the guides of every net that keeps its wires before the router runs. On run 017's routed
database with the same repair (18 buffers, 40 nets unrouted), the router read 117,786 guides and laid 51,702
vertical wires, and the first pass ended with 689 violations, the second pass with 191. A pass over the whole layout
takes about 10 minutes even when few nets are unrouted, so the sessions before the last no longer route: their
changed nets stay unrouted, the next session's extraction leaves them out so that they keep their placement
estimates, and the last session routes every change once, until the layout is clean.

Slew on the scan enable nets
----------------------------

430 of run 017's 506 slew misses at SS were scan enable pins of clock gate copies, up to 1.08 ns against 0.32 ns.
Every mode holds scan_en constant, and repair_design leaves a constant net alone, while sign-off counts its slew.
With the case analysis lifted for the repair alone, the repair on run 017's routed database left 24 of the 506.

Shift mode through the clock gates
----------------------------------

The flow read +14.6 ps of hold at SS in shift mode on run 017's routed database, where sign-off read -22.7 ps on
66 endpoints. The kit's clock gates time CLK to GCLK under the condition that ENA or SE is high, and OpenSTA passes
no clock edge through a gate whose SE is held high by case analysis, so in shift mode every register behind a gate
was untimed in the flow. The repair sessions now read a copy of the sequential Liberty files without that condition,
written at run time. The same database then reads -22.7 ps on 66 endpoints in the flow, as sign-off does.

A fanout limit for placement repair
-----------------------------------

A limit of 24 loads a net for the repair after global placement (1,376 fanout violations, 2,371 buffers in 1,397
nets) placed the design at clk_core -268.6 ps, clk_div2 -255.7 ps and TNS -140,830 ps with ideal clocks, against
-57.3 ps, +182.2 ps and -1,977 ps without it. The run was stopped in the tree stage, the limit was taken out again
(commit 192f5fc), and placement was run again; it gave run 017's placed database again (the same size, and WNS
-57.3 ps).

Placement and the tree stage
----------------------------

Placement gave the same database as run 017's: clk_core -57.3 ps (TNS -1,977 ps) with ideal clocks at SS. The tree
stage took 23 minutes and built the same structure (258 clock gates with 1,324 copies, 107 group buffers, 1,266 and
1,375 trim buffers in its two rounds; divided clocks 16.5 and 16.8 ps after clk_core at their registers). With
commit d234173 the macros hang from the tree 20 ps earlier than their target, for the hold stage's trim.

The hold stage's macro clock step buffered 17 long clock wires and trimmed each macro against its own writers (21
buffers in its first round, none in its second). Nine of the eleven macros then lie in the 20 to 60 ps window ahead of
their writers' mean arrival (SS, placement parasitics, FLW-0959); SQE banks 1 and 3 lie 17.0 and 5.7 ps ahead, both
already late before the trim. Run 017 had 2 of 11.

Hold stage
----------

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
   * - setup, SS, func
     - setup -274.0 ps
     - setup +1.0 ps (405 cells)
   * - hold, FF, func
     - hold -61.6 ps, 2,665 endpoints
     - hold -3.3 ps, 11 endpoints (2,527 cells)
   * - hold, FF, shift
     - hold -31.1 ps, 220 endpoints
     - hold 0.0 ps (211 cells)
   * - hold, SS, shift
     - hold -1.8 ps, 3 endpoints
     - hold +0.7 ps (3 cells)
   * - hold and setup, SS, func
     - setup -401.1 ps, hold +0.7 ps
     - setup -47.5 ps, hold -44.7 ps on 14 endpoints (61 cells fewer)

With the clock gates' arcs unconditional, the fast-corner session in shift mode found 220 hold misses, where run
017's found them only up to -28.3 ps on the ungated registers.

Global routing and its repair
-----------------------------

Global routing took 12 minutes with no overflow (M2 45.4%, M3 37.2%, M4 37.3%, M5 16.5%, M6 24.0%, M7 2.5%).

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
   * - slew and load, SS, func
     - setup -458.0 ps (TNS -53,385 ps), 488 slew and 3 load misses
     - setup -51.9 ps (TNS -1,417 ps), 5 slew misses (321 cells)
   * - hold, FF, func
     - hold -32.2 ps, 263 endpoints
     - hold -3.9 ps, 6 endpoints (296 cells)
   * - hold, FF, shift
     - hold -11.9 ps, 82 endpoints
     - hold 0.0 ps (121 cells)
   * - hold, SS, shift
     - hold -2.6 ps, 1 endpoint
     - hold +0.9 ps (1 cell)
   * - hold and setup, SS, func
     - setup -248.1 ps (TNS -56,551 ps)
     - setup -164.8 ps (TNS -1,231 ps), hold -30.5 ps on 12 endpoints, 173 slew misses (28 cells fewer)

The slew and load session, with scan_en's case analysis lifted, left 5 slew misses where run 017's left 350.

Detailed routing
----------------

The router ran to 0 violations in one call on fourteen threads: 48,843 violations after the first pass, then 9,197,
7,440, 228, 6, 3, 3 and 0, in 45 minutes (49 minutes for the stage, 24.7 GB at its peak). 1,018,731 um of wire (M2
177,025, M3 322,280, M4 271,491, M5 102,701, M6 135,223, M7 10,011 um) and 1,433,601 vias.

Repair on the routed database
-----------------------------

The route stage's database was extracted in a session of its own, and the first four sessions, which no longer
route, took about 9 minutes together (FLW-0992, extracted parasitics, the changed nets on placement estimates):

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
   * - slew and load, SS, func
     - setup -33.7 ps (TNS -202 ps, 30 endpoints), hold -21.0 ps (9 endpoints), 177 slew misses
     - 40 slew misses (42 cells new or resized, 31 added)
   * - hold, FF, func
     - hold -36.6 ps, 150 endpoints
     - hold 0.0 ps (152 cells)
   * - hold, FF, shift
     - hold -18.6 ps, 27 endpoints
     - hold 0.0 ps (21 cells)
   * - hold, SS, shift
     - hold -6.6 ps, 1 endpoint
     - hold +1.4 ps (no cell)
   * - hold, setup and hold again, SS, func
     - setup -114.6 ps (TNS -9,490 ps, 153 endpoints), hold -6.6 ps
     - setup -43.9 ps (TNS -797 ps, 70 endpoints), hold +0.5 ps, 36 slew misses (517 cells new or resized, 38 added)

The fast-corner hold cells again cost the slow corner about 80 ps of setup, and the last session's 100 setup moves
(485 threshold voltage swaps, 54 upsizes, 12 clones and 17 buffers) won back 70 ps of it. 27 of the 36 slew misses
lie on one net of 26 loads behind a BUFx16f that the repair on the global routes had put on a long wire (469.9 ps
against 320 ps at SS), which the repair does not split further.

The last session's router stopped 6 minutes into its first pass with DRT-1231 on a scan enable pin whose net the
first session had buffered (``u_axil_regs.g_window[1].g_field[0].high_value[23]$_DFF_P_/SE``, net21253). A router
that stops leaves no net with wires, so the session's second call routed the whole layout from the guides that the
incremental global router had written again, 2,382,360 of them against the route stage's 1,340,729. It went from
50,953 violations to 1,295 in five passes, and its later passes changed nothing: 742 shorts, 20 cut shorts, 344
end-of-line keep-outs and 189 spacing violations on M2 to M6, 499 of them within 20 um of the west edge's fabric
pins. The session's own timing on the new routes read setup -43.5 ps
(TNS -1,300 ps, 110 endpoints), hold -1.1 ps on 5 endpoints and 71 slew misses at SS in func mode.

A layout with shorts cannot be streamed, so the route stage now streams the repaired database only when the last
session's violation report is empty, and otherwise its own database (commit af44340). The stream of run 018 was made
from the route stage's database, without the repair; the repaired database is kept outside the build folder.

What the router needs on a repaired database is now known in part. Its guides must be cleared for every net that
keeps its wires, no database may be written after an extraction, and a stop on DRT-1231 must not be followed by a
second call in the same session. The pins that lose their access points when new cells are placed beside them have to
be found before the router runs (their nets' wires destroyed), which the flow does not yet do.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off on the streamed layout (the route stage's database)
with the own checks beside it; it took about 49 minutes. SIGNOFF FAIL with 24 checks passing:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      6 of 47 items passed   (every fail a pending row of run 011 with nothing behind it)
   FAIL  slack        29 of 37 items passed
         setup/func/SS: -0.0501 ns, fab_rx_hdr[72] to u_fabric_rx.receive_cqe; 158 of 40379 endpoints
         hold: -7.6 to -20.4 ps in both modes at SS, TT and FF, 8 to 144 endpoints, worst at fab_rx_hdr[100]
   FAIL  electrical   7 of 19 items passed   (slew 177 pins at SS, 60 at TT, 56 at FF; capacitance rows removed)
   OPEN  clocks       14 of 16 items passed  (clock slew at TT 108.29 ps at 7 of 18929 pins)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (partial runs)
     - Run 018 (whole run)
   * - setup, SS, func
     - -68.1 ps, 3 endpoints
     - -50.1 ps, 158 endpoints
   * - hold, worst and endpoints
     - -15.5 to -27.3 ps, 11 to 369
     - -7.6 to -20.4 ps, 8 to 144
   * - slew pins at SS, TT, FF
     - 506, 364, 344
     - 177, 60, 56
   * - capacitance, output budget
     - 1 pin; scan_out[9] -50.7 ps
     - pass; pass
   * - clock slew at TT
     - 123.3 ps at 10 pins
     - 108.3 ps at 7 pins

Own checks in the same target: the floorplan check and the scan shift simulation on the final database pass, as do
xcheck, the slot gate proof and the M7 reservation on the final layout and on the views (none of 5,579 merged M7
shapes on a reserved track). ``make clock_report`` fails at SS on clk_core's skew (104.7 ps), every insertion delay
(504.0, 512.5 and 493.2 ps) and two macro offsets, and passes at FF. ``make clock_mismatch`` passes at every crossing
register (worst -75.6 ps at SS) and fails on 9 of 11 macros, each of which has a writer clocked less than 20 ps after
it. ``make views`` wrote every view. The 70 pending rows of runs 011 to 017 were replaced by the run's 15 misses
and the own clock report's 6.

Excerpt of ``make clock_mismatch`` (``scripts/clock_mismatch.tcl``) on the final database at SS, worst first:

.. code-block:: text

   crossing registers: 534, limit |mismatch| <= 80 ps
    mismatch    launch   capture clocks               result capture register <- launch register
       -75.6     474.9     399.3 clk_div2 -> clk_core pass   u_ordering_tracker.u_context_bank0.u_macro <- u_ordering_tracker.alloc_flush_addr[31]$_DFF_P_
       -57.1     498.7     441.7 clk_div2 -> clk_core pass   u_completer.u_prp_bank1.u_macro <- u_command_builder.prp_wr_data[172]$_SDFF_PP0_
       -53.7     472.2     418.5 clk_div2 -> clk_core pass   u_completer.u_sqe_bank0.u_macro <- u_command_builder.sqe_wr_data[50]$_DFF_P_
        52.1     442.8     495.0 clk_core -> clk_div2 pass   u_ordering_tracker.finish_flush_addr[10]$_DFF_P_ <- u_ordering_tracker.capture_flush_addr[10]$_DFF_P_
   macro clock pins: 11, divided clocks 20 to 60 ps after clk_core
    clk_core  earliest    latest  launches result   macro clock pin
       399.3      45.6      75.6        67 FAIL     u_ordering_tracker.u_context_bank0.u_macro/clk
       458.0       6.2      38.2       113 FAIL     u_completer.u_prp_bank2.u_macro/clk
       418.5      35.9      53.7        50 pass     u_completer.u_sqe_bank0.u_macro/clk

At FF every crossing register is within 37.3 ps.
