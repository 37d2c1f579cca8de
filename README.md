# p2p_initiator

The peer-to-peer NVMe initiator of one storage engine in a 144-lane PCIe Gen5 switch. The embedded controller hands
it transfer requests; the block turns each into NVMe read commands whose PRP entries point into a peer's BAR, serves
the SSD's reads of those commands from its own SRAMs over the fabric, captures the SSD's completions, and passes a
completion on only after a one-dword flush read to the peer has returned. It is implemented flat in ASAP7 at
1.125 GHz, with eleven SRAM macros and clk_div2 and clk_div4 divided on the block.

![routed layout](doc/layout.png)

*Final database of run 023 (the repair on the routed database after its second route, streamed): the eleven SRAM
macros, the cell density in 5 um bins, the routed clock trunk wires and the east edge of the fabric band, made by
`make picture_final`. The placement picture of run 007 is `doc/place.png`.*

## Status

The design is **not signed off**. The latest layout judged by sign-off is run 023: the RTL of commit ad1926e with the
flow of commit d32e0e6 and the second route of commit 5fa989f, one whole sign-off run in both modes at SS, TT and FF
(`make signoff SIGNOFF_ARGS=--record`), which gave SIGNOFF FAIL with 16 checks passing. Its record is
`runs/023_rtl_repairs_streamed.rst`, the tables below are its figures unless they name another run, and every miss
stands in `signoff/pending` with its figure and cause. Release 1.0 remains commit af44340 with run 018 (its record is
`runs/018_repair_on_routed_database.rst`); the integration notes and the views they describe are run 018's, and runs
019 to 024 are not declared releases.

Run 023's layout is not fit for release, and main has the mend of each of its causes:

- The tree builder left one clock gate copy's clock pin without a net, so three registers of record 21's block count
  had no clock; structure, crossings, constrained, equiv, gatesim and the scan shift simulation failed on them. The
  tree stage now joins a dropped sink to its root's tree again and stops on any clock pin without a net (commit
  fe3f6af).
- The rtl check found no partner in the final netlist for RTL registers that held only constant ones (the flush
  address's dword bits, the SQE opcode bit and the completion type bits), which synthesis makes constants, and so
  could not prove the context bank 0 and SQE bank 0 write data bits and `fab_tx_hdr[25]` and `[27]` that they feed.
  Those bits are now constants beside their registers (commit 3481113).
- Clock slew at TT (161 pins over 60 ps) came from clock gate groups of up to 24 registers on weak gates, some
  spanning a macro. Groups are now split at macros with ICGx5 gates and ICGx8DC above 20 registers (commits 0e52a9b
  and 449b58e); late group drivers move to earlier tree nets and trim chains are sized by measured delay (commits
  c433e57, fc9a982, 2f48875); the macro trim leaves a macro within 15 ps of its advance alone (commit 0abac4b).
- Setup at SS (-59.5 ps) was left by the fast-corner hold sessions' cells ahead of its registers. Setup is now
  repaired last by threshold voltage swaps on the second route's extracted routes, which move no pin, with the
  early register groups' clock cells one threshold voltage slower where hold and clock slew allow (commits 299a249,
  f7bc4c1, 609f558): on run 023's second-route database this took setup at SS from -59.5 to -2.5 ps and clk_div2's
  skew from 85.8 to 70.0 ps, with hold met at SS, TT and FF.

Run 024 lays out main with all of these from an empty build folder. At this commit it has reached the threshold
voltage swaps after the second route; it has no stream and no sign-off. Its figures so far: utilization 51.09% at
the start of placement; every clock pin with a net after the tree stage (no sink dropped); no overflow at global
route (27.96% of resources); 0 violations after the route stage's six passes and after the second route; on the
second route's extracted routes at SS, setup -119.4 ps on 678 endpoints, behind eleven buffers in series that the
repair on the routed database put on the transmit select's net (see Open, by cause), and -74.1 ps on 582 after the
first swap session; clk_div2's registers from 454.1 to 536.3 ps (82.2 ps), and 467.6 to 536.3 ps (68.6 ps) after its
clock step. Its record is `runs/024_one_layout_of_main.rst`.

`runs/runs.rst` lists what each earlier run closed or moved.

## Targets

Each figure names its run. The runs' commits (RTL, and the flow where it differs): run 010 and 011 5747e01 (flow
4d1505a for 011), 012 and 013 flow 10f489f on run 011's netlist, 014 62d5269, 015 91d639f, 016 91d639f's RTL with flow
aa6b145, 017 RTL 1f530a3 with placement flow 9061347 and tree flow 78c40c7, 018 RTL 1f530a3 with flow af44340, 019 RTL
1f530a3 with flow 07e48af, 020 RTL 1f530a3 with flow 76469f9 on run 019's route stage database, 021 RTL 1f530a3 with
flow c2bd528 (stopped in the repair on the routed database, no sign-off), 022 RTL ad1926e with flow a25d6f0 (stopped
in the route stage, no sign-off), 023 RTL ad1926e with flow d32e0e6 and the second route of 5fa989f, 024 RTL 3481113 (as on main) with flow ac67afd
(not streamed in its session, no sign-off); the
bench, coverage and mutant percentages are of commit f5e4b7e. `runs/runs.rst` has
the table, and each run its record.

| Item | Target | Measured | State |
|---|---|---|---|
| Clock clk_core at placement | 888.889 ps at SS with 5% OCV; aim about -44 ps | WNS -15.9 ps, TNS -178.5 ps, ideal clocks (runs 022 and 023, the RTL of commit ad1926e with the flows of a25d6f0 and d32e0e6); runs 017 to 021 -57.3 ps, TNS -1,977 ps | met |
| Setup at global route | all clocks met at SS | runs 022 and 023: before repair -183.7 ps (TNS -11,174 ps), after it -11.4 ps (TNS -37 ps), hold -19.0 ps on 20 endpoints, 41 slew misses; runs 018 and 019: -458.0 ps before repair, -164.8 ps (TNS -1,231 ps) after it | open |
| Setup after routing | all clocks met at SS | sign-off, SS, func: -59.5 ps at fab_rx_hdr[29], 38 endpoints, 0.754 ns in all, behind hold cells that the fast-corner sessions put ahead of the registers (run 023; run 020 -41.9 ps, 107 endpoints, 1.471 ns); the flow reads the same | open |
| Hold after routing | 8 ps uncertainty | sign-off: met at SS, TT and FF in both modes, worst +4.1 ps (run 023; run 020 -10.5 ps at TT and -28.4 ps at FF) | met |
| Slew and load | Liberty limits, 320 ps at SS | sign-off: met at SS, TT and FF (run 023; run 020 9, 9 and 14 pins over) | met |
| Routing | no violation | 0 router violations after six passes in the route stage (56 min) and after the second route of the repair, 0 nets without wires, 0 overflow at global route (28.50% of resources); sign-off drc passes, and routing and lvs find no open net (run 023; run 020 51 open nets) | met |
| Placed cells | about 116,000, the specification's estimate by unit from run 014's synthesis (115,921 cells) | 111,208 cells after synthesis, counted by sign-off, and 119,424 standard cells in the final database counted by the floorplan check (run 023) | within the estimate; the first estimate, 50,000, gave the tracker's slot and record tables 1,500 flops, where they take 6,528 flops and 52,570 cells; below the limit of 150,000 synthesized |
| Utilization at the start of placement | 52% | 51.23% (run 023's floorplan check on its final database; run 017 51.01%) | met |
| Outline | 1.4:1, die at most 59,840 um2 | die 288.576 x 207.360 um (59,839 um2), core 285.120 x 203.040 um (floorplan of runs 014 to 023; die area 59,839.1 um2 in run 023's sign-off) | met |
| SLVT share | at most 28% | 16.6% of the cells after routing (19,813 of 119,424 standard cells counted by the floorplan check, run 023; run 020 14.8%) | met |
| Skew in each domain | 80 ps | routed, SS: clk_core 79.9 ps, clk_div2 85.8 ps, clk_div4 34.5 ps; FF 57.8, 63.5, 25.3 ps (run 023; run 020 SS 104.2, 76.6, 42.6 ps) | clk_div2 open at SS; met otherwise |
| Insertion delay | 350 ps clk_core, 420 ps divided | routed: SS 499.1, 537.3, 488.8 ps; FF 330.9, 348.8, 311.7 ps (run 023; run 020 SS 503.5, 512.9, 493.6 ps) | open at SS, met at FF |
| Crossing mismatch | 80 ps | routed, SS: clk_core to clk_div2 +67.0 / -14.7 ps, clk_div2 to clk_core +9.0 / -73.5 ps; FF passes (run 023) | met |
| Macro clock offset | divided clocks 20 to 60 ps after the macros | routed, SS, against each macro's writers' mean arrival: 9 of 11 (SQE bank 1 2.0 ps, SQE bank 2 16.6 ps); against the earliest writer, 4 of 11 (`make clock_mismatch`) (run 023) | open |
| Static IR drop | 1% of 0.7 V per rail, the block's share of 3% (the switch's grid has 2%) | 2.51 mV on VDD, 2.56 mV on VSS (0.36% and 0.37% of 0.7 V) in the flow's own analysis at SS (0.63 V, 62.1 mW), fed over every top strap (run 023's final report, `6_report.log`; run 018 2.22 and 2.48 mV) | met; the sign-off ir check passed on run 023, when the limits barred the block at 3%; they now bar it at its 1% share, and run 023's figures lie under it |
| M7 reservation | one track in three free | 1,503 reserved tracks free in the GDS (none of 5,294 merged M7 shapes on them) and in the abstract (run 023, `make views` in its `make signoff`; run 018 the same with 5,579 shapes) | met |
| Scan | 16 chains by location | 16 chains of 1,184 to 1,185 scan flops and 2 lockup latches; shift simulation on run 023's final database fails on chains 4 and 5, which hold the three registers without a clock (run 018's passed) | open |
| Unknown outputs after reset | none | none of 22 outputs over 400 cycles (`make xcheck` in run 023's `make signoff`) | met |
| completion_beat_interval | at most 2.0 clk_core cycles | 2.000 (run 023's sign-off, bench; run 018 the same) | met |
| sqe_build_interval | at most 2.0 clk_div2 cycles | 1.993 (run 023's sign-off, bench; run 018 the same) | met |
| completer_latency_cycles | at most 8 | 7 (run 023's sign-off, bench; run 018 the same) | met |
| Testbench | every run passes | 12 runs pass on the RTL (run 023's sign-off: bench 16 of 16 items, the bench of commit f6dec86); on the routed netlist 10 runs fail from seed 2 and from all ones on the registers without a clock (gatesim 14 of 24, run 023) | met on the RTL, open on the routed netlist |
| Coverage | 90% of lines and branches | coverage passes, 3 of 3 items (run 023's sign-off); 99.10% of lines, 97.85% of branches (`make ci_function` at commit f5e4b7e) | met |
| Mutants | 26 of 30, 14 of 20 in control | mutants passes, 2 of 2 items (run 023's sign-off); 30 of 30, 19 of 20 (`make ci_function` at commit f5e4b7e) | met |
| Sign-off | SIGNOFF PASS in both modes at both corners | run 023, whole: SIGNOFF FAIL, 16 checks pass; the unclocked registers fail six checks, setup at SS and clock slew at TT are open (run 020: 22 pass) | open |

## Sign-off of run 023

One whole `signoff run` from `make signoff SIGNOFF_ARGS=--record`, both modes at SS, TT and FF:

| Sign-off check | Result | Figure or first miss |
|---|---|---|
| lock | PASS | 2 of 2 items passed |
| design | PASS | 14 of 14 items passed |
| bench | PASS | 16 of 16 items passed |
| coverage | PASS | 3 of 3 items passed |
| mutants | PASS | 2 of 2 items passed; the control survivor is record 54's write-finish condition (below) |
| gatesim | FAIL | 14 of 24 items passed; 10 runs fail on the routed netlist from seed 2 and from all ones: tag 21's notices carry bit 12 of blocks_good, one of the three registers without a clock |
| size | PASS | 2 of 2 items passed; 111,208 synthesized cells counted by sign-off |
| equiv | FAIL | 4 of 6 items passed; 3 registers of record 21's block count have no clock |
| rtl | FAIL | 2 of 6 items passed; the same 3 registers, and points that the check cannot match (fab_tx_hdr[25], fab_tx_hdr[27], context bank 0 wd_in[32:38], SQE bank 0 wd_in[1]) |
| structure | FAIL | 6 of 7 items passed; 1 undriven pin, u_ordering_tracker.g_record[21].u_record_gate.u_icg_copy_10.CLK |
| crossings | FAIL | 3 of 4 items passed; the 3 registers without a clock |
| frozen | N/A | the configuration freezes nothing |
| placement | PASS | 4 of 4 items passed |
| macros | PASS | 11 of 11 items passed |
| grid | PASS | 7 of 7 items passed |
| antenna | N/A | the kit has no antenna rules |
| power | PASS | 4 of 4 items passed |
| drc | PASS | 3 of 3 items passed |
| lvs | FAIL | 7 of 8 items passed; only the stale pending row for run 020's open nets; no net is open |
| corners | PASS | 11 of 11 items passed |
| parasitics | FAIL | 3 of 6 items passed; only the stale pending rows for run 020's open nets |
| slack | FAIL | 35 of 40 items passed; setup/func/SS -59.5 ps on 38 endpoints; hold passes at every corner (worst +4.1 ps), the 4 stale hold rows fail |
| electrical | FAIL | 13 of 19 items passed; only the stale pending rows for run 020's slew misses; slew and load pass |
| rebuilt | N/A | no [[rebuilt]] view is listed |
| routing | FAIL | 6 of 7 items passed; only the stale pending row for run 020's open nets |
| ir | PASS | 2 of 2 items passed |
| clocks | OPEN | 14 of 16 items passed; clock slew at TT 78.1 ps at 161 of 18,944 pins against 60 ps; port skew passes |
| sdc | PASS | 21 of 21 items passed |
| constrained | FAIL | 14 of 19 items passed; the 3 registers without a clock, and 10 endpoints that they leave unconstrained |
| exceptions | PASS | 3 of 3 items passed |
| levels | N/A | no macro is a hardened block with a gds and no netlist |
| goals | PASS | 4 of 4 items passed |
| faults | N/A | no [[fault]] is listed for this run |
| record | N/A | 19 figures were written to runs/signoff.csv, not compared |

With run 023's pending rows, `signoff run --only lvs,parasitics,electrical,slack,routing` on the same layout gave lvs
PASS (7 of 7), electrical PASS (13 of 13), parasitics PASS (3 of 3), routing PASS (6 of 6) and slack OPEN (35 of 36,
setup at SS under its pending row).

## Open, by cause

Each miss below has its attempts in `signoff/pending`.

- Sign-off of run 024. Run 024 has no stream and no sign-off yet, so structure, crossings, constrained, equiv, rtl,
  gatesim and the scan shift simulation are not yet shown to pass on a layout with the mends above.
- Setup at SS. Run 023's sign-off read -59.5 ps on 38 endpoints. In run 024 the repair on the routed database made
  setup worse than it found it: its last setup session took -49.6 ps (126 endpoints) to -134.4 ps routed (679
  endpoints, TNS -55.6 ns). The worst path runs from the input `fab_tx_cr_type[1]` through a 105 ps hold cell and
  the transmit select's logic into eleven buffers in series (233.6 ps) that repair put on the select's net,
  which fans out to the `fab_tx_data` registers. Why the repair strings buffers in series there is not known. After the
  second route it read -119.4 ps (678 endpoints), and the first threshold voltage swap session took it to -74.1 ps
  (582 endpoints, TNS -16.8 ns), where 590 paths had no cell left that could go faster; on run 023's second-route
  database the same stage reached -2.5 ps.
- Clock tree. Insertion at SS stays above the specification's 350 and 420 ps: 157 ps lie ahead of the tree's first
  buffer (pin, pin buffer, two trunk buffers, the root mux and the root buffer), and the tree has four levels above
  the group drivers. Run 023's routed figures at SS: skew 79.9, 85.8 and 34.5 ps, insertion 499.1, 537.3 and 488.8
  ps, 9 of 11 macros 20 to 60 ps after their writers' mean arrival, 161 clock pins over 60 ps at TT. Run 024:
  at the tree stage, on placement estimates, clk_div2 from 451.9 to 528.2 ps
  (76.3 ps); on the global routes after the hold stage (a trial script, `estimate_parasitics -global_routing`)
  clk_div2 from 485.4 to 571.8 ps (86.4 ps), clk_core 68.6 ps and clk_div4 68.3 ps of skew; the hold stage put 10 of
  11 macros 32.5 to 49.4 ps ahead of their writers' mean arrival and context bank 0 at 6.9 ps; after the second
  route, clk_div2's registers read 454.1 to 536.3 ps at SS (82.2 ps of skew, 536.3 ps of insertion against run
  020's 512.9 ps), and 68.6 ps of skew after the swaps' clock step, before the hold sessions' give-backs.
- The second route's slew and load repair (commit b3f2a9f) needs global routes, and the repair's own route leaves
  none; commit 5fa989f leaves it out on such an input (run 024 too).
- Flow time. Run 024 had not reached the stream after about 7 h 20 min: three tree stages, the repair on the
  routed database run again from its fifth session, and its second route started again on DRT-1231 (a pin without
  an access point). Without them a run from an empty build folder takes about 5 h 30 min on this machine and
  sign-off about an hour more, so a layout and its whole sign-off hardly fit one session together.
- Found by reading and not yet tested or changed: TLPs held in fabric_tx across a clk_div2 reset leave with requester
  ID 0; the tracker's cqe_event_ready stays high during a clk_div2 reset; the interface document's "fab_rx_ready low
  within 8 cycles" of a core reset is looser than the RTL, which is low from edge 7; a slot group's clock gate of a
  disabled queue opens in idle cycles for the slot scan, which may raise idle power (not measured).
- Bench weaknesses: the queue disable's bound (the interface document's 260 clk_div2 cycles and the scan's waits,
  then 7 + 2n for the notice, 538 clk_core cycles with no other traffic) is checked in two cases only, with the scan
  at whatever slot it has reached, and the segments that the scan ends take 238 of the 538 cycles. The walk stopped
  while it waits for a slot has no figure of its own and is held to the same bound (it takes 16 cycles), and the
  requests behind it are only checked to get their notices within 2,000 cycles.
- The control mutant that forces record 54's write-finish condition survives. It changes only the outstanding count
  of an inactive record, whose clock runs while the record is active only with scan_en high, so no functional test
  can see it.

## RTL freeze

The RTL is frozen at commit e031030. Its last change removed the transmit credit grant's count from the 656-bit
transmit select, which the placed timing of run 003 called for. The die that the 52% utilization at the start of
placement and the 1.4:1 outline give is 288.576 x 207.360 um (59,839 um2), with a core of 285.120 x 203.040 um.
Later RTL changes need a reason from a report, a review or a failing test.

Changes after the freeze:

| Commit | Change | Reason |
|---|---|---|
| 5747e01 | the PRP list's incremented 32 KB block is registered with the list page a cycle early | global route of run 007: -332.5 ps at SS on list_page through the 49-bit increment's carry to prp_wr_data |
| 5747e01 | the completer decodes both header forms side by side, and the format bit selects last | placement of run 007: clk_core -56.2 ps at u_completer.current[39], through the format bit's 17-load buffer |
| 62d5269 | the slot groups' state and age arrays of the ordering tracker are packed | sign-off run of run 011: 3,677 registers unproved against the RTL, 1,337 RTL registers unmatched by name |
| 47bcac3 | the slot groups' clock gate enables of the ordering tracker are decoded from the events that can write a slot of the group, without the per-slot next-state compare | run 013's worst setup path: slot group clock gate enable, -160.7 ps at SS after routing |
| 0df8e3e | every port's ready, and each valid that a reset makes idle, is gated by the hold-offs of the domains that the port depends on, which close on the synchronizers' last stages (for a core reset, on the drain sequencer's move into reset) and reopen once the joined reset register has risen | bench run test=reset_ports: 12 hold-off misses, the first ec_req_ready high until clk_core edge 1716 after rst_div4_n, the 4th clk_div4 edge, where the interface document holds it off after edge 1712; after por_n, fab_rx_ready was still high at edge 4313, where the core registers reset |
| 12e83bd | the core in-reset flag that clk_div2 sees is taken from core_rst_n's input, one clk_core edge earlier | bench run test=reset_memories, with fab_tx_valid held off as in 49c2074: a PRP row written at edge 9059, the first edge of the core reset, which the specification's reset table forbids |
| b234e78 | the ordering tracker and the queue manager offer flush and doorbell requests only while div2_rst_n is high | review of the hand-off against the specification's reset table, which gives fabric_tx no new flush or doorbell request while clk_div2 is in reset: fabric_tx takes a request in the middle of a clk_div2 cycle, so one offered in the cycle that ends at the reset edge could be taken and sent after the reset. No bench run reaches that cycle |
| 49c2074 | fab_tx_valid is also gated by the core hold-off, nothing enters the transmit register while it is closed, and a TLP that a core reset clears is always refunded | interface document, section Reset behaviour at the ports, which holds fabric_tx idle after the drain: the completion held by fab_tx_ready was withdrawn at edge 6935 of the reset_memories run, where the core registers reset, two edges after the hold-off |
| 1f530a3 | the slot groups' clock gate enable of the ordering tracker also opens on power-on reset | `make slot_gate_proof`: the power-on branch failed, group 7 kept slot 255's state at the first clk_div2 edge of a power-on reset with its gate shut, since div2_rst_n follows por_div2_rst_n one edge later |
| 89f13c7 | the segment LBA is formed and carried in 40 bits from the translator to the SQE | bench run test=windows: a request at LBA 2^39 - 64 with 128 blocks gave its second SQE SLBA 0 instead of 2^39 (interface document, SQE table) |
| d7926a1 | clearing QCTRL.enable stops the queue's walk at its next block offset and ends every segment waiting for its CQE with QUEUE_DISABLED, quarantining its slot; the enable frees those slots | bench run test=errors: after one lost CQE the walk waited for ever at its quarantined slot and held up every queue (11 requests without a notice), and a disable ended nothing; the model checking document's first decision |
| c67acbf | UR_COUNT and RX_DROPPED are cleared by a clk_div2 reset and kept by a core reset | bench run test=registers: both read 0 after a core reset and kept their counts after a clk_div2 reset (specification, Resets) |
| 00c9eb8 | notices lost in the crossing FIFO or at the port to a clk_div4 reset are counted in NTC_DROPPED | bench run test=resets: notices lost without a count for resets 2 to 13 cycles after the flush completion, and all three of a full FIFO |
| 1594828 | the queue manager offers no doorbell while the core is in reset | bench run test=resets: a CQ head doorbell taken by fabric_tx at the core reset's first edge was sent twice |
| b0f9617 | the AXI4-Lite channel registers take power-on reset alone, and the ec_req_ready register also samples clk_core synchronizers of rst_div2_n and por_n | bench run test=registers: accesses taken at clk_div2's edges 2 and 3 of a clk_div2 reset got no response; test=reset_ports: ec_req_ready high at clk_div2's edge 5, where the clk_div2 registers reset |
| 1f530a3 | ec_req_ready takes clk_div2's hold-off through its ready register instead of a gate at the port | the gate of 0df8e3e, driven from clk_div2 between two clk_div4 edges, missed the port's output budget by about 165 ps on the synthesized netlist at SS; the interface document states the one-edge exception |
| 3481113 | the constant bits of the flush address (the block's last dword), the SQE opcode and the completion type are driven as constants beside their registers instead of registered | sign-off rtl check of run 023: registers loaded only with ones and without a reset (alloc_flush_addr[8:2], trk_alloc_flush_addr[8:2], sqe_wr_data[1], cpl_hdr[25] and [27]) are constants to synthesis, had no partner in the final netlist, and left context bank 0 wd_in[32:38], SQE bank 0 wd_in[1] and fab_tx_hdr[25] and [27] unproven |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration, design review, ordering tracker pipeline, model checking |
| `rtl/` | SystemVerilog, one module per file; `p2p_initiator.sv` is the top |
| `tb/`, `model/ref/` | self-checking top-level testbench, reference model, plain-write SRAM models |
| `model/murphi/` | Murphi models of the ordering protocol and of the tracker pipeline |
| `formal/` | SymbiYosys proof of the tracker slot groups' clock gates, with its clock gate model and checker |
| `tests/cases/` | bad inputs on which the own checks were seen to fail |
| `constraints/` | `func.sdc` with the scan lockup exception `func_scan.sdc`, and `shift.sdc` |
| `flow/`, `scripts/` | ORFS configuration and hooks, scan replacement and stitching, own checks |
| `flow/clock_balance.tcl` | clock balance after the tree, outside the flow and CI since run 012; commit ed2607e holds it with run 012's record |
| `signoff/` | sign-off configuration; the limits file is the specification's and is kept unchanged |
| `runs/` | table of runs and a record of each run that decided something |

## Commands

The project needs OpenROAD, ORFS (`$FLOW_HOME`), Yosys with slang, SymbiYosys with Yices, Verilator, Icarus,
KLayout's Python module, `jq`, and the installed sign-off command `signoff`, which judges the design and is not part
of this repository.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants; the slot gate proof; the flow through placement, which fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply; the floorplan and scan check; the scan shift simulation; `signoff run --early` on the placed database |
| `make` | synthesis, floorplan, placement and the floorplan check |
| `make model` | both Murphi models (needs `rumur`; not in CI) |
| `make scan_sim` | scan shift simulation through every chain of the placed database |
| `make picture` | the layout picture above |
| `make picture_final` | the picture of the final database above (needs Debian's `python3-matplotlib`) |
| `make xcheck` | four-state Icarus simulation of the RTL: no control output unknown after reset |
| `make slot_gate_proof` | SymbiYosys proof that no slot group of the ordering tracker loads a new value while its clock gate enable is low, from every state and input, in place of the testbench's slot-table check, which read the tracker's internal signals, as a testbench may not (`make slot_gate_proof_bad` runs it on a tracker without one enable term, which must fail) |
| `make cts`, `make route`, `make finish` | clock tree, macro clock wires, then setup and hold repair one corner and mode a session; global route, slew, load, hold and setup repair on the global routes one corner and mode a session, detailed routing until clean, the repair on the routed database one corner and mode a session with its routing in a child session, and a second detailed route around any violations that it leaves; setup repair at SS by threshold voltage swaps on the second route's extracted routes, each swapped cell on a path under the hold margin at FF or SS in either mode given its original back; fill with the final report and the GDS |
| `make abstract`, `make views` | abstract LEF; hand-off views in `build/flow/views` from the final database as it stands: GDS, abstract LEF, Liberty at SS and FF with the ports that get no arc listed, netlist, SPEF, SDC of both modes, scan chain list, and the M7 reservation check on them |
| `make clock_report` | skew, insertion, crossing mismatch and macro offsets at SS and FF (`CLOCK_REPORT_STEM` picks the stage) |
| `make clock_mismatch` | clk_core against clk_div2 and clk_div4 at every crossing register and macro clock pin at SS and FF, worst first (`CLOCK_MISMATCH_STEM` picks the stage) |
| `make check_m7_reservation` | every reserved M7 track free in the routed layout and in the abstract |
| `make signoff` | the flow to the GDS from a clean checkout, then `signoff run` whole with every own check above run beside it on the final database (`SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`) |

`make ci` took 36 minutes on a clean checkout of commit cc163de with four threads for the flow (run 003), and the
continuous integration run of commit 3b236f7 took 62 minutes with its installation. In run 009 the detailed route took
62 minutes, the finishing stage and the GDS 16 minutes, and the whole sign-off run 149 minutes. In run 011 the tree
stage took 59 minutes, the hold stage about 20, global route 42 and the route stage's first detailed pass 52, on
four threads up to the hold stage and fourteen after it. In run 013 the hold stage took 21 minutes, global route 68
(30 of them in a slew and load repair with both corners loaded, which the flow no longer does), the repair on the
global routes 20, the detailed router's two passes 95 and the finishing stage about 15.
In run 019, on an empty build folder, synthesis to the route stage's database took 1 h 56 min, the repair on the
routed database 60 minutes with its two router sessions, the second route 26, finishing and the GDS 10, and the whole
sign-off run with the own checks about an hour.
In run 020 the repair on the routed database took 90 minutes with its eight sessions (47 of them in its router), the
second route about 60 with a router restart, and the whole sign-off run with the own checks about an hour.
On run 021's machine, with the same thread counts, synthesis to the route stage's database took 4 h 27 min: the
tree stage 43 minutes, the hold stage 25, global route 20, the repair on the global routes 28 and the route stage
1 h 56 min (four passes of 16 to 32 minutes each). A whole chain to sign-off takes about 9 to 10 hours there, more
than a session.
`build/` holds every result and is made afresh; a stage reruns when the content of one of its inputs changes.
