tmu placement: an edge row off the supply grid
==============================================

A static drop estimate on the placed top (``analyze_power_grid`` on the database of the run in
``tmu_place_views.rst``, slow corner, sources at a 50 um bump pitch, 48 mW for each partition and 6 mW for
each staging SRAM, all assumed) stopped at the connectivity check of VSS.

Tool lines::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [WARNING PSM-0038] Unconnected shape on net VSS at (134.622um, -0.009um) - (140.454um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance _54603_/VSS at location (139.347um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

and in the grid step before it::

   [WARNING PDN-0195] Removing 162 via(s) between M1 and M2 at (133.1100 um, 0.0010 um) for VSS

Diagnosis
---------

The core was the whole die, so the channel between the south partitions had a row on the south die edge. Its
VSS rail lies on the edge itself, half outside the die, and pdngen removes every via to it. The 5.8 um rail
piece and the cells on it (a pass-through port buffer among them) were left off the grid. Nothing in the flow
checked supply connectivity, so the placement went through.

Fix
---

- ``flow/tmu/rows.tcl`` (after the floorplan) removes every row that touches the north or south die edge.
- ``flow/tmu/post_pdn.tcl`` runs ``check_power_grid`` on VDD and VSS right after the grid is built, with the
  unplaced cells left out, and ``flow/tmu/report_place.tcl`` runs it again on the placed database. Either
  stops the flow on an unconnected supply.

The next placement ran with this fix and with the RTL that had meanwhile put one clock gate on each storage
row of the result FIFOs and the miss queue (200 ICGx2 at the top, none on the pass-through, which
``flow/tmu/scan.tcl`` now checks).

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - VDD shapes and pins connected
     - yes
     - yes (after the grid and after placement)
   * - VSS shapes and pins connected
     - no (one rail piece, 3 cells)
     - yes (after the grid and after placement)
   * - Supply check in the flow
     - none
     - after the grid and after placement
   * - Cells after synthesis / placed
     - 47,038 / 46,655
     - 38,194 / 38,768
   * - Setup WNS, slow (ps)
     - 48.5
     - 10.2
   * - Setup TNS, slow (ps)
     - 0
     - 0
   * - Utilisation outside the macros
     - 57%
     - 51%

The margin fell because the ready of the L1 port now passes one more gate before the 64 enables of the
request register (10.2 ps), and because ``scan_en`` also reaches the 200 clock gates: its buffer tree across
the spine takes 735 ps, with stages of fanout 45 to 58 (12.5 ps).

The same drop estimate put the worst VDD drop at a standard cell of the top at 5.2 mV (0.8% of 0.63 V), and
17.1 mV at the centre of a partition, where the analysis lumps the partition's assumed 48 mW. The power
figures and the sources are assumptions, so the drop is not a sign-off figure. Not checked: the drop with
the workload's power and the real bump map, which sign-off will judge.
