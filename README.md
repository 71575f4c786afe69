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
| SLVT share of instances | at most 28% | 12.6% partition (route3), 4.9% top after its routed ECO (toproute7 eco4) | cell audit, layout report |
| Hold buffers | under 10% of cell area | 1.92% partition (route3), 3.61% top after its routed ECO (toproute7 eco4) | layout report |
| Withdrawn cells in any netlist | none | none | cell audit, every stage |
| Scan chains, shift simulation | every chain passes | 4 of 4 in the final partition (route3); 20 of 20 through the top after its routed ECO, with the final partition (toproute7 eco4) | scan-sim |
| Four-state reset simulation, control outputs known after reset | none unknown | none unknown, RTL; six power-up states agree at gate level (toproute5) | reset-sim |
| `tmu` full sign-off | SIGNOFF PASS | SIGNOFF FAIL after the routed ECO: slack, electrical and clocks fail, 25 checks pass (IR drop failed only on its two pending rows, since removed) | toproute7 eco4 |
| `tmu` setup, func, SS | slack 0 | -194.1 ps, 26 of 21,237 endpoints (-172.3 ps before the ECO); port budget -12.1 ps at `scan_out[15]` | toproute7 eco4 |
| `tmu` hold, func and shift, SS / TT / FF | slack 0 | -42.5 / -43.3 / -42.8 ps at `pt_in[147]` (-30.6 / -28.8 / -26.9 ps before the ECO) | toproute7 eco4 |
| `tmu` port-register skew | at most 47.2 ps | 66.7 ps (SS), 77 of 1,279 port registers | toproute7 eco4 |
| `tmu` slew and capacitance | Liberty and SDC limits | 219 pins over slew at SS (worst 0.715 ns), 1 over capacitance (101.7 fF); 310 and 11 before the ECO; every port buffered | toproute7 eco4 |
| `tmu` static IR drop | at most 2.0% | 1.89% VDD (13.2 mV), 1.90% VSS (13.3 mV), with the ECO's M7 to M9 mesh and the feed points under each bump pad; 5.12% and 5.89% before | toproute7 eco4 |
| `tmu` power, workload at TT | none | 259.7 mW, each partition counted at the 55.1 mW of its own run | toproute7 eco4 |
| Flat timing across both levels | slack 0 | after the routed ECO, sign-off's SPEF at both levels: setup -377.3 ps (func SS, fill broadcast into `u_pipe0`), +409.9 ps (shift SS); hold -81.9 ps (SS) and -59.7 ps (FF) at input ports, both modes (before the ECO: -301.0, -69.8 and -47.6 ps) | flat-sta, toproute7 eco4 |
| Gated clock nets at the top (design review C6) | hold slack 0 | 208 gates, widest arrival spread 56.4 ps (SS) and 33.6 ps (FF), hold +12.6 ps (SS) and +3.2 ps (FF), after the routed ECO | flat-sta, toproute7 eco4 |
| `scan_en` settling at every scan enable (design review C5) | within a 10 ns shift cycle | 1,301.7 ps (SS), 826.8 ps (FF), after the routed ECO | flat-sta, toproute7 eco4 |
| DRC and LVS of `tmu` | clean | DRC clean on 129 of the die's 644 windows of 10 um (196,170 markers in 20 rules that stock blocks also break are not judged, against 113,730 before the ECO's mesh); LVS clean (metal and vias traced to every pin, no device extraction in the kit) | toproute7 eco4 |

## State

The RTL is frozen. It is complete at full size: four `tmu_pipe` partitions with eight SRAMs each and the top
with its two staging SRAMs, 34 macros. From here an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

The partition `tmu_pipe` is signed off: its full `signoff run` on the routed database ends in SIGNOFF PASS.
The top `tmu` is routed with no router violation and streamed to GDS. Its final database is the routed
ECO's (toproute7 eco4, `make top-eco`): repair on the routed parasitics, a buffer at every scan output,
M7 to M9 power straps at half pitch and a full route of the repaired database. Its full `signoff run`
ends in SIGNOFF FAIL on slack, electrical and clocks, and the design as a whole is not signed off. IR
drop, which failed before the ECO, now passes. Each miss stands in `signoff/pending`.

Open items and known weaknesses:

- After the routed ECO the top misses setup by 194.1 ps (func SS) in the fill drain's read path, hold by
  up to 43.3 ps at the `pt_in` inputs, the port-register skew limit by 19.5 ps, the slew limit at 219 pins
  (worst 0.715 ns) and the capacitance limit at one pin (toproute7 eco4). Before it they were 172.3 ps,
  30.6 ps, within the limit, 310 pins and 11 pins (toproute7). The ECO repaired on the routes of the
  base database, reaching +20.2 ps setup and +8.0 ps hold in the flow's view, and then routed every net
  again, the clock nets too, so most of what it read no longer holds. Routing only the changed nets had
  failed the other way: around the kept wires, global routing ended with 503 overflows and one input took
  a 98.6 fF detour to its flop (2.86 ns of slew). The next revision is to keep the clock nets and
  unchanged nets, clear the overflow of the changed ones, and repair once more on the new parasitics. The
  ECO's detailed route took 3 hours 37 minutes on 14 threads; a full rebuild takes about 95 minutes for
  the partition and 4 hours for the top.
- Flat timing after the routed ECO misses setup by 377.3 ps (func SS, toproute7 eco4; 301.0 ps before the
  ECO) from the drain's `pipe_fill_data[180]` register into `u_pipe0`: one INVx6 drives the fill bit to
  the partitions with 113.2 fF, and the output of the partition's first hold buffer switches 881.8 ps later. The
  top's own timing reads the partition through its Liberty view, whose setup and hold constraints at the
  inputs are single values taken at the partition run's input slew, so such a slew costs nothing there,
  and the top's slack is trusted only once the electrical check passes. Hold misses by 81.9 ps (SS) and
  59.7 ps (FF) at input ports. The flat session takes the mean clock arrival of all registers as the port
  reference, which differs from the top's own.
- The top's static IR drop, 1.89% (VDD) and 1.90% (VSS) against its 2.0% share (toproute7 eco4), leaves
  little margin. An IR trial on the toproute7 database with ideal M7 straps, outside the flow and not a
  sign-off figure, still read 1.22%, so a further cut needs denser M6 straps
  or M7 straps over the pass-through pin columns, where the ECO's mesh leaves them out. The supply bumps
  are the project's assumption (a 50 um array per rail, 16 um pads, each feeding the M9 straps under it).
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
- The review finding C4 (replay power) stays open. C5 (`scan_en` settling at the row gates) and C6 (gated
  clock hold at the top) are closed by flat timing after the routed ECO.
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
| `make top-grt`, `make top-route`, `make top-eco` | `tmu` through global routing, detailed routing and its ECO (repair, M7 to M9 mesh at half pitch, full route), on the partition's views |
| `make feeds` | The partition's IR feed points from the top's floorplan (`signoff/tmu_pipe_feeds.toml`) |
| `make bump-sources` | The top's IR feed points under each supply bump, on the ECO's mesh (the generated block in `signoff/tmu.toml`) |
| `make reset-sim`, `make scan-sim` | Four-state reset simulation of the RTL, scan shift simulation of the final netlists |
| `make flat-sta`, `make layout-report` | Flat timing across both levels with the gated clock nets and `scan_en` settling, and each level's physical report |
| `make signoff` | Both levels to GDS, `signoff run` at each, then the project's own checks |
| `make early` | `signoff run --early` on both placed levels |
