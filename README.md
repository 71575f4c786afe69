# Hawleyite TMU

The Hawleyite TMU is the texture unit of one shader core of a mobile GPU. It decodes PVRTC1 4bpp textures
and returns bilinear-filtered ARGB8888 samples, four per clock, from four identical pipes with their own
block caches, a shared 64-entry miss queue to the L1 and ping-pong fill staging. It is built on ASAP7 with a
yield-approved cell list at 1.06 GHz (0.9434 ns), as four hardened `tmu_pipe` partitions around the top
level `tmu`, with 34 SRAM macros.

![tmu routed (toproute11 eco_vt, after its routed ECO and threshold-voltage ECO): the top's wiring over the spine and the channel, and its M6 and M7 wires over the east partitions](runs/tmu_route.png)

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
| Line and branch coverage, `tmu` | 90% | 99.8% and 98.9% | toproute11 eco_vt, signoff coverage |
| Line and branch coverage, `tmu_pipe` | 90% | 99.5% and 97.6% | route3 sign-off |
| Mutants caught, all and control, `tmu` | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | toproute11 eco and eco_vt, signoff mutants |
| Mutants caught, all and control, `tmu_pipe` | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run signoff/tmu_pipe.toml --only lock,design,bench,mutants` |
| Protocol models, no lost miss, no duplicate key, order, no deadlock | no error | no error, 7.0 M and 1.2 M states | `make model` |
| `tmu_pipe` full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (route3); 29 checks, the same slack, area and wire figures, rebuilt from an empty build folder in 107 minutes, with 54.2 mW of workload power, and again on a new machine in 48 minutes (sign-off 7.5 minutes, 29 checks), and in the clean `make signoff` of release1 (29 checks, the same figures) | route3, route3 rebuild (`runs/excerpts/tmu_pipe/route3_rebuild_signoff.txt`), toproute11, release1 |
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
| SLVT share of instances | at most 28% | 12.6% partition (route3), 4.8% top after its routed and threshold-voltage ECOs (toproute11 eco_vt, 2,279 of 47,559) | cell audit, layout report |
| Hold buffers | under 10% of cell area | 1.92% partition, 1,125 buffers; 3.96% top after its routed and threshold-voltage ECOs, 3,901 buffers, all from `repair_timing -hold`, since the routed ECO's mend step (`hold_mend_*`, counted too) inserted none | release1r, layout report |
| Withdrawn cells in any netlist | none | none | cell audit, every stage |
| Scan chains, shift simulation | every chain passes | 4 of 4 in the final partition (route3); 20 of 20 through the top after its routed ECO, with the final partition, 7,224 shift cycles (toproute10 eco, toproute11 eco and eco_vt) | scan-sim |
| Four-state reset simulation, control outputs known after reset | none unknown | none unknown on the RTL, on the final `tmu_pipe` netlist (route3) and on the top's netlist with four partitions (toproute7 eco4, toproute10 before its ECO, toproute10 eco, toproute11 eco and eco_vt), from an unknown power-up state and four random ones; six miss-queue state flops are proven 0 under reset and deposited | reset-sim |
| `tmu` full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in one `make signoff` from a clean clone at 6c9da6f (release1, `runs/excerpts/tmu/release1_signoff.txt`). Before it, toproute11 eco_vt: 27 checks pass, and slack and electrical fail only on their pending rows, under which nothing failed any more, and record on the first round's setup figure; with the rows removed and the figure recorded, `--only slack,electrical,record` passes slack (42 items) and electrical (13) (`runs/excerpts/tmu/toproute11_eco_vt_signoff.txt`). toproute11 eco, before the threshold-voltage ECO, failed slack at one endpoint and slew at one pin | release1; toproute11 eco_vt |
| `tmu` setup, func, SS / TT / FF | slack 0 | +20.8 ps at `fill_data[32]` / +111.4 / +162.4 ps after the threshold-voltage ECO (-20.7 / +89.3 / +150.1 ps after the routed ECO's first round, toproute11 eco; -80.6 ps at SS in the route's own report); the scan outputs' functional setup is excepted (Specification, Clocks and constraints) | release1; toproute11 eco_vt |
| `tmu` hold, func and shift, SS / TT / FF | slack 0 | +10.2 / +8.9 / +5.2 ps | release1; toproute11 eco_vt |
| `tmu` port-register skew | at most 47.2 ps | 24.2 ps, the clocks check passing at SS, TT and FF (24.2 / 20.6 / 22.1 ps) | release1; toproute11 eco_vt |
| `tmu` slew and capacitance | Liberty and SDC limits | none over at any corner or mode; the worst slew is `input189/A`, the port buffer of `fill_data[32]`, at 319.5 ps against 320 ps (SS), on a wire that the route takes round the staging SRAMs (358.2 ps before the threshold-voltage ECO); none over capacitance; every port buffered | release1; toproute11 eco_vt |
| `tmu` static IR drop | at most 2.0% | 1.87% at worst (13.1 mV), a margin of 0.13 points, on the grid that the floorplan builds, fed under each bump pad | release1; toproute11 eco and eco_vt |
| `tmu` power, workload at TT | none | 256.1 mW, each partition counted at the 54.2 mW of its own run | release1; toproute11 eco_vt |
| Flat timing across both levels | slack 0 | PASS in both modes at SS and FF: setup +20.8 ps (func SS, `fill_data[32]`), +385.2 ps (shift SS); paths into the partitions +52.5 ps at worst (`u_pipe1`, SS), against -377.3 ps in toproute7 eco4; hold +10.2 ps (SS) and +5.2 ps (FF) | release1; flat-sta, toproute11 eco_vt |
| Gated clock nets at the top (design review C6) | hold slack 0 | 208 gates, widest arrival spread 56.4 ps (SS) and 33.6 ps (FF), hold +10.2 ps (SS) and +5.2 ps (FF) | release1; flat-sta, toproute11 eco_vt |
| `scan_en` settling at every scan enable (design review C5) | within a 10 ns shift cycle | 1,332.3 ps (SS), 818.9 ps (FF) | release1; flat-sta, toproute11 eco_vt |
| DRC and LVS of `tmu` | clean | DRC clean on 129 of the die's 644 windows of 10 um (199,291 markers in 20 rules that stock blocks also break are not judged); LVS clean (metal and vias traced to every pin, no device extraction in the kit); router 0 violations | release1; toproute11 eco and eco_vt |

## State

The RTL is frozen. It is complete at full size: four `tmu_pipe` partitions with eight SRAMs each and the top
with its two staging SRAMs, 34 macros. From here an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Closed: the partition `tmu_pipe` is signed off. Its full `signoff run` on the routed database ends in SIGNOFF
PASS (route3), and the bench, coverage, mutants, protocol models and the project's own checks on it pass.

Closed: the top `tmu`, and with it the design. Release 1.0 is commit 6c9da6f: one `make signoff` from a
clean clone of it, with an empty build folder, ended in SIGNOFF PASS at both levels (`tmu_pipe` 29 checks,
`tmu` 30 checks) in 4 hours 43 minutes on this 15-core machine, and the project's checks at its end passed
(run release1, `runs/tmu_route.rst`, "Release run (release1)"). Its figures are those of toproute11 eco_vt,
which the run repeated exactly: both levels rebuilt, the routed ECO's first round, and the
threshold-voltage ECO, which took the last port path from -20.7 to +20.8 ps of setup and its slew from
358.2 to 319.5 ps against 320 ps. `signoff/pending` is empty. `make handoff` builds both levels' views
from the released databases, and `make handoff-check` passes on them. The commits after 6c9da6f change
records, documents and the layout report's hold-buffer names only (`git diff --stat 6c9da6f` lists no file
under `rtl/`, `flow/`, `constraints/` or `signoff/`, and under `scripts/` only the replay power generator and
`layout_report.tcl`), and the tag `v1.0` marks 6c9da6f. Run release1r, the same `make signoff` from a clean
clone of 185990c on a new machine, ended in SIGNOFF PASS at both levels with every recorded figure equal, in
4 hours 31 minutes.

The top's flow makes each repair on the parasitics that the next stage keeps (`runs/tmu_route.rst`,
"Reworked flow"). The final power grid is built at the floorplan, the flow works to sign-off's 320 ps and
92.16 fF from placement on, the tree balances the port registers and the partitions' clock pins, and the
partition's views limit each data input to the 60 ps that their setup figures assume. The routed ECO
repairs on the routed extraction, judges the nets that it makes by a placement estimate, and routes only
those nets, step by step, in a session of its own that starts again after a DRT-1231 stop. A last stage
swaps cells to their SLVT flavour on the routed database and extraction, which keeps every wire
(`runs/tmu_route.rst`, "Threshold-voltage ECO on toproute11 eco (eco_vt)").

What stays open is listed under Open items below: none of it is a sign-off miss.

### Cell count

The first plan counted about 118,000 placed cells, about 14,000 of them in the top's own logic. Trial
synthesis at RTL freeze gave 30,038 a partition and 35,793 in the top (Specification, Main sizes and
margins), about 169,000 placed in all once repair and the trees come in; nothing was padded or cut to meet
the first figure. Measured: 4 x 30,743 in the partitions (route3) and 47,559 in the top's own logic
(toproute11 eco, eco_vt and release1, layout report), 170,531 in all. The top's own logic is about three times the first plan because the
19-row result FIFO of each pipe (the credit round trip of a 17-cycle hit) and the 64-entry miss queue are
kept in flip-flops with row clock gates, 9,568 registers in all, and the approved cells have no flip-flop
with a load enable, so every held bit also takes a multiplexer. The routed count adds 3,901 hold buffers
and the clock tree to the 38,807 synthesised cells.

### Open items and known weaknesses

- Slew margin at `fill_data[32]` (toproute11 eco_vt): `input189/A`, the port buffer's input, is at 319.5 ps
  against 320 ps, a margin of 0.5 ps, and the path's setup at +20.8 ps (SS). The last of three hold buffers
  at the port (`hold18285`) drives 37.3 fF over a wire that the route takes round the staging SRAM
  `g_sram[1]` and over `u_pipe1` (113 guides for an HPWL of 23.7 um), though the two cells stand 7.0 um apart
  in x and 16.7 um in y. The routed ECO's first round had resized that buffer, judging the net by a Steiner
  estimate that cannot see the detour, and left the pin at 358.2 ps and setup at -20.7 ps (toproute11 eco).
  The threshold-voltage ECO (`flow/tmu/eco_vt.tcl`) mends both with SLVT swaps that keep every wire, but the
  far-end slew is set by the wire, so no swap gives more margin; a buffer part-way along it or a route
  without the detour would. The second ECO round (`make top-eco-r2`), which would repair on the routed
  wires, stops in its repair (`RSZ-0074`: the global route of `net10081`, a net that the first round did
  not change, reaches 1 of its 22 pins in the first round's database; not yet explained) and is not part of
  the default flow.
- The routed ECO's repair works on the routed SPEF for the nets that it leaves alone and on a placement
  estimate for the nets that it makes or changes; on the partition, 19 of 20 long nets kept their SPEF
  through both repairs and the twentieth, which the repair split, read its new estimate. A detoured route
  is the case that the estimate misses (above).
- The routed ECO's detailed route: on toproute11 eco the step schedule took 7.9 CPU hours against about 8.7
  for the router's own schedule on toproute10 eco (26.2 CPU hours on the earlier machine, whose cores took
  about three times as long), so it saves about a tenth, not the hour that the whole-die incremental passes
  pointed to. DRT-1231 stopped the first route session at the same untouched scan-enable pin as in
  toproute10 eco (`u_miss_unit.u_arbiter.in_key_q[2][4]/SE`); repeating the pass in the same session
  crashed the router, and a fresh session with that net's wires destroyed routed clean. The router raises
  DRT-1231 where none of a pin's access points lies inside the box of the worker that it builds, so the
  stop depends on where the workers are cut; why these miss-unit scan enables are the pins is not found.
- Flat timing of toproute11 eco_vt passes in both modes at SS and FF (worst +52.5 ps setup into `u_pipe1`,
  +20.8 ps at the port path of `fill_data[32]`, +5.2 ps hold); on toproute11 eco it had failed only on that
  port path (-20.7 ps, func SS). Flat timing of toproute7 eco4 missed setup by 377.3 ps (func SS) from the drain's `pipe_fill_data[180]`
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
  (`runs/tmu_route.rst`). No fix of this cause is in the flow yet; the threshold-voltage ECO mends the one
  miss that it left on toproute11 without removing the detour (above).
- Time: the clean `make signoff` of release1 took 4 hours 43 minutes on this 15-core machine, inside the 6 hours:
  52 minutes for the partition to its views (8 threads), 13 for its sign-off beside the top's build, 32 for
  the top up to its global route, 76 for the top's detailed route (14 threads, 13.7 CPU hours), 5 for the
  final report and GDS, 60 for the routed ECO with one DRT-1231 restart, 5 for the threshold-voltage ECO,
  31 for the top's sign-off and 20 for the project's checks (`runs/tmu_route.rst`, "Release run
  (release1)"). The detailed
  route's cost still lies in the spine: two thirds of toproute7's first pass went to the spine west of the
  staging SRAMs, where the cells stand at 64.7% density against the partition's 42.8%
  (`runs/tmu_droute_time.rst`), and from the fourth pass on the router works almost only in the 14 um strip
  between the staging SRAMs and the east edge, which holds 304 port buffers and 1,267 hold buffers
  ("Markers of toproute10's passes"). Widening the channel to its 12 um limit would give the spine about
  3 um (to about 61% density); it is not done.
- The top's static IR drop, 1.87% at worst (13.1 mV) against its 2.0% share (toproute11 eco and eco_vt, 1.86% VDD and 1.87% VSS, as in toproute10 eco), leaves
  0.13 points of margin. The supply bumps are the project's assumption (a 50 um array per rail, 16 um pads, each
  feeding the M9 straps under it).
- The hand-off check (`make handoff-check`) first failed on toproute10 eco: three port items differed from
  sign-off by 1.9 to 2.2 ps against its 1.0 ps. The cause is the budgets' reference register: the hand-off
  SDC names one for both corners and sign-off one for each, and the two registers' late and early arrivals
  differ by those amounts although their midpoints agree. The check now measures that difference in its
  session and judges the rest, and passes on toproute10 eco with every item at 0.0 ps
  (`runs/handoff_check.rst`, "toproute10 eco"), and again on toproute11 eco ("toproute11 eco", every item
  at 0.0 ps once the references are taken out), and on toproute11 eco_vt (every item within 1.0 ps). The hand-off's port budgets therefore count from a register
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
- The review finding C4 (replay power) stays open with its figure. In the workload run the lookup's replay
  reads of the tag and data banks take 5.15 mW of the partition's 55.1 mW (9.3% in `u_pipe0`, seed 1; 5.44 mW
  in the mean of the four partitions), an estimate from the specification's SRAM powers at full clock, because
  the kit's SRAM Liberty charges every clock edge alike and sign-off's power does not move with the reads
  (`runs/replay_power.rst`, run replay1). A data bank enable gated by its own match would save 3.06 mW
  (5.6%); the 1.76 mW of replay tag reads would stay. C5 (`scan_en` settling at the row gates) and C6 (gated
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
| `make top-grt`, `make top-route`, `make top-eco`, `make top-eco-vt`, `make top-eco-r2` | `tmu` through global routing, detailed routing, the routed ECO (repair on the routed parasitics, then a step-by-step route of the touched nets only, in a session of its own that starts again after a DRT-1231 stop) and the threshold-voltage ECO on its routed database and extraction (SLVT swaps that keep every wire), on the partition's views; the default final database is the threshold-voltage ECO's (`TOP_VARIANT = eco_vt`). A second routed round on the first round's extraction (`top-eco-r2`) stops in its repair at present |
| `make feeds` | The partition's IR feed points from the top's floorplan (`signoff/tmu_pipe_feeds.toml`) |
| `make bump-sources` | The top's IR feed points under each supply bump, on the floorplan's grid (the generated block in `signoff/tmu.toml`) |
| `make reset-sim`, `make scan-sim` | Four-state reset simulation of the RTL and the final netlists, scan shift simulation of the final netlists |
| `make flat-sta`, `make layout-report` | Flat timing across both levels with the gated clock nets and `scan_en` settling, and each level's physical report |
| `make signoff` | Both levels to GDS, `signoff run` at each (the partition's beside the top's build), then the project's own checks |
| `make early` | `signoff run --early` on both placed levels |
| `make handoff`, `make handoff-check` | Both levels' views for chip integration with a manifest, under `build/handoff`, and the top's views timed once in OpenSTA against sign-off |
