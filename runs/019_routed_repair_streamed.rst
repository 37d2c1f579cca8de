Run 019: the repair on the routed database routed to the stream
===============================================================

Run 018's RTL (commit 1f530a3) with the flow of commits 20ce2b3 to 07e48af, taken by ``make`` to the route
stage's database and then by ``make signoff SIGNOFF_ARGS=--record`` to the stream, on a new machine with an empty
build folder: synthesis, floorplan and every stage after them ran again, with the Makefile's thread counts (four up
to the hold stage, fourteen from global routing on). The repair on the routed database and its routing were
changed before their stages began; the second detailed route (below) was added after the repair's own route had
ended, and the run went on from it.

From synthesis to the route stage
---------------------------------

Every stage up to the route stage gave run 018's figures again, so the flow repeats exactly at pinned thread
counts: 110,487 cells after synthesis; clk_core -57.3 ps (TNS -1,977 ps) placed with ideal clocks at SS; the hold
stage's last session at setup -47.5 ps and hold -44.7 ps on 14 endpoints; global routing without overflow (28.31%
of the resources); the repair on the global routes from -458.0 ps to -164.8 ps (hold -30.5 ps, 173 slew misses);
and the detailed router at 48,843, 9,197, 7,440, 228, 6, 3, 3 and 0 violations in 46 minutes. Synthesis to the
route stage's database took 1 h 56 min (12:40 to 14:36 by the logs' times).

The router's stop on DRT-1231
-----------------------------

The first four repair sessions gave run 018's figures (slew and load at SS: 177 slew misses to 40; hold at FF in
func mode: -36.6 ps on 150 endpoints to 0.0 ps with 152 cells; at FF in shift mode -18.6 ps on 27 endpoints to 0.0
ps with 21 cells; at SS in shift mode -6.6 ps to +1.4 ps). The last session, now with 200 setup repair iterations
against 100, took setup at SS from -114.6 ps (153 endpoints) to -39.4 ps (19 endpoints) in repair (356 threshold
voltage swaps, 62 upsizes, 12 buffers, 10 clones), and to -43.8 ps (TNS -363 ps, 32 endpoints) with hold +0.8 ps
after the slew and hold repair that follow it, on placement estimates of the changed nets. Run 018's 100
iterations had left -43.9 ps on 70 endpoints (TNS -797 ps).

The session now runs the router in a child session on a copy of its database (commit 20ce2b3). Its first call
stopped on DRT-1231 at the same pin as in run 018,
``u_axil_regs.g_window[1].g_field[0].high_value[23]$_DFF_P_/SE``, whose scan enable net (net21253, 14 pins, as in
the route stage) had lost its wires to the repair. The cells beside the flop (2 um on each side, a row above and
below) stood where they stood in the route stage's database, with the same masters, and the net's 44 guides covered
the pin's global routing cell on M1 and M2, so the cause of the missing access point was not found. The session took the wires off the 67 nets of those cells, routed them globally again
and started a second child session, which ran to the end without a stop: 2,782 violations after the first pass,
then 84, 53, 12, 4, and 2 after its 33rd pass; its last passes went to 6 and then 59, and it ended there. The 59
lie in one spot of about 5 by 6 um at x 148 to 154 um, y 59 to 65 um (shorts, spacing and end-of-line keep-outs on
M2 to M4). The session's timing on the new routes read setup -41.4 ps (TNS -524 ps, 54 endpoints), hold +0.3 ps
and 47 slew misses at SS in func mode.

The second detailed route
-------------------------

A stage of its own now takes the wires off every net that a violation names and every net of the cells within a
micron of a violation, and routes them again (commits d1b7971 and 07e48af). On the incremental global
router, started on the repaired database, only 8 of those 297 nets got guides, since the database keeps guides
only for the nets that the repair's route had to route; the stage therefore routes the layout globally again
with the route stage's layers and clears the guides of every net that keeps its wires.

The 59 violations named 36 nets and lay in the channel between SQE bank 1 and PRP bank 1 that carries clk_core's
pin (x 146.5 to 156.5 um), whose few rows are among the densest of the layout. 297 nets lost their wires. The
router, in one child session without a stop, went from 2,228 violations after its first pass to 145, 58, 1, 1 and
0, in about 22 minutes for the stage. Its timing on the new routes read setup -42.1 ps (TNS -558 ps, 55
endpoints), hold +0.1 ps and 46 slew misses at SS in func mode. The violation report was empty, so the route stage
streamed the repaired database: run 019's stream is the first to carry the repair on the routed database.

Sign-off
--------

The finishing stage and the GDS followed (16:09 to 16:17), and ``make signoff SIGNOFF_ARGS=--record`` ran the whole
sign-off on the stream with the own checks beside it, from about 16:18 to 17:20. SIGNOFF FAIL with 25 checks
passing (lock, size, structure, placement, design, bench, crossings, coverage, grid, equiv, gatesim 24 of 24, lvs,
parasitics, corners, mutants, macros, power, drc, ir, rtl, exceptions, constrained, sdc, routing 6 of 6, goals):

.. code-block:: text

   FAIL  slack        33 of 40 items passed
         setup/func/SS: -0.056893 ns, fab_rx_hdr[68] to u_fabric_rx.receive_data[28]; 174 of 40379 endpoints
         hold/func/FF:  -0.004455 ns, fab_rx_data[174] to u_fabric_rx.receive_data[46]; 21 endpoints
         hold/shift/FF: -0.008189 ns, same path; 45 endpoints
         (hold at SS and TT passes in both modes; the four pending rows of run 018 there have nothing behind them)
   OPEN  electrical   7 of 13 items passed   (slew 46 pins at SS, 34 at TT, 39 at FF, worst _121038_/A1 0.47 ns)
   OPEN  clocks       14 of 16 items passed  (clock slew at TT 108.21 ps at 7 of 18929 pins)

Against run 018's stream (the route stage's database without the repair), the repair on the routed database took
hold from -7.6 to -20.4 ps at every corner to a pass at SS and TT and -4.5 and -8.2 ps on 21 and 45 endpoints at
FF, and slew from 177, 60 and 56 pins to 46, 34 and 39; setup went from -50.1 ps on 158 endpoints to -56.9 ps on
174. The flow's own timing read -42.1 ps on the same database, so sign-off reads setup about 15 ps worse than the
flow's last session, as it did on run 018's route stage database (-33.7 ps in the flow, -50.1 ps in sign-off). The
FF hold misses are on paths that the last session's setup repair at SS sped up after the FF sessions had repaired
them.

Own checks on the final database: floorplan and scan (utilization at the start of placement 51.09%, SLVT 17,489
of 117,162 cells, 14.9%; 16 chains match the list; the shift simulation passes), xcheck (22 outputs over 400
cycles), slot gate proof, M7 reservation (1,503 tracks free in the layout, the abstract and the views) and the
views pass. The clock report fails as in run 018: skew 104.5 / 77.2 / 42.6 ps and insertion 503.4 / 512.6 / 493.3
ps at SS; 9 of 11 macros within 20 to 60 ps of their writers' mean arrival (SQE bank 3 13.4 ps, CQE ring 15.7 ps);
crossing mismatch worst -76.2 ps, within 80 ps. The clock mismatch check fails on 9 macros against their earliest
writer.

What it leaves
--------------

- Sign-off reads setup about 15 ps worse than the flow's repair sessions on the same database; a setup margin of
  that size in the last session, or the sessions timed as sign-off times them, is the next step for setup.
- The FF hold misses need a hold repair at FF after the last session's setup repair, in a session of its own.
- The repair's route and the second route share their code with the repair session only in part: the repair
  session keeps its own copies of the procedures that the second route's script takes from a file of its own,
  which stays so until the repair session is next changed, since any change to it reruns the stage.
