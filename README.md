# Hawleyite TMU

The Hawleyite TMU is the texture unit of one shader core of a mobile GPU. It decodes PVRTC1 4bpp textures
and returns bilinear-filtered ARGB8888 samples, four per clock, from four identical pipes with their own
block caches, a shared 64-entry miss queue to the L1 and ping-pong fill staging. It is built on ASAP7 with a
yield-approved cell list at 1.06 GHz (0.9434 ns), as four hardened `tmu_pipe` partitions around the top
level `tmu`, with 34 SRAM macros.

![tmu placement: four partitions around the spine, staging SRAMs at its east end](runs/tmu_place.png)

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
| Mutants caught, all and control, `tmu` | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | signoff mutants |
| Mutants caught, all and control, `tmu_pipe` | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | route3 sign-off |
| Protocol models, no lost miss, no duplicate key, order, no deadlock | no error | no error, 7.0 M and 1.2 M states | `make model` |
| `tmu_pipe` full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (route3); 28 checks, same figures, in the rebuild of toproute7 | route3, toproute7 |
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
| SLVT share of instances | at most 28% | 12.6% partition (route3), 4.9% top routed (toproute7) | layout report |
| Hold buffers | under 10% of cell area | 1.92% partition (route3), 3.28% top routed before its ECO (toproute7) | layout report |
| Withdrawn cells in any netlist | none | none | cell audit, every stage |
| Scan chains, shift simulation | every chain passes | 4 of 4 in the final partition (route3); 20 of 20 through the routed top before its ECO, with the final partition (toproute7) | scan-sim |
| Four-state reset simulation, control outputs known after reset | none unknown | none unknown, RTL; six power-up states agree at gate level (toproute5) | reset-sim |
| `tmu` full sign-off | SIGNOFF PASS | SIGNOFF FAIL on the routed database before its ECO: 26 checks pass, slack, electrical and IR drop fail | toproute7 |
| `tmu` setup, func, SS | slack 0 | -172.3 ps, 18 of 21,237 endpoints, before the ECO | toproute7 |
| `tmu` hold, func and shift, SS / TT / FF | slack 0 | -30.6 / -28.8 / -26.9 ps at the `pt_in` inputs, before the ECO | toproute7 |
| `tmu` slew and capacitance | Liberty and SDC limits | 310 pins over slew at SS (worst 1.004 ns), 11 over capacitance (worst 109.3 fF), before the ECO | toproute7 |
| `tmu` static IR drop | at most 2.0% | 5.12% VDD (35.9 mV), 5.89% VSS (41.2 mV) | toproute7 |
| `tmu` power, workload at TT | none | 259.5 mW, each partition counted at the 55.1 mW of its own run | toproute7 |
| Flat timing across both levels | slack 0 | routed top before its ECO, sign-off's SPEF at both levels: setup -301.0 ps (func SS, fill broadcast into `u_pipe0`), +420.0 ps (shift SS); hold -69.8 ps (SS) and -47.6 ps (FF) at input ports, both modes | flat-sta, toproute7 |
| Gated clock nets at the top (design review C6) | hold slack 0 | 208 gates, widest arrival spread 56.4 ps (SS), hold +7.6 ps (SS) and -7.2 ps (FF), routed top before its ECO | flat-sta, toproute7 |
| `scan_en` settling at every scan enable (design review C5) | within a 10 ns shift cycle | 1,324.8 ps (SS), 858.9 ps (FF), routed top before its ECO | flat-sta, toproute7 |
| DRC and LVS of `tmu` | clean | DRC clean on 129 of the die's 644 windows of 10 um (113,730 markers in 20 rules that stock blocks also break are not judged); LVS clean (metal and vias traced to every pin, no device extraction in the kit) | toproute7 |

## State

The RTL is frozen. It is complete at full size: four `tmu_pipe` partitions with eight SRAMs each and the top
with its two staging SRAMs, 34 macros. From here an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

The partition `tmu_pipe` is signed off: its full `signoff run` on the routed database ends in SIGNOFF PASS.
The top `tmu` is routed with no router violation and streamed to GDS (toproute7). Its first full
`signoff run`, on the routed database before the ECO, ends in SIGNOFF FAIL on slack, electrical and IR
drop, and the design as a whole is not signed off. The routed ECO (`make top-eco`) repairs slew,
setup and hold on that database and reroutes the changed nets; its first complete result was rejected (see below). Each miss stands in
`signoff/pending`.

Open items and known weaknesses:

- The top's routed database misses setup by 172.3 ps (func SS) on a functional path in the fill drain, hold
  by up to 30.6 ps at the `pt_in` inputs, and the slew limit at 310 pins (worst 1.004 ns) and the
  capacitance limit at 11 (toproute7, before the ECO). The global-route stage has no repair, and the routed
  picture (`runs/tmu_route.png`) shows long M6 and M7 detours over the east partitions, where the fill
  broadcast and the pass-through bus meet. The routed ECO is the fix: in its first run (`eco.tcl`, repair on
  the routed parasitics) the flow's view reached +9.2 ps setup, with 257 hold buffers and 23 more in front
  of endpoints that `repair_timing` left, and 2,844 nets to reroute. Its first detailed route stopped after
  35 minutes with DRT-1231 on the scan enable of a miss-queue flop whose net it had not touched; the route
  is now a stage of its own that starts again with that net unrouted. The restarted route finished with no
  violation, but that database is rejected: the ECO session had not set the approved cell list, so its
  cell audit fails on 282 HB delay cells and two SLVT flops, and sign-off's timing reads -1,076.6 ps at
  `pt_in[245]`, whose flop sees 2.86 ns of slew. `eco.tcl` now sets the list first; it has not run since. The ECO does not yet hold the flow to sign-off's capacitance limit
  (92.16 fF, where the flow repairs to Liberty's 368 fF and more), and the ports `scan_out[16]` to
  `scan_out[19]`, which the partitions' chains drive straight, have no buffer, which the electrical check
  also fails. A full rebuild takes about 95 minutes for the partition, 65 for the top up to global routing,
  2 hours 45 minutes for the top's detailed route; the ECO's own time is not known yet.
- Flat timing of the routed top before its ECO misses setup by 301.0 ps (func SS) from the drain's
  `pipe_fill_data` register into `u_pipe0`: an INVx3 drives 104.6 fF with a 546 ps slew, and the
  partition's first hold buffer then takes 797 ps. The top's own timing reads the partition through its
  Liberty view, whose setup and hold constraints at the inputs are single values taken at the partition
  run's input slew, so such a slew costs nothing there, and the top's slack is trusted only once the
  electrical check passes. Hold misses by 69.8 ps (SS) and 47.6 ps (FF) at input ports and
  by up to 8.5 ps (FF) at partition outputs. The flat session takes the mean clock arrival of all registers
  as the port reference, 20 to 42 ps away from the top's own.
- The top's static IR drop is 5.12% on VDD and 5.89% on VSS against its 2.0% share (toproute7), worst at
  the partitions of the south row. The average drop, 15.7 mV (2.2%), is already over the share, so the mesh
  as a whole is short rather than one spot: the top draws about 259 mW on 0.063 mm2, and its M8 and M9
  straps are 1.6 um wide on a 10.8 um pitch, which sign-off takes at 0.401 ohm a square, fed at bumps on a
  50 um grid per rail. Wider and denser M8 and M9 straps with more feed points under each bump are the next
  step; no signal uses those layers, so they can be added to the routed database as a stage of their own.
- The gate-level reset simulation in four-state logic goes unknown at the first configuration beat through X
  pessimism in the miss queue's state logic (a next state of (QN | a) & (!QN | b) with a = b = 0), so the
  four-state check runs on the RTL. At gate level, six random power-up states of the top after its tree
  (toproute5) with the final partition agree cycle for cycle over 654 cycles; a flop that reset misses
  would still start alike in all six with a chance of 1 in 32.
- The scan shift simulation checks chain lengths and inversions, not which flops sit on each chain, and has
  no timing.
- Surviving mutants: at the top, two in the miss queue that need 57 and 64 entries outstanding, beyond the 37
  of the bench's deepest scenario and the about 44 that four partitions hold without evictions, the tag
  banks' read enable (power only), and a
  fill step that would lose its cycle behind a walk, which the configuration sequencing never allows. In the
  partition, one most likely equivalent (a duplicate group in the probe order) and two that only delay a
  probe by a cycle.
- Result FIFO overflow is seen by the bench only through wrong, missing or extra result beats: sign-off
  refuses a bench that reaches inside the design, and the RTL carries no assertions.
- The SRAMs have typical timing views only, so every figure that rests on them is an estimate. Sign-off adds
  the specification's SRAM powers to the power in their Liberty, so the partition's 41.3 mW of SRAM power is
  pessimistic by about 23 mW.
- The supply bump pattern of the top's IR analysis (a 50 um grid per rail under 16 um pads) is the project's
  assumption.
- The review findings C4 (replay power), C5 (`scan_en` settling at the row gates, untimed in sign-off) and
  C6 (gated clock skew and hold at the top) stay open; C5 and C6 wait for the routed top.
- The lookup model checks one set, two probe positions and two queue entries, and the message model has no
  eviction.
- A hit takes 17 cycles, one more than the plan's 16, and `l1_req_valid` is gated by the synchronised reset
  rather than coming straight from a flop.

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
| `make top-grt`, `make top-route`, `make top-eco` | `tmu` through global routing, detailed routing and its ECO, on the partition's views |
| `make feeds` | The partition's IR feed points from the top's floorplan (`signoff/tmu_pipe_feeds.toml`) |
| `make reset-sim`, `make scan-sim` | Four-state reset simulation of the RTL, scan shift simulation of the final netlists |
| `make flat-sta`, `make layout-report` | Flat timing across both levels with the gated clock nets and `scan_en` settling, and each level's physical report |
| `make signoff` | Both levels to GDS, `signoff run` at each, then the project's own checks |
| `make early` | `signoff run --early` on both placed levels |
