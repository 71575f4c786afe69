tmu_pipe SRAM stacks: where the tag bank sits
=============================================

Each tag bank (fakeram7_64x28, 14.63 x 6.0 um) is stacked on its data bank (fakeram7_128x64, 16.72 x 21.6 um),
and the four stacks stand along the north edge as two back-to-back pairs. The tag bank is 2.09 um narrower
than the data bank, so it has to be aligned either with the data bank's pin edge or with its back edge. This
run placed them aligned with the pin edge, on the synthesised partition, through floorplan and grid
(a scratch build with the same settings as the flow apart from the macro script).

Tool lines (a query of the floorplan database)::

   pocket 40.874-45.054 x 81.456-87.456: 4.18 um wide, rows 20, row length 1.998, cells 40
   pocket 88.314-92.494 x 81.456-87.456: 4.18 um wide, rows 20, row length 1.944, cells 40

Diagnosis
---------

With the pin edges aligned, the two tag banks of a pair stand 4.18 um apart at their backs. After the 1.08 um
row keep-out on each side, the pocket between them holds 20 row pieces of 2 um, each closed by two end caps
(the 40 cells above), and no logic placed there could reach anything but the two tag banks' back edges, which
carry no pins. The grid has to reach these rows too: with the straps at this core width pdngen joined them,
but whether an M5 strap crosses a 2 um row piece depends on the core width, and a narrower core (104 um) left the
rails there unconnected (PDN-0179, unable to repair all channels).

Fix
---

``flow/tmu_pipe/macros.tcl`` now pushes each tag bank to the back of its stack. The two tag banks of a pair
abut, the pocket is gone, and the 2.09 um recess moves to the pin edge above each data bank, where it opens
into the logic channel and gives the data bank's top pins (``clk``, ``ce_in``, ``we_in``) more room.

.. list-table::
   :header-rows: 1

   * -
     - Tag on pin edge
     - Tag on back edge
   * - Pocket between the tag banks
     - 4.18 x 6.0 um, twice
     - none
   * - Stranded row pieces
     - 40
     - 0
   * - End caps in pockets
     - 80
     - 0
   * - Recess at the pin edge
     - none
     - 2.09 x 6.0 um, four times

Not checked: routing. The recess was not yet judged by the router.
