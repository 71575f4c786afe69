tmu placement: withdrawn flops from the floorplan and post-placement repair
============================================================================

The first pass of the top through placement (``make top-place``), made to bring the flow up before the top's
miss unit and the partition's views existed. It ran a stand-in of the top RTL with the top's ports and
a placeholder abstract of ``tmu_pipe`` (129.06 x 85.05 um, pins on the south edge). Its timing figures say
nothing about the design and are not kept. It showed one fault of the flow.

Tool lines (``reports/.../3_place_timing.rpt`` of that run)::

   Startpoint: mi_valid[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   ...
     0.0    0.0    0.0 ^ mi_valid[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     2   13.1   47.7   53.7   53.7 ^ mi_valid[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)

Diagnosis
---------

``SDFHx4_ASAP7_75t_SL`` is an SLVT scan flop, which the approved list withdraws. The scan swap had made it an
``SDFHx1_ASAP7_75t_L``. Two ORFS steps resize cells without reading ``DONT_USE_CELLS``: the timing repair at
the end of the floorplan step and the post-placement ``repair_timing`` (3_6). Global placement and
``repair_design`` do read it, so the fault shows only where those two steps sized or swapped a flop.

Fix
---

``flow/tmu/floorplan.tcl`` sources ``flow/common/dont_use.tcl`` before anything is resized, and
``PRE_REPAIR_TIMING_POST_PLACE_TCL`` sources it ahead of the post-placement repair. The cell audit now runs
on the synthesised netlist and on the placed database at every ``top-synth`` and ``top-place``.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After (next run, top RTL)
   * - Withdrawn cells in the placed database
     - SLVT scan flops present
     - none (``cell audit: PASS``)
   * - SLVT share of the placed top
     - not audited
     - 9.0% of 40,679 cells

Not checked: the partition's own flow has the same two steps and is held by its own audit.
