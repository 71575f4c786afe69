# Hawleyite TMU

The Hawleyite TMU is the texture unit of one shader core of a mobile GPU. It decodes PVRTC1 4bpp textures
and returns bilinear-filtered ARGB8888 samples, four per clock, from four identical pipes with their own
block caches, a shared 64-entry miss queue to the L1 and ping-pong fill staging. It is built on ASAP7 with a
yield-approved cell list at 1.06 GHz (0.9434 ns), as four hardened `tmu_pipe` partitions around the top
level `tmu`, with 34 SRAM macros.

![tmu routed (toproute10 eco, after its routed ECO): the top's wiring over the spine and the channel, and its M6 and M7 wires over the east partitions](runs/tmu_route.png)

The placement of the current flow (toproute9, the same as toproute8) is in `runs/tmu_place.png`: the four
partitions around the spine, the staging SRAMs at its east end.

## Test command

    bash .ci/run

It runs the bench, coverage and mutants at both levels through `signoff`, the four-state reset simulation
of the RTL, the partition flow through placement and scan stitching with its gate, `signoff run --early` on
both levels and the floorplan check, and ends with `N passed, N failed`.

## Tools

The machine's tools are used where they are installed, and none is copied into the repository:
`signoff` (the project's sign-off command), OpenROAD, OpenSTA and OpenROAD-flow-scripts with the asap7
platform (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and tclsh.
`make model` also needs Debian's `rumur`, which it installs when missing. Only a full `signoff run` that
ends in SIGNOFF PASS signs a level off.

## Targets and measured figures

Each figure names the run that made it, and the runs are listed in `runs/runs.rst`. Partition figures
come from the full sign-off of run route3 (`signoff run signoff/tmu_pipe.toml`, recorded in
`runs/signoff.csv`), bench figures from `signoff run --only lock,design,bench,coverage,mutants` on the
committed RTL, and top-level figures from the runs named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput, samples per clock | at least 3.99 | 4.0 | bench, run `+case=workload` |
| Hit latency, cycles | at most 18 | 17 | bench, run `+case=workload` |
| Bench runs at both levels | all pass | 15 of 15 items, both levels | `make bench` |
| Line and branch coverage, `tmu` | 90% | 99.8% and 98.9% | toproute10 eco, signoff coverage |
| Line and branch coverage, `tmu_pipe` | 90% | 99.5% and 97.6% | route3 sign-off |
| Mutants caught, all and control, `tmu` | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | toproute10 eco, signoff mutants |
| Mutants caught, all and control, `tmu_pipe` | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run signoff/tmu_pipe.toml --only lock,design,bench,mutants` |
| Protocol models, no lost miss, no duplicate key, order, no deadlock | no error | no error, 7.0 M and 1.2 M states | `make model` |
| `tmu_pipe` full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (route3); 29 checks, the same slack, area and wire figures, rebuilt from an empty build folder in 107 minutes, with 54.2 mW of workload power | route3, route3 rebuild (`runs/excerpts/tmu_pipe/route3_rebuild_signoff.txt`) |
| `tmu_pipe` setup, func, SS / TT / FF | slack 0 | +25.9 / +141.7 / +189.9 ps | route3 |
| `tmu_pipe` hold, func and shift, SS / TT / FF | slack 0 | +29.1 / +16.8 / +8.6 ps | route3 |
| `tmu_pipe` port-register skew | at most 47.2 ps | 17.6 ps | route3 |
| `tmu_pipe` router and DRC violations, LVS | none, clean | 0, 0, clean | route3 |
| `tmu_pipe` static IR drop, fed at the top's M6 landings | at most 1.0% | 0.86% (6.0 mV) | route3 |
| `tmu_pipe` power, workload at TT | none | 55.1 mW (41.3 mW in SRAMs) | route3 |
| `tmu_pipe` cells, size check | at most 78,000 | 29,783 synthesised, 30,743 placed | route3 |
| `tmu` cells of its own, size check | at most 42,000 | 38,807 synthesised (35,793 logic) | toproute4, signoff size |
| Partition utilisation at the start | 52% | 52.2%, 53.9% routed | route3 |
| Partition outline | follows 52% | 133.45 x 88.81 um | route3 |
| Die aspect | 1.2:1 | 275.08 x 229.23 um, 1.200 | toproute4 |
| Channel between partition columns | at most 12 um | 8.05 um | toproute4, layout report |
| SLVT share of instances | at most 28% | 12.6% partition (route3), 4.8% top after its routed ECO (toproute10 eco) | cell audit, layout report |
| Hold buffers | under 10% of cell area | 1.92% partition (route3), 3.97% top after its routed ECO, 3,903 buffers (toproute10 eco) | layout report |
| Withdrawn cells in any netlist | none | none | cell audit, every stage |
| Scan chains, shift simulation | every chain passes | 4 of 4 in the final partition (route3); 20 of 20 through the top after its routed ECO, with the final partition, 7,224 shift cycles (toproute10 eco) | scan-sim |
| Four-state reset simulation, control outputs known after reset | none unknown | none unknown on the RTL, on the final `tmu_pipe` netlist (route3) and on the top's netlist with four partitions (toproute7 eco4, toproute10 before its ECO, and toproute10 eco), from an unknown power-up state and four random ones; six miss-queue state flops are proven 0 under reset and deposited | reset-sim |
| `tmu` full sign-off | SIGNOFF PASS | SIGNOFF FAIL after the routed ECO: 27 checks pass; electrical is open on its pending row (2 pins over slew at SS); slack failed only on a stale pending row for setup, and record only on the figures of the previous run, and both have since been updated (`runs/excerpts/tmu/toproute10_eco_signoff.txt`) | toproute10 eco |
| `tmu` setup, func, SS / TT / FF | slack 0 | +7.3 ps at `fill_data[176]` / +135.1 / +182.6 ps after the routed ECO (-74.2 ps at SS before it, toproute10); the scan outputs' functional setup is excepted (Specification, Clocks and constraints) | toproute10 eco |
| `tmu` hold, func and shift, SS / TT / FF | slack 0 | +9.6 / +8.2 / +4.7 ps | toproute10 eco |
| `tmu` port-register skew, SS / TT / FF | at most 47.2 ps | 24.6 / 20.3 / 21.8 ps, none of 1,275 port registers over | toproute10 eco |
| `tmu` slew and capacitance | Liberty and SDC limits | 2 pins over slew at SS, none at TT or FF: `pt_out[54]` at 337.8 ps (320 ps) and `u_pipe3/req_data[8]` at 61.4 ps (the views' 60 ps); 56 at SS before the ECO (toproute10); none over capacitance; every port buffered | toproute10 eco |
| `tmu` static IR drop | at most 2.0% | 1.86% VDD (13.0 mV), 1.87% VSS (13.1 mV), a margin of 0.13 points, on the grid that the floorplan builds, fed under each bump pad | toproute10 eco |
| `tmu` power, workload at TT | none | 256.1 mW, each partition counted at the 54.2 mW of its own run | toproute10 eco |
| Flat timing across both levels | slack 0 | PASS in both modes at SS and FF, with sign-off's SPEF at both levels and sign-off's port reference: setup +7.3 ps (func SS, `fill_data[176]`), +384.9 ps (shift SS); paths into the partitions +52.1 ps at worst (`u_pipe1`, SS), against -377.3 ps in toproute7 eco4; hold +9.6 ps (SS) and +4.7 ps (FF) | flat-sta, toproute10 eco |
| Gated clock nets at the top (design review C6) | hold slack 0 | 208 gates, widest arrival spread 56.4 ps (SS) and 33.6 ps (FF), hold +9.6 ps (SS) and +4.7 ps (FF) | flat-sta, toproute10 eco |
| `scan_en` settling at every scan enable (design review C5) | within a 10 ns shift cycle | 1,359.6 ps (SS), 825.4 ps (FF) | flat-sta, toproute10 eco |
| DRC and LVS of `tmu` | clean | DRC clean on 129 of the die's 644 windows of 10 um (199,219 markers in 20 rules that stock blocks also break are not judged); LVS clean (metal and vias traced to every pin, no device extraction in the kit); router 0 violations | toproute10 eco |

## State

The RTL is frozen. It is complete at full size: four `tmu_pipe` partitions with eight SRAMs each and the top
with its two staging SRAMs, 34 macros. From here an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Closed: the partition `tmu_pipe` is signed off. Its full `signoff run` on the routed database ends in SIGNOFF
PASS (route3), and the bench, coverage, mutants, protocol models and the project's own checks on it pass.

Open: the top `tmu`, and so the design as a whole, is not signed off. Its flow was reworked so that each
repair is made on the parasitics that the next stage keeps (`runs/tmu_route.rst`, "Reworked flow"): the
final power grid is built at the floorplan, the flow works to sign-off's 320 ps and 92.16 fF from placement
on, the tree balances the port registers and the partitions' clock pins, the partition's views limit each
data input to the 60 ps that their setup figures assume, and the routed ECO routes only the nets that it
changed, routing again the net of any pin that the router finds without access point. The routed ECO of
toproute10 (toproute10 eco, `runs/tmu_route.rst`, "Routed ECO of toproute10") gave the top's best database.
Its full `signoff run` (`runs/excerpts/tmu/toproute10_eco_signoff.txt`) passes 27 checks, among them
clocks (port-register skew), routing, IR drop, power, DRC, LVS, the bench, coverage, mutants and gate-level
simulation, and every setup and hold item at every corner in both modes. It ended in SIGNOFF FAIL because
slew misses at 2 pins at SS (`pt_out[54]` by 17.8 ps and `u_pipe3/req_data[8]` by 1.4 ps against the views'
60 ps), which stand in `signoff/pending`, and because its slack and record checks still held the previous
run's pending row and figures. Once those were updated, `signoff run signoff/tmu.toml -D variant=eco --only
slack,electrical,record` on the same database passed slack and record and left electrical open on its
pending row. The project's sign-off scripts pass on that database: flat timing in both modes at SS and FF,
the scan shift simulation through the top, the four-state reset simulation and both layout reports; the
hand-off check passes once the difference of the two SDCs' reference registers is taken out (Open items). A second routed ECO with the ECO script changed for those two pins (toproute10 eco2, `runs/tmu_route.rst`)
cleared `pt_out[54]` but left slew over at four partition inputs (`u_pipe3/fill_data[180]` at 153.0 ps, SS), so
toproute10 eco stays the best database (Open items). The flow now runs the ECO a second time on the first
round's extraction (`make top-eco-r2`); its first run on toproute10 eco2 reached 13 router violations after
four passes and then stopped on DRT-1231 at another scan-enable pin, and was stopped by hand before its
retry (`runs/tmu_route.rst`, "toproute10 eco2 r2"), so no second-round database exists yet. Release 1.0 waits for a clean `make signoff` that passes at both levels.

### Cell count

The first plan counted about 118,000 placed cells, about 14,000 of them in the top's own logic. Trial
synthesis at RTL freeze gave 30,038 a partition and 35,793 in the top (Specification, Main sizes and
margins), about 169,000 placed in all once repair and the trees come in; nothing was padded or cut to meet
the first figure. Measured: 4 x 30,743 in the partitions (route3) and 47,560 in the top's own logic
(toproute10 eco, layout report), 170,532 in all. The top's own logic is about three times the first plan because the
19-row result FIFO of each pipe (the credit round trip of a 17-cycle hit) and the 64-entry miss queue are
kept in flip-flops with row clock gates, 9,568 registers in all, and the approved cells have no flip-flop
with a load enable, so every held bit also takes a multiplexer. The routed count adds 3,903 hold buffers
and the clock tree to the 38,807 synthesised cells.

### Open items and known weaknesses

- Top electrical (toproute10 eco): 2 pins over the slew limit at SS. `pt_out[54]` reads 337.8 ps against
  320 ps at the port, over by the same amount before the ECO (337.4 ps); the ECO's repair left it, while its
  driver `output1074` reads 254.9 ps at its own output, and why the repair did not take the port is not
  yet found. `u_pipe3/req_data[8]` reads 61.4 ps against the views' 60 ps (67.3 ps before the ECO) behind the
  ECO's new buffer `wire18837`, whose routed wire came out longer than the repair's estimate. Swapping
  `output1074` to the SLVT flavour of the same cell brings `pt_out[54]` to 310.4 ps in OpenSTA on sign-off's
  SPEF without touching a wire; `wire18837` is already SLVT and needs a larger cell and a route. The ECO
  script has since been changed for both (`flow/tmu/eco.tcl`): it makes the driver of any output port within
  10% of the slew limit stronger (tried on the toproute10 eco database without routing: `pt_out[54]` to
  263.4 ps), and repairs slew with a 20% margin in place of 10%. The routed ECO with that script
  (toproute10 eco2) cleared `pt_out[54]` and `req_data[8]`, but put four partition inputs over their 60 ps
  (`u_pipe3/fill_data[180]` at 153.0 ps, SS): the repair split those nets with a BUFx2 at the east side of
  the staging SRAM, and the detailed route took the new wires about 150 um round it (`runs/tmu_route.rst`,
  "Cause of the four slew misses"). toproute10 eco's figures come from the ECO script of the commit before.
- The ECO's repair judges every net that it makes as if it had no wire: its timer has the routed SPEF for
  the nets that exist when it starts and no estimate for new ones (`EST-0027`, wire-load models, of which
  the library has none), so each buffer that it adds is sized for its load pins alone. A probe shows a new
  net in front of `u_pipe3/fill_data[180]` at 0.00 fF of wire. The flow therefore runs the ECO a second time
  (`make top-eco-r2`, variant `eco_r2`) on the first round's final database and extraction, where those
  wires are seen; the second round's own new nets are again judged without wire. A placement estimate taken
  before the SPEF is read gives new nets a Steiner wire and keeps the SPEF's wires for the others (probe in
  `runs/tmu_route.rst`); putting it into the ECO script changes both rounds, and it is not yet done.
- The routed ECO's detailed route takes about as long as a full route's passes (2 h 15 min for 77 changed
  nets and one rerouted scan-enable net, toproute10 eco), since its first pass works over the whole die.
  When it routes again after a DRT-1231 stop in the same session, the router keeps the first attempt's
  markers (740) to the end of its 64 passes; the route itself is clean by sign-off's routing check. The
  stop is not tied to the first pass: the second ECO round (toproute10 eco2 r2) hit it in its fifth pass,
  at the scan enable of another miss-unit flop, after the first four passes had taken 133 minutes (three of
  them incremental sweeps of the whole die). A schedule of one incremental pass followed by marker-driven
  passes, and each retry in a fresh session, are the indicated changes; neither is in the flow.
- Flat timing of toproute10 eco passes every path into and out of the partitions (worst +52.1 ps setup
  into `u_pipe1`, +4.7 ps hold). Flat timing of toproute7 eco4 missed setup by 377.3 ps (func SS) from the drain's `pipe_fill_data[180]`
  register into `u_pipe0`, where one INVx6 drove the fill bit to the partitions with 113.2 fF and the
  partition's first hold buffer switched 881.8 ps later. The top's own timing reads the partition through
  Liberty views whose input constraints are single values, so the views now limit each data input to the
  60 ps slew at which the slow view takes them, and the top's repair keeps the inputs there (Specification,
  Clocks). Hold at the fast view can then be optimistic by up to 22 ps, which flat timing checks.
- The scan outputs are timed for setup in shift mode only, where they carry data; in functional mode they
  keep their hold check (Specification, Clocks and constraints). `scan_out[15]` had missed its functional
  budget by 12.1 ps (toproute7 eco4), on a path that crosses the die from `u_pipe3`'s scan pins.
- The east end of the spine is congested: the staging SRAMs fill 46.8 um of the 51.6 um spine and block M1
  to M4, right under the `fill_data` pins of the east partitions (x = 184.3 to 265.0 um against the SRAMs'
  180.6 to 261.1 um), so the L1 port signals, the L1 requests and the fill broadcast to those 512 pins all
  cross an SRAM, with M6 as their only horizontal layer. Every incremental route there detours, in the global route's
  own repair and in any ECO. Turning the SRAMs so that their pins face a channel along the spine failed at
  pin access, since their M4 pin stubs can only be reached from the side they are drawn on
  (`runs/tmu_route.rst`). No fix of this cause is in the flow yet.
- Time: a rebuild from an empty folder takes 107 minutes for the partition (toproute9, 8 threads) and 68
  minutes for the top up to its global route, and the top's detailed route alone took 2 hours 44 minutes on
  14 threads (toproute7) and 3 hours 41 minutes with M6 at its full capacity (toproute10). Two thirds of
  toproute7's first pass went to the spine west of the staging SRAMs, where the cells stand at 64.7%
  density against the partition's 42.8% (`runs/tmu_droute_time.rst`). The full M6 capacity did not make
  the first pass cheaper (18,630 violations in 8.35 CPU hours), and the next three passes of toproute10
  took 1.4 to 1.8 times as long as toproute7's. With the routed ECO and the top's sign-off, a clean
  `make signoff` takes longer than 6 hours. The markers of toproute10's passes place the time after the
  third pass: from then on the router works almost only in the 14 um strip between the staging SRAMs and the
  east edge, which holds 304 port buffers and 1,267 hold buffers, a third of the top's
  (`runs/tmu_droute_time.rst`, "Markers of toproute10's passes"). Widening the channel to its 12 um limit would give the spine about 3 um (to about 61%
  density); it is not done.
- The top's static IR drop, 1.86% (VDD) and 1.87% (VSS) against its 2.0% share (toproute10 eco), leaves
  0.13 points of margin. The supply bumps are the project's assumption (a 50 um array per rail, 16 um pads, each
  feeding the M9 straps under it).
- The hand-off check (`make handoff-check`) first failed on toproute10 eco: three port items differed from
  sign-off by 1.9 to 2.2 ps against its 1.0 ps. The cause is the budgets' reference register: the hand-off
  SDC names one for both corners and sign-off one for each, and the two registers' late and early arrivals
  differ by those amounts although their midpoints agree. The check now measures that difference in its
  session and judges the rest, and passes on toproute10 eco with every item at 0.0 ps
  (`runs/handoff_check.rst`, "toproute10 eco"). The hand-off's port budgets therefore count from a register
  up to 2.2 ps away from sign-off's at SS.
- The scan shift simulation checks chain lengths and inversions, not which flops sit on each chain, and has
  no timing.
- Surviving mutants (`doc/testbench.rst`, Surviving mutants): at the top, the tag banks' read enable (power
  only) and a fill read that is not retried, which no legal input makes wait; in the partition, two
  equivalents (a duplicate group in the probe order, and an arm of the walk's set register that holds the
  same value).
- Result FIFO overflow is seen by the bench only through wrong, missing or extra result beats: sign-off
  refuses a bench that reaches inside the design, and the RTL carries no assertions.
- The SRAMs have typical timing views only, so every figure that rests on them is an estimate. Sign-off adds
  the specification's SRAM powers to the power in their Liberty, so the partition's 41.3 mW of SRAM power is
  pessimistic by about 23 mW.
- The review finding C4 (replay power) stays open. C5 (`scan_en` settling at the row gates) and C6 (gated
  clock hold at the top) are met by flat timing after the routed ECO (toproute7 eco4, and again on toproute10 eco).
- The lookup model checks one set, two probe positions and two queue entries, and the message model has no
  eviction.
- A hit takes 17 cycles, one more than the plan's 16, and `l1_req_valid` is gated by the synchronised reset
  rather than coming straight from a flop.
- In the bench's L1 model, an aimed stray fill (0x0E) holds `l1_req_ready` low for four cycles even inside a
  0x0C window, where the L1 otherwise takes every request at once, so such a window is not ready throughout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Behavioural models of the three fakeram macros and the clock gate cell |
| `tb/` | The self-checking testbench of `tmu` |
| `tests/cases/` | Bench inputs, generated by `model/gen_cases.py` from the reference model |
| `model/` | Bit-exact reference model, case generator, Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of both levels |
| `scripts/` | Approved cell list, cell audit, flow gate and floorplan checks, the project's own sign-off scripts, and the excerpt writer for detailed-route logs |
| `signoff/` | Sign-off configuration, with the specification's limits |
| `doc/` | Specification, interface, cache protocol, decode, design review |
| `runs/` | Run table, run records and layout pictures |

## Make targets

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make model` | The two Murphi protocol models (outside CI) |
| `make cases` | Reference model self-test and the bench cases |
| `make pipe-route`, `make pipe-eco`, `make pipe-views` | `tmu_pipe` to its routed and repaired GDS, and its views for the top (LEF, Liberty at each corner, netlist, GDS) |
| `make top-grt`, `make top-route`, `make top-eco`, `make top-eco-r2` | `tmu` through global routing, detailed routing and its two ECO rounds (repair on the routed parasitics, then a route of the touched nets only; the second round on the first round's extraction), on the partition's views |
| `make feeds` | The partition's IR feed points from the top's floorplan (`signoff/tmu_pipe_feeds.toml`) |
| `make bump-sources` | The top's IR feed points under each supply bump, on the floorplan's grid (the generated block in `signoff/tmu.toml`) |
| `make reset-sim`, `make scan-sim` | Four-state reset simulation of the RTL and the final netlists, scan shift simulation of the final netlists |
| `make flat-sta`, `make layout-report` | Flat timing across both levels with the gated clock nets and `scan_en` settling, and each level's physical report |
| `make signoff` | Both levels to GDS, `signoff run` at each, then the project's own checks |
| `make early` | `signoff run --early` on both placed levels |
| `make handoff`, `make handoff-check` | Both levels' views for chip integration with a manifest, under `build/handoff`, and the top's views timed once in OpenSTA against sign-off |
