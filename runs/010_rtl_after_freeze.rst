Run 010: two RTL changes after the freeze, placed in a build of their own
=========================================================================

Two long paths that run 007's reports put on the RTL were changed after the freeze. The RTL was synthesized and
placed in a build folder of its own with four threads (commit 5747e01 with the bench of 321d667), while run 009
routed the frozen RTL. Neither the clock tree nor routing has been run on it.

Causes and changes
------------------

The PRP list row adds one to the upper 49 bits of the list page (a 32 KB block) for the entries past the next
block boundary. Synthesis mapped the increment's carry as a chain of 22 OR gates, whose slack fell from +192.5 ps at
placement to -332.5 ps at global route (run 007), where the launching leaf clock net also reached 302 ps of slew.
The incremented block is now computed from the segment address in the SQE cycle and registered with the list page,
and the SQE's PRP2 reuses it, which removes the second 52-bit incrementer. The change adds 49 flops.

At placement the worst clk_core path ran from the request header's format bit through a 17-load buffer and the
offset multiplexer into the request-end adder of the completer, then through the served decision to the rows field
of the current request (-56.2 ps at u_completer.current[39]). The completer now decodes the offset, request end,
span and last position for both header forms side by side, and the format bit selects one result at the end.

Port latency and throughput are unchanged: the bench prints the same completion_beat_interval (2.0),
sqe_build_interval (1.993) and completer_latency_cycles (7).

Placed timing at SS
-------------------

Ideal clocks, placement parasitics, scan flops, clock gates, derates and uncertainty in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (run 007)
     - Changed RTL
   * - clk_core WNS
     - -56.2 ps (u_completer.current[39])
     - -29.5 ps (u_fabric_tx.grant_count[0] to ph_available, 27 levels)
   * - clk_div2 WNS
     - +73.6 ps
     - +2.0 ps (ordering tracker scan[0] to a slot group's clock gate enable, 30 levels)
   * - clk_div4 WNS
     - +946.5 ps
     - +919.0 ps
   * - TNS
     - -6,408.6 ps
     - -2,747.3 ps
   * - list_page to prp_wr_data
     - +192.5 ps, 24 levels
     - +1,033.0 ps, 5 levels
   * - seg_addr to list_block_next (new)
     - none
     - +832.8 ps, 10 levels
   * - Core cells
     - 114,017
     - 113,609
   * - SLVT share
     - 7.5%
     - 6.7%

clk_core is within 5% of its period (-44 ps) at placement. The clk_div2 margin fell from +73.6 to +2.0 ps in the
ordering tracker, which was not changed: its slot-group clock gate enables are 28 to 32 levels deep and moved with
the new synthesis and placement. The allocation's flush address (a 55-bit add whose carry also maps to an OR chain)
has +475.9 ps at placement and was not timed after global routing.

Bench and mutants
-----------------

The function checks passed on the changed RTL, but the mutation check then left a new survivor: block_next[36]
stuck at 0, bit 51 of the incremented block, which no bench run reached. The windows run now also sends requests
whose translation straddles 0xfff8_0000_0000_0000, with two-page segments that start in the last page of a 32 KB
block and PRP lists that cross into the next one, and counts the cases it made. The mutant is then killed (30 of
30, and 19 of 20 in control logic, where record 54's write-finish condition still survives as before). With the
bit forced to 0 in a scratch copy the windows run fails with 22 errors. Coverage stays at 98.9% of lines and 97.3%
of branches, and the bench takes 28.5 s in all.
