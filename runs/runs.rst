Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps, SS)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - 66240d6
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 116,403 cells, 14,674 um2 of cells (8 windows)
     - first synthesis and the window count
   * - 002
     - 6484748
     - detailed placement
     - clk_core -170.9, clk_div2 +68.6, clk_div4 +726.1
     - -9,044
     - not reported
     - 37.4 (0.63% of tiles, global placement)
     - not routed
     - core 57,891 um2, 113,519 placed cells
     - first placement of the full design
   * - 003
     - cc163de
     - detailed placement (continuous integration run)
     - clk_core -138.1, clk_div2 +56.8, clk_div4 +749.4
     - -64,065
     - not reported
     - 40.8 (0.67% of tiles, global placement)
     - not routed
     - core 58,241 um2, 114,545 placed cells
     - README status
   * - 004
     - 2cac844
     - clock tree, stopped in repair
     - -987 at the start of repair, -625 when stopped
     - -302,864
     - not reported
     - not routed
     - not routed
     - as run 002
     - first clock tree

   * - 005
     - e031030
     - detailed placement; three clock tree tries stopped in repair
     - placement: clk_core -53.3, clk_div2 -0.4, clk_div4 +945.1
     - not reported
     - not reported
     - not reported
     - not routed
     - core 57,891 um2, 112,176 core cells
     - clock tree roots
   * - 006
     - 3b8673d
     - clock tree, global route (detailed route and later below)
     - after the tree, placement parasitics: setup +0.1 at both corners
     - 0
     - -132.8 worst, not repaired
     - 0 after 12 extra iterations, 27.7% of resources used
     - see run record
     - see run record
     - first route
   * - 007
     - 2e9959a
     - clock tree, macro clock wires, hold stage, global route (detailed route stopped)
     - after the hold stage -0.4 (placement parasitics); at global route -332.5
     - -12,528 at global route
     - FF -114.0 at global route (140 endpoints), SS -114.6 (30)
     - 0, 28.0% of resources used
     - not routed
     - 10,186 hold cells added at FF
     - hold stage
   * - 008
     - 1f2a030
     - detailed route of the tree stage's database, stopped in its third pass
     - not timed
     - not timed
     - not repaired
     - 0 at global route, 27.8% of resources used
     - 61,098 after the first detailed pass, 13,053 after the second
     - as run 007
     - route from the tree
   * - 009
     - 83a74e9
     - global route, first detailed pass, fill, GDS, whole sign-off run
     - final report: -376.4 (SS); sign-off: see run record
     - -21,232 (SS, final report)
     - final report: SS -128.8, FF -128.6 (TNS -29,490)
     - 0 at global route, 30.1% of resources used
     - 53,132 after the first detailed pass (stopped there)
     - core 57,891 um2, 128,443 cells without fill and taps, 56.0% of the core
     - first routed pass and first whole sign-off run
   * - 010
     - 5747e01
     - detailed placement (own build folder)
     - clk_core -29.5, clk_div2 +2.0, clk_div4 +919.0
     - -2,747
     - not reported
     - not routed
     - not routed
     - 113,609 core cells placed
     - RTL changes after the freeze
   * - 011
     - 4d1505a
     - tree, hold stage, global route, first detailed pass, fill, GDS, whole sign-off run (run 010's placement)
     - global route: -589.2 (SS), -157.4 (FF); final report: -627.8 (SS), -144.6 (FF)
     - -146,368 (SS, final report)
     - final report: SS -104.6, FF -116.0 (TNS -46,526); 3,867 delay cells
     - 0 at global route, 31.1% of resources used
     - 56,420 after the first detailed pass
     - 121,842 cells without fill and taps, 55% of the core
     - RTL after the freeze through the back end
   * - 012
     - ed2607e
     - clock balance and hold margin, on run 009's tree (own work folder)
     - not timed
     - not timed
     - FF before repair: -73.0 balanced against -57.9; 3,464 delay cells without the 10 ps margin against 10,186
     - not routed
     - not routed
     - 470 delay buffers in the tree
     - clock balance after the tree; hold repair margin
   * - 013
     - 10f489f
     - hold stage, global route, repair on the global routes, two detailed passes, fill, GDS, sign-off of the layout
       checks and clocks (run 011's tree)
     - global route after its repair: -105.7 (SS), +96.2 (FF); final report: -160.7 (SS), +88.4 (FF)
     - -7,510 (SS, final report)
     - final report: SS -85.4, FF -116.0 (TNS -29,274); 4,845 delay cells
     - 0 at global route, 30.2% of resources used
     - 11,215 after the second detailed pass (55,030 after the first)
     - 123,171 cells without fill and taps, 31,876 um2, 55% of the core
     - repair on the global routes; second detailed pass
   * - 014
     - 62d5269
     - detailed placement (own work folder), sign-off rtl on the synthesized netlist
     - clk_core -54.6, clk_div2 +100.6, clk_div4 +1,000.8
     - -2,241
     - not reported
     - not routed
     - not routed
     - 115,932 cells after synthesis, 114,387 placed
     - slot groups' arrays packed; the proof against the RTL passes
   * - 015
     - 91d639f
     - synthesis, placement (twelve threads), tree stage; the hold stage stopped on the pin buffer's overlap
     - clk_core -71.0, clk_div2 +54.2, clk_div4 +680.8
     - -17,616
     - not reported
     - not routed
     - not routed
     - 110,546 cells after synthesis
     - slot group gate enable; clock pin under the south channel, pin buffer, clock gate copies; tree-stage skew
       97.0 / 93.3 / 32.9 ps
   * - 016
     - aa6b145
     - run 015's RTL: synthesis, placement, tree, hold stage, repair on the global routes, detailed routing to 0
       violations (1 h 03 min); the repair on the routed database stopped in its first session
     - as run 015
     - as run 015
     - -27.8 ps at SS routed (16 endpoints)
     - 0
     - 0 router violations; sign-off not run
     - as run 015
     - trial line; tree-stage trials A to D of the clock structure
   * - 017
     - 1f530a3 (RTL), 78c40c7 (tree)
     - synthesis, placement, tree, hold stage, repair on the global routes, detailed routing to 0 violations
       (52 min), stream without the repair on the routed database; partial sign-off
     - clk_core -57.3, clk_div2 +182.2, clk_div4 +997.9 placed; -68.1 routed (sign-off)
     - -1,977 placed
     - -15.5 to -27.3 ps in both modes at every corner (sign-off)
     - 0
     - sign-off drc and lvs pass
     - 110,487 cells after synthesis
     - group-driver clock tree; skew at the tree stage 57 / 61.0 / 25.0 ps; rtl, equiv pass on the routed netlist
   * - 018
     - 1f530a3 (RTL), af44340 (flow)
     - placement, tree, hold stage, repair on the global routes, detailed routing to 0 violations (45 min), repair
       on the routed database (its router stalled at 1,295 violations), stream from the route stage's database,
       whole sign-off
     - clk_core -57.3 placed; -33.7 routed (flow, SS, func)
     - -1,977 placed; -202 routed (flow)
     - -21.0 ps at SS, -36.6 ps at FF routed (flow, func)
     - 0
     - 0 router violations in the streamed layout
     - 110,487 cells after synthesis
     - repair on the routed database: guides, extraction and the router's stop found; shift mode timed through the
       clock gates; scan enable slew repaired
   * - 019
     - 1f530a3 (RTL), 07e48af (flow)
     - synthesis to detailed routing as run 018, repair on the routed database with its router restarted past
       DRT-1231, a second route around its 59 violations to 0, stream of the repaired database, whole sign-off
     - clk_core -57.3 placed; -42.1 routed (flow, SS, func); -56.9 (sign-off)
     - -1,977 placed; -558 routed (flow)
     - met at SS and TT; -4.5 and -8.2 ps at FF (sign-off)
     - 0
     - 0 router violations in the streamed layout
     - 110,487 cells after synthesis
     - first stream with the repair on the routed database; slew 46 / 34 / 39 pins
   * - 020
     - 1f530a3 (RTL), 76469f9 (flow)
     - run 019's route stage database; repair on the routed database with the constraints read after the
       extraction, a setup session that may remove buffers, fast-corner hold sessions after it and a last setup
       session; second route; stream; whole sign-off
     - -41.9 routed (flow, SS, func); -41.9 (sign-off)
     - -1,471 (flow and sign-off)
     - met at SS; TT and FF miss on one open net (-10.5 and -28.4 ps), other FF misses at most -7.8 ps (sign-off)
     - 0
     - 0 router violations, but 51 signal nets without wires (sign-off routing, lvs, parasitics fail)
     - 110,487 cells after synthesis
     - the flow reads sign-off's setup; slew 9 / 9 / 14 pins; the second route's restart left 51 nets unrouted
   * - 021
     - 1f530a3 (RTL), c2bd528 (flow)
     - synthesis to the repair on the routed database from an empty build folder on a slower machine; no stream
       and no sign-off in the session
     - clk_core -57.3 placed; -164.8 after the repair on the global routes (as runs 018 and 019); +3.3 in the repair's last session on estimates of its changed nets, its route not finished
     - -1,977 placed; -1,231 after the repair on the global routes
     - +9.6 ps at SS, 0.0 at FF in both modes on estimates (repair on the routed database)
     - 0
     - 48,843 violations after the first detailed pass, 0 after the eighth (route stage, 1 h 56 min)
     - 110,487 cells after synthesis
     - the flow repeats exactly on another machine; 4 h 27 min to the route stage's database; the clock slew cause
       at TT found in the leaf nets' routes
   * - 022
     - ad1926e
     - route stage (stopped at the session's end)
     - placement clk_core -15.9; global routes -183.7 before repair, -11.4 after it
     - placement -178.5; global routes -11,174 before repair, -37 after it
     - -19.0 ps at SS (20 endpoints) after the repair on the global routes
     - none (28.50% of resources)
     - 46,541 violations after the first detailed pass (run stopped in the second)
     - 109,530 cells placed (13.8% SLVT), utilization 51.23% at the start of placement
     - the RTL repairs of the lost CQE, the SLBA carry and the resets, and the repair margins applied; first layout
       of them, no stream in the session
   * - 023
     - ad1926e (RTL), d32e0e6 and 5fa989f (flow)
     - whole sign-off: SIGNOFF FAIL, 16 checks pass
     - -59.5 at SS after routing (38 endpoints); placement and global routes as run 022
     - -754 after routing
     - met at SS, TT and FF in both modes (sign-off, worst +4.1 ps)
     - none (28.50% of resources)
     - 0 after six passes (route stage) and after the second route; sign-off drc passes, no open net
     - 111,208 cells after synthesis, 119,424 standard cells routed (16.6% SLVT)
     - the RTL repairs streamed; hold, slew and open nets closed; one clock gate copy left unclocked by the tree
       builder fails six checks
   * - 024
     - 3481113 (RTL), ac67afd and e0b9b67 (flow)
     - whole sign-off: SIGNOFF OPEN, 26 checks pass
     - placement clk_core -46.5; global routes -267.3 before repair, -10.0 after it; -74.1 after the first swaps;
       -14.5 at SS after the last repair (18 endpoints, sign-off)
     - placement -5,103.5; -132 after routing
     - met at SS, TT and FF in both modes (sign-off, worst +5.0 ps)
     - none (27.96% of resources)
     - 0 after six passes (route stage), after the second route and after the last repair's route; sign-off drc
       and routing pass, no open net
     - 110,454 cells after synthesis, 123,035 standard cells routed (17.0% SLVT), utilization 51.09%
     - one layout of main through the whole sign-off: structure, crossings, constrained, equiv, rtl and gatesim pass,
       scan shift passes; setup at SS and clock slew at TT open; clk_div2 insertion 536.3 ps
   * - 025
     - 35e136b (RTL), 8adce25 (flow)
     - route stage (0 violations); the build folder lost with the machine during the repair on the routed
       database
     - placement clk_core -38.5; hold stage -9.2; global routes -239.4 before repair, -72.6 after the slew and load
       session
     - placement -5,334.2; global routes -31,038 before repair
     - hold stage -39.5 at SS (8 endpoints) after the fast-corner sessions
     - none (27.20% of resources)
     - 0 after the route stage
     - 112,045 cells after synthesis
     - the requester ID mend laid out; the tree stage's trim sized by each chain's own delay and pulled back, the
       divided clocks 20 ps after clk_core and long clock wires repaired at 160 um in the tree stage: latest arrivals
       482.6, 496.9 and 492.8 ps at the hold stage on placement estimates (run 024's tree stage 491.0 and 528.2 ps)
   * - 026
     - 35e136b (RTL), 8c67e29 (flow)
     - whole sign-off: SIGNOFF FAIL, 25 pass; electrical fails (the scan_mode net at the root mux, 324.8 ps at SS),
       slack and clocks open; the repair's route restarted twice on DRT-1231; make signoff exit 2
     - as run 025 up to the route stage: placement clk_core -38.5; global routes -239.4 before repair, -106.9 after;
       -90.1 on the repair's routes (341 endpoints); sign-off -6.5 (9 endpoints)
     - placement -5,334.2; global routes -31,038 before repair, -481 after
     - hold stage -39.5 at SS (8 endpoints); global routes -15.2 (12 endpoints); sign-off met at every corner
     - none
     - 0 after the route stage's eight passes; 5 after the repair's route and 0 after the second route, 0 nets
       without wires; sign-off drc and routing pass
     - 112,045 cells after synthesis
     - main laid out again, with the repair's route restart mended (shared procs, no pin reconnected, access points
       made again before the first routing session)
   * - 027
     - 35e136b (RTL), 810f5f9 (flow), run 026's stages up to the second route
     - whole sign-off: SIGNOFF FAIL, 25 pass; electrical fails (the scan_mode net at the root mux, 324.8 ps at SS),
       slack and clocks open; make signoff exit 2
     - -47.1 after the swaps' first session; -5.3 on the last repair's routes and in sign-off (9 endpoints)
     - -0.023 ns in sign-off
     - met at every corner in sign-off (worst +2.6 at SS)
     - none
     - 0 after the last repair's route (one session); sign-off drc and routing pass, 0 of 124,951 nets open
     - 122,282 standard cells in the final database, 11.3% SLVT
     - the clock step moves the divider gates and the macros' own clock buffers: clk_div2 insertion 510.4 ps, worst
       crossing -73.7 ps, 11 of 11 macros within 20 to 60 ps of their writers' mean
