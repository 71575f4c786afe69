tmu placement: the partition's clock tree path in its timing views
==================================================================

The first placement of the whole top RTL with the views of the placed ``tmu_pipe`` (133.45 x 88.81 um, 411
pins on the south edge on M5). ``make top-place``, slow corner, flow SDC (``scan_en`` free), 5% derates,
28 ps setup uncertainty, ideal clocks. Die 275.08 x 229.23 um (1.200:1), channel 8.05 um, spine 51.60 um.
``scripts/check_floorplan_top.py`` passes on both databases.

Tool lines, first run::

   setup wns slow 35.3 ps
   setup tns slow 0.0 ps
   -4787.2 -4787.2 v u_pipe1/miss_valid (tmu_pipe)
   ...
   5196.9   slack (MET)

and in ``tmu_pipe_slow.lib``::

   timing_type : max_clock_tree_path;
   cell_rise(scalar) { values("5063.88916"); }

Diagnosis
---------

The views were written from the partition after placement, before its clock tree, so the model records the
delay of the unbuffered clock net (5,064 ps rise, 3,840 ps fall) as the partition's clock tree path. With
ideal clocks at the top, OpenSTA takes every clock-to-output arc of the partition from that point, so a
partition output arrived about 5 ns before its clock edge. Every path out of the four partitions showed about
5 ns of false slack, and placement repair never looked at them. Paths into the partitions were not affected.

Fix
---

Until the partition's views are written with an ideal clock or after its clock tree, the top's placement
reads a copy of them with the clock tree path set to zero, which leaves clock-to-output at the value of the
partition's own ideal-clock timing (276.7 ps for ``miss_valid``). The second run used that copy, and the miss
side's RTL had moved on between the runs (``tmu_miss_queue``, ``tmu_miss_unit``, ``tmu_fill_staging``,
``tmu_fill_drain``).

.. list-table::
   :header-rows: 1

   * -
     - Views as written
     - Clock tree path zeroed
   * - Setup WNS, slow (ps)
     - 35.3
     - 48.5
   * - Setup TNS, slow (ps)
     - 0
     - 0
   * - Worst path out of a partition (ps)
     - 5,196.9 (false)
     - 224.8 (``u_pipe1/miss_valid`` to ``u_miss_unit.busy``)
   * - Worst path into a partition (ps)
     - 302.5
     - 281.1
   * - Hold WNS, fast, ideal clocks (ps)
     - 0.0
     - 0.6
   * - Cells after synthesis / placed
     - 47,209 / 46,731
     - 47,038 / 46,655
   * - SLVT share, placed
     - 6.7%
     - 4.7%
   * - Utilisation outside the macros
     - 58%
     - 57%

The worst paths of the second run are ``rst_sync_n`` to the ``l1_req_valid`` port (48.5 ps), where the
synchroniser's output gates the port at the far end of the spine, and ``l1_req_ready`` into the enables of
the 64-bit L1 request register (60.4 ps). Both are set by the RTL, and both meet.

The top's figures rest on the partition's placement-stage views and on the staging SRAMs' typical-only view,
so they are estimates. Not checked: clock tree, routing, hold with real clock arrival. The synthesised top
has 43,000 logic cells against a planned 28,000, which the size check of sign-off will not accept.
