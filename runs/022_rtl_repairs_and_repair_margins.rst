Run 022: the RTL repairs and the repair margins, from an empty build folder, stopped in the route stage
======================================================================================================

The RTL of commit ad1926e (the merges of the queue disable, the SLBA carry and the reset repairs; the later commits
up to the record change comments, documents and the bench only) with the flow of commit a25d6f0, started by ``make
signoff SIGNOFF_ARGS=--record`` at 20:08 on a new machine with an empty build folder and the Makefile's thread
counts. It is the first layout of this RTL and of the flow that applies its declared slew and load margins. This
machine is as slow as run 021's (synthesis 7 min 15 s, the tree stage 47 min 39 s), so the run could not reach the
stream within the session: it was in the route stage when this record was closed, and no sign-off figure here is
new. The last whole sign-off remains run 020's, on the RTL of commit 1f530a3.

Changes carried
---------------

- RTL (each with a bench check that fails on the earlier RTL, in the errors, windows, registers, resets and
  reset_ports runs): clearing QCTRL.enable ends the queue's walk and its segments waiting for a CQE with
  QUEUE_DISABLED (commit d7926a1); the segment LBA keeps its carry into bit 39 (89f13c7); UR_COUNT and RX_DROPPED
  follow the register file's resets (c67acbf); notices lost to a clk_div4 reset are counted in NTC_DROPPED
  (00c9eb8); no doorbell is offered while the core is in reset (1594828); the AXI4-Lite channel registers take
  power-on reset alone and ec_req_ready also samples clk_core synchronizers of rst_div2_n and por_n (b0f9617).
- Flow (commit a25d6f0): every slew and load repair after placement passes SLEW_MARGIN and CAP_MARGIN (20%),
  which the flow's own repair_design calls had left out, so OpenROAD had repaired to the bare limits; the
  fast-corner hold sessions of the repair on the routed database take their 5 ps margin in ps, the session's unit
  (run 020 had 0.005 ps), and every endpoint under the margin gets it.

Function checks on main at commit f5e4b7e (``make ci_function``, this machine): lock, design, bench (16 of 16
items, 12 runs, 41 s of runs with the flow running beside them), coverage (99.10% of lines, 97.85% of branches) and
mutants (30 of 30, 19 of 20 in control; the one survivor is record 54's write-finish condition, as before) pass.
``make slot_gate_proof`` passes (106 s), ``make xcheck`` passes (22 outputs over 400 cycles), and ``make
bench_cases`` gives each of its eight cases the verdict that it names.

From synthesis to the route stage
---------------------------------

.. code-block:: text

   stage                              end     time       figures (SS unless named)
   synthesis and floorplan            20:18   10 min     utilization 51.23% at the start of placement
   placement                          20:47   29 min     109,530 cells with taps and buffers (13.8% SLVT);
                                                         clk_core -15.9 ps, TNS -178.5 ps, ideal clocks
                                                         (runs 018 to 021: -57.3 ps, TNS -1,977 ps); scan enable
                                                         repair 2,358 buffers in 49 nets; 16 chains of 1,184 to
                                                         1,185 flops
   tree stage                         21:34   48 min
   hold stage                         22:10   36 min     first setup session -379.1 ps -> 0.0 (378 cells);
                                                         FF func hold -68.6 ps (2,714 ep) -> -1.1 ps (2,690 cells);
                                                         FF shift -39.5 -> 0.0 (30); SS shift -18.9 -> +3.4 (3);
                                                         last session setup -271.9 -> -6.4 ps, hold -45.0 ps
                                                         (68 ep) (run 021: -47.5 ps and -44.7 ps on 14)
   global route                       22:37   27 min     no overflow, 28.50% of resources, M2 45.88%,
                                                         1,268,218 um
   repair on the global routes                           first session -183.7 ps (TNS -11,174 ps), 464 slew and 14
                                                         load misses at the 20% margin -> -97.1 ps (TNS -2,237 ps),
                                                         729 buffers, 153 resized (run 021: -458.0 ps before);
                                                         FF func hold -81.2 ps (683 ep) -> -21.7 ps (862 cells);
                                                         FF shift -21.7 -> 0.0 (18); SS shift +4.4 (none);
                                                         last session -200.3 ps (TNS -53,974 ps) -> -11.4 ps
                                                         (TNS -37 ps), hold -19.0 ps (20 ep), 41 slew misses
                                                         (runs 018 to 021: -164.8 ps, TNS -1,231 ps, hold
                                                         -30.5 ps, 173 slew misses); ended at 23:22

The placement estimate and the global routes are much closer than in runs 018 to 021 (-15.9 against -183.7 ps,
where those runs read -57.3 against -458.0 ps), and the repair on the global routes ends 153 ps closer to meeting
setup (-11.4 ps on a TNS of -37 ps, against -164.8 ps on -1,231 ps). Both the RTL and the margins changed at once, so this run does not
tell which of them gave it; the margin buffers the scan enable and the widest nets further from their limits before
global routing reads them, which is the loss that the margin was set for in run 011.

The route stage started at 23:22. The detailed router's first pass ended at 23:44 with 46,541 violations in 25 min
51 s on fourteen threads (run 021: 48,843 in 27 min 58 s), and the run was in its second pass when this record was
closed.

Clock slew at TT on the global routes
-------------------------------------

The global routes of this run, loaded with the TT Liberty and estimated from the guides, put 166 of 20,407 clock
pins over 60 ps (run 021's hold stage database: 40). The worst is a net that run 021 did not show,
``u_command_builder.sqe_clk``: one ICGx4 with 12 registers over 23 x 24 um, 17 fF on the placement estimate, whose
far registers read 143.4 ps. Then come completer capture copies (86.6 ps) and the window gate copies on
``clknet_leaf_15_clk_div2`` (79.3 ps), whose BUFx12 drives 25 loads over 40 x 18 um. The cause is the one of run
021, leaf nets routed on the thin layers, and it is worse on this layout; no change for it ran here.

What it leaves
--------------

- No stream and no sign-off of this RTL. The whole chain takes about 10 hours on this machine, against a session
  of 8; each session has so far started on a new machine with an empty build folder.
- Clock slew at TT on the global routes is worse than in run 021 (above).
- Not checked by this run: the margins' effect after routing, the fast-corner hold margin of the repair on the
  routed database, and the second route's slew repair (commit b3f2a9f).
