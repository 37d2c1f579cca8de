# p2p_initiator

The peer-to-peer NVMe initiator of one storage engine in a 144-lane PCIe Gen5 switch. The embedded controller hands
it transfer requests; the block turns each into NVMe read commands whose PRP entries point into a peer's BAR, serves
the SSD's reads of those commands from its own SRAMs over the fabric, captures the SSD's completions, and passes a
completion on only after a one-dword flush read to the peer has returned. It is implemented flat in ASAP7 at
1.125 GHz, with eleven SRAM macros and clk_div2 and clk_div4 divided on the block.

![routed layout](doc/layout.png)

*Final database of run 024 (after its last repair, streamed): the eleven SRAM macros, the cell density in 5 um
bins, the routed clock trunk wires and the east edge of the fabric band, made by `make picture_final`. The placement
picture of run 007 is `doc/place.png`.*

## Status

The design is **not signed off**. The latest layout judged by sign-off is run 024: main's RTL (commit 3481113) laid
out from an empty build folder with the flow of commit ac67afd up to the threshold voltage swaps and the last repair
of commit e0b9b67 on their database, one whole sign-off run in both modes at SS, TT and FF (`make signoff
SIGNOFF_ARGS=--record`), which gave SIGNOFF OPEN: 26 checks pass, and only slack (setup at SS) and clocks (clock
slew at TT) are open, each under its pending row. Its record is `runs/024_one_layout_of_main.rst`, the tables below are its figures unless they name another run, and every miss stands in `signoff/pending` with its figure and
cause. Release 1.0 remains commit af44340 with run 018 (its record is `runs/018_repair_on_routed_database.rst`); the
integration notes' figures are run 024's, and runs 019 to 024 are not declared releases.

Run 024 carries the mends of run 023's faults:

- Every clock pin has a net: the tree stage joins a dropped sink to its root's tree again and stops on any clock pin
  without a net (commit fe3f6af).
- The RTL registers that held only constant ones (the flush address's dword bits, the SQE opcode bit and the
  completion type bits), which synthesis makes constants and the rtl check could not match, are constants beside
  their registers (commit 3481113).
- Clock gate groups are split at macros, with ICGx5 gates and ICGx8DC above 20 registers (commits 0e52a9b and
  449b58e); late group drivers move to earlier tree nets and trim chains are sized by measured delay (commits
  c433e57, fc9a982, 2f48875); the macro trim leaves a macro within 15 ps of its advance alone (commit 0abac4b).
- Setup is repaired last by threshold voltage swaps on the second route's extracted routes, with the early register
  groups' clock cells one threshold voltage slower (commits 299a249, f7bc4c1, 609f558); then a last repair (stage
  eco_late, commits b16f357 to e0b9b67) takes off the hold cells that the repair's stem walk had left on
  `fab_tx_cr_type[1]` (62 ps at SS ahead of all 582 endpoints that missed setup, -74.1 ps), keeps the slower clock
  cells of the earliest clk_div2 groups and mends their hold with hold cells, routes, and swaps again.

Run 024's figures, from its sign-off unless named: setup at SS -14.5 ps on 18 endpoints (run 020 -41.9 ps on 107,
run 023 -59.5 ps on 38); hold, slew and load met at SS, TT and FF in both modes; structure, crossings, constrained,
equiv, rtl and gatesim pass; the scan shift simulation passes through all 16 chains; clock slew at TT over 60 ps at 5
of 18,947 pins (67.6 ps; run 023 161 pins). In the own clock report at SS, clk_div2's skew is 68.6 ps (run 020 76.6
ps) and all 11 macros are clocked 32.5 to 55.1 ps before their writers' mean arrival (run 020 10 of 11), but
clk_div2's insertion is 536.3 ps, 23.4 ps over run 020's 512.9 ps, and two PRP bank writers are clocked 83.1 and
81.7 ps after their macros, over the 80 ps crossing target.

Main has moved on from run 024, and no layout of main's RTL has been signed off yet:

- RTL (commit 35e136b): a flush read or doorbell held in fabric_tx across a clk_div2 reset kept the reset DEVICE_ID
  (0) as its requester ID; each hold register now keeps the ID of the cycle in which fabric_tx took the request. The
  bench's new case fails on the earlier fabric_tx and passes on the mend (`make ci_function` passes).
- Tree stage (commits f8a200e to 8adce25): trim chains are sized by their own measured delay and pulled back past
  their target, the divided clocks are balanced 20 ps after clk_core instead of 30, long clock wires are repaired at
  160 um inside the tree stage instead of at 80 um after it, and the macro trim keeps each macro within 65 ps of its
  latest writer.

Run 025 laid these out from an empty build folder and routed clean, and its hold stage read, at SS on placement
estimates, latest register arrivals of 482.6 ps (clk_core), 496.9 ps (clk_div2) and 492.8 ps (clk_div4), skew 64.2,
48.4 and 14.4 ps and a crossing mismatch within 60.6 ps, where run 024's tree stage read 491.0 and 528.2 ps for
clk_core and clk_div2 (record `runs/025_requester_id_and_tree_trim.rst`). Its build folder went with the machine
during the repair on the routed database. Run 026 lays out main again from an empty build folder with the mended
restart of the repair's detailed route (record `runs/026_repair_route_restart.rst`); it passed the repair on the
routed database and its second route and was in the threshold voltage swaps when these lines were written. Until a layout of main's RTL
passes through sign-off, the sign-off figures below, the pending rows and the integration notes' figures are run
024's, on the RTL of commit 3481113. A run from an empty build folder with its whole sign-off takes about 7 h 30 min
on this machine.

The repair's detailed route runs in child sessions and starts again when the router stops with DRT-1231 (a pin
without an access point), after taking the wires off the nets around the named pin. Before the first session the
repair makes the access points again for the cells as placed and routes every net without wires globally on them,
since the global router places pins at the access points that the database holds and a resized cell keeps its old
master's (4,892 pins on 2,453 cells moved in run 026). `make eco_restart` runs that restart on the placed database
with a stand-in router, every cell dont_touch, and is part of `make ci`. In run 026 the router stopped on the same two
pins as on commit ecace12, each a pin whose shapes cross the edge of a router worker of that pass with its access
point on the other side. Each restart went on past its pin, ODB-0370 did not recur, and the third session routed
the repair to 5 violations with every net wired, which the second route then routed clean in one session (record
of run 026).

`runs/runs.rst` lists what each earlier run closed or moved.

## Targets

Each figure names its run. The runs' commits (RTL, and the flow where it differs): run 010 and 011 5747e01 (flow
4d1505a for 011), 012 and 013 flow 10f489f on run 011's netlist, 014 62d5269, 015 91d639f, 016 91d639f's RTL with flow
aa6b145, 017 RTL 1f530a3 with placement flow 9061347 and tree flow 78c40c7, 018 RTL 1f530a3 with flow af44340, 019 RTL
1f530a3 with flow 07e48af, 020 RTL 1f530a3 with flow 76469f9 on run 019's route stage database, 021 RTL 1f530a3 with
flow c2bd528 (stopped in the repair on the routed database, no sign-off), 022 RTL ad1926e with flow a25d6f0 (stopped
in the route stage, no sign-off), 023 RTL ad1926e with flow d32e0e6 and the second route of 5fa989f, 024 RTL 3481113 with flow ac67afd
and the last repair of e0b9b67, 025 RTL 35e136b with flow 8adce25 (its build folder lost in the repair on the routed database, no sign-off), 026 RTL
35e136b (as on main) with flow 8c67e29 (in progress, no sign-off); the
bench, coverage and mutant percentages are of commit 5fa74fc. `runs/runs.rst` has
the table, and each run its record.

| Item | Target | Measured | State |
|---|---|---|---|
| Clock clk_core at placement | 888.889 ps at SS with 5% OCV; aim about -44 ps | WNS -38.5 ps, TNS -5,334.2 ps, ideal clocks (run 025, the RTL of commit 35e136b); run 024 -46.5 ps on the RTL of 3481113; runs 022 and 023 -15.9 ps | about the aim; runs 024 and 025 are worse than run 023 by 22.6 to 30.6 ps, not analysed |
| Setup at global route | all clocks met at SS | run 024: before repair -267.3 ps (TNS -80,056 ps), after it -10.0 ps (TNS -52 ps), hold -28.9 ps on 15 endpoints, 34 slew misses; runs 022 and 023 -183.7 ps before repair, -11.4 ps after it | open |
| Setup after routing | all clocks met at SS | sign-off, SS, func: -14.5 ps at fab_tx_cr_type[1] to u_fabric_tx.fab_tx_data[448], 18 endpoints, 0.132 ns in all (run 024; run 020 -41.9 ps, 107 endpoints, 1.471 ns; run 023 -59.5 ps, 38 endpoints); the flow reads the same | open |
| Hold after routing | 8 ps uncertainty | sign-off: met at SS, TT and FF in both modes, worst +5.0 ps at SS and FF, +7.1 ps at TT (run 024; run 020 -10.5 ps at TT and -28.4 ps at FF) | met |
| Slew and load | Liberty limits, 320 ps at SS | sign-off: met at SS, TT and FF in both modes, worst slew 314.8 ps at SS (run 024; run 020 9, 9 and 14 pins over) | met |
| Routing | no violation | 0 router violations after six passes in the route stage, after the second route of the repair and after the last repair's route (four passes), 0 nets without wires, 0 overflow at global route (27.96% of resources); sign-off drc and routing pass, and no net of 125,692 is open (run 024) | met |
| Placed cells | about 116,000, the specification's estimate by unit from run 014's synthesis (115,921 cells) | 110,454 cells after synthesis (synthesis statistics; sign-off records 110,443), 99,748 counted by sign-off's size check without buffers and ties, and 123,035 standard cells in the final database counted by the floorplan check (run 024) | within the estimate; the first estimate, 50,000, gave the tracker's slot and record tables 1,500 flops, where they take 6,528 flops and 52,570 cells; below the limit of 150,000 synthesized |
| Utilization at the start of placement | 52% | 51.09% (run 024's floorplan check on its final database; run 023 51.23%) | met |
| Outline | 1.4:1, die at most 59,840 um2 | die 288.576 x 207.360 um (59,839 um2), core 285.120 x 203.040 um (floorplan of runs 014 to 024; die area 59,839 um2 in run 024's sign-off goals) | met |
| SLVT share | at most 28% | 17.0% of the cells after routing (20,912 of 123,035 standard cells counted by the floorplan check, run 024; run 023 16.6%) | met |
| Skew in each domain | 80 ps | routed, SS: clk_core 71.5 ps, clk_div2 68.6 ps, clk_div4 67.1 ps; FF 51.1, 48.8, 46.5 ps (run 024, `make clock_report`; run 020 SS 104.2, 76.6, 42.6 ps; run 023 79.9, 85.8, 34.5 ps) | met |
| Insertion delay | 350 ps clk_core, 420 ps divided | routed: SS 507.7, 536.3, 516.1 ps; FF 336.6, 339.2, 327.7 ps (run 024; run 020 SS 503.5, 512.9, 493.6 ps) | open at SS, met at FF; worse than run 020 at SS |
| Crossing mismatch | 80 ps | routed, SS: clk_core to clk_div2 +57.7 / -11.7 ps, clk_div2 to clk_core +22.1 / -83.1 ps (prp_wr_data[114] against PRP bank 0, and [432] against PRP bank 3 at -81.7 ps); FF passes, worst -41.1 ps (run 024; run 023 -73.5 ps at SS) | open at SS |
| Macro clock offset | divided clocks 20 to 60 ps after the macros | routed, SS, against each macro's writers' mean arrival: 11 of 11, 32.5 to 55.1 ps; against the earliest and latest writer, 6 of 11 (`make clock_mismatch`) (run 024; run 020 10 of 11, run 023 9 of 11) | met against the writers' mean, open against each writer |
| Static IR drop | 1% of 0.7 V per rail, the block's share (the switch's grid has 2%) | 2.26 mV on VDD, 2.25 mV on VSS (0.32% of 0.7 V each) in the flow's own analysis at SS (0.63 V, 64.0 mW), fed over every top strap (run 024's final report, `6_report.log`; run 023 2.51 and 2.56 mV) | met; the sign-off ir check passes at the block's 1% share (run 024) |
| M7 reservation | one track in three free | 1,503 reserved tracks free in the GDS (none of 5,382 merged M7 shapes on them) and in the abstract (run 024, `make check_m7_reservation` and `make views` in its `make signoff`; run 023 the same with 5,294 shapes) | met |
| Scan | 16 chains by location | 16 chains of 1,184 or 1,185 cells, 18,945 scan flops and 2 lockup latches; shift simulation through every chain of run 024's final database passes (1,281 cycles, `make scan_sim` in its `make signoff`) | met |
| Unknown outputs after reset | none | none of 22 outputs over 400 cycles (`make xcheck` in run 024's `make signoff`) | met |
| completion_beat_interval | at most 2.0 clk_core cycles | 2.000 (run 024's sign-off, bench; run 018 the same) | met |
| sqe_build_interval | at most 2.0 clk_div2 cycles | 1.993 (run 024's sign-off, bench; run 018 the same) | met |
| completer_latency_cycles | at most 8 | 7 (run 024's sign-off, bench; run 018 the same) | met |
| Testbench | every run passes | 12 runs pass on the RTL of commit 35e136b, with the requester ID case and the counters across resets (bench 16 of 16 items in `.ci/run` on a clean clone of commit e83f8e0; run 024's sign-off 16 of 16 on the RTL of 3481113); on the routed netlist gatesim passes 24 of 24 items (run 024; run 023 14 of 24, on its registers without a clock) | met |
| Coverage | 90% of lines and branches | coverage passes, 3 of 3 items (run 024's sign-off); 99.10% of lines, 97.85% of branches (the same items at commit 5fa74fc, and 3 of 3 in `.ci/run` at e83f8e0) | met |
| Mutants | 26 of 30, 14 of 20 in control | mutants passes, 2 of 2 items (run 024's sign-off); 30 of 30, 19 of 20 with record 54's write-finish condition the survivor (the mutants check at commit 5fa74fc; 2 of 2 items in `.ci/run` at e83f8e0) | met |
| Sign-off | SIGNOFF PASS in both modes at both corners | run 024, whole: SIGNOFF OPEN, 26 checks pass; setup at SS and clock slew at TT are open under their pending rows (run 023: SIGNOFF FAIL, 16 pass; run 020: 22 pass) | open |

## Sign-off of run 024

One whole `signoff run` from `make signoff SIGNOFF_ARGS=--record`, both modes at SS, TT and FF:

| Sign-off check | Result | Figure or first miss |
|---|---|---|
| lock | PASS | 2 of 2 items passed |
| design | PASS | 14 of 14 items passed |
| bench | PASS | 16 of 16 items passed |
| coverage | PASS | 3 of 3 items passed |
| mutants | PASS | 2 of 2 items passed; the control survivor is record 54's write-finish condition (below) |
| gatesim | PASS | 24 of 24 items passed |
| size | PASS | 2 of 2 items passed; 99,748 cells, buffers and ties aside |
| equiv | PASS | 6 of 6 items passed |
| rtl | PASS | 7 of 7 items passed; 10 of 60,211 compare points rest on 20,000 random cycles, not a full proof (the check's note) |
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
| slack | OPEN | 35 of 36 items passed; setup/func/SS -14.5 ps on 18 of 40,398 endpoints; hold passes at every corner in both modes (worst +5.0 ps) |
| electrical | PASS | 13 of 13 items passed |
| rebuilt | N/A | no [[rebuilt]] view is listed |
| routing | PASS | 6 of 6 items passed; 0 of 125,692 signal nets open |
| ir | PASS | 2 of 2 items passed, with the block's 1% bar |
| clocks | OPEN | 14 of 16 items passed; clock slew at TT 67.6 ps at 5 of 18,947 pins against 60 ps; port skew passes |
| sdc | PASS | 21 of 21 items passed |
| constrained | PASS | 19 of 19 items passed |
| exceptions | PASS | 3 of 3 items passed |
| levels | N/A | no macro is a hardened block with a gds and no netlist |
| goals | PASS | 4 of 4 items passed |
| faults | N/A | no [[fault]] is listed for this run |
| record | N/A | 19 figures were written to runs/signoff.csv, not compared |

The own checks that `make signoff` runs beside it: the floorplan and scan check, the scan shift simulation (16
chains, 1,281 cycles), `make xcheck`, `make slot_gate_proof`, `make check_m7_reservation` and `make views` pass;
`make clock_report` fails at SS on the three insertion delays and the clk_div2 to clk_core mismatch (it passes at
FF), and `make clock_mismatch` fails at SS on the two PRP bank writers and 5 of 11 macros against their earliest or
latest writer; both stand in `signoff/pending`.

## Open, by cause

Each miss below has its attempts in `signoff/pending`.

- Setup at SS: -14.5 ps on 18 endpoints, all `u_fabric_tx.fab_tx_data` registers reached from `fab_tx_cr_type[1]`
  through the transmit select and eleven buffers in series that the setup repair on the routed database put on its
  net; no cell on those paths can go one threshold voltage faster.
- Clock slew at TT: 5 of 18,947 clock pins over 60 ps, worst 67.6 ps at
  `u_axil_regs.g_queue[0].cqdb_high_value[25]`.
- Crossing mismatch at SS: `u_command_builder.prp_wr_data[114]` is clocked 83.1 ps after PRP bank 0 and `[432]`
  81.7 ps after PRP bank 3; against each writer, 5 of 11 macros lie outside 20 to 60 ps (`make clock_mismatch`),
  though all 11 lie within it against their writers' mean arrival.
- Clock tree. Insertion at SS stays above the specification's 350 and 420 ps, and run 024's clk_div2 insertion is
  above run 020's 512.9 ps: 157 ps lie ahead of the tree's first buffer (pin, pin buffer, two trunk buffers, the
  root mux and the root buffer), the tree has four levels above the group drivers, and the tree stage's trim
  buffers lift the divided clocks' registers (their mean 486.5 ps at the tree stage on placement estimates, against
  461.4 ps in run 023's tree stage); 1,640 of clk_div2's 13,818 registers arrive after 512.9 ps.
- The second route's slew and load repair (commit b3f2a9f) needs global routes, and the repair's own route leaves
  none; commit 5fa989f leaves it out on such an input (run 024's both second routes too).
- The setup repair on the routed database strings buffers in series: run 024's final database keeps eleven on the
  transmit select's net (220 ps at SS), and why the repair builds them is not known. The last repair's setup repair
  by buffering stopped with RSZ-0074 on the new global routes, so that stage repairs setup by threshold voltage
  swaps alone.
- Run 024's stages before the last repair were made by the flow of commit ac67afd and kept by stamps brought up to
  date by hand (its record says why); run from an empty build folder, the repair stage would now itself turn one
  cell (`slew_split27112`) to its row's orientation, which in run 024 the last repair turned.
- Flow time. Run 024 took two sessions: three tree stages, the repair on the routed database run again from its
  fifth session, its second route started again on DRT-1231, and the last repair ran eight times from its start
  before its finishing stage passed. Without them a run from an empty build folder takes about 5 h 30 min on this machine, the
  last repair about 50 minutes more, and sign-off about an hour more, so a layout and its whole sign-off hardly fit
  one session together.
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
| `make cts`, `make route`, `make finish` | clock tree, macro clock wires, then setup and hold repair one corner and mode a session; global route, slew, load, hold and setup repair on the global routes one corner and mode a session, detailed routing until clean, the repair on the routed database one corner and mode a session with its routing in a child session, and a second detailed route around any violations that it leaves; setup repair at SS by threshold voltage swaps on the second route's extracted routes, each swapped cell on a path under the hold margin at FF or SS in either mode given its original back; then the last repair: the swaps' clock step again, the hold cells taken off the stems of inputs whose setup misses, hold repair one corner and mode a session with its route, a second route and the swaps again; fill with the final report and the GDS |
| `make abstract`, `make views` | abstract LEF; hand-off views in `build/flow/views` from the final database as it stands: GDS, abstract LEF, Liberty at SS and FF with the ports that get no arc listed, netlist, SPEF, SDC of both modes, scan chain list, and the M7 reservation check on them |
| `make clock_report` | skew, insertion, crossing mismatch and macro offsets at SS and FF (`CLOCK_REPORT_STEM` picks the stage) |
| `make clock_mismatch` | clk_core against clk_div2 and clk_div4 at every crossing register and macro clock pin at SS and FF, worst first (`CLOCK_MISMATCH_STEM` picks the stage) |
| `make check_m7_reservation` | every reserved M7 track free in the routed layout and in the abstract |
| `make signoff` | the flow to the GDS from a clean checkout, then `signoff run` whole with every own check above run beside it on the final database (`SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`) |

`make ci` took 36 minutes on a clean checkout of commit cc163de with four threads for the flow (run 003), and the
continuous integration run of commit 3b236f7 took 62 minutes with its installation. `.ci/run` on a clean clone of
commit e83f8e0 took 46 minutes with run 026's flow running beside it, 10 of them in `make eco_restart`. In run 009 the detailed route took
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
