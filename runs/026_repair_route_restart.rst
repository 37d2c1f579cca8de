Run 026: main laid out again, with the repair's route restart mended
===================================================================

The RTL of commit 35e136b (as on main, the bench of commit 5fa74fc) with the flow of commit 8c67e29, from an
empty build folder on 15 cores (47 GB), on 27 December. The machine of run 025 had been replaced, so run 025's
databases were gone and this run started from synthesis at 03:44.

What changed from run 025
-------------------------

``make signoff`` on commit ecace12 stopped in the last session of the repair on the routed database (5_4_8), on two
machines:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ordering_tracker.g_flush_entry\[3\].entry_addr\[26\]$_DFF_P_/D does not have access point
   Error: eco_route.tcl, 20 DRT-1231
   [ERROR DRT-1231] Pin u_completer.cpl_data\[334\]$_DFF_P_/SE does not have access point
   [ERROR ODB-0370] Attempt to disconnect term Y of dont_touch instance output1778
   Error: eco.tcl, 595 ODB-0370

The router stopped on a pin without an access point, and again after a restart. The next restart took the wires off
the nets around the named pin and marked each net for the incremental global router by disconnecting and connecting
its first pin. That pin was on a port buffer, which the session keeps dont_touch, and OpenDB refused to disconnect it.
The session kept its own copy of the clearing procs, while the second route (stage eco_clean) used a shared copy
with a full global route after the clearing.

- The repair session now uses the shared procs for its route and its restarts, and takes dont_touch off its port
  buffers before the first routing session, since no repair follows.
- Clearing takes the wires off a net and reconnects no pin. Every restart routes the layout globally in full, and
  that global route routes every net without wires (a trial on the flow's gcd design: all 15 nets without wires got
  guides, also those whose guides had been cleared, and no net with wires got one).
- Before the first routing session the access points are made again for the cells as placed (``pin_access``), and
  every net without wires is routed globally on them. The global router places a pin at the access point that the
  database holds for it, while the detailed router runs its own pin access. In a trial of the repair's steps on
  the gcd design (12 cells resized by ``swapMaster``, the others locked, legalized), the resized cells kept their
  old masters' access points, for example an INVx4 output at x 135 nm where pin access gives 297 nm; after
  ``pin_access`` the database's access points equal those of the detailed router's own pin access at every one of
  the design's 1,845 connected pins. Whether the mismatch made the router stop on DRT-1231 is not shown, since the
  trial's router did not stop with or without the new step. The session logs how many pins pin access moved
  (FLW-0714), 13 pins on 8 cells in the trial.

The DRT-1231 stop itself has no test: it needs a routed database, and the detailed router raises it when none of a
pin's access points lies in the box of the worker that takes the pin. ``make eco_restart`` (in ``make ci``) runs the
restart on the placed database, with every cell dont_touch and a stand-in router whose first session stops with
DRT-1231 on the input pin of a port buffer. On the procs of commit ecace12 it stops with ODB-0370, and with the mend
it passes:

.. code-block:: text

   procs of ecace12, gcd placement:
   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance _360_
   procs of 8c67e29, this run's placed database:
   [INFO FLW-0714] pin access moved the access points of 423098 pins on 111335 cells
   eco_restart: PASS, the restart routed again around input577/A with every cell dont_touch

The placed database holds no access points, so every pin moves there. In ``.ci/run`` on a clean clone of commit
e83f8e0 (8 of 8 steps passed in 46 minutes) the step took 10 minutes, 3 min 33 s of them in pin access.

Bench (commit 5fa74fc). A lost reset of the tracker's TIMEOUTS counter passed every bench run, since test=resets
cleared the counters just before its clk_div2 reset. That test now raises STALE_CQE, STALE_FLUSH, RX_DROPPED,
TIMEOUTS and UR_COUNT (NTC_DROPPED counts from the clk_div4 reset before), reads them, applies a clk_div2 reset,
reads each counter as 0, and counts again from 0. Before its first power-on reset it times out one more request and
reads TIMEOUTS. With the reset assignment of ``timeout_count`` removed it fails with 9 errors, the first:

.. code-block:: text

   ERROR edge 5606 (4977.8 ns) test resets: register 002c (after a clk_div2 reset, which returns every counter to 0
   (Reset behaviour at the ports): TIMEOUTS) reads 00000001, expected 00000000 (mask 0000ffff)

On the committed RTL the bench passes 16 of 16 items, coverage 3 of 3 (99.10% of lines, 97.85% of branches) and
mutants 30 of 30 and 19 of 20 in control. test=resets grows from 27,706 to 30,786 clk_core cycles, and the twelve
runs take about 35 s together.

Flow
----

Flow timing at SS unless named. Up to the route stage every figure equals run 025's, as the flow's pinned thread
counts lead one to expect:

.. code-block:: text

   stage                              end     figures
   synthesis and placement            04:10   26 min; 112,045 cells; clk_core -38.5 ps, TNS -5,334.2 ps, ideal clocks
   tree stage                         04:35   13 and 35 trim buffers pulled back, 3 clock buffers on long wires after
                                              the macros (as run 025)
   hold stage                         04:53   setup session -19.9 ps; FF func 3,295 hold buffers; last session setup
                                              -9.2 ps, hold -39.5 ps (8 endpoints)
   global route                       05:04   no overflow, 1,216,877 um
   repair on the global routes        05:25   before -239.4 ps (TNS -31,038 ps), after -106.9 ps (TNS -481 ps), hold
                                              -15.2 ps (12 endpoints), 101 slew misses
   route stage                        06:28   48,563, 9,233, 7,259, 244, 11, 1, 1 and 0 violations by pass
   repair, sessions 5_4_1 to 5_4_7    07:03   as run 025: 5_4_1 setup -24.5 ps (1 endpoint); 5_4_2 FF func hold -25.9
                                              ps to 0.0 (443 cells); 5_4_5 SS func -59.4 ps to -100.9 ps on estimates
                                              (345 endpoints); 5_4_6 FF func hold -15.2 ps to +5.0 ps (1,724 cells)
   5_4_8, repair                      07:15   setup -62.4 ps to -90.1 ps on estimates (263 endpoints), 5,255 nets
                                              to route; pin access moved the access points of 4,892 pins on 2,453
                                              cells
   5_4_8, route attempt 1             07:42   stopped on DRT-1231 in the first pass, at entry_addr[26] D (ecace12's
                                              first stop); 56 nets around it routed again
   5_4_8, route attempt 2             08:06   stopped on DRT-1231 in the second pass, at cpl_data[334] SE (ecace12's
                                              second stop); 31 nets around it routed again, where ecace12 stopped
                                              with ODB-0370
   5_4_8, route attempt 3             08:41   ran to its pass limit: 4,652, 174, 99, 36, 22, 22, 7 (seven passes),
                                              then 5 violations (four passes); 0 signal nets without wires; on the
                                              new routes setup -90.1 ps (TNS -8,017 ps, 341 endpoints), hold +2.6 ps,
                                              1 slew miss
   second route (eco_clean)           09:27   slew and load repair left out (the repair's database holds no global
                                              routes); 279 nets around the 5 violations routed again; pin access
                                              moved no access point; one session, 1,679, 107, 59, 1, 1 and 0
                                              violations, 0 nets without wires, no stop on DRT-1231
   threshold voltage swaps            10:54   (next day's session; the stop of the session before had ended the
                                              stage in 5_4_12, so make ran it again from 5_4_10) setup -79.3 ps
                                              (206 endpoints) to -47.1 ps (50 endpoints) with 119 swaps of 161 cells,
                                              46 clock cells of early clk_div2 groups slower; 9 cells given back at FF
                                              (hold +2.2 ps, margin 5 ps); 11 register clock pins over 60 ps at TT
   last repair (stage eco_late)       12:13   5_4_16: 2 hold cells off the stems of 2 inputs, setup -5.3 ps (9
                                              endpoints) on estimates; 5_4_20 routed 208 nets in one session (0
                                              violations, 0 nets without wires, no DRT-1231), setup -6.5 ps (9
                                              endpoints) on the routes; 5_4_21 took it as it was; 5_4_22 to 5_4_26 no
                                              swap helped, 1 clock cell given back at TT for clock slew
   finishing, stream and abstract     12:25   6_final.gds
   sign-off                           13:54   SIGNOFF FAIL (below), beside run 027's stages

Both stops fell on pins whose shapes cross the edge of a router worker of the pass in which they stopped. The D pin
of ``u_ordering_tracker.g_flush_entry[3].entry_addr[26]`` (SDFHx1) has an M2 shape from x 91.760 to 91.912 um, across
the gcell line at 91.770 um (161 gcells of 0.570 um, 23 blocks of 7), and its preferred access point lies east of it at
91.881 um. The SE pin of ``u_completer.cpl_data[334]`` has an M1 stub from x 18.810 um, on the gcell line 33 (5 blocks
of 7 less 2), while its preferred access point lies at 17.829 um. Why the router stops there, from the detailed router's published source (OpenROAD, the worker's net set-up in
``FlexDRWorker::initNet_term_helper``, ``initNets_initDR`` and ``initNets_searchRepair``; read, not stepped through
in the installed build, version 26Q2): a worker keeps only those access points of a pin that lie in its route box,
and raises DRT-1231 when it takes a pin and keeps none. In the first pass it takes the pins of each net that it
routes anew from the global route's pin points (the centre of each gcell where the net's guide meets an access point
of the pin) and from any wire of the same net that lies on the worker's edge and ends on the pin's shapes, which a
neighbouring worker of the same pass may have written. In the later passes it takes the pins on which the ends of the
net's wires in its box lie. In the incremental mode of the repair's route a net that has wires when the session
starts is not routed in the first pass, so only the nets routed anew can be taken so in it: in 5_4_8 the 5,255 nets
that the repair changed or cleared. A pin whose shapes cross a worker's edge while its access points lie on the other
side can therefore be taken by the worker that holds none of them. The workers' boxes are not printed, so which of
these paths took each of the two pins is not shown, and the stop is not reproduced outside the full route. No
setting of the flow fixes where the workers' edges fall, so the restart, which changes the routes that reach the pin,
stays the flow's answer, and the access point step cannot prevent these stops.

The restart takes the wires off signal nets only. In the databases that the two repair routes take, 5_4_7 (for
5_4_8) and 5_4_19 (for 5_4_20), all 4,041 clock nets have wires, while 5,288 and 250 signal nets have none, so no
clock net is routed anew in either, and a clock pin can be taken only in a later pass, by a wire end on it inside the
worker's box.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from the build folder that the previous session left (its stages' stamps
matched main's files, so it went on from the threshold voltage swaps) exited with status 2 at 13:54, 1 h 41 min after
the routed database was written; the run from synthesis to the end took 5 h 43 min in the first session (03:44 to
09:27) and 3 h 10 min in the second (10:44 to 13:54). The sign-off ran alongside run 027's swap stage and last
repair on the same machine.

.. code-block:: text

   SIGNOFF FAIL p2p_initiator (not signed off): 25 passed; failed: electrical; open: slack, clocks
   FAIL  electrical  slew/func/SS and slew/shift/SS: u_clock_reset.u_root_mux.u_mux/B2 0.3248 ns (at most 0.32)
   OPEN  slack       setup/func/SS -6.5 ps, fab_tx_cr_type[1] to u_fabric_tx.u_transmit_gate.u_icg_copy_8/ENA,
                     9 of 40,118 endpoints, 0.034 ns in all (run 024 -14.5 ps on 18)
   OPEN  clocks      slew/func/TT and slew/shift/TT 69.674 ps at 11 of 18,979 pins (run 024 67.632 ps at 5)
   PASS  bench, coverage, mutants, gatesim (24 of 24), equiv, rtl, structure, crossings, constrained, drc, lvs,
         routing (6 of 6), ir, power, corners, parasitics, placement, macros, grid, sdc, exceptions, size, lock,
         design, goals

The own checks: the floorplan and scan check, the scan shift simulation, ``make xcheck``, ``make slot_gate_proof``,
``make check_m7_reservation`` and ``make views`` pass; ``make clock_report`` fails at SS on the three insertion
delays and on the clk_div2 to clk_core mismatch (passes at FF), and ``make clock_mismatch`` fails at SS.

.. code-block:: text

   clock report at SS on 6_final (extracted)   run 026     run 020     run 024
   insertion, clk_core                         473.5 ps    503.5 ps    507.7 ps
   insertion, clk_div2                         519.7 ps    512.9 ps    536.3 ps
   insertion, clk_div4                         472.3 ps    493.6 ps    516.1 ps
   crossing, clk_div2 to clk_core              -96.0 ps    -76.0 ps    -83.1 ps
   crossing, clk_core to clk_div2              +60.2 ps    -           +57.7 ps
   macros against their writers' mean          3 of 11 within 20 to 60 ps (run 024 11 of 11)

The worst crossing is ``u_ordering_tracker.alloc_blocks[1]``, clocked 96.0 ps after context bank 0. The electrical
miss is the ``scan_mode`` port's own net, which drives the root mux's select directly over about 160 um (29.6 fF of
wire): the tree stage places the root cells at the clock sinks' centroid, and none of the repairs buffers that net
(the first repair session on the routed database took the slew misses from 76 to this one, 5_4_1). Run 024's sign-off
passed electrical; its database is gone, so what differed there is not known. The clock slew at TT is one leaf net,
``u_window_translator.g_window[6].u_window_gate.gated_clk_copy_6`` (ICGx8DC, 22 loads, 13.6 fF of wire): 25.7 ps at
the gate's output and up to 69.7 ps at the loads at TT, so the net's wire resistance sets it, not its driver.

Run 026 carries main's RTL through the whole sign-off: rtl, equiv and gatesim pass on its final netlist, with the
requester ID mend of commit 35e136b. Its clock figures are worse than run 020's at clk_div2's insertion and the
crossing mismatch, which run 027 takes up.
