# Hawleyite TMU

The Hawleyite TMU is the texture unit of one shader core of a mobile GPU. It decodes PVRTC1 4bpp textures
and returns bilinear-filtered ARGB8888 samples, four per clock, from four identical pipes with their own
block caches, a shared 64-entry miss queue to the L1 and ping-pong fill staging. It is built on ASAP7 with a
yield-approved cell list at 1.06 GHz (0.9434 ns), as four hardened `tmu_pipe` partitions around the top
level `tmu`, with 34 SRAM macros.

![tmu routed (toproute10, before its ECO): the top's wiring over the spine and the channel, and its M6 and M7 wires over the east partitions](runs/tmu_route.png)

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
| Line and branch coverage, `tmu` | 90% | 99.3% and 97.9% | signoff coverage |
| Line and branch coverage, `tmu_pipe` | 90% | 99.5% and 97.6% | route3 sign-off |
| Mutants caught, all and control, `tmu` | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | `signoff run signoff/tmu.toml --only lock,design,bench,mutants` |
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
| SLVT share of instances | at most 28% | 12.6% partition (route3), 4.9% top after its routed ECO (toproute7 eco4) | cell audit, layout report |
| Hold buffers | under 10% of cell area | 1.92% partition (route3), 3.61% top after its routed ECO (toproute7 eco4) | layout report |
| Withdrawn cells in any netlist | none | none | cell audit, every stage |
| Scan chains, shift simulation | every chain passes | 4 of 4 in the final partition (route3); 20 of 20 through the top after its routed ECO, with the final partition (toproute7 eco4) | scan-sim |
| Four-state reset simulation, control outputs known after reset | none unknown | none unknown on the RTL, on the final `tmu_pipe` netlist (route3) and on the top's netlist with four partitions (toproute7 eco4, and toproute10 before its ECO), from an unknown power-up state and four random ones; six miss-queue state flops are proven 0 under reset and deposited | reset-sim |
| `tmu` full sign-off | SIGNOFF PASS | SIGNOFF FAIL after the routed ECO: slack, electrical and clocks fail, 25 checks pass (IR drop failed only on its two pending rows, since removed) (toproute7 eco4). Timing, routing and antenna only, before the ECO: slack and electrical fail, clocks fails only on a stale pending row, 6 checks pass (toproute10) | toproute7 eco4, toproute10 |
| `tmu` setup, func, SS / TT / FF | slack 0 | -74.2 ps at `fill_data[32]`, 4 of 21,237 endpoints / +63.7 / +132.5 ps, before the routed ECO; the scan outputs' functional setup is excepted (Specification, Clocks and constraints) | toproute10, `-D variant=base` |
| `tmu` hold, func and shift, SS / TT / FF | slack 0 | +9.9 / +8.7 / +2.0 ps, before the routed ECO | toproute10, `-D variant=base` |
| `tmu` port-register skew, SS / TT / FF | at most 47.2 ps | 24.4 / 20.4 / 22.0 ps, none of 1,275 port registers over | toproute10, `-D variant=base` |
| `tmu` slew and capacitance | Liberty and SDC limits | 56 pins over slew at SS (worst 0.587 ns), 8 at TT, 4 partition inputs over the views' 60 ps at FF; none over capacitance; every port buffered | toproute10, `-D variant=base` |
| `tmu` static IR drop | at most 2.0% | 1.89% VDD (13.2 mV), 1.90% VSS (13.3 mV), with the ECO's M7 to M9 mesh and the feed points under each bump pad; 5.12% and 5.89% before | toproute7 eco4 |
| `tmu` power, workload at TT | none | 259.7 mW, each partition counted at the 55.1 mW of its own run | toproute7 eco4 |
| Flat timing across both levels | slack 0 | before the routed ECO, sign-off's SPEF at both levels and sign-off's port reference: setup -74.2 ps (func SS, the same 4 input endpoints as the top's sign-off), +386.9 ps (shift SS); paths into the partitions +53.8 ps at worst (`u_pipe1`, SS), against -377.3 ps in toproute7 eco4; hold +9.9 ps (SS) and +2.0 ps (FF), both modes | flat-sta, toproute10 (`TOP_VARIANT=base`) |
| Gated clock nets at the top (design review C6) | hold slack 0 | 208 gates, widest arrival spread 56.4 ps (SS) and 33.6 ps (FF), hold +9.9 ps (SS) and +2.0 ps (FF), before the routed ECO | flat-sta, toproute10 |
| `scan_en` settling at every scan enable (design review C5) | within a 10 ns shift cycle | 1,357.2 ps (SS), 825.9 ps (FF), before the routed ECO | flat-sta, toproute10 |
| DRC and LVS of `tmu` | clean | DRC clean on 129 of the die's 644 windows of 10 um (196,170 markers in 20 rules that stock blocks also break are not judged, against 113,730 before the ECO's mesh); LVS clean (metal and vias traced to every pin, no device extraction in the kit) | toproute7 eco4 |

## State

The RTL is frozen. It is complete at full size: four `tmu_pipe` partitions with eight SRAMs each and the top
with its two staging SRAMs, 34 macros. From here an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Closed: the partition `tmu_pipe` is signed off. Its full `signoff run` on the routed database ends in SIGNOFF
PASS (route3), and the bench, coverage, mutants, protocol models and the project's own checks on it pass.

Open: the top `tmu`, and so the design as a whole, is not signed off. Its last full `signoff run`, on the
routed ECO of toproute7 (eco4), ended in SIGNOFF FAIL on slack, electrical and clocks. The top's flow has
since been reworked so that each repair is made on the parasitics that the next stage keeps
(`runs/tmu_route.rst`, "Reworked flow"): the final power grid is built at the floorplan, the flow works to
sign-off's 320 ps and 92.16 fF from placement on, the tree balances the port registers and the partitions'
clock pins, the partition's views limit each data input to the 60 ps that their setup figures assume, and the
routed ECO routes only the nets that it changed. toproute10 is the first routed database of the reworked flow
(`runs/tmu_route.rst`, "Routed database of the reworked flow"). Sign-off of its timing, routing and antenna
before the ECO (`runs/excerpts/tmu/toproute10_base_signoff.txt`) passes port-register skew (24.4 ps against
47.17 ps), hold at every corner in both modes, capacitance, routing, and the sdc, constrained and exceptions
checks, and misses setup by 74.2 ps at 4 endpoints and slew at 56 pins (SS); those two misses stand in
`signoff/pending` with that run's figures. Its routed ECO has not yet finished a run: the first attempt
stopped at the first buffer before a flop that it had marked dont_touch (RSZ-3006), the second at an untouched
pin without access point (DRT-1231), and the ECO was changed for both; a third attempt met the same pin again,
and its cause is not yet found. On toproute10 the reset simulation passes and flat timing misses only the same
74.2 ps at the fill inputs. Power, IR drop, DRC, LVS and the scan shift simulation of the top have not yet
been run on it; their figures below are toproute7 eco4's. Release 1.0 waits for a clean `make signoff` that
passes at both levels.

### Cell count

The first plan counted about 118,000 placed cells, about 14,000 of them in the top's own logic. Trial
synthesis at RTL freeze gave 30,038 a partition and 35,793 in the top (Specification, Main sizes and
margins), about 169,000 placed in all once repair and the trees come in; nothing was padded or cut to meet
the first figure. Measured: 4 x 30,743 in the partitions (route3) and 45,630 in the top's own logic
(toproute7 eco4), 168,602 in all. The top's own logic is about three times the first plan because the
19-row result FIFO of each pipe (the credit round trip of a 17-cycle hit) and the 64-entry miss queue are
kept in flip-flops with row clock gates, 9,568 registers in all, and the approved cells have no flip-flop
with a load enable, so every held bit also takes a multiplexer. The routed count adds 3,440 hold buffers
and the clock tree to the 38,807 synthesised cells.

### Open items and known weaknesses

- Top timing and electrical (toproute10, before its routed ECO): setup -74.2 ps (func SS) at 4 endpoints
  behind hold buffers at the `fill_data` ports, and 56 pins over the slew limit at SS (4 partition inputs
  over the views' 60 ps at FF). The reworked flow met port-register skew and hold, which toproute7 eco4
  missed by 19.5 ps and 43.3 ps. Its routed ECO, which repairs on these parasitics, has not yet finished.
- Flat timing of toproute10, before its ECO, passes every path into and out of the partitions (worst +53.8 ps
  setup into `u_pipe1`, +2.0 ps hold). Flat timing of toproute7 eco4 missed setup by 377.3 ps (func SS) from the drain's `pipe_fill_data[180]`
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
  `make signoff` takes longer than 6 hours. Widening the channel to its 12 um limit would give the spine about 3 um (to about 61%
  density); it is not done.
- The top's static IR drop, 1.89% (VDD) and 1.90% (VSS) against its 2.0% share (toproute7 eco4), leaves
  little margin. The supply bumps are the project's assumption (a 50 um array per rail, 16 um pads, each
  feeding the M9 straps under it).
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
  clock hold at the top) are closed by flat timing after the routed ECO (toproute7 eco4).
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
| `make top-grt`, `make top-route`, `make top-eco` | `tmu` through global routing, detailed routing and its ECO (repair on the routed parasitics, then a route of the touched nets only), on the partition's views |
| `make feeds` | The partition's IR feed points from the top's floorplan (`signoff/tmu_pipe_feeds.toml`) |
| `make bump-sources` | The top's IR feed points under each supply bump, on the floorplan's grid (the generated block in `signoff/tmu.toml`) |
| `make reset-sim`, `make scan-sim` | Four-state reset simulation of the RTL and the final netlists, scan shift simulation of the final netlists |
| `make flat-sta`, `make layout-report` | Flat timing across both levels with the gated clock nets and `scan_en` settling, and each level's physical report |
| `make signoff` | Both levels to GDS, `signoff run` at each, then the project's own checks |
| `make early` | `signoff run --early` on both placed levels |
| `make handoff`, `make handoff-check` | Both levels' views for chip integration with a manifest, under `build/handoff`, and the top's views timed once in OpenSTA against sign-off |
