tmu detailed route: where the time goes
======================================

The top's detailed route took 2 hours 44 minutes on 14 threads in toproute7 and 3 hours 37 minutes in its
routed ECO (eco4), against 45 minutes for the partition on 8 threads. Its first pass costs 8.5 CPU hours,
five times the partition's 1.6, for a die five times larger, yet three quarters of that die lies over the
partitions, where the top has almost nothing to route. This record finds where the router spends the time.
No detailed route was run for it. The figures come from the logs and marker files of both routes, from the
global-route and routed databases of toproute7 and route3, and from a trial global route on a copy of the
top's tree database (``scripts/droute_study.py``, commands at the end).

Passes
------

Passes 0 to 2 rip up and reroute every net of each worker that holds a violation, so each costs about as
much as the first. The partition's passes follow the same pattern at a fifth of the cost.

.. list-table::
   :header-rows: 1

   * - Pass
     - toproute7
     - toproute7 eco4
     - route3 (``tmu_pipe``)
   * - Pin access
     - 4.7 min, 1.0 CPU h
     - 3.5 min, 0.8 CPU h
     - 3.2 min, 0.4 CPU h
   * - 0
     - 17,538, 39.5 min, 8.55 CPU h
     - 18,235, 38.4 min, 8.51 CPU h
     - 10,154, 13.2 min, 1.59 CPU h
   * - 1
     - 2,620, 39.2 min, 8.49 CPU h
     - 2,706, 58.4 min, 12.88 CPU h
     - 1,514, 13.0 min, 1.61 CPU h
   * - 2
     - 1,904, 34.5 min, 6.65 CPU h
     - 2,002, 51.9 min, 10.35 CPU h
     - 1,180, 10.6 min, 1.30 CPU h
   * - 3
     - 69, 20.6 min, 3.89 CPU h
     - 41, 33.5 min, 6.10 CPU h
     - 49, 6.6 min, 0.74 CPU h
   * - 4 to 6, guide tiles
     - 15, 14, 14, 7.8 min in all
     - 13, 13, 5.3 min in all
     - 0, 1.4 min
   * - Stubborn tiles (7, 6)
     - 0, 22.3 min, 4.01 CPU h
     - 0, 29.3 min, 5.96 CPU h
     - not run

Where the first pass spends its time
-------------------------------------

The first pass cuts the die into workers of 7 x 7 gcells (3.99 um) and runs them in four checkerboard
classes, each from the west edge to the east. The progress lines ("Completing 30% with 3945 violations")
therefore time spans of columns within a class. In toproute7, the workers between x = 56 and 168 um took
2.6 and 3.5 times as long as those between 168 and 275 um in two classes, and 0.86 times as long as the next
span east in the other two. A cost per worker fitted to these four ratios has no fixed part and follows the
routed vias (rms error of the log ratio 0.19), the guides (0.22) or the nets (0.27) of each worker. By
any of them, the spine west of the staging SRAMs takes two thirds to five sixths of the pass in 15% of the
workers, and the 3,015 workers over the partitions (75%) take 2 to 10%. The ECO's log gives the same split.

.. list-table::
   :header-rows: 1

   * - Zone (first-pass workers)
     - Spine (585)
     - SRAM end (312)
     - Channel (90)
     - Over partitions (3,015)
     - ``tmu_pipe`` (782)
   * - Area, outside macros (um2)
     - 9,341
     - 1,782 (4,890 with the SRAMs)
     - 1,418
     - 47,326 (none)
     - 10,057 (11,852)
   * - Cells
     - 39,149
     - 6,496
     - 2,628
     - 0
     - 32,254
   * - Cell density outside macros
     - 64.7%
     - 43.7%
     - 12.7%
     - n/a
     - 42.8%
   * - 10 um tiles, median and 90th percentile
     - 0.67, 0.76
     - 0.48, 0.59
     -
     -
     - 0.43, 0.64
   * - Signal pins per um2
     - 14.9
     - 10.3
     - 2.2
     - 0
     - 11.1
   * - Nets per worker
     - 196
     - 97
     - 114
     - 6
     - 94
   * - Routed vias per um2
     - 48.6
     - 14.3
     - 7.8
     - 0.14
     - 28.0
   * - Global-route usage M2, M3, M4, M5
     - 60, 54, 56, 33%
     - 62, 46, 58, 33%
     - 9, 62, 5, 85%
     - blocked
     - 41, 36, 22, 8%
   * - Global-route usage M6, M7
     - 84, 10%
     - 101, 18%
     - 10, 62%
     - 6, 7%
     - not used
   * - Share of the first pass (vias, guides, nets)
     - 84, 69, 66%
     - 13, 17, 17%
     - 2, 5, 6%
     - 2, 9, 10%
     - 100%

Usage is the global route's demand over its derated capacity, shared out from the log's die-wide figure by
each zone's part of the demand (taken from the guides, which add up to the log's demand within 2% on every
layer) and of the free area. With the vias as proxy the spine's first pass costs 25,800 CPU s:

.. list-table::
   :header-rows: 1

   * - First pass, CPU
     - Spine of toproute7
     - ``tmu_pipe`` (route3)
     - Ratio
   * - Per worker
     - 44.1 s
     - 7.3 s
     - 6.0
   * - Per um2 outside macros
     - 2.76 s
     - 0.57 s
     - 4.8
   * - Per signal pin
     - 0.185 s
     - 0.051 s
     - 3.6
   * - Per routed via
     - 0.057 s
     - 0.017 s
     - 3.3

For the whole die, the first pass costs 0.64 CPU s per cell at the top and 0.18 s in the partition, and the
same 0.49 s per um2 of die in both, which is a coincidence of the empty area over the partitions.

Diagnosis
---------

The spine is the cause. Its 39,149 cells sit at 64.7% density between the partition rows, 1.5 times the
partition's 42.8%, and every bus of the top runs along it: the fill broadcast to four partitions, the request
distribution from the west ports, the results and the L1 ports. A spine worker therefore holds twice the nets
of a partition worker, 196 against 94, most of them wires passing through, and its horizontal layers are
full: 60% on M2, 56% on M4 and 84% on M6, where the partition uses 41% of M2 and 22% of M4. Global placement
did not hold the flow's density of 0.60: its routability mode raised the target to 0.68
(``3_3_place_gp.log``, "New target density: 0.68214095"), because the cells do not fit in the spine at 0.60.
The router's cost grows faster than the load: 1.5 times the density and twice the nets cost six times the CPU
per worker. Passes 0 to 2 then repeat that cost, because the 17,538 violations after pass 0 (two thirds on M2
and M3: 3,591 end-of-line keep-outs and 1,076 shorts on M2) leave hardly a spine worker clean.

Passes 3 to 7 start from 1,904 violations (2,002 in eco4) and add 51 minutes (68 in eco4), 30 (35) of them
for the last 14 (13) violations. The
router wrote marker files after pass 5 only (``-drc_report_iter_step 5``), so passes 0 to 3 cannot be placed
on the die. Of the 14 markers after pass 5, 13 lie in the spine: seven on one net's via stack at
(100.2, 115.5) um and five M3 spacings to VDD or VSS, four of them between x = 62 and 84 um, in tiles of 55
to 76% density. The ECO's 13 lie in the spine but for three at (143.6, 0.7) um on M6 and V6, beside the south pass-through
pins. The stubborn-tiles pass runs nine cost variants of each box around such markers, at 22 to 29 minutes.

The global route adds to the horizontal load. It counts 4.42 M6 tracks per gcell edge before its adjustment
and 3.15 after it, of the 8.9 that cross a gcell, and the 0.25 adjustment of ``flow/tmu/grt_layers.tcl``
takes a quarter of what is left. With every M6 shape and M6 via of the grid deleted in a copy, the count rose
only to 5.29, so the straps explain less than a fifth of the shortfall and the rest is not understood.
Horizontal congestion at the SRAM end, where M6 is the only horizontal layer over the staging SRAMs, then
takes 18 extra rounds to clear (20 minutes of the global route), and the markers of its rounds 5, 10 and 15
lie at the SRAM end (290, 162, 10), at the south pass-through pins and over the east partitions, and
hardly in the spine (41, 15, 2). What the global route cannot put on M6 it puts on M4 and M2, the layers the
spine's pins need.

The partitions and their abstract are not a cause. ``tmu_pipe.lef`` has one obstruction rectangle per layer
on M1 to M5, 411 signal pins on M5 along the spine edge and 98 M5 supply stripes, so a smaller abstract has
nothing to remove, and the workers over the partitions hold 6 nets each on M6 and M7. The obstruction stops
1.08 um short of each partition's side edges, and the top routes M3 and M5 wires in those strips beside the
channel (about 280 um of each per 10 um of height) and at the east edge; the partition has no shapes there.

Nothing here explains why the ECO's passes 1 to 3 took 40 to 60% longer than toproute7's with the same
first pass (8.51 against 8.55 CPU h). Its M7 to M9 mesh at half pitch doubled the via arrays that every
worker loads, and the ECO's pass 0 has more V5 and V6 cut-spacing and M7 short violations (167 against 135,
34 against 16), but the machine was also shared during that route, so the cause stays open.

Proposed fix
------------

In order of the time each can save:

- Give the spine room. Its density, not the partition abstract or the router's settings, sets the cost of
  passes 0 to 3. With the die at 1.2:1 and the partitions fixed, the spine is 51.6 um tall. Widening the
  channel to its limit of 12 um adds 3.3 um (64.7% to about 61%); an edge column at the west ports, where the
  spine is densest (72% between x = 0 and 20 um), grows the die and the spine together (12 um of width adds
  10 um of spine, about 52%, and 9% of die area). This is a floorplan decision for the lead. Lowering
  ``PLACE_DENSITY`` alone does nothing, since the placer already overrode 0.60. Cell padding would help pin
  access on M2 only once there is room for it.
- Open M6 to the global route: ``set_global_routing_layer_adjustment M6 0.0`` in
  ``flow/tmu/grt_layers.tcl``. In a trial on a copy of the tree database, the global route moved horizontal
  demand from the pin layers to M6 and stopped detouring over M7, with no overflow (table below). It needed 9
  rounds and 69 s, where the same route at 0.25 had not cleared its overflow after 21 rounds and 14 minutes
  and was stopped. Whether the detailed route gains is not known until it runs; the spine's M2 and M4 loads
  drop by 5 and 8 points, a small part of the gap to the partition. M6 has tracks to spare: the detailed
  route of toproute7 used 30% of the spine's M6 tracks.

.. list-table::
   :header-rows: 1

   * - Global route
     - toproute7 (M6 at 0.25)
     - Trial (M6 at 0.0)
   * - Spine usage M2, M3, M4, M5, M6, M7
     - 60, 54, 56, 33, 84, 10%
     - 56, 48, 48, 35, 82, 7%
   * - SRAM end usage M2, M4, M6
     - 62, 58, 101%
     - 52, 51, 98%
   * - Die-wide demand M2, M4, M6, M7
     - 116,122, 180,232, 149,931, 100,359
     - 104,692, 155,054, 185,203, 56,831
   * - Wirelength, vias
     - 615,872 um, 480,780
     - 566,275 um, 459,333
   * - Rounds to clear overflow, overflow left
     - 18, 0
     - 9, 0

- Write the router's markers after every pass (``-drc_report_iter_step 1``), so that the next slow pass can
  be placed on the die. It costs a file per pass.
- Keep ``-droute_end_iter 64``: the route ends by itself after pass 7 and the limit never binds. ``-or_seed``
  only reorders the same work, and ``-min_access_points`` acts on pin access, which takes 5 minutes. None
  of them was tried.
- For the ECO, route only what changed once the overflow of the changed nets is cleared, as the routed ECO's
  record already proposes: a full route of the die costs the three full passes of the spine again.

Not done
--------

No detailed route was run, so no fix has a measured detailed-route time, and the cost split rests on a model
fitted to eight progress stamps per log. The markers of passes 0 to 3 were never written. The trial global
route ran without ``pin_access`` and is compared with the flow's global route, which ran it; the same route
without ``pin_access`` at the flow's 0.25 was stopped before it finished, so it gives no usage figures. The
cause of the ECO's slower passes 1 to 3 and the global route's count of M6 tracks are not found.

Markers of toproute10's passes
------------------------------

toproute10 wrote the router's markers after every pass (``-drc_report_iter_step 1``, files
``5_route_drc.rpt-N.rpt`` of the base variant), so its later passes can be placed on the die. Each marker
is counted in the zone that holds its corner: the spine west of the staging SRAMs (x under 180.6 um), the
SRAM end (x = 180.6 to 261.1 um), the east strip between the SRAMs and the die's east edge (x over
261.1 um), all three within the spine (y = 88.81 to 140.42 um), the channel between the partition columns,
and the area over the partitions.

.. list-table::
   :header-rows: 1

   * - After pass
     - Markers
     - Spine west
     - SRAM end
     - East strip
     - Channel, over partitions
   * - 1
     - 3,231
     - 2,287
     - 81
     - 803
     - 15, 45
   * - 2
     - 2,714
     - 1,786
     - 62
     - 820
     - 12, 34
   * - 3
     - 334
     - 70
     - 0
     - 264
     - 0, 0
   * - 4
     - 218
     - 0
     - 0
     - 218
     - 0, 0

From pass 3 on, the route works almost only in the east strip, 14.0 by 51.6 um (721.5 um2): after pass 4
every marker lies there, and the passes from 4 to the end (24.4 minutes) take 218 markers down to 0 there; most of them are end-of-line keep-outs on
M4, M3 and M2 and shorts on M2 to M4. The strip holds 3,789 cells with 435.6 um2 of area (60.4%, against
64.7% in the spine west of the SRAMs), among them 304 port buffers and 1,267 hold buffers, a third of the
top's 3,903, counted from the placement of toproute10's routed database. Every net that leaves the strip
westward must cross the staging SRAMs, which block M1 to M4, so the strip's port and hold chains meet the
horizontal shortage over the SRAMs at its mouth. The large hold buffer count comes from the input hold
requirements of the east L1 ports. Moving these hold buffers out of the strip, or giving the strip more
width, addresses the last passes; the first three passes stay in the spine west of the SRAMs, as in
toproute7. Command: the counts come from the marker files and from an instance list of
``6_0_routed.odb`` (the eco variant's copy of toproute10's final database) with the cell sizes of the
platform's LEF; no script for them is committed.

Commands
--------

The study reads the databases and logs named in ``scripts/droute_study.py`` and writes ``study.txt``,
``tiles.csv`` (10 um tiles) and ``workers.csv`` (first-pass workers) to ``STUDY_OUT``::

   openroad -python -no_init -threads 2 -exit scripts/droute_study.py

The trial global route ran on a copy of ``4_cts.odb`` in ``/tmp/droute_study``, in one session of two
threads, with these commands after ``read_db``, and the study read its result::

   set_routing_layers -signal M2-M7
   source flow/tmu/grt_layers.tcl
   set_global_routing_layer_adjustment M6 0.0
   global_route -congestion_iterations 30 -verbose
   write_db /tmp/droute_study/grt_m6.odb

   STUDY_TRIAL_GRT=/tmp/droute_study/grt_m6.odb STUDY_TRIAL_GRT_LOG=/tmp/droute_study/grt_m6.log \
     openroad -python -no_init -threads 2 -exit scripts/droute_study.py
