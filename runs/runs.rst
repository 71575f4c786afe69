Runs
====

One row for each run that decided something, failed ones too. Setup is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates, 28 ps setup uncertainty, scan flops and clock gates in, ideal clocks and placement
parasitics. Hold is at the fast corner with ideal clocks. No run has reached routing, so the router's DRC count
is not measured yet, and overflow comes from a trial global route where one was made.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 12 8 10 9 7 14 8

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - synth1
     - tmu_pipe
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,038 and 8 SRAMs, 5,575 um2
     - ``tmu_pipe_synth1.rst``
   * - place1
     - tmu_pipe
     - placement
     - +92.7 (func)
     - 0
     - +11.3 (slow)
     - not run
     - not run
     - 32,719, 54% utilisation
     - ``tmu_pipe_place1.rst``
   * - stacks
     - tmu_pipe
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tag banks moved to the back of each stack
     - ``tmu_pipe_stacks.rst``
   * - place2
     - tmu_pipe
     - placement
     - +105.0 (func), +76.2 (flow)
     - 0
     - 0.0
     - 1,922 (failed)
     - not run
     - 32,426, 53.6%
     - ``tmu_pipe_place1.rst``
   * - channels
     - tmu_pipe
     - placement
     - +83.6 (func), +37.1 (flow)
     - 0
     - 0.0
     - 0
     - not run
     - 32,376 and 1,624 taps, 53.6%
     - ``tmu_pipe_channels.rst``
   * - top1
     - tmu
     - placement
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - stand-in RTL, withdrawn flops found
     - ``tmu_place_dont_use.rst``
   * - top2, top3
     - tmu
     - placement
     - -15.7, then -3.2
     - -1,870.6, then -12.3
     - +0.3, then +0.7
     - not run
     - not run
     - 39,001 with a stand-in miss unit
     - ``tmu_place_scan_en.rst``
   * - top4, top5
     - tmu
     - placement
     - +35.3, then +48.5
     - 0
     - n/a
     - not run
     - not run
     - whole RTL before row gating, 43,031 logic cells
     - ``tmu_place_views.rst``
   * - top6
     - tmu
     - placement
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - an edge row off the VSS grid
     - ``tmu_place_edge_rows.rst``
   * - top7
     - tmu
     - placement
     - +13.2
     - 0
     - +0.6
     - not run
     - not run
     - 38,194 (35,268 logic), 39,803 placed
     - ``tmu_place_fanout.rst``
   * - top8
     - tmu
     - placement
     - +30.1
     - 0
     - +0.5
     - not run
     - not run
     - 38,807 (35,793 logic), 40,401 placed, SLVT 5.1%
     - this table

The last row was made by ``make top-place`` from the committed files after the result credits went from 18 to
19 (the review's finding C1). The partition's stages were found unchanged by content and not rerun.

The flow SDC leaves ``scan_en`` free, so its worst path is often the scan enable tree. The func column holds it
at 0, as sign-off's functional mode does.
