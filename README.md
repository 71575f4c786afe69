# Hawleyite TMU

The Hawleyite TMU is the texture unit of one shader core of a mobile GPU. It decodes PVRTC1 4bpp textures
and returns bilinear-filtered ARGB8888 samples, four per clock, from four identical pipes with their own
block caches, a shared 64-entry miss queue to the L1 and ping-pong fill staging. It is built on ASAP7 with a
yield-approved cell list at 1.06 GHz (0.9434 ns), as four hardened `tmu_pipe` partitions around the top
level `tmu`, with 34 SRAM macros.

![tmu placement: four partitions around the spine, staging SRAMs at its east end](runs/tmu_place.png)

## Test command

    bash .ci/run

It runs the bench and mutants through `signoff`, the partition flow through placement with its
gate, `signoff run --early` on both levels and the floorplan check, and ends with `N passed, N failed`.

## Tools

The machine's tools are used where they are installed, and none is copied into the repository:
`signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts with the asap7 platform
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and tclsh. `make model`
also needs Debian's `rumur`, which it installs when missing.

## Targets and measured figures

Each figure names the run that made it. The figures come from commit 67f3e50, whose RTL, constraints and
flow are those of this one. Bench figures come from `signoff run --only
lock,design,bench,coverage,mutants` on the committed RTL; flow figures from the runs in the table Runs, under `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput, samples per clock | at least 3.99 | 4.0 | bench, run `+case=workload` |
| Hit latency, cycles | at most 18 | 17 | bench, run `+case=workload` |
| Bench runs at both levels | all pass | 15 of 15 items, both levels | `make bench` |
| Line and branch coverage | 90% | 99.3% and 97.9% | signoff coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | signoff mutants |
| Protocol models, no lost miss, no duplicate key, order, no deadlock | no error | no error, 7.0 M and 1.2 M states | `make model` |
| `tmu_pipe` cells at first synthesis | about 26,000 (estimate) | 30,038 | synth1 |
| `tmu_pipe` cells, size check | at most 78,000 | 29,783 | signoff size |
| `tmu` cells of its own, size check | at most 42,000 | 35,793 (43,031 before row gating) | signoff size, top8 |
| Partition utilisation at the start | 52% | 52.2% (53.6% placed) | channels |
| Partition outline | follows 52% | 133.45 x 88.81 um | channels |
| Die aspect | 1.2:1 | 275.08 x 229.23 um, 1.200 | top8 |
| Channel between partition columns | at most 12 um | 8.05 um | top8 |
| Setup at placement, `tmu_pipe`, slow corner | WNS no worse than -47 ps | +83.6 ps (func), TNS 0 | channels |
| Setup at placement, `tmu`, slow corner | WNS no worse than -47 ps | +30.1 ps, TNS 0 | top8 |
| SLVT share of instances | at most 28% | 11.6% partition, 5.1% top (placed) | channels, top8 |
| Withdrawn cells in any netlist | none | none | cell audit, every stage |
| Routed setup and hold at SS and FF, both modes | slack 0 | not measured yet | |
| Static IR drop | 1.0% partition, 2.0% top | not measured yet | |
| Hold buffers | under 10% of cell area | not measured after the clock tree | |
| DRC, LVS, antennas | clean | not run yet | |

## State

The RTL is complete at full size: four `tmu_pipe` partitions with eight SRAMs each and the top with its
two staging SRAMs, 34 macros. The bench passes at both levels, with the throughput and latency goals met,
and both levels are placed at 0.9434 ns with positive slack at the slow corner with scan flops, clock gates,
OCV and uncertainty in. Nothing is signed off: the clock trees, routing, GDS and the full `signoff run` at
each level are the next work, and the design is not signed off until a full run says SIGNOFF PASS.

Open items and known weaknesses:

- Scan chains are not stitched yet, so the scan shift simulation has not run.
- The top's timing views of the partition are written before its clock tree, with the clock tree path set to
  zero, so the top is timed with ideal clocks at the partition pins.
- Five mutants survive: the tag banks' read enable (power only), a fill read behind a tag walk, which the
  configuration sequencing keeps apart, and three in the miss queue that need 33, 57 and 64 entries
  outstanding. A partition holds at most its head's four groups and one hint for each of seven probed
  samples, so without evictions at most 44 entries are outstanding. The bench's runs peak at 22, and a search
  of about 80 streams reached 34, where the entry-33 mutant changes only the L1 request count and is still
  not caught. The queue's full-stall and high-index logic is therefore untested, and the 64-entry queue is
  larger than the partitions can fill.
- The lookup model checks one set, two probe positions and two queue entries. The message model has no
  eviction. The upper bound of the drop window rests on analysis, one cycle beyond what the model reaches.
- The top's worst placed paths (+13 to +30 ps) run from `l1_req_ready` into the enables of the L1 request
  register, and `l1_req_valid` is gated by the synchronised reset rather than coming straight from a flop.
- A hit takes 17 cycles, one more than the plan's 16, and the row clock gates at the top were added after
  the design review. Both changes were reviewed afterwards (the design review's second table): the result
  credits went from 18 to 19 for margin, and three low findings stay open (replay power, the settling of
  `scan_en` at the row gates, the gated clock nets' skew and hold).
- The SRAMs have typical timing views only, so every figure that rests on them is an estimate.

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
| `scripts/` | Approved cell list, cell audit, flow gate and floorplan checks |
| `signoff/` | Sign-off configuration, with the specification's limits |
| `doc/` | Specification, interface, cache protocol, decode, design review |
| `runs/` | Run table, run records and layout pictures |

## Make targets

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make model` | The two Murphi protocol models (outside CI) |
| `make cases` | Reference model self-test and the bench cases |
| `make pipe-place`, `make pipe-views` | `tmu_pipe` through placement, and its abstract for the top |
| `make top-place` | `tmu` through placement |
| `make early` | `signoff run --early` on both placed levels |
