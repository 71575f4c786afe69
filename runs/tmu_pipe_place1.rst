tmu_pipe placement with scan, clock gate and OCV
================================================

The partition from synthesis through detailed placement and timing repair, with the scan flops swapped in,
the clock gate of the RTL, 5% OCV (10% on the SRAMs' typical views) and 28/8 ps uncertainty. Slow and fast
corners were loaded together, and the figures below are from ``flow/tmu_pipe/report_place.tcl`` on the
repaired database with the committed SDC and placement parasitics. ``make -f flow/pipe.mk pipe-place``.

Tool lines::

   [INFO IFP-0102] Core area:                        11342.074 um^2
   [INFO IFP-0104] Effective utilization:                0.522
   [INFO FLW-0913] pins: 411 ports on the south edge, 0.315 um apart
   [INFO FLW-0923] macros: SRAM band 80.880 um wide at x 26.244, y 59.856
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 65 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   func mode (scan_en = 0)
   worst slack max 105.0
   level tmu_pipe (build/tmu_pipe/results/asap7/tmu_pipe/base/3_place.odb)
     cells 32426, SLVT 3763 (11.6%, limit 28%), fill and taps 1624

Diagnosis
---------

Setup holds at the slow corner with 105 ps to spare in the func mode, against the target of no worse than
-47 ps at this stage, so no path goes back to the RTL. The worst functional path is the fill's
read-modify-write into a tag bank (a control flop, the 13-bit tag compare as an OR4, OR4, OR5 tree, then a
fanout of 40 to the write data), 17 stages and 760 ps. The hit decision to the data banks' address has 175 ps
of slack, and the block read into the stage-7 register 460 ps.

With the flow's own constraints the worst path is the ``scan_en`` tree into the SE pins of the fill
registers, at +76 ps. It only exists because the flow leaves ``scan_en`` free, so that shift paths get hold
repair, and sign-off holds it by case analysis in both modes.

Before repair 65 endpoints missed hold at the fast corner, the worst an SRAM write-data input (the macros
want 50 ps of hold), by 11.6 ps. 71 BUFx2 (LVT) buffers repaired them. The SRAM band, pins and grid came out as planned,
and the gate (``make -f flow/pipe.mk pipe-gate``) and the floorplan check passed.

.. list-table::
   :header-rows: 1

   * -
     - After detailed placement
     - After timing repair
   * - Worst setup slack, slow, flow SDC (ps)
     - +75.8
     - +76.2
   * - Worst setup slack, slow, func mode (ps)
     -
     - +105.0
   * - WNS / TNS, slow (ps)
     - 0 / 0
     - 0 / 0
   * - Worst hold slack, fast (ps)
     - -11.6
     - 0.0
   * - Worst hold slack, slow (ps)
     -
     - +11.1
   * - Standard cells (without taps)
     - 32,355
     - 32,426
   * - Cell area with SRAMs (um2)
     - 6,073
     - 6,078
   * - Utilisation, cells and macros over the core
     - 52.2% at synthesis
     - 53.6%
   * - SLVT share
     - 18.9% at synthesis
     - 11.6%

Not checked
-----------

The clock is ideal here, and hold was repaired with no margin, so the fast-corner hold figure says little
before the clock tree is built. Routing congestion was not judged here (see ``runs/tmu_pipe_channels.rst``).
The chains are not stitched yet, and their SI pins are tied low: 3,345 of the placed cells (146 um2) are
tie cells that the stitching will remove.
