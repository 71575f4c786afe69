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
| SLVT share of instances | at most 28% | 12.6% partition (route3), 4.9% top (toproute4) | layout report |
| Hold buffers | under 10% of cell area | 1.92% partition (route3), 3.08% top after its tree (toproute4) | layout report |
| Withdrawn cells in any netlist | none | none | cell audit, every stage |
| Scan chains, shift simulation | every chain passes | 4 of 4 in the final partition (route3); 20 of 20 through the top after its tree with the final partition (toproute5) | scan-sim |
| Four-state reset simulation, control outputs known after reset | none unknown | none unknown, RTL; six power-up states agree at gate level (toproute5) | reset-sim |
| `tmu` routed setup and hold at SS and FF, both modes | slack 0 | not measured: toproute7's detailed route finished clean (0 violations after pass 7), its corner reports and sign-off not yet recorded | toproute7 |
| `tmu` static IR drop | at most 2.0% | not measured on a routed top | |
| Flat timing across both levels | slack 0 | not measured on routed data; at the top's global routing with estimated parasitics, before its routed ECO: setup -11.6 ps (func SS), hold -26.8 ps (SS) and -35.6 ps (FF), at ports and partition outputs | flat-sta, toproute6 |
| Gated clock nets at the top (design review C6) | hold slack 0 | 208 gates, widest arrival spread 56.4 ps (SS), hold +25.5 ps (SS) and +6.5 ps (FF), at global routing | flat-sta, toproute6 |
| `scan_en` settling at every scan enable (design review C5) | within a 10 ns shift cycle | 1,280.2 ps (SS), 897.0 ps (FF), at global routing | flat-sta, toproute6 |
| DRC and LVS of `tmu` | clean | not run | |

## State

The RTL is frozen. It is complete at full size: four `tmu_pipe` partitions with eight SRAMs each and the top
with its two staging SRAMs, 34 macros. From here an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

The partition `tmu_pipe` is signed off: its full `signoff run` on the routed database ends in SIGNOFF PASS.
The top `tmu` has scan chains, a clock tree balanced to the partition's insertion delay and a global route
without overflow, and in toproute7 a detailed route with no violation; its GDS, routed timing and full
sign-off run are not yet recorded, and the design as a whole is not signed off.

Open items and known weaknesses:

- The top's detailed route finished first in toproute7. In toproute6 (both levels rebuilt
  from an empty folder, 14 threads for the route) passes 0 to 3 took 36, 46, 38 and 36 minutes and left
  21,714, 3,675, 3,180 and 423 violations, at first mostly end-of-line keep-outs, shorts and spacing on M2
  and M3, where global routing uses 49% of the tracks; passes 4 to 7 stalled at 224, all on M3 and M4.
  The last pass's report puts about 220 of the 226 violations within 0.6 um of the west edge, between the
  west ports' M4 pins and the supply pads that the first M5 strap pair's via stacks put on M3 and M4 at
  0.3 um from the edge. toproute7 moves that pair 2.7 um in and reserves more of M2 and M3 at global
  routing (`flow/tmu/grt_layers.tcl`). Its detailed route finished with no violation after pass 7, in
  2 hours 44 minutes on 14 threads (17,538, 2,620, 1,904, 69, 15, 14, 14 and 0 violations), with none at
  the west edge after pass 5. Its final stages (report of each corner, GDS) were still running when this
  was written, so the top's routed timing, IR drop, DRC, LVS, flat timing on routed parasitics and full
  sign-off are not yet measured; the flow's own report of the routed top, with `scan_en` free, reads
  -172.3 ps worst and -2,872.7 ps total at SS, where the `scan_en` tree led every earlier top run. A full
  rebuild takes about 95 minutes for the partition, 65 for the top up to global routing and 2 hours 45
  minutes for the top's detailed route.
- At toproute5's global route, the functional mode with placement parasitics misses setup at one endpoint,
  `l1_req_valid`, by 10.8 ps, through the reset gating of that port, and hold at SS by 19.5 ps before the
  routed repair, which `flow/tmu/eco.tcl` makes with `scan_en` held at 0 for setup. With the flow's
  constraints, where `scan_en` is free, the `scan_en` tree reads -445 ps; sign-off holds `scan_en` in both
  modes and never times that tree.
- Flat timing has run only on previews. At toproute6's global routing, with the top's parasitics estimated
  from placement and before its routed ECO: setup -11.6 ps at output ports and -7.7 ps at `u_pipe1`'s
  outputs (func SS), hold -26.8 ps (SS) and -35.6 ps (FF) at input ports and down to -9.5 ps at partition
  outputs (FF). The flat session takes the mean clock arrival of all registers as the port reference, 17 to
  35 ps away from the top's own.
- The gated clock nets (C6) and the settling of `scan_en` (C5) are measured only at global routing, by
  sections of the flat timing script: 208 gates with hold +6.5 ps at FF and a widest arrival spread of 56.4
  ps at SS, and `scan_en` at every scan enable within 1,280.2 ps of a 10 ns shift cycle.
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
