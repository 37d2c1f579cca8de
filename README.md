# p2p_initiator

The peer-to-peer NVMe initiator of one storage engine in a 144-lane PCIe Gen5 switch. The embedded controller hands
it transfer requests; the block turns each into NVMe read commands whose PRP entries point into a peer's BAR, serves
the SSD's reads of those commands from its own SRAMs over the fabric, captures the SSD's completions, and passes a
completion on only after a one-dword flush read to the peer has returned. It is implemented flat in ASAP7 at
1.125 GHz, with eleven SRAM macros and clk_div2 and clk_div4 divided on the block.

![routed layout](doc/layout.png)

*Final database of run 027 (after its last repair, streamed): the eleven SRAM macros, the cell density in 5 um
bins, the routed clock trunk wires and the east edge of the fabric band, made by `make picture_final`. The placement
picture of run 007 is `doc/place.png`.*

## Status

The design is **not signed off**. The latest layout is run 027: main's RTL (commit 35e136b, with the requester ID
mend) and main's flow (commit 810f5f9), made by `make signoff SIGNOFF_ARGS=--record`. Its stages up to the second
route of the repair on the routed database are run 026's, which made them from an empty build folder on a clean
checkout of commit 8c67e29; their inputs are unchanged since, so `make` kept them by their stamps and ran the
threshold voltage swaps, the last repair, the finishing stage and the whole sign-off again with the new clock step.
The sign-off, both modes at SS, TT and FF, gave SIGNOFF FAIL: 25 checks pass, electrical fails on one pin's slew at
SS (the root clock mux's select), and slack (setup at SS) and clocks (clock slew at TT) are open under their pending
rows; `make signoff` exited with status 2 at its end. `signoff/pending` now also lists the electrical miss, and a run
of the electrical, slack and clocks checks alone with it (`signoff run --only`, its own `--out`) reads OPEN for
each of the three (SIGNOFF PARTIAL, as a run of some checks does), so every check that failed in the whole run now
stands on the pending list. Its record is `runs/027_clock_arrival_swaps.rst`, and the tables below are its figures
unless they name another run. Every miss stands in `signoff/pending` with its figure and cause. Release 1.0
remains commit af44340 with run 018 (record `runs/018_repair_on_routed_database.rst`); runs 019 to 027 are not
declared releases.

Run 027 against the figures that the project stated before (SS after routing; run 020 and run 024 are the earlier
layouts with a whole sign-off):

| Item | Target | Run 020 | Run 024 | Run 027 |
|---|---|---|---|---|
| Crossing mismatch, worst | 80 ps | -76.0 ps | -83.1 ps | -73.7 ps (`alloc_flush_addr[61]` against context bank 1) |
| Insertion, clk_core | 350 ps | 503.5 ps | 507.7 ps | 473.5 ps |
| Insertion, clk_div2 | 420 ps | 512.9 ps | 536.3 ps | 510.4 ps |
| Insertion, clk_div4 | 420 ps | 493.6 ps | 516.1 ps | 472.3 ps |
| Macros against their writers' mean | 20 to 60 ps | 10 of 11 | 11 of 11 | 11 of 11 (29.4 to 55.7 ps) |
| Setup at SS | met | -41.9 ps, 107 endpoints | -14.5 ps, 18 endpoints | -5.3 ps, 9 endpoints |
| Clock slew at TT | 60 ps | 108.3 ps at 7 pins | 67.6 ps at 5 pins | 69.7 ps at 11 pins (one leaf net) |
| Slew at SS | 320 ps | 9 pins over | met | 324.8 ps at 1 pin (the scan_mode net at the root mux) |
| Hold | met with 8 ps uncertainty | -28.4 ps at FF | met | met, worst +2.6 ps at SS, +3.2 ps at TT, +5.0 ps at FF |

The clock figures come from the clock step that run 027 added to the threshold voltage swaps: clk_div2's divider
gate one threshold voltage faster, and six macros' own clock buffers slower (record of run 027). Two misses are worse
than run 024's: clock slew at TT, on one leaf net of the window translator whose wire resistance takes the loads to
69.7 ps, and the slew at the root mux's select, on the `scan_mode` port's own net, which no repair buffers and which
run 024 passed. Both need a change of routes, which no threshold voltage swap makes.

Run 026 laid out the same RTL with the flow before the clock step and ran through the whole sign-off as well (record
`runs/026_repair_route_restart.rst`): SIGNOFF FAIL, 25 checks pass, electrical failing on the same pin, setup -6.5 ps
on 9 endpoints, clk_div2's insertion 519.7 ps and a crossing 96.0 ps apart. Its repair route stopped twice on
DRT-1231 and went on past both stops; in the last repair's route of runs 026 and 027 the router did not stop.

The repair's detailed route runs in child sessions and starts again when the router stops with DRT-1231 (a pin
without an access point), after taking the wires off the nets around the named pin. Before the first session the
repair makes the access points again for the cells as placed and routes every net without wires globally on them,
since the global router places pins at the access points that the database holds and a resized cell keeps its old
master's (4,892 pins on 2,453 cells moved in run 026). `make eco_restart` runs that restart on the placed database
with a stand-in router, every cell dont_touch, and is part of `make ci`.

`runs/runs.rst` lists what each earlier run closed or moved.

## Targets

Each figure names its run. The runs' commits (RTL, and the flow where it differs): run 010 and 011 5747e01 (flow
4d1505a for 011), 012 and 013 flow 10f489f on run 011's netlist, 014 62d5269, 015 91d639f, 016 91d639f's RTL with flow
aa6b145, 017 RTL 1f530a3 with placement flow 9061347 and tree flow 78c40c7, 018 RTL 1f530a3 with flow af44340, 019 RTL
1f530a3 with flow 07e48af, 020 RTL 1f530a3 with flow 76469f9 on run 019's route stage database, 021 RTL 1f530a3 with
flow c2bd528 (stopped in the repair on the routed database, no sign-off), 022 RTL ad1926e with flow a25d6f0 (stopped
in the route stage, no sign-off), 023 RTL ad1926e with flow d32e0e6 and the second route of 5fa989f, 024 RTL 3481113 with flow ac67afd
and the last repair of e0b9b67, 025 RTL 35e136b with flow 8adce25 (its build folder lost in the repair on the routed database, no sign-off), 026 RTL
35e136b with flow 8c67e29 (SIGNOFF FAIL), 027 RTL 35e136b (as on main) with flow 810f5f9 (as on main) on run 026's
databases up to the second route; the
bench, coverage and mutant percentages are of commit 5fa74fc. `runs/runs.rst` has
the table, and each run its record.

| Item | Target | Measured | State |
|---|---|---|---|
| Clock clk_core at placement | 888.889 ps at SS with 5% OCV; aim about -44 ps | WNS -38.5 ps, TNS -5,334.2 ps, ideal clocks (run 025, the RTL of commit 35e136b); run 024 -46.5 ps on the RTL of 3481113; runs 022 and 023 -15.9 ps | about the aim; runs 024 and 025 are worse than run 023 by 22.6 to 30.6 ps, not analysed |
| Setup at global route | all clocks met at SS | run 026 (runs 026 and 027 share it): before repair -239.4 ps (TNS -31,038 ps), after it -106.9 ps (TNS -481 ps), hold -15.2 ps on 12 endpoints, 101 slew misses; run 024 -267.3 ps before repair, -10.0 ps after it | open |
| Setup after routing | all clocks met at SS | sign-off, SS, func: -5.3 ps at fab_tx_cr_type[1] to the enable of u_fabric_tx.u_transmit_gate.u_icg_copy_8, 9 endpoints, 0.023 ns in all (run 027; run 026 -6.5 ps on 9, run 024 -14.5 ps on 18, run 020 -41.9 ps on 107); the flow reads the same | open |
| Hold after routing | 8 ps uncertainty | sign-off: met at SS, TT and FF in both modes, worst +2.6 ps at SS, +3.2 ps at TT, +5.0 ps at FF (run 027; run 024 +5.0, +7.1 and +5.0 ps; run 020 -10.5 ps at TT and -28.4 ps at FF) | met |
| Slew and load | Liberty limits, 320 ps at SS | sign-off: load met everywhere, slew met at TT and FF; at SS one pin over in both modes, u_clock_reset.u_root_mux.u_mux/B2 324.8 ps, the root clock mux's select on the scan_mode port's own net (run 027; run 026 the same; run 024 met, worst 314.8 ps; run 020 9, 9 and 14 pins over) | open; worse than run 024 |
| Routing | no violation | 0 router violations after the route stage's eight passes, after the second route of the repair (one session) and after the last repair's route (one session), 0 nets without wires, 0 overflow at global route (runs 026 and 027); sign-off drc and routing pass, and no net of 124,951 is open (run 027) | met |
| Placed cells | about 116,000, the specification's estimate by unit from run 014's synthesis (115,921 cells) | 112,045 cells after synthesis (synthesis statistics of run 026; sign-off records 112,034), 101,294 counted by sign-off's size check without buffers and ties, and 122,282 standard cells in the final database counted by the floorplan check (run 027) | within the estimate; the first estimate, 50,000, gave the tracker's slot and record tables 1,500 flops, where they take 6,528 flops and 52,570 cells; below the limit of 150,000 synthesized |
| Utilization at the start of placement | 52% | 51.25% (run 027's floorplan check on its final database; run 024 51.09%) | met |
| Outline | 1.4:1, die at most 59,840 um2 | die 288.576 x 207.360 um (59,839 um2), core 285.120 x 203.040 um (floorplan of runs 014 to 027; die area 59,839 um2 in run 027's sign-off goals) | met |
| SLVT share | at most 28% | 11.3% of the cells after routing (13,828 of 122,282 standard cells counted by the floorplan check, run 027; run 024 17.0%) | met |
| Skew in each domain | 80 ps | routed, SS: clk_core 58.0 ps, clk_div2 74.7 ps, clk_div4 13.5 ps; FF 49.6, 73.5, 18.5 ps (run 027, `make clock_report`; run 024 SS 71.5, 68.6, 67.1 ps; run 020 104.2, 76.6, 42.6 ps) | met |
| Insertion delay | 350 ps clk_core, 420 ps divided | routed: SS 473.5, 510.4, 472.3 ps; FF 324.9, 350.1, 305.7 ps (run 027; run 020 SS 503.5, 512.9, 493.6 ps; run 024 507.7, 536.3, 516.1 ps) | open at SS, met at FF; below run 020's at SS in all three |
| Crossing mismatch | 80 ps | routed, SS: clk_core to clk_div2 +50.9 / -20.5 ps, clk_div2 to clk_core +22.2 / -73.7 ps (alloc_flush_addr[61] against context bank 1); FF worst -48.2 ps (run 027; run 026 -96.0 ps at SS, run 024 -83.1 ps, run 020 -76.0 ps) | met |
| Macro clock offset | divided clocks 20 to 60 ps after the macros | routed, SS, against each macro's writers' mean arrival: 11 of 11, 29.4 to 55.7 ps; against the earliest and latest writer, 9 of 11 (`make clock_mismatch`; context bank 1's latest writer 73.7 ps, context bank 0's earliest 18.0 ps) (run 027; run 026 3 of 11 against the mean, run 024 11 of 11 and 6 of 11) | met against the writers' mean, open against each writer |
| Static IR drop | 1% of 0.7 V per rail, the block's share (the switch's grid has 2%) | 2.33 mV on VDD, 2.34 mV on VSS (0.33% of 0.7 V each) in the flow's own analysis at SS (0.63 V, 60.3 mW), fed over every top strap (run 027's final report, `6_report.log`; run 024 2.26 and 2.25 mV) | met; the sign-off ir check passes at the block's 1% share, 0.78% on VDD (5.44 mV) and 0.60% on VSS (run 027) |
| M7 reservation | one track in three free | 1,503 reserved tracks free in the GDS (none of 5,404 merged M7 shapes on them) and in the abstract (run 027, `make check_m7_reservation` and `make views` in its `make signoff`; run 024 the same with 5,382 shapes) | met |
| Scan | 16 chains by location | 16 chains of 1,186 or 1,187 scan flops and 2 lockup latches; shift simulation through every chain of run 027's final database passes (18,977 flops, 1,283 cycles, `make scan_sim` in its `make signoff`) | met |
| Unknown outputs after reset | none | none of 22 outputs over 400 cycles (`make xcheck` in run 027's `make signoff`) | met |
| completion_beat_interval | at most 2.0 clk_core cycles | 2.000 (run 027's sign-off, bench; run 024 2.000) | met |
| sqe_build_interval | at most 2.0 clk_div2 cycles | 1.993 (run 027's sign-off, bench; run 024 1.993) | met |
| completer_latency_cycles | at most 8 | 7 (run 027's sign-off, bench; run 024 7) | met |
| Testbench | every run passes | bench 16 of 16 items on the RTL of commit 35e136b, with the requester ID case and the counters across resets (run 027's sign-off; runs 026 and 027 the same); on the routed netlist gatesim passes 24 of 24 items (run 027; run 024 24 of 24) | met |
| Coverage | 90% of lines and branches | coverage passes, 3 of 3 items (run 027's sign-off); 99.10% of lines, 97.85% of branches (the same items at commit 5fa74fc) | met |
| Mutants | 26 of 30, 14 of 20 in control | mutants passes, 2 of 2 items (run 027's sign-off); 30 of 30, 19 of 20 with record 54's write-finish condition the survivor (the mutants check at commit 5fa74fc) | met |
| Sign-off | SIGNOFF PASS in both modes at both corners | run 027, whole: SIGNOFF FAIL, 25 checks pass; electrical fails (one pin's slew at SS), setup at SS and clock slew at TT are open under their pending rows; with the electrical row added to `signoff/pending`, those three checks read OPEN alone (run 026: SIGNOFF FAIL, 25 pass; run 024: SIGNOFF OPEN, 26 pass) | open |

## Sign-off of run 027

One whole `signoff run` from `make signoff SIGNOFF_ARGS=--record`, both modes at SS, TT and FF, with the pending
list of run 026 (whose rows name run 024's figures):

| Sign-off check | Result | Figure or first miss |
|---|---|---|
| lock | PASS | 2 of 2 items passed |
| design | PASS | 14 of 14 items passed |
| bench | PASS | 16 of 16 items passed |
| coverage | PASS | 3 of 3 items passed |
| mutants | PASS | 2 of 2 items passed; the control survivor is record 54's write-finish condition (below) |
| gatesim | PASS | 24 of 24 items passed |
| size | PASS | 2 of 2 items passed |
| equiv | PASS | 6 of 6 items passed |
| rtl | PASS | 7 of 7 items passed; 10 of 60,306 compare points rest on 20,000 random cycles, not a full proof (the check's note) |
| structure | PASS | 7 of 7 items passed |
| crossings | PASS | 4 of 4 items passed |
| frozen | N/A | the configuration freezes nothing |
| placement | PASS | 4 of 4 items passed |
| macros | PASS | 11 of 11 items passed |
| grid | PASS | 7 of 7 items passed |
| antenna | N/A | the kit has no antenna rules |
| power | PASS | 4 of 4 items passed |
| drc | PASS | 3 of 3 items passed |
| lvs | PASS | 7 of 7 items passed |
| corners | PASS | 11 of 11 items passed |
| parasitics | PASS | 3 of 3 items passed |
| slack | OPEN | 35 of 36 items passed; setup/func/SS -5.3 ps on 9 of 40,118 endpoints, under its pending row; hold passes at every corner in both modes (worst +2.6 ps at SS) |
| electrical | FAIL | 11 of 13 items passed; slew/func/SS and slew/shift/SS: u_clock_reset.u_root_mux.u_mux/B2 324.8 ps against 320 ps |
| rebuilt | N/A | no [[rebuilt]] view is listed |
| routing | PASS | 6 of 6 items passed |
| ir | PASS | 2 of 2 items passed, with the block's 1% bar |
| clocks | OPEN | 14 of 16 items passed; clock slew at TT 69.7 ps at 11 of 18,979 pins against 60 ps, under its pending rows; port skew passes |
| sdc | PASS | 21 of 21 items passed |
| constrained | PASS | 19 of 19 items passed |
| exceptions | PASS | 3 of 3 items passed |
| levels | N/A | no macro is a hardened block with a gds and no netlist |
| goals | PASS | 4 of 4 items passed |
| faults | N/A | no [[fault]] is listed for this run |
| record | N/A | 19 figures were written to runs/signoff.csv, not compared |

Verdict: `SIGNOFF FAIL p2p_initiator (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record`.

## Open, by cause

Each miss below has its attempts in `signoff/pending`.

- Setup at SS: -5.3 ps on 9 endpoints, all the clock gating checks of `u_fabric_tx.u_transmit_gate` copies reached
  from `fab_tx_cr_type[1]` through the transmit select and six buffers in series; the gate's clock pin sees 111 ps of
  slew from a leaf buffer with 24 loads, which makes its setup time 96 ps, and every cell on the path is SLVT.
- Slew at SS: the root clock mux's select, on the `scan_mode` port's own net (about 160 um, 29.6 fF of wire), reads
  324.8 ps against 320 ps in both modes; no repair buffers that net (runs 026 and 027; run 024 passed).
- Clock slew at TT: 11 of 18,979 clock pins over 60 ps, worst 69.7 ps, all loads of one leaf net of the window
  translator (`g_window[6]`'s gate copy 6, 22 loads, 13.6 fF of wire), where the wire's resistance takes 25.7 ps at
  the gate to 69.7 ps at the loads; run 024 had 5 pins at 67.6 ps.
- Macro clock offset against each writer: context banks 0 and 1 have writers 18.0 and 73.7 ps after them
  (`make clock_mismatch`), since their writers spread over more than the 40 ps of the range; against their writers'
  mean all 11 macros lie within 20 to 60 ps, and every writer within 75 ps.
- Clock tree. Insertion at SS stays above the specification's 350 and 420 ps (473.5, 510.4 and 472.3 ps, each below
  run 020's): 137 ps lie ahead of the tree's first buffer, the tree has four levels above the group drivers, and
  the tree stage's trim buffers lift early groups. clk_div2's latest groups, the ordering tracker's record gates 22
  to 31, arrive about 26 ps later on the routes than on the tree stage's estimates; the clock step took the divider
  gate to SL, the last cell on those paths that was not.
- The second route's slew and load repair (commit b3f2a9f) needs global routes, and the repair's own route leaves
  none; commit 5fa989f leaves it out on such an input (run 024's both second routes too).
- The setup repair on the routed database strings buffers in series: run 024's final database kept eleven on the
  transmit select's net (220 ps at SS), and run 027's failing path has six; why the repair builds them is not known.
  The last repair's setup repair by buffering stopped with RSZ-0074 on the new global routes in run 024, so that stage
  repairs setup by threshold voltage swaps alone.
- Flow time. Run 026 took 5 h 43 min from an empty build folder to the second route of the repair, and 3 h 10 min
  more to the end of its sign-off in a second session, which ran alongside run 027's stages; run 027's stages from the
  threshold voltage swaps to the end of its sign-off took 2 h 55 min (12:05 to 15:00). A layout and its whole
  sign-off from an empty build folder do not fit one session.
- Found by reading and not yet tested or changed: the tracker's cqe_event_ready stays high during a clk_div2 reset;
  the interface document's "fab_rx_ready low within 8 cycles" of a core reset is looser than the RTL, which is low from edge 7; a slot group's clock gate of a
  disabled queue opens in idle cycles for the slot scan, which may raise idle power (not measured); a slot marked as
  the orphan of a flush read that a clk_div2 reset dropped before it was sent may never clear that mark, and so stay
  quarantined until por_n.
- Bench weaknesses: the queue disable's bound (the interface document's 260 clk_div2 cycles and the scan's waits,
  then 7 + 2n for the notice, 538 clk_core cycles with no other traffic) is checked in two cases only, with the scan
  at whatever slot it has reached, and the segments that the scan ends take 238 of the 538 cycles. The walk stopped
  while it waits for a slot has no figure of its own and is held to the same bound (it takes 16 cycles), and the
  requests behind it are only checked to get their notices within 2,000 cycles.
- Bench weaknesses of the requester ID checks: the bench takes a request's expected ID when it learns of the request
  (its acceptance or its CQE), which equals the ID of the cycle in which fabric_tx takes it only while software leaves
  DEVICE_ID alone during traffic, as every test does. The stalled-request case waits fixed times (300 cycles) for the
  flush read and the second doorbell to reach fabric_tx's hold registers, and fails if exactly one flush read and two
  doorbells do not leave. A completion held across a clk_div2 reset is kept out of that case, so its completer ID there
  is unchecked.
- Bench misses outside the signed-off seed: test=resets fails at bench seeds 3 and 12 of 1 to 16 (flush read tags
  2a0 and 2a1, bank bit 1 where the bench expects 0). At a clk_div2 reset the bench flips a slot's bank bit only once
  its flush read was sent, and the tracker flips it for every slot waiting for its flush from the CQE on; the bench's
  rule is the one in doubt, and the requester ID cases move the random stream onto it. reset_ports at seeds 2 and 3 and
  credits at seed 4 fail with the bench of commit c7dcce3 as well. Sign-off runs the default seed alone.
- The repair's route restart after DRT-1231 takes the wires off signal nets only, so a stop on a pin of a clock net
  would repeat until the attempts run out (seen with `make eco_restart` on a routed trial database, where the first
  input is the clock; the check now takes a signal input). In the databases that run 026's two repair routes take,
  every one of the 4,041 clock nets has wires, and the router's published source takes pins so in its first pass
  only for nets routed anew; in later passes a clock pin could still be taken (record of run 026). Why the router
  took the two pins is read from that source and not reproduced: a worker raises DRT-1231 when it takes a pin whose
  access points all lie outside its box, and both pins' shapes cross a worker's edge.
- Bench weaknesses of the counter checks: the clk_div2 reset cases of the transmit side and of the stalled requests
  clear the counters after their resets, the registers test checks only UR_COUNT and RX_DROPPED across its reset,
  the bench copies the expected NTC_DROPPED from the register after the notices settle, saturation at 0xffff is not
  reached, and a counter write is tried only with 0 and never in the cycle of an increment.
- The clock step's divider and macro moves are judged at SS alone in their session; what they do to hold is repaired
  by the last repair's hold sessions (38 and 36 delay cells at FF in run 027, against 22 and 13 in run 026), and the
  step has no test of its own in `make ci`, since it needs a routed database (its trial is in the record of run 027).
  The timer takes a divided clock's new latency only after the clocks' propagation is set again, which the step
  does after each divider swap.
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
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants; the slot gate proof; the flow through placement, which fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply; the floorplan and scan check; the scan shift simulation; the restart of the repair's detailed route on the placed database (`make eco_restart`); `signoff run --early` on the placed database |
| `make` | synthesis, floorplan, placement and the floorplan check |
| `make model` | both Murphi models (needs `rumur`; not in CI) |
| `make scan_sim` | scan shift simulation through every chain of the placed database |
| `make eco_restart` | the repair's restart after DRT-1231 on the placed database, with its own procs, every cell dont_touch and a stand-in router whose first session stops on a port buffer's input pin; passes when the next session gets every cell and connection unchanged and the pin's net globally routed without wires |
| `make picture` | the layout picture above |
| `make picture_final` | the picture of the final database above (needs Debian's `python3-matplotlib`) |
| `make xcheck` | four-state Icarus simulation of the RTL: no control output unknown after reset |
| `make slot_gate_proof` | SymbiYosys proof that no slot group of the ordering tracker loads a new value while its clock gate enable is low, from every state and input, in place of the testbench's slot-table check, which read the tracker's internal signals, as a testbench may not (`make slot_gate_proof_bad` runs it on a tracker without one enable term, which must fail) |
| `make cts`, `make route`, `make finish` | clock tree, macro clock wires, then setup and hold repair one corner and mode a session; global route, slew, load, hold and setup repair on the global routes one corner and mode a session, detailed routing until clean, the repair on the routed database one corner and mode a session with its routing in a child session, and a second detailed route around any violations that it leaves; a clock step on the second route's extracted routes (the early register groups' clock cells one threshold voltage slower, the divider gates faster while a divided clock is over its insertion target, and each macro's own clock buffers at the threshold voltage that puts its writers 20 to 60 ps after it), setup repair at SS by threshold voltage swaps on those routes, each swapped cell on a path under the hold margin at FF or SS in either mode given its original back; then the last repair: the swaps' clock step again, the hold cells taken off the stems of inputs whose setup misses, hold repair one corner and mode a session with its route, a second route and the swaps again; fill with the final report and the GDS |
| `make abstract`, `make views` | abstract LEF; hand-off views in `build/flow/views` from the final database as it stands: GDS, abstract LEF, Liberty at SS and FF with the ports that get no arc listed, netlist, SPEF, SDC of both modes, scan chain list, and the M7 reservation check on them |
| `make clock_report` | skew, insertion, crossing mismatch and macro offsets at SS and FF (`CLOCK_REPORT_STEM` picks the stage) |
| `make clock_mismatch` | clk_core against clk_div2 and clk_div4 at every crossing register and macro clock pin at SS and FF, worst first (`CLOCK_MISMATCH_STEM` picks the stage) |
| `make check_m7_reservation` | every reserved M7 track free in the routed layout and in the abstract |
| `make signoff` | the flow to the GDS from a clean checkout, then `signoff run` whole with every own check above run beside it on the final database (`SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`) |

`make ci` took 36 minutes on a clean checkout of commit cc163de with four threads for the flow (run 003), and the
continuous integration run of commit 3b236f7 took 62 minutes with its installation. `.ci/run` on a clean clone of
commit ee8a028 passed its 8 steps in 40 minutes with an empty HOME, on an otherwise idle machine but for one sign-off
check; on commit e83f8e0 it took 46 minutes with run 026's flow beside it, 10 of them in `make eco_restart`. In run 009 the detailed route took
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
