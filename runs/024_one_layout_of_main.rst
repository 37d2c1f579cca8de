Run 024: one layout of main with every clock pin on its tree, the constant registers gone and setup repaired by threshold voltage swaps
=========================================================================================================================================

The RTL of commit 3481113 with the flow of commit ac67afd up to the swap stage and the last repair of commit 44a0930
(stage eco_late, below), from an empty build folder on 15 cores (47 GB), on 25 December: synthesis and placement by
``make`` of the placed database from 08:58 to 09:22, the tree stage three times (below), then ``make signoff
SIGNOFF_ARGS=--record`` from the hold stage at 10:34. The repair on the routed database stopped twice in its sixth
session and ran again from its fifth by hand (below); the flow to the hand-off views (``make`` of the abstract) then
went on from the second route. The second route stopped on DRT-1231 at 15:30 and started again (its own attempt 2).
The swap stage ended at 16:17 and the finishing stage wrote the final database, without a stream, before that
session ended. The last repair ran from 17:32 to 20:22 by ``make`` of the routed database, seven times from its
start (its six stops are below); the finishing stage then stopped on PSM-0069, and the last repair ran once
more from its start from 20:35 to 21:29 (below), and ``make signoff SIGNOFF_ARGS=--record`` then streamed it and signed it off.

The stamps of the stages before the last repair were brought up to date by hand after each change to ``flow/eco.tcl``,
``flow/hold_stem.tcl`` and ``flow/backend.mk`` in commits b16f357 to e0b9b67, with their dates kept, so that
``make`` did not run them again; their databases are those of the flow of commit ac67afd. The changes up to 44a0930
act only in a session that names the step ``stems`` or sets ``ECO_NEW_GLOBAL_ROUTES``, which no earlier session
does, or on fillers that those sessions' inputs do not have (the route stage's database has them, and its session
5_4_1 removed them after the estimate instead of before it, which moves no timing), and the recipes of those stages
are unchanged. The orientation mend of commit e0b9b67 does act there: run from an empty build folder, the repair
stage would turn ``slew_split27112`` itself, which in this run the last repair turns.

What changed from run 023
-------------------------

RTL (commit 3481113). Sign-off's rtl check on run 023 listed these RTL registers as having no partner in the final
netlist: ``u_ordering_tracker.alloc_flush_addr[8:2]``, ``trk_alloc_flush_addr[8:2]``, ``sqe_wr_data[1]``,
``fab_tx_hdr[25]``, ``cpl_hdr[25]`` and ``cpl_hdr[27]`` (its ``points.txt``, "only in the RTL"). Each but
``fab_tx_hdr[25]`` is loaded only with a one and has no reset: the flush address's dword bits (the block's last
dword, ``7'h7f``), bit 1 of the SQE opcode (Read, ``02h``) and bits 25 and 27 of the completion type (``01010b``).
Synthesis makes such a register a constant, and the check's RTL side keeps it, so the points that it feeds could not
be proved: context bank 0 ``wd_in[32:38]``, SQE bank 0 ``wd_in[1]``, and ``fab_tx_hdr[25]`` and ``[27]``, which are
``cpl_hdr``'s bits taken when a completion is sent (synthesis merges the two). The flush address now crosses from the
command builder to the ordering tracker as its block address [63:9], and the tracker writes the dword bits into the
context as a constant; the SQE opcode byte and the completion type field are driven as constants beside their
registers. No function changes: the bench passed 16 of 16 items, coverage and mutants passed on the new RTL
(``make ci_function``), and ``make xcheck`` and ``make slot_gate_proof`` passed.

Tree stage. Commit fe3f6af (the dropped sink joined again, and a stop on any clock pin without a net) and commits
0e52a9b and 449b58e (groups split at macros, ICGx5 gates and ICGx8DC over 20 registers) reach a layout for the first
time. Three changes were made during this run, each from what its first tree stage showed:

- Late group drivers (commit c433e57). On the global routes at SS of the tree stage of main on run 023's placement,
  one three-register gate copy (``u_command_builder.u_alloc_gate.u_icg_copy_1``) arrived 53 ps after the clk_div2
  mean and set its skew to 110 ps, against 81 ps with run 023's ICGx4 gates. A group more than 10 ps after its
  clock's trim target now moves its driver's clock input to an earlier tree net of the same origin. In this run's
  first tree stage it moved 38 drivers, and a tree stage of the same placement without the move (a worktree of
  commit 299a249, 6 threads) read, at SS on placement estimates (``scripts/clock_report.tcl``):

  .. code-block:: text

     tree stage                         clk_core skew / latest    clk_div2 skew / latest    divided mean
     without the move (299a249)          111.5 / 490.1 ps          100.1 / 521.9 ps          464.4 ps
     with the move (c433e57)              90.9 / 469.5 ps           93.6 / 513.9 ps          461.4 ps

- Trim chains sized by measured delay (commits fc9a982 and 2f48875). The first tree stage's clk_div2 trim buffers
  gave 10.3 ps each on average where 20 ps were assumed, so the second trim round put 2,033 buffers where the first
  had put 1,113 and made groups late. The first round now puts in half the assumed count and a third round follows.
  Sizing each group's chain by its own measured delay alone sent the second round to 3,298 buffers and the third to
  14,699 (clk_div2 groups up to 792.7 ps), since some groups read almost no gain from their first chain; the stage
  was stopped there, and a group's own figure now only raises its clock's average. The tree stage that this run
  kept put 982, 2,146 and 1,787 trim buffers in its three rounds and read:

  .. code-block:: text

     tree stage                         clk_core skew / latest    clk_div2 skew / latest    divided mean
     kept (the three changes)            117.3 / 491.0 ps          76.3 / 528.2 ps           486.5 ps

  clk_core's figures at this point include the macros, which the hold stage clocks.
- Macro trim (commits fc9a982 and 0abac4b). In the first hold stage the SQE banks' trim buffers gave 27 to 34 ps each
  against 20 assumed, and the banks overshot their 40 ps advance to -2.1 to 13.8 ps. The macro trim now puts in half
  its count in its first round and sizes later rounds by the macro's own measured delay a buffer, in three rounds;
  and a macro within 15 ps of its advance gets no buffer, after one buffer for 10.2 ps took context bank 0 from
  50.2 to -15.3 ps. In the kept hold stage 10 of the 11 macros ended 32.5 to 49.4 ps ahead of their writers' mean
  arrival; context bank 0 moved from 50.2 to 6.9 ps without a buffer of its own.

Threshold voltage swaps on the routed database (commits 299a249, f7bc4c1 and 609f558). The kit's cells of one
function have the same LEF geometry in every threshold voltage (only the implant layer differs), so a swap needs no
routing. Five sessions after the second route (5_4_10 to 5_4_14): at SS in func mode, one own clock cell (the gate or
group buffer, then its trim buffers) of each register group whose earliest register arrives more than 70 ps before
its clock's latest goes one threshold voltage slower, round by round; then each combinational cell on a setup path
under 2 ps goes one faster; then at FF and SS in both modes, each swapped cell on a path under the hold margin (5 ps
at FF, 0 at SS), and each swapped clock cell of a capture register under it, gets its original back; at TT, so does
each swapped clock cell of a register whose clock slew is over 60 ps, and hold is checked there. Tried on run 023's
second-route database (5_4_9_eco_clean.odb with its SPEF), in the flow's timing, which equalled sign-off's there:

.. code-block:: text

   data swaps alone (three rounds, 93 cells)      setup at SS -59.5 ps (38 ep) -> -2.4 ps (2 ep); hold at FF
                                                  func +4.1, shift +4.6, SS shift +13.7 ps, TT func +9.7 ps,
                                                  all as before the swaps
   the same with a 30 ps hold margin at FF        43 of the 93 cells given back (the give-back seen to act)
   clock step first (92 clock cells)              clk_div2 skew at SS 85.8 -> 70.0 ps, clk_core 79.9 -> 69.7 ps;
                                                  setup then -2.5 ps after 122 data swaps; the FF func session
                                                  gave 13 cells back (hold +1.4 -> +3.7 ps), which returned
                                                  clk_core to 79.9 ps; 161 clock pins over 60 ps at TT before and
                                                  after (1 clock cell given back), as sign-off read on run 023

Repair on the routed database: two stops (commits 9c0270e, 42d5384 and ac67afd). The first setup session at SS (5_4_5,
which may remove buffers) removed 61 hold cells from the stems of 26 inputs and changed 757 nets before the
incremental global router started, and left 7 nets that its setup repair made (rebuffer and clone nets) with neither
wires nor guides. ``grt::have_routes`` then read 0 on its database (1 on run 023's), and the next session stopped with
FLW-0989. Marking those nets for the incremental router did not route them (and first stopped on ODB-0370, since the
port buffers are dont_touch then). The session now routes globally once more when such a net is left (FLW-0711); the
global router routes no net that has wires. Sessions 5_4_1 to 5_4_4 had read their inputs' global routes and were not run
again: their script's change acts only after an incremental route that leaves such a net, which none of them did.
Sessions 5_4_5 to 5_4_8 ran again by hand with the stage's own command lines, in order, after the stage's stamp was
brought up to date; ``make`` of the abstract then went on from the second route.

Last repair after the swaps (stage eco_late, commits b16f357 to 44a0930)
-------------------------------------------------------------------------

The swap stage ended on 25 December at 16:17 with setup at SS at -74.1 ps on 582 endpoints and clk_div2's registers
from 454.1 to 536.3 ps (82.2 ps): its fast-corner session had given back the slower clock cells of the four earliest
clk_div2 groups (``u_window_translator.g_window[0]``, ``[2]`` and ``[6]``'s gate copy 4 and
``u_fabric_rx.u_ring_write_gate.u_icg_copy_4``) for hold under its 5 ps margin. Every one of the 582 endpoints was a
``u_fabric_tx.fab_tx_data`` register reached from the input ``fab_tx_cr_type[1]``, through an HB4xp67 hold cell
(62.0 ps at SS) and a BUFx5 hold cell (28.2 ps) on the input's stem, the select logic (110 ps) and eleven rebuffer and
placement buffers in series (220 ps).

Cause. The first setup session at SS takes hold cells off the stems of inputs whose setup misses, walking from the port
through hold cells to the first buffer that is not one; on ``fab_tx_cr_type[1]`` the last hold cell, the BUFx5, fans
out to three loads, so the walk found no such buffer and left the stem as it was. The hold that those cells served is
that of ``u_fabric_tx.grant_ph``, ``grant_nph`` and ``grant_pd`` at FF (9.1 to 13.8 ps with the cells; the HB4xp67
gives 26.1 ps of it). A trial on the final database (SS, the swap stage's parasitics) that took every buffer off the
failing paths except port buffers and hold cells, buffered the nets again for slew and load and repaired setup ended
at -76.9 ps on 355 endpoints: the slew repair strung nine BUFx16f in series along the select's 512 loads instead.

Mend. ``fanout_stem_hold_cells`` (``flow/hold_stem.tcl``) walks the same stem and, where it ends on a hold buffer that
fans out, keeps that buffer as the port buffer and takes the hold cells ahead of it; the step ``stems`` of the repair
script runs both walks on every input whose setup misses at SS. A new stage after the swap stage, ``eco_late``:

- the swap stage's clock step again at SS (5_4_15), on a swap list of its own, so that no earlier give-back stops it;
- the repair sessions in the repair stage's order (5_4_16 SS func ``stems hold``, 5_4_17 FF func hold, 5_4_18 FF
  shift hold with the endpoint hold cells, 5_4_19 SS shift hold, 5_4_20 SS func hold with the route), which mend the
  hold of the slower clock cells with hold cells instead of giving the swaps back;
- the second route's stage script (5_4_21), and the swap stage's five sessions on its extracted routes (5_4_22 to
  5_4_26): setup swaps at SS, and the give-backs for hold at FF and SS in both modes and for clock slew and hold at TT.

The stage's own stops on the way, each mended in the commit named:

- EST-0104 (inconsistent parasitics state) at the first buffer removal (commit f1f702f): the repair script removed the
  fillers after it had estimated the parasitics, and the swap stage's database, unlike every earlier input of the
  repair sessions but the route stage's, has its fillers. A trial session passed with the fillers taken off first.
- Signal 11 in the global router, from a pin swap of the setup repair (commit 1d43da8). Commit b16f357 routed the
  changed nets with plain ``global_route``, since a database whose detailed route ended keeps guides only for the
  nets that the second route routed (983 of 118,896 signal nets here) and ``grt::have_routes`` reads 0 on it; the
  repair's moves then reconnect pins of nets that the global router does not hold. With
  ``ECO_NEW_GLOBAL_ROUTES=1`` a child session (``flow/eco_new_guides.tcl``) routes every signal net globally on a
  copy without wires and writes the guides, which the session reads; the wires stay. That child first stopped on
  ORD-0013, since it read no Liberty and set the parasitics (commit 05bfede).
- FLW-0989 in the second session (commit 44a0930): the incremental router stores only the guides of the nets that
  it routed, so each session now writes every net's global route to a guide file that the next one reads.
- PSM-0069 in the finishing stage's report (VDD connectivity, commit e0b9b67): ``slew_split27112`` (BUFx12f, from
  the repair stage's slew split, already so in the swap stage's database) and ``hold29937`` (HB4xp67, from the last
  repair's first hold repair) stood in R0 on MX rows, where the legalizer had left them, so their supply pins lay on
  the other rails. Every repair session now turns such cells to their row's orientation about their own boxes and
  routes their nets again with the changed ones; a trial on the last repair's database turned exactly those two.
  The repair stage's databases were made before this mend, which would have turned ``slew_split27112`` there.
- RSZ-0074 (a global route reaching 3 of the 4 pins of net ``_058773_``, which no repair had changed) in the setup
  repair of the first session, both ahead of the incremental router and after it (commits 5f658aa, 21b5ff9). No
  session of the stage repairs setup by buffering; its setup is repaired by the swaps after the second route.

The last repair's sessions (flow timing; changed nets on placement estimates until 5_4_20 routes them):

.. code-block:: text

   5_4_15 SS func clock      clk_div2 454.1 to 536.3 ps (82.2) -> 467.6 to 536.3 ps (68.6) with 7 clock cell swaps
                             one threshold voltage slower in two rounds; clk_core 437.5 to 507.7 ps (70.3) ->
                             440.2 to 507.7 ps (67.5); clk_div4 449.1 to 516.1 ps (67.1), unchanged
   5_4_16 SS func stems hold 3 hold cells off the stems of 2 inputs by the new walk and 2 off 2 more by the old one;
                             2 cells turned to their rows' orientation (``slew_split27112``, ``hold29937``);
                             setup -74.1 ps (582 ep) -> -13.1 ps (TNS -110 ps, 18 ep); hold -33.8 ps (3 ep, the
                             grant registers) -> +1.0 ps with 2 hold buffers; setup -12.9 ps (17 ep) after it
   5_4_17 FF func hold       hold -8.2 ps (3 ep) -> +5.0 ps with 27 endpoint hold cells, none left to hold repair
   5_4_18 FF shift hold      hold +1.6 ps -> +5.0 ps with 4 endpoint hold cells
   5_4_19 SS shift hold      hold +5.0 ps, nothing to repair
   5_4_20 SS func hold       setup -9.4 ps (13 ep) on estimates, hold +5.0 ps; 203 nets routed (20:53 to 21:20,
                             four passes: 99, 4, 4, 0 violations; 40, 4, 4, 0 in the run before the orientation
                             mend); routed: setup -14.5 ps (TNS -132 ps, 18 ep), hold +5.0 ps, 0 slew and 0 load
                             misses
   5_4_21 second route       the route ended clean and was taken as it is; its slew and load repair was left out,
                             since the routed database keeps no global routes (FLW-0952)
   5_4_22 to 5_4_26 swaps    2 cells one threshold voltage faster, setup -14.5 ps unchanged (26 paths under 2 ps
                             with no faster cell); nothing given back: hold +5.0 ps at FF in both modes and at SS
                             in shift mode, +7.1 ps at TT; 5 register clock pins over 60 ps at TT, none behind a
                             swapped clock cell

From synthesis to the stream
----------------------------

.. code-block:: text

   stage                              end     figures (SS unless named)
   synthesis and floorplan            09:07   110,454 cells, 27,885.6 um2 (synthesis statistics); utilization 51.09%
   placement                          09:22   16 chains of 1,184 to 1,185 flops (18,945 scan flops); clk_core -46.5 ps,
                                              TNS -5,103.5 ps at placement with ideal clocks (run 023: -15.9 ps)
   tree stage (kept, third)           10:30   every clock pin has a net (0 of 1,663 root sinks joined again)
   hold stage                         10:50   last session: setup -31.2 ps, hold -37.3 ps (14 endpoints)
   global route                       11:04   no overflow, 27.96% of resources, 1,244,690 um
   repair on the global routes        11:15   before -267.3 ps (TNS -80,056 ps); after -10.0 ps (TNS -52 ps), hold
                                              -28.9 ps (15 endpoints), 34 slew misses
   route stage                        12:41   50,667, 9,708, 7,967, 340, 10, 0 violations after its six passes
   repair on the routed database      14:56   below
   second route                       16:08   927 nets routed again around the 41 violations that the repair's
                                              route left; the first attempt stopped on DRT-1231 at
                                              u_completer.cpl_hdr_fields[53]$_DFF_P_/SI, and attempt 2, with 57
                                              nets around it routed again, ended clean after eight passes (7,264,
                                              356, 193, 14, 3, 1, 1, 0); setup -119.4 ps (TNS -47,844 ps, 678 ep),
                                              hold +5.0 ps, 0 slew and 0 load misses
   threshold voltage swaps            16:17   5_4_10 below; after 5_4_14: setup -74.1 ps (582 ep), hold +4.6 ps at FF
                                              (8 cells given back in 5_4_11, the four earliest clk_div2 groups'
                                              slower clock cells among them), +7.1 ps at TT; clk_div2 82.2 ps of
                                              skew (own clock report on the finishing stage's database)
   last repair (stage eco_late)       21:29   above: setup -14.5 ps (18 ep), hold +5.0 ps at FF and SS, +7.1 ps
                                              at TT, clk_div2 68.6 ps of skew at the start of its sessions
   finishing, stream and abstract     21:40   final report: static drop 2.26 mV on VDD, 2.25 mV on VSS at SS
                                              (64.0 mW); 6_final.gds
   sign-off                           22:30   SIGNOFF OPEN, 26 checks pass (below)

The first session of the threshold voltage swaps (SS, func mode) on the second route's extracted routes:

.. code-block:: text

   register arrival at SS              before                        after the clock step (16 clock cells)
   clk_div2                            454.1 to 536.3 ps (82.2 ps)   467.6 to 536.3 ps (68.6 ps)
   clk_core (registers)                437.0 to 507.7 ps (70.7 ps)   440.2 to 507.7 ps (67.5 ps)
   clk_div4                            449.1 to 516.1 ps (67.1 ps)   unchanged

   setup at SS: -119.4 ps (678 ep) -> -74.1 ps (TNS -16,840 ps, 582 ep) with 704 swaps of 429 cells in four rounds;
   590 paths under 2 ps were left with no cell that could go faster; hold at SS +5.0 ps, nothing given back

The repair on the routed database, in session order (flow timing; changed nets on placement estimates until the
last session routes them):

.. code-block:: text

   5_4_1 SS func design   setup -20.8 ps (25 ep), hold -23.1 ps (15 ep), 15 slew misses -> 0 (88 cells)
   5_4_2 FF func hold     hold -27.1 ps (318 ep) -> 0.0 (312 cells)
   5_4_3 FF shift hold    hold -26.1 ps (191 ep) -> 0.0 (167 cells)
   5_4_4 SS shift hold    hold -31.2 ps (3 ep) -> +0.4 ps
   5_4_5 SS func setup    61 hold cells off the stems of 26 inputs; setup -48.7 ps (103 ep) before, -85.0 ps
                          (TNS -33,610 ps, 647 ep) after its setup and hold repair, hold +4.1 ps
   5_4_6 FF func hold     hold -26.1 ps (96 ep) -> +5.0 ps with the 5 ps endpoint margin (1,886 endpoint cells,
                          113 pins left to hold repair for their setup at SS)
   5_4_7 FF shift hold    hold -17.8 ps (26 ep) -> +5.0 ps (53 endpoint cells, 37 pins left to hold repair)
   5_4_8 SS func setup    setup -49.6 ps (126 ep) before; its setup repair took it to -114.7 ps on estimates
                          within 296 moves and ended at -97.1 ps (605 ep), -119.8 ps (672 ep) after its slew
                          repair; routed (20 passes, 41 violations left): -134.4 ps (TNS -55,619 ps, 679 ep),
                          hold +4.7 ps

The setup repair of 5_4_5 and 5_4_8 left setup worse than it found it. The worst routed path after 5_4_8 runs from
the input ``fab_tx_cr_type[1]`` through a 105 ps hold cell (HB4xp67, R) and the transmit select's logic into a
series of eleven rebuffer and placement buffers (15.9 to 44.0 ps each, 233.6 ps in all), whose last stage, a
BUFx16f with 24 loads, fans the select out to ``u_fabric_tx.fab_tx_data[*]``; its register is clocked at 397.3 ps
against the port budget's 472.5 ps. Hundreds of ``fab_tx_data`` registers sit behind that chain. Run 023's 5_4_8
took its setup from -129.3 to +1.1 ps on estimates in the same repair. The hold cells on the input's stem, which
the first setup session's walk could not take off, decided the miss (see the last repair above); the buffers in
series stay in the final database, and why the setup repair strings them on this net is not known.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` with the pending rows of commit fb2a03d (setup at SS and clock slew at TT from
the flow's timing): SIGNOFF OPEN, 26 checks pass, open: slack and clocks; frozen, antenna, rebuilt, levels, faults and
record not applicable. 19 figures went to ``runs/signoff.csv``.

.. code-block:: text

   structure 7/7, crossings 4/4, constrained 19/19, equiv 6/6, rtl 7/7, gatesim 24/24     PASS
   lock, design, bench 16/16, coverage, mutants, size (99,748 cells), placement, macros,
   grid, power, drc, lvs, corners, parasitics, electrical, routing (0 of 125,692 nets
   open), ir (1% bar), sdc, exceptions, goals                                           PASS
   slack     OPEN  setup/func/SS -14.5 ps, fab_tx_cr_type[1] to fab_tx_data[448], 18 of
                   40,398 endpoints, 0.132 ns in all; hold worst +5.0 ps (SS, FF),
                   +7.1 ps (TT); output hold +37.1 ps at FF at the least
   clocks    OPEN  slew at TT in both modes 67.632 ps at 5 of 18,947 pins
                   (u_axil_regs.g_queue[0].cqdb_high_value[25]); port skew passes

The own checks beside it, on the final database:

.. code-block:: text

   check_floorplan        PASS  utilization 51.09%; SLVT 20,912 of 123,035 cells (17.0%); 16 chains
                                of 1,184 to 1,185 scan flops and 2 lockup latches
   scan_sim               PASS  16 chains, 18,945 flops, 1,281 shift cycles
   xcheck                 PASS  22 outputs over 400 cycles
   slot_gate_proof        PASS  update, div2_reset, por_reset
   clock_report slow      FAIL  skew 71.5 / 68.6 / 67.1 ps; insertion 507.7 / 536.3 / 516.1 ps;
                                clk_div2 to clk_core -83.1 ps; 11 of 11 macros 32.5 to 55.1 ps
   clock_report fast      PASS  skew 51.1 / 48.8 / 46.5 ps; insertion 336.6 / 339.2 / 327.7 ps
   clock_mismatch slow    FAIL  prp_wr_data[114] -83.1 ps (PRP bank 0), [432] -81.7 ps (PRP bank 3);
                                5 of 11 macros outside 20 to 60 ps against their earliest or latest writer
   check_m7_reservation   PASS  1,503 reserved tracks free; 5,382 merged M7 shapes in the GDS
   views                  PASS  GDS, abstract, Liberty at SS and FF, netlist, SPEF, SDC, scan chains

``.ci/run`` on a clean clone of commit 6549122 passed its 7 steps in about 33 minutes.

Against run 020's figures at SS: setup -14.5 against -41.9 ps; clk_div2 skew 68.6 against 76.6 ps; macros within 20
to 60 ps of their writers' mean 11 against 10 of 11; clk_div2 insertion 536.3 against 512.9 ps, the one figure
worse. The tree stage's trim buffers set it: 1,640 of clk_div2's 13,818 registers arrive after 512.9 ps.

Not checked by this run
-----------------------

- The series buffers on the transmit select's net: why the setup repair builds them is not known, and they stay.
- The last repair's second route ran without its slew and load repair (no global routes on its input, FLW-0952);
  sign-off's electrical check passes.
- Run 024's clk_core at placement (-46.5 ps with ideal clocks, against run 023's -15.9 ps on the earlier RTL) was
  not analysed.
