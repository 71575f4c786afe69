tmu from placement towards GDS
==============================

The top's back end adds scan stitching, a clock tree balanced to the partition and routing on M1 to M7. Four
runs on 4 threads found the problems below, and a fifth to seventh rebuilt the top on the final partition.
The seventh is the first to finish a detailed route and to have a full sign-off run, which fails.

Partition views at the tree
---------------------------

The placed partition's views gave its clock pin 169 fF (slow), the load of its unbuffered clock net. The
top's tree drove it as a sink, 323 ps from the last buffer to ``u_pipe1/clk``, and the top's flops spread
from 346 to 616 ps with 7,118 hold buffers. The routed views have a buffered clock pin of 5.5 fF and carry the
partition's insertion delay as the ``max_clock_tree_path`` arc (248.9 ps slow, 150.5 ps fast in route2). The
tree builder reads that arc and pulls the partitions' pins ahead of the register tree, so the partitions'
flops now lead the top's by 45 to 63 ps at SS and 11 to 26 ps at FF, where they had lagged them by about
250 ps with ideal views. ``flow/tmu/clock_report.tcl`` prints the balance and fails when a view has no clock
tree path.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top flops, min / mean / max
     - Partition pin plus insertion, from the flops' mean
     - Staging SRAMs, from the flops' mean
   * - SS
     - 480 / 532 / 567 ps
     - -45 to -63 ps
     - -46 ps
   * - FF
     - 280 / 307 / 323 ps
     - -11 to -26 ps
     - -27 ps

Legalisation at the east margin (toproute1 to toproute3)
--------------------------------------------------------

The 256 fill inputs hold against the registers' mean arrival with no input delay, and about 1,150 of their hold
buffers packed the 6 um east margin to 96%, so legalisation after the tree and after global routing failed
(DPL-0036). Feeding the late input-port register leaves one level up the tree (38 to 62 leaves) and widening
the margin to 14 um cleared it. Each staging SRAM's clock also hangs on a buffer of its own, moved up the
tree while hold at its inputs stays under 10 ps, after the SRAMs' 25 fF clock pins slowed the branch that
also clocks the fill register by about 55 ps.

Global routing (toproute3, toproute4)
-------------------------------------

Global routing has no overflow once its extra iterations clear the crossing of the L1 port nets over staging
SRAM 1, which run on M6 alone there. Hold repair at global routing stalled for 8 minutes on 437 endpoints in
toproute3, so the global-route stage no longer repairs, the tree stage repairs with a 20 ps setup margin, and
the routed database gets a scripted ECO.

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Usage, toproute4
     - 49%
     - 49%
     - 44%
     - 35%
     - 23%
     - 8%

The stage report of toproute4 reads -182 ps and 530 failing endpoints with the flow's constraints, where
``scan_en`` is free. The worst paths run through the ``scan_en`` buffer tree into the scan enables, which
sign-off never times since both of its modes hold ``scan_en``. Functional slack after routing is not known.

Detailed routing (toproute4)
----------------------------

The detailed route of toproute4 had reached 60% of its first pass with 9,103 markers after 35 minutes on 4
threads, and was stopped. It was built on the partition's route2 views, which the final partition replaced,
so it could not have been signed off. Excerpts of the clock balance, the global-route timing and congestion
are in ``runs/excerpts/tmu``.

Rebuild on the final partition (toproute5)
------------------------------------------

toproute5 rebuilt the top from synthesis on the views of the signed-off partition (route3 with its ECO),
through global routing. The tree gives the same balance as toproute4 with the final views' insertion
(268.4 ps slow): the partitions' flops lead the top's mean by 47 to 65 ps at SS and 12 to 27 ps at FF. Global
routing has no overflow and uses 49% of M2 and M3, 44% of M4, 35% of M5, 23% of M6 and 9% of M7. Timed in
the sign-off's functional mode with propagated clocks and placement parasitics, one endpoint misses setup
by 10.8 ps: ``l1_req_valid``, which the synchronised reset gates through a NOR2 driving the port (the
synchroniser's flop is clocked 46 ps after the registers' mean). Hold at SS reads -19.5 ps before the routed
repair. The flow's own constraints, with ``scan_en`` free, read -445 ps on the ``scan_en`` tree. The
detailed route of toproute5 has not run.

Unchecked: the top's routed timing, IR drop, DRC, LVS and its full sign-off. The ECO and final-report stages
of ``flow/top.mk`` have not run.

Detailed route on the final partition (toproute6)
-------------------------------------------------

toproute6 rebuilt both levels from the committed files into an empty build folder: the partition in 95
minutes on 8 threads, to the same database as route3 (its picture and feed points came out byte for byte the
same, and its full sign-off again ended in SIGNOFF PASS with the same figures), then the top on 8 threads up
to global routing and 14 for its detailed route. The top's tree gives the balance of toproute5 (partition flops
47 to 65 ps ahead of the top's mean at SS, 12 to 27 ps at FF; 2,849 hold buffers) and global routing again has
no overflow, with the layer use of toproute5.

The detailed route had not finished after three hours. Pass 0 took 36 minutes and left 21,714
violations, two thirds of them on M2 and M3: end-of-line keep-outs (4,644 on M2), shorts (1,936 on M2) and
spacing. Passes 1 to 3 took 46, 38 and 36 minutes and left 3,675, 3,180 and 423; passes 4 to 7 took 10, 4, 3
and 1 minutes and stalled at 224, all on M3 and M4 (73 shorts and 74 end-of-line keep-outs on M4). The run
was still in its later passes, 3 hours in, when this record was written, so the top has no routed database
from it (``runs/excerpts/tmu/toproute6_droute.txt``). The partition's own route needed 38 minutes in all for
10,154 violations after pass 0, so the top's standard-cell area, where 46,670 nets use 49% of M2 and M3 at
global routing, is what makes its first passes slow.

The router's marker file of a later pass (``5_route_drc.rpt-5.rpt``, 226 violations) was read after the
record above: about 220 of the 226 lie at x below 0.6 um on the west edge, between y = 80 and 140 um, on M3
and M4. There the west ports' pins (``req_data``, ``res_data``, ``scan_in`` and ``scan_out``, M4 pins from x = 0
to 0.4 um on every other M4 track) face the VDD and VSS pads that the via stacks of the top grid's first M5
strap pair, 0.3 um from the edge, put on M3 and M4 on their way down to the M2 rails. The east edge, where
the last pair stands about 4.7 um from the pins, had none. The plateau is a pin-access conflict of the
grid, not congestion; toproute7 moves the first pair 2.7 um in and, for the slow first passes, reserves more
of M2 (0.50) and M3 (0.40) at global routing.

Flat timing, gated clocks and ``scan_en`` at global routing (toproute6)
-----------------------------------------------------------------------

``scripts/flat_sta.tcl`` ran on the top's global-routed netlist with parasitics estimated from placement
(``estimate_parasitics -placement -spef_file`` on ``5_1_grt.odb``) and the partition's netlist with its
sign-off SPEF, each mode and corner in a session of its own. This is a preview: the top's routed ECO, which
repairs hold and setup on extracted parasitics, has not run.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst places
   * - func, SS
     - -11.6 (2 endpoints)
     - -26.8 (66)
     - setup at the output ports and ``u_pipe1``'s outputs (-7.7); hold at input ports
   * - func, FF
     - n/a
     - -35.6 (644)
     - input ports; partition outputs into the top -0.9 to -9.5
   * - shift, SS
     - +396.1
     - -26.8 (66)
     - as in func
   * - shift, FF
     - n/a
     - -35.6 (644)
     - as in func

Two sections were added to the script for the design review's C5 and C6. Behind the 208 clock gates (the top's 204
row gates, 19 for each result FIFO and 128 in the miss queue, and each partition's pipeline gate) sit 16,388 registers and SRAMs; the
widest spread of clock arrival behind one gate is 56.4 ps at SS and 33.6 ps at FF, both at a partition's
pipeline gate, and hold at their inputs is +25.5 ps at SS and +6.5 ps at FF. With its case analysis lifted,
``scan_en`` reaches all 23,138 scan enables of flops and gates within 1,280.2 ps at SS and 897.0 ps at FF of
the clock edge, against the 10 ns shift cycle that the specification asks the tester to leave for it
(``runs/excerpts/tmu/toproute6_flat_grt.txt``). The first run of the shift cases found no arrival at any scan
enable, because the arrivals were read before a search had run with the case lifted; the script now searches
first, and the shift cases were run again. On bad inputs each section fails the run: with one flop's scan
enable tied to 0 in a copy of the netlist, "scan_en reaches 23137 of 23138 scan enables"; with every gate's
output left open in copies of both netlists, "no clock gate with registers found" (shift mode at SS).

Unchecked: the top's routed timing, IR drop, DRC, LVS and its full sign-off, and the flat timing on routed
parasitics.

West-edge grid and global-route layers (toproute7)
--------------------------------------------------

toproute7 rebuilt both levels from the committed files into an empty build folder, with the top grid's
first M5 pair moved from 0.3 to 2.7 um off the west edge and global routing reserving 50% of M2 and 40% of
M3 (``flow/tmu/grt_layers.tcl``). The partition came out as in route3 and toproute6: its full sign-off
again ended in SIGNOFF PASS with the same figures (28 checks with this version of ``signoff``; setup
+25.9 ps, hold +8.6 ps, 55.1 mW), and its feed points, written again from toproute7's floorplan, are the
same points. The top's tree gives the balance of toproute6: the partitions' flops lead the top's mean by 47
to 66 ps at SS and 12 to 28 ps at FF, and the staging SRAMs by 46 and 28 ps.

Global routing has no overflow. Against toproute5, M2 carries 25% less demand and M3 12% less, and M4 and
M5 16% and 18% more (``runs/excerpts/tmu/toproute7_grt_congestion.txt``):

.. list-table::
   :header-rows: 1

   * - Demand (global-route units)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - toproute5
     - 153,886
     - 227,379
     - 155,508
     - 128,011
     - 137,362
     - 90,677
   * - toproute7
     - 116,122
     - 199,474
     - 180,232
     - 151,688
     - 149,931
     - 100,359

The detailed route on 14 threads left fewer violations than toproute6 after each pass
(``runs/excerpts/tmu/toproute7_droute.txt``, written by ``scripts/droute_excerpt.py``):

.. list-table::
   :header-rows: 1

   * - Pass
     - toproute6
     - toproute7
   * - 0
     - 21,714 (36 min)
     - 17,538 (40 min)
   * - 1
     - 3,675 (46 min)
     - 2,620 (39 min)
   * - 2
     - 3,180 (38 min)
     - 1,904 (34 min)
   * - 3
     - 423 (36 min)
     - 69 (21 min)
   * - 4
     - 247 (10 min)
     - 15 (5 min)
   * - 5
     - 226 (4 min)
     - 14 (2 min)
   * - 6
     - 224 (3 min)
     - 14 (1 min)
   * - 7
     - still 224 when stopped
     - 0 (22 min)

The router's marker file after pass 5 has nothing at the west edge. Of its 14 violations, seven are
rechecks of one net, ``net10571``, stacked from M2 to M5 at (100.2, 115.5) um in the spine; five are M3
spacing between a signal and a VDD or VSS shape, four of them in the spine between x = 62 and 84 um and one
at x = 272.9 um, 2.1 um from the east edge, where the last M5 pair now stands; the other two are end-of-line
rules at the first of those places. Pass 7, on stubborn tiles, cleared all 14: the detailed route of
toproute7 finished with no violation in 2 hours 44 minutes.

Routed timing before the ECO (toproute7)
----------------------------------------

The final stages of toproute7 (fill, extraction, the report of each corner, the merged GDS and the cell
audit) ran in about 15 minutes once restarted. ``flow/tmu/report_final.tcl`` reads, with the flow's
constraints (``scan_en`` free):

- setup: -172.3 ps worst and -2,872.7 ps total at SS, +153.3 ps at FF;
- hold: -13.7 ps at SS and -14.1 ps at FF, at the pass-through inputs ``pt_in``;
- 45,196 cells of 6,910.2 um2 of its own, 1,677 of them in the clock tree, and 3,109 hold buffers of
  226.6 um2 (3.28% of the cell area); the cell audit passes with 4.9% SLVT.

The worst setup path is functional, not the ``scan_en`` tree: from ``u_miss_unit.u_drain.arrival_read_q[4]``
to ``read_sram`` through two AND3x1 gates that each drive 16 to 20 fF of routed wire with 254 and 318 ps
slews. The global-route stage has no repair (see "Global routing" above), so slew and capacitance that only
the routed wires show are left to the routed ECO. At the routed clock tree the partitions' clock pins lead
the top's flops by 49 to 80 ps at SS and 16 to 39 ps at FF (``6_clock_balance.rpt``), more than the 47 to
66 ps and 12 to 28 ps after the tree.

``signoff run --only`` on this database with every layout and timing check (``-D variant=base``) failed only
slack and electrical:

- setup -172.3 ps at SS on the same path, 18 of 21,237 endpoints;
- hold -30.6 ps (SS), -28.8 ps (TT) and -26.9 ps (FF) at ``pt_in``, 8, 13 and 36 endpoints. Sign-off
  takes as the ports' reference the register nearest the mean arrival of the routed tree
  (``u_result_assembly.res_data[137]``, 485.9 ps early at SS), while the flow's SDC still names the one
  chosen after the tree (``u_passthrough.pt_out[185]``, 502.8 ps);
- slew over 320 ps at 310 pins (SS), worst 1.004 ns at ``place7937/A``, and capacitance over the limit at
  11 to 12 pins, worst 109.3 fF on ``_64510_/Y``.

Placement, grid, size, structure, macros, equivalence, parasitics, corners, routing, exceptions,
constrained, clocks, sdc and levels passed. Excerpts are in ``runs/excerpts/tmu/toproute7_final_base.txt``.

Full sign-off of the routed database (toproute7)
------------------------------------------------

The first whole ``signoff run signoff/tmu.toml -D variant=base`` ran on the routed database before the ECO,
with the signed-off partition, and ended in SIGNOFF FAIL with 26 checks passed. It failed slack and
electrical as above, and IR drop. Bench, coverage, mutants, gate-level simulation, equivalence with the
RTL and the synthesised netlist, crossings, power (259.5 mW), placement, grid, routing, LVS, DRC on 129 of
the die's 644 windows, the SDC checks and levels passed. The run took 2 hours 26 minutes on 4 jobs,
most of it in DRC and mutants.

The IR drop is the new finding. Fed at the 35 VDD and 32 VSS bump points, the top drops 35.9 mV (5.12%) on
VDD and 41.2 mV (5.89%) on VSS, against the 2.0% that the top's share allows, and the worst places are the
partitions of the south row. The average drop is 15.7 mV (2.2%), so the whole mesh is short, not one corner
of it. The top draws about 259 mW on 0.063 mm2, and its M8 and M9 straps are 1.6 um wide on a 10.8 um pitch,
which sign-off takes at 0.401 ohm a square like M7.

Flat timing of the routed database (toproute7)
----------------------------------------------

``make flat-sta TOP_VARIANT=base`` timed both levels' final netlists with sign-off's SPEF of each, one
session per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing (setup, hold)
   * - func SS
     - -301.0
     - -69.8
     - 44, 95
   * - func FF
     - n/a
     - -47.6
     - 0, 565
   * - shift SS
     - +420.0
     - -69.8
     - 0, 95
   * - shift FF
     - n/a
     - -47.6
     - 0, 565

The worst setup path runs from ``u_miss_unit.u_drain.pipe_fill_data[180]`` into ``u_pipe0``: an INVx3
drives 104.6 fF with a 546 ps slew, and the partition's first hold buffer then takes 797 ps. The partition's
Liberty view gives each input a single setup and hold value, taken at the partition run's own input slew, so
the top's timing does not see that cost. Hold fails at the input ports, by up to 8.5 ps at partition outputs
(FF), and the 208 gated clock nets now have -7.2 ps of hold at FF. ``scan_en`` settles within 1,324.8 ps at
SS. Excerpts are in ``runs/excerpts/tmu/toproute7_flat_base.txt``.

Routed ECO (toproute7)
----------------------

``make top-eco`` repairs the routed database on its own parasitics and reroutes what changed. The first try
ran global routing of the changed nets for more than 40 minutes in maze routing, since the router sees every
kept wire as a blockage, and was stopped. The second limits that step to five overflow rounds: repair_design
found 132 slew violations and repaired them with 35 buffers and 71 resized cells, hold repair added 257
buffers and left 23 endpoints that the script buffered itself, and setup repair resized 14 cells to reach
+9.2 ps in the flow's view, with 2,844 nets to reroute. Its detailed route stopped after 35 minutes with
DRT-1231 on the scan enable of ``u_miss_unit.u_queue.g_entry[33].key_q[11]``, a net the ECO had not touched.
The route is now a stage of its own (``flow/tmu/eco_route.tcl``) that the recipe restarts from the repaired
database with that pin's net unrouted. Its third run finished the route with no violation after pass 7
(10,562, 1,438, 1,274, 37, 6, 4, 4 and 0 violations), in about 3 hours beside other jobs.

That database is rejected. Its cell audit fails: the ECO session never set the approved list, so the
repair used withdrawn cells (257 HB4xp67 hold buffers, 25 other HB cells and two SLVT scan flops).
``signoff run --only parasitics,corners,slack,electrical -D variant=eco`` on it reads setup -1,076.6 ps at
SS from ``pt_in[245]`` to ``u_passthrough.stage1_q[245]``, whose D pin sees 2.86 ns of slew, 142 slew and
9 capacitance misses, and hold -7.5 ps at FF. The cause is the route of the changed nets: the input buffer
``input433`` drives 98.6 fF there, about four times the die's width in wire, because global routing around
the kept wires ended with 503 overflows and the detailed router took the detours.

Routed ECO with a full route and the denser power mesh (toproute7 eco4)
-----------------------------------------------------------------------

The fourth run changed three things. ``eco.tcl`` sets the approved cell list before any repair, buffers
``scan_out[16]`` to ``scan_out[19]`` at their pins, and repairs with 20% slew and capacitance margins and a
20 ps setup margin. A new stage (``flow/tmu/power_mesh.tcl``) adds a copy of every M7, M8 and M9 strap
half way to the next pair, with the grid's own via arrays at the new crossings, before any signal is
routed again. And ``eco_route.tcl`` removes every signal wire and routes the die again from a fresh global
route, since the route of the changed nets alone had made the detours above.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Repair (``6_0_eco.log``)
     - 270 slew misses mended with 99 buffers and 151 resized cells; 331 hold buffers, hold +8.0 ps in the
       flow's view, no endpoint left for the script's own buffers; setup +20.2 ps after 17 resized cells
   * - Power mesh (``6_0_eco_mesh.log``)
     - 132 straps (M7 copies within 1 um of the pass-through pins left out) and 7,663 via arrays
   * - Global route
     - no overflow; M7 capacity 931,472 against 1,030,823 before, 12.4% used
   * - Detailed route
     - 18,235, 2,706, 2,002, 41, 13, 13 and 0 violations, 3 hours 37 minutes on 14 threads
   * - Final report (``6_final_corners.rpt``)
     - setup -194.1 ps (SS), hold -17.1 ps (SS) and -35.8 ps (FF, a scan shift path behind a gated
       clock); 45,630 cells, 3,440 hold buffers (3.61% of the cell area); cell audit PASS at 4.9% SLVT

The route undid most of the repair. Every net took a new path, so the parasitics that the repair had read
no longer hold: the worst setup path is again in the fill drain (``arrival_read_q[0]`` to ``read_id[4]``),
where an AND3x1 now drives 34.8 fF with a 404 ps slew. Repair before a full route only pays where the
route keeps its shape, and the ECO's next revision should reroute only the changed nets with the
overflow cleared, then repair once more on the new parasitics.

IR trials on the toproute7 database, outside the flow and with sign-off's sheet resistances and power,
chose the mesh. Feeding each bump pad over the straps under it, rather than at one point a strap, took VDD
from 5.12% to 3.34%. With the bumps on a regular 50 um array per rail (``scripts/bump_sources.tcl``),
copies of the M8 and M9 straps brought it to 2.37%, and M7 copies as well to 1.89% (VSS 1.90%). Sources on every M7 strap, an ideal M7, still read 1.22%, so the rest lies in M6 and below.

``signoff run signoff/tmu.toml -D variant=eco -j 14 --record`` on this database ended in SIGNOFF FAIL
with 25 checks passed and ir, slack, clocks and electrical failed. The ir check failed only on its two
pending rows, under which nothing failed any more, and the port-buffer row of electrical likewise; the rows
are removed. DRC passed on 129 of the die's 644 windows, LVS passed, and power reads 259.7 mW. The deck's markers in
the 20 rules that sign-off does not judge rose from 113,730 to 196,170; 107,873 of them are V7.M8.AUX.2
and 20,300 V6.M7.AUX.2, which mark the grid's via arrays, and the ECO's mesh added 7,663 of those arrays.
The earlier run's split by rule was not kept. The IR drop now passes: 13.2 mV (1.89%) on VDD and 13.3 mV (1.90%) on VSS at 260 mW, fed at
720 and 560 points under the bump pads. The port buffers pass. Slack, electrical and clocks fail:

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO (toproute7)
     - After it (toproute7 eco4)
   * - setup, func SS
     - -172.3 ps, 18 endpoints
     - -194.1 ps, 26 endpoints
   * - port budget, func SS
     - met
     - -12.1 ps, ``u_pipe3/scan_out[3]`` to ``scan_out[15]``
   * - hold, SS / TT / FF
     - -30.6 / -28.8 / -26.9 ps
     - -42.5 / -43.3 / -42.8 ps at ``pt_in[147]``
   * - port-register skew, SS
     - within 47.2 ps
     - 66.7 ps, 77 of 1,279 registers
   * - slew over 320 ps, SS
     - 310 pins, worst 1.004 ns
     - 219 pins, worst 0.715 ns
   * - capacitance
     - 11 pins, worst 109.3 fF
     - 1 pin, 101.7 fF
   * - IR drop, VDD / VSS
     - 5.12% / 5.89%
     - 1.89% / 1.90%

The port skew is new: the full route also rerouted the clock nets, which the next revision must keep.
``make flat-sta`` on the ECO's database reads setup -377.3 ps (func SS) from ``pipe_fill_data[180]`` into
``u_pipe0``, where one INVx6 drives 113.2 fF, +409.9 ps in shift mode, and hold -81.9 ps (SS) and -59.7 ps
(FF) at input ports in both modes. The 208 gated clock nets hold with +12.6 ps (SS) and +3.2 ps (FF), and
``scan_en`` settles within 1,301.7 ps (SS). ``make scan-sim`` passes on all 20 chains of the ECO's netlist
with the final partition (7,224 shift cycles), and ``make layout-report`` passes at both levels: 4.92% SLVT,
3.61% hold buffers and 56.14% utilisation outside the macros at the top. Excerpts are in
``runs/excerpts/tmu/toproute7_eco4.txt``, and ``runs/tmu_route.png`` is now the ECO's routed layout.

Flat timing port reference
--------------------------

The flat session reads the same SDC as sign-off, and ``at_mean_arrival`` there averaged the clock arrival
over all 22,966 registers and SRAMs of both levels, since the partitions' flops are real cells in that
session. The top's own sign-off sees each partition and SRAM as a macro, so its mean covers the top's 9,568
registers, every one of them and not only the 1,279 on port paths, which enter only its skew check
("mean 0.5203" in the clocks check at SS). The partitions' flops sit earlier on the tree, so the flat
mean was 39.3 ps early at SS and 18.2 ps early at FF, and every port budget counted from about that much
too early. ``scripts/flat_sta.tcl`` now narrows the registers that this measure reads to the top's own while
the SDC is read, prints the reference of each mode and corner, and stops when no register of the top is
left or no reference pin is chosen. With a top netlist that holds only the four partitions it stops with
"port reference: none of the 13396 registers belongs to the top".

``make flat-sta TOP_VARIANT=eco`` ran before and after the change on the ECO's database (toproute7 eco4),
one session at a time. The worst paths are the same before and after:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
     - Worst path
   * - Reference, SS
     - 481.0 ps, 22,966 registers and SRAMs
     - 520.3 ps, 9,568 registers
     - reference pin ``u_miss_unit.u_queue.order_mem[43][3]`` (after)
   * - Reference, FF
     - 284.6 ps, 22,966 registers and SRAMs
     - 302.8 ps, 9,568 registers
     - reference pin ``u_passthrough.stage1_q[213]`` (after)
   * - Setup, func SS
     - -377.3 ps, 54 endpoints
     - -377.3 ps, 55 endpoints
     - ``u_miss_unit.u_drain.pipe_fill_data[180]`` to ``u_pipe0/fill_data_q[180]``
   * - Setup at input ports, func SS
     - -3.8 ps
     - -42.8 ps
     - ``fill_id[1]`` to ``u_miss_unit.u_staging.staged_id[1]``
   * - Setup at output ports, func SS
     - -75.4 ps
     - -36.4 ps
     - ``u_pipe1/fill_data_q[236]`` to ``scan_out[7]``
   * - Setup, shift SS
     - +409.9 ps
     - +370.9 ps
     - ``rst_n`` to ``u_reset_sync.rst_sync_n`` (recovery)
   * - Hold, func and shift, SS
     - -81.9 ps, 84 endpoints
     - -42.3 ps, 10 endpoints
     - ``pt_in[147]`` to ``u_passthrough.stage1_q[147]``
   * - Hold, func and shift, FF
     - -59.7 ps, 465 endpoints
     - -42.8 ps, 82 endpoints
     - ``pt_in[147]`` to ``u_passthrough.stage1_q[147]``
   * - ``scan_en`` settling, SS / FF
     - 1,301.7 / 826.8 ps
     - 1,340.7 / 846.4 ps
     - ``u_passthrough.stage1_q[8]`` and ``u_passthrough.pt_out[250]``

The port figures now agree with the top's sign-off on the same database: hold at ``pt_in[147]`` reads
-42.5 ps (SS) and -42.8 ps (FF) there, setup from ``fill_id[1]`` -43.1 ps and the recovery of ``rst_n``
+370.7 ps. The worst setup path crosses into the partition and does not move. The gated clock figures
(+12.6 ps at SS, +3.2 ps at FF) do not change either. At FF the chosen pin is sign-off's own. At SS it is
another register, whose arrival in sign-off's session lies 0.02 ps from that of sign-off's pin. The flat
run covers SS and FF only, and TT was not timed flat.

Reworked flow (toproute8)
-------------------------

The routed ECO of toproute7 repaired on the base routes and then routed every net again, the clock nets
too, after a power mesh that came in after routing. Most of its repair did not survive, and the full
reroute broke the port-register skew that the base had met. We reworked the flow so that each repair is
made on the parasitics that the next stage keeps:

- The final grid is built at the floorplan. ``mesh.tcl`` adds the half-pitch M7 to M9 straps once the pins
  are placed (132 straps, 7,663 via arrays, exactly the mesh of toproute7 eco4), so placement and routing
  see it and no metal comes in after routing.
- ``tmu_budgets.sdc`` sets sign-off's 320 ps and 92.16 fF, and every ``repair_design`` works to them less
  15% (``SLEW_MARGIN``, ``CAP_MARGIN``), after the tree and again on global-route parasitics
  (``SKIP_INCREMENTAL_REPAIR = 0``).
- The partition's slow view takes its input constraints at a 60 ps input transition, and every view limits
  each data input to 60 ps. Against the ideal input of before, the setup values rose by 10.4 to 21.7 ps.
- The tree stage no longer feeds the input port leaves one level up, which had put port registers up to
  48 ps ahead of the mean. It balances the port registers and puts buffers in front of each partition clock
  pin instead (``cts_post.tcl``), and ``clock_report.tcl`` reports each port group.
- M6 keeps its full global-route capacity (``grt_layers.tcl``).
- The ECO (``eco.tcl``) repairs on the routed parasitics and routes again only the nets whose pins changed.

``make top-grt`` ran the flow from synthesis on the new views, with 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis and floorplan
     - 4 min
     - die 275.076 x 229.230 um, the mesh as above
   * - Placement and scan stitching
     - 15 min
     - global placement at a target density of 0.68, which the placer chose over the 0.60 asked for
   * - Clock tree and repair
     - 9 min
     - 25 buffers for slew, 3,153 hold buffers at 1,365 endpoints, 81 setup endpoints
   * - Global route and repair
     - 22 min
     - no overflow after 11 extra rounds, 592,733 um; 51 slew buffers, setup -43.6 to +20.1 ps (flow view,
       ``scan_en`` free), 189 hold endpoints

The tree as built already held every port group within 17 ps of the register mean at the slow corner, so
the balancing moved no leaf. The partitions' clock pins were 52.3 to 66.0 ps early, and two buffers each
brought them within 10.5 ps (``4_clock_balance.rpt``)::

    slow: top flops 9568, arrival min 495.9 mean 551.7 max 580.5 ps
      l1 port registers 331, from the flops' mean: min -11.1 mean -8.3 max +3.6 ps
      pass_through port registers 576, from the flops' mean: min -13.1 mean -3.9 max +7.9 ps
      shader port registers 369, from the flops' mean: min -13.0 mean -0.1 max +16.8 ps
      u_pipe0/clk 272.8 ps + insertion 268.4 ps = 541.2 ps, -10.5 ps from the flops' mean
      u_pipe3/clk 293.3 ps + insertion 268.4 ps = 561.7 ps, +9.9 ps from the flops' mean
    fast: top flops 9568, arrival min 284.0 mean 317.9 max 331.6 ps
      pass_through port registers 576, from the flops' mean: min -5.9 mean +1.0 max +13.7 ps
      u_pipe1/clk 168.3 ps + insertion 161.7 ps = 330.0 ps, +12.1 ps from the flops' mean

The same balancing on the toproute7 tree, as a trial, moved 50 leaves and took the port registers from
-48.3 to +30.7 ps down to -21.4 to +16.7 ps (slow).

The global route's own report still lists 50 slew violations. The worst three are behind hold buffers that
the repair put in after its slew pass: at ``fill_data[32]`` three BUFx2 hold buffers sit at the port and
the last of them drives the 41.5 fF wire to the port buffer ``input189`` at 347 ps (478 ps at its input),
which costs 74.2 ps at that port. ``u_pipe1/fill_data[174]`` reads 183.7 ps against its 60 ps. The ECO now
repairs slew and capacitance again after its hold pass. The worst path between registers is +12.7 ps, in
the fill drain's read path.

The first detailed route was killed by the kernel 67 minutes in (pass 1 at 30%), when it held 26 GB beside a
19 GB trial ECO and a CI run, and was started again alone.

A trial of the ECO on the toproute7 base database, with the old views, repaired 68 slew misses (440
buffers), 148 hold endpoints (190 buffers) and again 68 slew misses behind them, and changed 1,210 nets
with 630 new cells and 122 resized. Sixteen of those nets were clock leaves, because the repair had sized
up flops. The ECO now marks registers and clock cells as not to be touched during its repair. The trial's
incremental global route took at most about 10 minutes, and its detailed route spent about 25 minutes in
pin access on 3 threads; it was stopped in its first pass to free memory, so it gave no routed figures. An
earlier trial with the new views changed 2,579 nets (1,700 new cells, most of them for the 60 ps limit at
the partition inputs on the old placement), and its incremental global route had not ended after 50
minutes on one thread. The incremental route is therefore only for an ECO of about a thousand nets or
fewer, which is why the limits now act from placement on.

The toproute8 detailed route, started again alone, was lost when the machine shut down in its first pass.

Slew repair behind the hold buffers (toproute9, withdrawn)
---------------------------------------------------------

toproute9 rebuilt both levels from an empty build folder on a new machine, with one change to the flow: a
hook after the global-route stage (``grt_repair.tcl``) ran ``repair_design`` once more behind the stage's
hold buffers, legalised, and routed the touched nets again incrementally. Up to that hook the run repeated
toproute8 exactly (the same clock balance report, the same stage log figures), and took:

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Wall time
   * - Partition, synthesis to views (``make pipe-views``)
     - 107 min
   * - Partition sign-off (``make signoff-pipe``), beside the top's placement
     - 15 min, SIGNOFF PASS with route3's slack
   * - Top synthesis and floorplan
     - 6 min
   * - Top placement and scan stitching
     - 18 min
   * - Top clock tree and repair
     - 12 min
   * - Top global route and repair, the hook included
     - 32 min (the hook 3.5 min)

The hook made the database worse::

    [INFO FLW-0981] global route, after the stage's repair: slew 50, capacitance 0
    [INFO RSZ-0034] Found 27 slew violations.
    [INFO RSZ-0038] Inserted 33 buffers in 27 nets.
    [INFO FLW-0982] global route, after the slew repair behind the hold buffers: slew 20, capacitance 0
    worst slack max -226.25

Before it, the stage's own report read -74.2 ps. The new worst path enters at ``fill_data[187]``: three hold
buffers at the port, then the port buffer ``input104`` (a BUFx2) drives 56.5 fF at 374 ps of slew, 159 ps of
wire, to the hold buffer ``hold17526`` in front of ``u_miss_unit.u_staging.fill_data_q[187]``. The two cells
are 11 um apart in x and 14 um in y, but the incremental route of that net has 93 guide boxes and climbs to
y = 130 um and west to x = 252 um over M4 to M7 before it comes back. The slew misses left were new ones of
the same kind (``input24/A`` at 677 ps). The detailed route of toproute9 was stopped in its first pass,
and the hook was withdrawn.

Cause. Every such detour lies at the east end of the spine. The staging SRAMs are 46.8 um tall in a 51.6 um
spine and block M1 to M4, so every L1 port signal between the east edge and the fill register in the channel
between the SRAMs, the L1 requests, and the fill broadcast to the west partitions cross an SRAM on M5 to M7,
with M6 the only horizontal layer. The global route used 98 to 101% of M6 there (``tmu_droute_time.rst``), so
an incremental route of a net there finds no room and detours, both in the stage's own repair (the hold
buffers behind ``fill_data[32]`` and ``fill_data_q[181]`` of toproute8) and in any later ECO. The same port
area is crowded with cells: the port buffers of ``fill_data[187]`` and its neighbours stand 9 to 14 um south
of their pins, with the hold buffers of 256 fill inputs around them.

Staging SRAMs turned to face a channel (trial, failed at pin access)
---------------------------------------------------------------------

A trial floorplan, outside the committed flow, turned both staging SRAMs R270 and let them abut at the east
end, 2.4 um above the south partitions, so that their pin edges faced north into a logic channel of 16 um
along the spine, and gave them M6 straps across their now vertical M4 rails. The grid and its connectivity
check passed once the SRAMs abutted and kept the 2.4 um strip below them; with a 4.3 um gap between them the
grid stopped at ``[ERROR PDN-0179] Unable to repair all channels``, and flush with the partitions the rail of
the last row in the east margin lost its grid (``PSM-0069``). Placement (target density 0.75) and the tree
passed, with the worst slack at +4.8 ps after placement against +13.5 ps in toproute9. The global route
stopped at pin access::

    [ERROR DRT-0073] No access point for u_miss_unit.u_staging.g_sram\[0\].u_sram.u_macro/rd_out[0] (fakeram7_64x256).

The turned pins stand on the M5 tracks (``rd_out[0]`` from x = 167.520 to 167.544 um, tracks at 0.012 um plus
multiples of 48 nm), but each is a 24 x 36 nm stub of M4, a horizontal layer, at a 48 nm pitch: there is no
room for an M4 extension between neighbours and none for a V4 enclosure on the stub, so the SRAM's pins can
only be reached from the side that it was drawn with. The SRAMs therefore keep their pin edges vertical, and
with both side by side in a spine 4.8 um taller than they are, one of the two flows (the L1 fill into the
channel, or the fill broadcast out of it) must cross an SRAM above M4.

Detailed route of the committed flow (toproute9 without the withdrawn repair)
------------------------------------------------------------------------------

The global route that the committed flow makes, rebuilt in a folder of its own (the same figures as
toproute8: -74.2 ps, 50 slew misses, 592,733 um, no overflow after 11 extra rounds), was given to the
detailed router on 14 threads while the records were written, beside a CI run. Its first pass::

    [INFO DRT-0199]   Number of violations = 18630.
    [INFO DRT-0267] cpu time = 08:21:00, elapsed time = 00:39:19, memory = 20853.09 (MB), peak = 23863.34 (MB)

against 17,538 violations and 8.55 CPU hours in toproute7, whose global route held back a quarter of M6. The
full M6 capacity therefore did not make the first pass cheaper, which agrees with the spine, not the
global route, setting its cost. The route was stopped in its second pass.


Routed database of the reworked flow (toproute10)
--------------------------------------------------

toproute10 is the first run of the reworked flow to reach a routed database. Its global route is the one
above, made by the committed files in a folder of its own and taken into the top's build folder with its
stamp, so ``make top-route`` started at the detailed route. With 14 threads the route took 3 h 48 min
(detailed route 3 h 41 min, 39.6 CPU hours, peak 27.5 GB), and the fill, final report and GDS another
10 minutes. A CI run shared the machine from the fourth pass on.

.. list-table::
   :header-rows: 1

   * - Pass
     - toproute10
     - toproute7
   * - 0
     - 18,630, 39.3 min
     - 17,538, 39.5 min
   * - 1
     - 3,231, 69.7 min, 13.6 CPU h
     - 2,620, 39.2 min, 8.5 CPU h
   * - 2
     - 2,714, 49.3 min, 9.3 CPU h
     - 1,904, 34.5 min, 6.7 CPU h
   * - 3
     - 334, 37.7 min
     - 69, 20.6 min
   * - 4 to the end
     - 218, 159, 122, 92, 92, 18, 21, 1, 0 in 24.4 min
     - 15, 14, 14, 0 in 30.1 min

The first pass cost the same as toproute7's, but the next three left more violations and took 1.4 to 1.8
times as long. The one flow setting that changed the global route between the two is the full M6 capacity,
so the likely cause is the crowding of M6 over the staging SRAMs, which the global route now fills to its
capacity; the markers of the later passes were not mapped to confirm it. The route is 501,373 um with
548,372 vias.

The final stage's own report (``6_final_corners.rpt``, ``scan_en`` free as in the flow) reads setup -80.6
ps at the slow corner (TNS -213.8 ps), +129.4 ps at the fast one, and hold +9.9 ps (slow) and +2.0 ps
(fast). The worst setup path is the one of the global route: three BUFx2 hold buffers at ``fill_data[32]``,
the last driving 40.3 fF at 337.6 ps to the port buffer ``input189``.

The tree held after routing (``6_clock_balance.rpt``): at the slow corner every port group lies within
-26.7 to +18.1 ps of the flops' mean, the partitions' clock pins within -10.1 to +32.8 ps, and the staging
SRAMs 18.1 and 19.7 ps early.

Sign-off on the routed database before the ECO (``signoff run signoff/tmu.toml -D variant=base --only
timing,routing,antenna``, excerpt ``excerpts/tmu/toproute10_base_signoff.txt``):

- Routing passes (no open, short or rule violation).
- Port-register skew passes at every corner: 24.4 ps (SS), 20.4 ps (TT), 22.0 ps (FF) against 47.17 ps,
  none of 1,275 port registers over. In toproute7 eco4 it was 66.7 ps.
- Hold passes in both modes at every corner, worst +1.96 ps at ``pt_in[221]`` (FF). In toproute7 eco4 it
  missed by 43.3 ps at the ``pt_in`` inputs.
- Capacitance passes. Slew misses at 56 pins (SS), 8 (TT) and 4 (FF), the last four partition inputs of
  ``u_pipe1`` at 90.4 ps against the views' 60 ps; 219 in toproute7 eco4.
- Setup misses at 4 of 21,237 endpoints in the functional mode at SS, TNS -98.1 ps: from ``fill_data[32]``,
  ``[176]`` and ``[149]`` into the fill register by 74.2, 19.4 and 3.6 ps, and by 0.9 ps in the drain's read
  path (``arrival_read_q[4]`` to ``read_id[1]``). TT and FF pass.
- The functional output budget of ``scan_out`` is met by the exception: the exceptions check finds each of
  the five exceptions matched and reasoned.
- The sdc, constrained, corners and parasitics checks pass.

The fill broadcast reaches the east partitions right above and below the staging SRAMs: the ``fill_data``
pins of ``u_pipe1`` and ``u_pipe3`` span x = 184.3 to 265.0 um, and the SRAMs x = 180.6 to 261.1 um, with
2.4 um of spine between them and each partition's edge. Every one of those 512 sinks is reached over an SRAM
on M5 and M6 or along the two strips, which is the demand that fills M6 there; the west partitions'
pins span x = 42.8 to 123.5 um, over the open spine. The routed picture (``tmu_route.png``, made by ``make
top-route-picture TOP_VARIANT=base``) shows the top's M6 and M7 wires spread over both east partitions, up
to their far edges, while over the west partitions there are almost none.

The routed ECO (``make top-eco``) stopped twice before its route was done:

- The first attempt stopped two minutes in, in its first ``repair_design``::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_miss_unit.u_drain.pipe_fill_data\[39\]$_DFF_P_/D' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net u_miss_unit.read_data\[39\]

  The ECO had marked every register and clock cell dont_touch, so that no flop would change size and move
  its clock pin, and the resizer then stops at the first buffer that it puts before such a cell. The ECO
  now bars every flip-flop, latch and clock-gate master from the repair's choice instead, and puts any
  clock cell that the repair resized back to its own master (none was).
- The second attempt repaired 27 slew misses (24 buffers, 3 resized cells), 46 hold endpoints (11
  buffers) and 5 setup endpoints (11 cells resized, 9 of them to a faster threshold voltage), to +11.9 ps
  in its own view with its 10 ps margin; 35 cells added, 11 resized, 77 nets to route again. Its detailed
  route stopped 12 to 19 minutes in, on a net that the repair had not touched::

      [ERROR DRT-1231] Pin u_miss_unit.u_arbiter.in_key_q\[2\]\[4\]$_DFF_P_/SE does not have access point

  A new or resized cell beside a routed pin might have taken the access point that its wire used, so a
  third attempt also routed again the signal nets of every cell within 1 um of a new or resized one (852
  more nets, 929 in all).
- The third attempt made the same repair, reported the same pin 12 to 21 minutes into its detailed route,
  and was killed before the end of that pass, where the second attempt had stopped. A fourth run of the
  ECO, stopped once it had written its database before the detailed route (``6_0_eco_placed.odb``), shows
  that no cell within 3 um and two rows of the flop (an SDFHx1, MX, at x = 158.38 um, y = 93.69 um in the
  spine west of the staging SRAMs) was added, resized or moved, and that none of its nets was touched. The
  neighbours' rule therefore did not address the cause and was taken out again. The cause is still open;
  the likely one is that the router's pin access, run with every routed wire in place, finds the pin's
  access points covered by existing metal, as the sign-off command's help (topic closing) reports for
  ECOs on routed blocks, where destroying the wires of the nets named in DRT-1231 and routing again
  served. The ECO now writes its database before the detailed route, so that such a pin can be examined.

The four-state reset simulation (``make reset-sim TOP_VARIANT=base``) passes on the toproute10 netlist with
the four partitions' route3 netlist, as on toproute7 eco4: from an unknown power-up state it fails, which
the proof covers; with the six miss-queue state flops that are proven 0 under reset deposited, and from
four random states, it agrees with the RTL run (``RESET PASS rtl, tmu_pipe, tmu``, 587 s for the top).

Flat timing (``FLAT_TOP_SPEF=build/signoff/tmu_base/parasitics make flat-sta TOP_VARIANT=base``, with
sign-off's SPEF of both levels) misses only the top's own 74.2 ps at the fill inputs (func SS). Paths into
the partitions have +53.8 ps at worst (``u_pipe1``, SS), where toproute7 eco4 missed by 377.3 ps from the
fill broadcast into ``u_pipe0``; hold is +9.9 ps (SS) and +2.0 ps (FF) in both modes. The 208 gated clock
nets spread by 56.4 ps (SS) at most with hold met, and ``scan_en`` settles at every scan enable 1,357.2 ps
(SS) after the edge.

So the routed ECO has not yet given a database, and the sign-off figures of toproute10 are those of its
routed database before the ECO. Each attempt's detailed route spent about 5 minutes for each tenth of the
die in its first pass, as long as a full route's first pass, although it had at most 929 nets to route.
