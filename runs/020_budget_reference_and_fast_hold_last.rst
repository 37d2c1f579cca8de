Run 020: the repair on the routed database timed against sign-off's budget reference
=====================================================================================

Run 018's RTL (commit 1f530a3) with the flow of commits eefbc85 and 76469f9, on run 019's build folder: every
stage up to the route stage's database (5_4_0_route.odb) was run 019's and was not run again. The repair on the
routed database, its second route, finishing and the GDS ran again, then ``make signoff SIGNOFF_ARGS=--record``.

Diagnosis: why the flow read setup 15 ps better than sign-off
--------------------------------------------------------------

On run 019's final database the flow's timing (SS, func) read -42.1 ps on 55 endpoints, and sign-off -56.9 ps on
174. The two extractions were not the cause: the flow's SPEF and sign-off's SS.spef gave the same -42.1 ps when
read into the flow's session. The two worst paths differ only in the register that the input delay counts from:
the constraints call ``at_mean_arrival``, which picks the register clocked nearest the mean arrival when the
constraints are read, on the timing loaded then. The repair sessions read the constraints before the extraction,
so they picked ``u_completer.g_capture[3].slice_data[68]`` (443.3 ps), where sign-off, which reads the extraction
first, picked ``u_fabric_rx.g_cqe_data[1].entry_data[105]`` (458.1 ps). With the extraction read first, the flow's
session gave exactly sign-off's figures on run 019's database: setup -56.9 ps (TNS -2,207 ps, 174 endpoints) at
SS, hold -4.5 ps (21 endpoints) at FF in func mode and -8.2 ps (45 endpoints) in shift mode.

Changes (commit eefbc85)
------------------------

- Every repair session and the routing session read the extraction first and the constraints after it.
- The setup session at SS no longer comes last. A first setup session may remove buffers; since the incremental
  global router stops with GRT-0703 when a buffer is removed under it, that repair runs before the router starts,
  and the nets that it changed are marked for the router. Two fast-corner hold sessions (func and shift, with a
  hold margin of 0.005 ps, meant as 5 ps but given in ns to a command that reads ps) follow it, and a last setup session at SS, without buffer removal, routes the changes.
- Each signal net that still has a pin over the slew limit after repair_design gets a BUFx12f halfway between its
  driver and its loads' centroid (run 019's worst was 26 loads 40 to 80 um from a BUFx16f).
- The second route reads escaped net names from the router's report (commit 76469f9; it stopped on
  ``sqe_wr_data\[221\]``).

The repair on the routed database
---------------------------------

Sessions in order (flow timing; the changed nets on placement estimates until the last session routes them):

.. code-block:: text

   5_4_1 SS func design   setup -50.1 ps (158 ep), hold -10.8 ps; slew 177 pins -> 0 (49 nets repaired, 10 split)
   5_4_2 FF func hold     hold -36.6 ps (145 ep) -> 0.0 (26 hold buffers)
   5_4_3 FF shift hold    hold -18.7 ps (19 ep) -> 0.0 (2)
   5_4_4 SS shift hold    hold -6.6 ps -> +1.4 ps
   5_4_5 SS func setup    setup -131.4 ps (221 ep) -> -14.5 ps in repair (99 buffers removed, 210 resized,
                          5 inserted, 6 cloned); -26.9 ps (20 ep) after hold and slew repair
   5_4_6 FF func hold     hold -18.7 ps (81 ep) -> 0.0 (8 hold buffers, 0.005 ps margin)
   5_4_7 FF shift hold    hold -18.7 ps (34 ep) -> 0.0 (3)
   5_4_8 SS func setup    setup -241.0 ps (128 ep) -> -24.2 ps (26 ep) (91 resized, 3 inserted, 1 cloned),
                          routed: -42.0 ps (TNS -1,481 ps, 109 ep), hold +9.6 ps, 9 slew misses

The setup figure before the first setup session, -131.4 ps, is sign-off's reference; run 019's sessions had read
-114.6 ps there. The last session began at -241.0 ps: the fast-corner sessions' hold cells, which those sessions
cannot time at SS, cost the slow corner up to 200 ps on a few paths.

The router of the last session stopped on DRT-1231 at the same pin as in runs 018 and 019
(``u_axil_regs.g_window[1].g_field[0].high_value[23]$_DFF_P_/SE``); its restart with the 67 nets around the pin
rerouted went to 3,122 violations after the first pass, 112, 60, 11, 3 and 2 after its 17th pass, then rose again
in the later passes (67, 120, 282) and ended at 163 after 64 passes in 47 minutes.

Where the setup misses lie
--------------------------

All 109 endpoints that miss setup at SS on the last session's routed database are reached from input ports, and on
each worst path the port is followed by hold cells ahead of its port buffer, 44.7 to 168.8 ps of them at SS; the
worst path (fab_rx_hdr[101] to u_fabric_rx.receive_data[81], -42.0 ps) carries an HB4xp67 and two BUFx4 there,
170 ps in all. Those cells serve other loads of the same input, such as ``u_fabric_rx.np_hdr[*]``, whose hold at
FF needs them, and the setup repair may not remove a buffer that a port drives. Moving that delay from the shared
stem to the hold-critical loads is the next step.

The second route and sign-off
-----------------------------

The second route took the wires off 916 nets around the 163 violations, routed the layout globally again and
started its router, which stopped on DRT-1231 at ``u_command_builder.prp_wr_data[154]$_SDFF_PP0_/SI``. The restart
took the wires off 66 nets around that pin and gave them guides by the incremental global router; the router then
went from 4,309 violations after its first pass to 200, 100, 4, 4 and 0 (21:16 to 21:57 by the logs). Its timing
read setup -41.9 ps (TNS -1,471 ps, 107 endpoints), hold +9.3 ps and 9 slew misses at SS in func mode. The violation
report was empty, so the repaired database was streamed; but 51 signal nets had no wires, on which the router
counts no violation. Finishing and the GDS followed, and ``make signoff SIGNOFF_ARGS=--record`` ran from about
22:00 to 23:02:

.. code-block:: text

   SIGNOFF FAIL p2p_initiator (not signed off): 22 passed; failed: routing, lvs, parasitics, slack;
   open: clocks, electrical
   FAIL  routing      5 of 6: 51 of 119869 signal nets open, the first _008958_
   FAIL  lvs          6 of 7: 51 of 119871 nets open
   FAIL  parasitics   0 of 3: 51 of 119691 loaded nets without parasitics at SS, TT and FF
   FAIL  slack        31 of 36
         setup/func/SS: -0.041905 ns, fab_rx_hdr[101] to u_fabric_rx.receive_data[81]; 107 endpoints, 1.471 ns
         hold/func/TT, hold/shift/TT: -0.01049 ns, prp_wr_data[26] to PRP bank 0 (an open net); 1 endpoint
         hold/func/FF: -0.02843 ns (the open net); 9 endpoints, the others at most -3.3 ps
         hold/shift/FF: -0.02843 ns (the open net); 13 endpoints, the others at most -7.8 ps
         (hold at SS passes in both modes)
   OPEN  electrical   7 of 13: slew 9 pins at SS, 9 at TT, 14 at FF, worst _187223_/A 0.3455 ns at SS
   OPEN  clocks       14 of 16: clock slew at TT 108.32 ps at 7 of 18929 pins

Against run 019: setup at SS went from -56.9 ps on 174 endpoints to -41.9 ps on 107 (the flow now reads what
sign-off reads), slew from 46 / 34 / 39 pins to 9 / 9 / 14, and the FF hold misses other than the open net from
-4.5 / -8.2 ps to -3.3 / -7.8 ps. The 51 open nets cost routing, lvs and parasitics, which passed in run 019, and
the hold at TT, whose one miss is on an open net. drc, rtl, equiv, gatesim (24 of 24), ir and every other check
that passed in run 019 pass.

Own checks on the final database: floorplan and scan (utilization at the start of placement 51.09%, SLVT 17,381 of
117,187 cells, 14.8%; 16 chains; the shift simulation passes), xcheck, slot gate proof, M7 reservation (1,503
tracks free) and the views pass. The clock report fails: skew 104.2 / 76.6 / 42.6 ps and insertion 503.5 / 512.9 /
493.6 ps at SS; 10 of 11 macros within 20 to 60 ps of their writers' mean arrival (SQE bank 3 13.5 ps); crossing
mismatch worst -76.0 ps, within 80 ps; at FF every target is met. The clock mismatch check fails on 8 macros
against their earliest writer.

What it leaves
--------------

- The open nets: commit 2d9676b puts every signal net without wires into the router's violation report (seen on
  this stream: 51 found) and makes a restart after DRT-1231 route the layout globally again. Not yet run.
- Setup at SS: the hold cells on the inputs' stems. Commit e7d31c5 takes them off in the first setup session and
  puts hold delay ahead of the data pins in the fast-corner sessions, with each pin's setup slack at SS read from
  a file; tried without routing on this run's databases (above). Not yet run to the stream.
- The constraints are also read before the parasitics in the hold stage and the repair on the global routes, so
  those stages count the port budgets from another register than sign-off does; changing them reruns the flow
  from the tree stage.
- The router of the repair's route reached 2 violations after its 17th pass and ended at 163 after 64; the later
  passes made it worse in runs 019 and 020.
- Message numbers: the repair session's FLW-0973 and the slew split's FLW-0974 to 0976 repeat numbers that the
  second route's script uses for other messages; they change with the next change to those scripts, since any
  change reruns the stage.
