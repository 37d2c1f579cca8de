Run 014: the slot groups' arrays packed, synthesized and placed
===============================================================

Run 011's whole sign-off run left the proof of the routed netlist against the RTL unfinished: 3,677 of 18,653
registers' next states, one output (``fab_tx_hdr[25]``) and 160 macro inputs differed or stayed unproved, and 1,337
registers of the RTL had no partner in the netlist. The synthesized and routed netlists were proved equal and the
bench passed on both, so the fault lay in how the two sides name registers.

Cause
-----

Of the registers without a partner, 1,195 on the RTL side and 700 on the netlist side were the state and age bits of
the ordering tracker's slot groups, declared as unpacked arrays (``logic [1:0] group_state [32]``,
``logic [2:0] group_age [32]``). The flow's synthesis turned each into one memory and named its flops by word and
flat bit (``g_slot_group[0].group_state[0][13]``). The sign-off command's reading of the RTL merges the memory's words
differently and names them by element and bit (``group_state[31][1]``). The registers behind them, and the macro
inputs and the output that they feed, could then not be matched either.

Fix
---

Both arrays are packed (``logic [31:0][1:0] group_state``, ``logic [31:0][2:0] group_age``, commit 62d5269). No
behaviour changes. The RTL was synthesized and placed in a work folder of its own with the flow of commit 10f489f:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (RTL of commit 5747e01)
     - Packed arrays
   * - cells after synthesis
     - 114,701
     - 115,932
   * - utilization at the start of placement
     - 51.83%
     - 52.03%
   * - SLVT share after placement
     - 6.7%
     - 10.7% (12,264 of 114,387)
   * - clk_core WNS at SS, ideal clocks, placement parasitics
     - -29.5 ps
     - -54.6 ps (``u_fabric_tx.credit_ph[10]``)
   * - clk_div2, clk_div4 WNS
     - +2.0, +919.0 ps
     - +100.6, +1,000.8 ps
   * - TNS
     - -2,747.3 ps
     - -2,240.8 ps

The packed arrays keep their flops' enables in the data path (``$_SDFF_PN0_`` in place of ``$_SDFFCE_PN0P_``), which
accounts for the 1,231 extra cells. clk_core's worst endpoint moved to the transmit credit counters, outside the
changed logic, and is 10.6 ps past the aim of about -44 ps; clk_div2 gained 98.6 ps.

Checks on this RTL
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only rtl`` on the synthesized netlist
     - PASS, 7 of 7 items (47 minutes); 10 of 59,200 compare points rest on 20,000 random cycles
   * - ``signoff run --only design,bench``
     - PASS
   * - ``signoff run --only coverage,mutants``
     - PASS; 30 of 30 and 19 of 20 control mutants caught once the bench was extended (below)
   * - floorplan and scan rules on the placed database
     - pass: 16 chains of 1,182 to 1,183 scan flops and 2 lockup latches
   * - ``signoff run --early`` on the placed database
     - PASS: placement, sdc, constrained, exceptions
   * - four-state reset simulation
     - pass: 22 outputs over 400 cycles

The mutation check draws its mutants from the RTL, so the change drew a new control mutant that survived: one slot's
top age bit inverted whenever its group is written. The bench's slots run now lets one command of each queue finish
between two timeout scans, so that every held slot is scanned with either value of a wrong bit; the workload runs
with the timeout on at a limit of four ticks of 1,000 clk_div2 cycles; and the timeouts run checks that a slot whose
CQE or flush completion is dropped times out between three ticks and four ticks and a scan after it started waiting.
The mutant now fails the workload and slots runs. The bench's simulated time rose from 107,972 to 116,008 cycles.

No layout has been made from this RTL yet.
