Run 009: first routed pass and the first whole sign-off run
============================================================

Run 007's hold-stage database (4_cts.odb, the macro clock stage of commit 2e9959a, which the flow uses again) was
routed with the global-route hook of commit f676eff, which keeps half of M2 free, on fourteen threads. The
synthesis, placement, tree and hold results of run 007 were reused, since their inputs' content is unchanged.

Global route
------------

Pin access took 8.8 minutes and global routing 14 more. It ended with no overflow after 11 extra iterations, using
30.1% of the resources and 1,334,519 um of wire.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              763446        359977           47.15%             0 /  0 /  0
   M3             1457006        550322           37.77%             0 /  0 /  0
   M4             1170999        463121           39.55%             0 /  0 /  0
   M5             1167096        208132           17.83%             0 /  0 /  0
   M6              956907        271775           28.40%             0 /  0 /  0
   M7              696058         16597            2.38%             0 /  0 /  0

Detailed route
--------------

The first pass took 57 minutes of fourteen threads (9.1 CPU hours, 22.7 GB) and left 53,132 violations, against
61,098 with the stock M2 adjustment in run 008:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    554      0    427      0     40      0     44      0
   EOL                  0      0   3163      0    573      0    522      0     34      0     25      0      2
   Metal Spacing      178      0   1094      0   2639      0    715      0    408      0    231      0      3
   Recheck             28      0   6374      0   4240      0   1492      0    671      0    142      0     10
   Rect Only            0      0      0      0      0      0      0      0      0      0     63      0      0
   Short                0      1   3235    117    879     39    988     43    311      4    104     13     19
   eolKeepOut           0      0  19143      0   1905      0   2465      0    135      0     41      0     18

M2 still holds 62% of them, most of them end-of-line keep-outs. The CPU time of the first pass did not fall with the
M2 adjustment (9.1 hours against 8.6), so the router's effort is in the pin access of the standard cells rather than
in the routes between them.

The run was first started with five passes. Its second pass was paced at over an hour, which would have left no
time for the finishing stage and the sign-off run, whose proof of the netlist against the RTL alone took 98
minutes on the same netlist. It was stopped, and the detailed route was run again from the same global route with
the first pass only (commit d0bf699). The layout of this run is therefore far from clean, and its DRC figures
below count the router's unfinished work.

Sign-off preview on the hold-stage database
-------------------------------------------

The logic group was run on the hold-stage database while routing ran, since routing leaves the netlist unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - size
     - pass, 115,550 synthesized cells
     - 76 s
   * - structure
     - pass (2 latches, 112 constant outputs and 42 unread inputs, all listed)
     - 83 s
   * - crossings
     - 4 of 5 items: the reset inputs' shift-mode entry matched no crossing, since only the functional mode is
       searched. The entry was removed (commit 04af69b).
     - 242 s
   * - equiv
     - pass, final netlist against the synthesized one, with scan_en and scan_mode held low
     - 329 s
   * - rtl
     - fail: 1 of 844 outputs (fab_tx_hdr[25]), 3,668 of 18,582 registers' next states and 160 of 1,401 macro
       inputs. 3,642 registers are unmatched, 1,365 of the RTL's and 864 of the netlist's have no partner, 26
       next states differ and 28 are undecided. Not yet analysed.
     - 5,857 s

Finishing and stream
--------------------

Fill, the final report and the GDS took 16 minutes. The macros are abstracts with no layout, so the stream leaves
them empty. After fill the block holds 128,443 cells besides 536,145 fill and 7,708 tap cells, 56.0% of the core
with the macros. The flow's own final report, with both corners loaded and its extracted parasitics, reads:

.. code-block:: text

   corner    setup_wns    setup_tns     hold_wns     hold_tns
   slow         -376.4     -21231.7       -128.8      -5624.3
   fast          117.2          0.0       -128.6     -29490.4

Its static drop analysis, fed over every top strap, gave 0.42% on VDD and 0.37% on VSS.

Own checks
----------

``make signoff`` ran the project's own checks beside the sign-off command.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan rules on the routed database
     - pass: 52.02% at the start of placement, SLVT 9.5% of cells, 16 chains of 1,179 to 1,180 flops
   * - scan shift simulation of the routed database
     - pass: 16 chains, 18,878 flops, 1,276 shift cycles
   * - four-state reset simulation
     - pass: 22 outputs over 400 cycles
   * - M7 reservation
     - pass: 1,503 reserved tracks of 4,509, no M7 shape on them in the GDS (5,856 shapes) or the abstract
   * - hand-off views
     - written: Liberty at SS and FF, each in a session of its own, SDC of both modes, netlist, SPEF, GDS, abstract
   * - clock report at SS
     - fail (16): skew 132.3 / 216.4 / 25.6 ps, insertion 573.8 / 691.6 / 521.6 ps (clk_core, clk_div2,
       clk_div4), crossing mismatch 81.0 ps (clk_core to clk_div2) and 200.9 ps (clk_div2 to clk_core), 2 of 11
       macros within 20 to 60 ps
   * - clock report at FF
     - fail (5): skew 89.9 / 194.7 / 19.3 ps, insertion 373.2 / 492.5 / 324.5 ps, mismatch 171.4 ps

The latest clk_div2 register at both corners is u_command_builder.list_page[15], on the gated SQE leaf net whose
wire delay was already 101 ps at global route. The layers that this net was routed on were not read.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 12"`` ran the command whole on the streamed layout, in both modes at SS, TT and FF. It took 149 minutes, most of them in the proof of the netlist against the RTL, and ended SIGNOFF FAIL. Every miss is listed in the pending file with its figure.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - lock
     - PASS
     - 2 of 2 items
   * - design
     - PASS
     - 14 of 14 items
   * - bench
     - PASS
     - 14 of 14 items
   * - coverage
     - PASS
     - 3 of 3 items
   * - mutants
     - PASS
     - 2 of 2 items
   * - gatesim
     - PASS
     - 20 of 20 items
   * - size
     - PASS
     - 2 of 2 items
   * - equiv
     - PASS
     - 6 of 6 items
   * - rtl
     - FAIL
     - 3 of 6 items fail; outputs: 1 of 844 outputs differ from the RTL: fab_tx_hdr[25]
   * - structure
     - PASS
     - 7 of 7 items
   * - crossings
     - PASS
     - 4 of 4 items
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - placement
     - PASS
     - 4 of 4 items
   * - macros
     - PASS
     - 11 of 11 items
   * - grid
     - PASS
     - 7 of 7 items
   * - routing
     - FAIL
     - 39 of 43 items fail; rules/Corner_Spacing/M2: 7 violations: _001008_ and net24568 at 151.623 82...
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - power
     - PASS
     - 4 of 4 items
   * - ir
     - PASS
     - 2 of 2 items
   * - drc
     - FAIL
     - 16 of 19 items fail; rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   * - lvs
     - FAIL
     - 1 of 7 items fail; shorts: 2399 shorts: axil_rdata[19] to clknet_3_7_0_u_window_translator.g_window[3].u_window_gate.gated_clk, clknet...
   * - corners
     - PASS
     - 11 of 11 items
   * - parasitics
     - PASS
     - 3 of 3 items
   * - slack
     - FAIL
     - 10 of 36 items fail; setup/func/SS: -0.37641 ns (at least 0), u_command_builder.list_page[17]$_DFF_P_/QN to u_command_builder.prp_wr_data[511]$...
   * - clocks
     - FAIL
     - 4 of 16 items fail; port_skew/func/SS/clk_core: 0.058952 ns (at most 0.044444), u_clock_reset.phase_error$_SDFFE_PN0P_/CLK at 0.4134, mean 0.4724
   * - electrical
     - FAIL
     - 13 of 13 items fail; slew/func/SS: 557 pins over
   * - sdc
     - PASS
     - 21 of 21 items
   * - constrained
     - PASS
     - 19 of 19 items
   * - exceptions
     - PASS
     - 3 of 3 items
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 3 of 3 items
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - N/A
     - 19 figures were written to runs/signoff.csv, not compared
