Runs
====

One row for each run that decided something, failed ones too. Setup is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV derates and 28 ps setup uncertainty, with scan flops and clock gates in. Up to placement
the clocks are ideal and parasitics come from placement, and overflow comes from a trial global route where
one was made. From the clock tree on, the clocks are propagated, and routed runs use extracted parasitics
with each corner's SPEF. Hold is at the fast corner.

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
   * - route1
     - tmu_pipe
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 4 (stalled)
     - tag bank pins against the data bank's M4 obstruction
     - ``tmu_pipe_route.rst``
   * - route2
     - tmu_pipe
     - sign-off
     - +8.3 (func)
     - 0
     - -0.09
     - 0
     - 0
     - 30,652; IR 1.048% (failed)
     - ``tmu_pipe_route.rst``
   * - route3
     - tmu_pipe
     - sign-off, after its ECO
     - +25.9 (func)
     - 0
     - +8.6
     - 0
     - 0
     - 30,743; IR 0.86%; SIGNOFF PASS
     - ``tmu_pipe_route.rst``
   * - toproute1
     - tmu
     - clock tree
     - +30.1 (placed)
     - n/a
     - n/a
     - n/a
     - n/a
     - legalisation failed (DPL-0036), 4,638 hold buffers
     - ``tmu_route.rst``
   * - toproute2
     - tmu
     - global route
     - +5.8 (tree, flow)
     - n/a
     - n/a
     - 0
     - n/a
     - legalisation failed at the east margin, 3,260 hold buffers
     - ``tmu_route.rst``
   * - toproute3
     - tmu
     - global route
     - -19.8 (flow)
     - n/a
     - n/a
     - 0
     - n/a
     - hold repair stalled, stopped
     - ``tmu_route.rst``
   * - toproute4
     - tmu
     - detailed route
     - -182 (flow, ``scan_en`` tree)
     - -29,400 (flow)
     - 25 endpoints
     - 0
     - 9,103 at 60% of pass 0, stopped
     - 45,017 and 2,406 hold buffers (3.08%), SLVT 4.9%, partition route2
     - ``tmu_route.rst``
   * - toproute5
     - tmu
     - global route
     - -10.8 (func, placement parasitics), -445 (flow)
     - -10.8 (func)
     - -19.5 (func, SS)
     - 0
     - not run
     - final partition views; 2,849 hold buffers at the tree
     - ``tmu_route.rst``
   * - toproute6
     - tmu
     - detailed route, not finished
     - -11.6 (flat, func, estimated parasitics)
     - -19.3 (flat, func)
     - -35.6 (flat, FF)
     - 0
     - 21,714 after pass 0, 224 after pass 7, unfinished
     - both levels rebuilt from an empty folder; 14 threads for the route
     - ``tmu_route.rst``
   * - toproute7
     - tmu
     - detailed route
     - not measured
     - not measured
     - not measured
     - 0
     - 17,538 after pass 0, 0 after pass 7
     - both levels rebuilt; first M5 pair 2.7 um off the west edge; M2 and M3 reserved at global routing
     - ``tmu_route.rst``
   * - toproute7 final
     - tmu
     - routed database, GDS, sign-off before the ECO
     - -172.3 (func)
     - -953.1 (func, 18 endpoints)
     - -26.9 (FF), -30.6 (SS)
     - 0
     - 0 (router); deck: see ``tmu_route.rst``
     - 45,196 cells, 6,910.2 um2; 3,109 hold buffers (3.28%)
     - ``tmu_route.rst``
   * - toproute7 eco
     - tmu
     - routed ECO; first run stopped in global routing, second by DRT-1231, third routed but rejected
     - -1,076.6 (func, sign-off)
     - -45,060 (func, 142 endpoints)
     - -7.5 (FF)
     - not run
     - 0 after pass 7 (third run); cell audit fails
     - 35 buffers and 71 resized cells for slew, 257 + 23 hold buffers, 14 resized for setup
     - ``tmu_route.rst``
   * - toproute7 eco4
     - tmu
     - routed ECO: repair, M7 to M9 mesh at half pitch, full route; sign-off
     - -194.1 (func, sign-off)
     - -1,757 (func, 26 endpoints)
     - -42.8 (FF), -42.5 (SS)
     - 0
     - 0 (router); deck clean on 129 of 644 windows
     - 45,630 cells, 6,946.3 um2; 3,440 hold buffers (3.61%)
     - ``tmu_route.rst``
   * - toproute7 flat
     - tmu with 4 tmu_pipe
     - flat timing of the routed top before the ECO
     - -301.0 (func, into ``u_pipe0``)
     - -3,925.6 (func, 44 endpoints)
     - -47.6 (FF), -69.8 (SS)
     - n/a
     - n/a
     - n/a
     - ``tmu_route.rst``
   * - route3 rebuild
     - tmu_pipe
     - route3 rebuilt from an empty build folder (``make pipe-views``, 107 min on 8 threads), full sign-off
       (``make signoff-pipe``, 15 min): SIGNOFF PASS, 29 checks
     - +25.9 (func)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 29,783 synthesised; 4,264.8 um2; 54.2 mW workload power (55.1 in route3)
     - ``excerpts/tmu_pipe/route3_rebuild_signoff.txt``
   * - toproute8
     - tmu
     - global route of the reworked flow; detailed route killed by the kernel for memory, then stopped
       when the machine shut down
     - -74.2 (flow view, input ``fill_data[32]``); +12.7 between registers
     - not measured
     - 189 endpoints repaired at global route
     - 0
     - 18,630 after pass 0, unfinished
     - 3,153 hold buffers at the tree, 51 slew buffers at global route, 50 slew misses left
     - ``tmu_route.rst``
   * - toproute9
     - tmu
     - both levels rebuilt from an empty folder; global route with a further slew repair after it
       (withdrawn); detailed route stopped in pass 0
     - -226.3 (flow view, input ``fill_data[187]``), against -74.2 before the further repair
     - not measured
     - +0.6 (flow view)
     - 0
     - not run to the end
     - 33 buffers and 4 resized in 27 nets by the further repair; slew misses 50 before it, 20 after
     - ``tmu_route.rst``
   * - staging SRAMs turned (trial)
     - tmu
     - floorplan trial on toproute9's synthesis: both staging SRAMs R270, pins facing a channel; stopped at
       pin access of the global route (DRT-0073)
     - +4.8 after placement
     - not measured
     - not measured
     - not run
     - not run
     - target density 0.75 at global placement
     - ``tmu_route.rst``
   * - toproute10
     - tmu
     - first routed database of the reworked flow: toproute9's global route without the withdrawn repair,
       detailed route (3 h 48 min on 14 threads), fill, final report, GDS; sign-off of timing, routing
       and antenna on it (``-D variant=base``)
     - -74.2 (func, ``fill_data[32]``), TT and FF met
     - -98.1, 4 endpoints
     - +2.0 (FF), both modes
     - 0
     - 0 at the end of the route; the routing check passes
     - 501,373 um, 548,372 vias; port-register skew 24.4 ps (SS); slew misses 56 (SS), 8 (TT), 4 (FF)
     - ``tmu_route.rst``, ``excerpts/tmu/toproute10_base_signoff.txt``
   * - toproute10 eco
     - tmu
     - routed ECO on the toproute10 database, with the net of the pin that the router found without access
       point (DRT-1231) routed again in a second attempt; full sign-off
     - +7.3 (func)
     - 0
     - +4.7 (fast)
     - no congestion report from the incremental global route
     - 0 (router), DRC clean on 129 windows
     - 47,560 cells, 7,171.6 um2; 35 added, 11 resized, 78 nets routed again; slew misses 2 (SS)
     - ``tmu_route.rst``, ``excerpts/tmu/toproute10_eco_signoff.txt``
   * - toproute10 ECO
     - tmu
     - routed ECO on the toproute10 database: stopped in repair (RSZ-3006), then twice in detailed route
       at one untouched pin without access point (DRT-1231); a fourth run wrote the database before the
       route, which shows no change near that pin
     - +11.9 in the ECO's own view after repair, not routed
     - not measured
     - not measured
     - not measured
     - not finished
     - 35 cells added, 11 resized; 77 changed nets, 929 with the neighbours' nets
     - ``tmu_route.rst``
   * - toproute10 eco2
     - tmu
     - second routed ECO of toproute10, with the output-port drivers made stronger and a 20% slew margin;
       full sign-off: SIGNOFF OPEN on electrical, 29 checks pass
     - +5.5 (func SS, ``fill_data[176]``), +137.1 (TT), +195.1 (FF)
     - 0
     - +4.7 (FF)
     - no congestion report from the incremental global route
     - 0 (router)
     - 47,634 cells; slew over at 4 partition inputs (SS), ``u_pipe3/fill_data[180]`` at 153.0 ps
     - ``tmu_route.rst``
   * - toproute10 eco2 r2
     - tmu
     - second ECO round on toproute10 eco2 (``make top-eco-r2``): 16 cells added, 1 resized; stopped by
       hand after DRT-1231 in its fifth pass; ran with the platform's list of cells not to use (the
       macro's expansion, found in toproute11 eco)
     - not measured
     - not measured
     - not measured
     - not measured
     - 13 after four passes, not finished
     - 32 nets to route again
     - ``tmu_route.rst``
   * - toproute11
     - tmu_pipe, tmu
     - both levels rebuilt from an empty build folder on a new machine at a3f9852: partition to its views
       (48 min) and sign-off (SIGNOFF PASS, 29 checks), the top through its detailed route (73 min on 14
       threads), fill, final report, GDS
     - partition +25.9 (func SS); top -80.6 (SS, the route's own report), as route3 and toproute10
     - top -213.8
     - partition +8.6 (FF); top +2.0 (fast, own report)
     - 11 extra rounds, none left
     - 0 (router), the passes of toproute10
     - 13.1 CPU h for the top's route against 39.6 on the earlier machine
     - ``tmu_route.rst``
   * - toproute11 eco
     - tmu
     - first round of the routed ECO with the placement estimate, the step-by-step route and a fresh
       route session after DRT-1231 (one restart); full sign-off: SIGNOFF FAIL on one port path (slack,
       electrical), 27 checks pass; the second round stopped in its repair (RSZ-0074)
     - -20.7 (func SS, ``fill_data[32]``), +89.3 (TT), +150.1 (FF)
     - -20.7, 1 endpoint
     - +5.2 (FF), both modes
     - no congestion report from the incremental global route
     - 0 (router), DRC clean on 129 windows
     - 47,559 cells, 7,173.6 um2; 36 added, 7 resized, 78 nets routed again; slew over at 1 pin (SS)
     - ``tmu_route.rst``, ``excerpts/tmu/toproute11_eco_signoff.txt``
   * - toproute11 eco_vt
     - tmu
     - threshold-voltage ECO on toproute11 eco (6 cells to SLVT, no wire changed); full sign-off: 27
       checks pass, slack and electrical fail only on their pending rows (nothing under them), record on
       the old setup figure; with the rows removed, slack and electrical pass
     - +20.8 (func SS, ``fill_data[32]``), +111.4 (TT), +162.4 (FF)
     - 0
     - +5.2 (FF), both modes
     - no route
     - 0 (router), DRC clean on 129 windows
     - 47,559 cells, 7,173.6 um2; no pin over slew (``input189/A`` 319.5 of 320 ps)
     - ``tmu_route.rst``, ``excerpts/tmu/toproute11_eco_vt_signoff.txt``
   * - release1
     - tmu_pipe, tmu
     - ``make signoff`` from a clean clone at 6c9da6f: both levels rebuilt, the routed ECO and the
       threshold-voltage ECO, SIGNOFF PASS at both levels (29 and 30 checks), the project's checks; release 1.0
     - partition +25.9 (func SS); top +20.8 (func SS), +111.4 (TT), +162.4 (FF)
     - 0
     - partition +8.6 (FF); top +5.2 (FF)
     - none left (global route)
     - 0 (router), DRC clean
     - 47,559 cells and 7,173.6 um2 at the top, the figures of toproute11 eco_vt
     - ``tmu_route.rst``, ``excerpts/tmu/release1_signoff.txt``, ``excerpts/tmu_pipe/release1_signoff.txt``
   * - release1r
     - tmu_pipe, tmu
     - ``make signoff`` from a clean clone at 185990c on a new machine (the flow of release 1.0), then the
       layout report of ec36f37 on its databases; SIGNOFF PASS at both levels (29 and 30 checks)
     - partition +25.9 (func SS); top +20.8 (func SS), +111.4 (TT), +162.4 (FF)
     - 0
     - partition +8.6 (FF); top +5.2 (FF)
     - none left (global route)
     - 0 (router), DRC clean
     - 47,559 cells, 7,173.6 um2; 3,901 hold buffers (3.96%), none from the ECO's mend step
     - ``tmu_route.rst``, ``excerpts/tmu/release1r_layout_report.txt``
   * - mendprobe
     - tmu
     - probe: the routed ECO's repair on release1r's base database with the mend floor at 8 ps, and the
       layout report with and without ``hold_mend_*``
     - not measured
     - not measured
     - not measured
     - no route
     - not run
     - 47,625 cells; 66 mend buffers; 3,967 hold buffers counted against 3,901 before
     - ``tmu_route.rst``, ``excerpts/tmu/mendprobe_layout_report.txt``
   * - toproute7 trial ECOs
     - tmu
     - incremental ECO on the toproute7 routed database, stopped in global and in detailed routing
     - not measured
     - not measured
     - not measured
     - not finished (first trial, 50 min on one thread)
     - not run
     - 1,700 cells and 2,579 nets (new views); 630 added, 122 resized, 1,210 nets (old views)
     - ``tmu_route.rst``

The row top8 was made by ``make top-place`` from the committed files after the result credits went from 18 to
19 (the review's finding C1). The partition's stages were found unchanged by content and not rerun.

The flow SDC leaves ``scan_en`` free, so its worst path is often the scan enable tree. The func column holds it
at 0, as sign-off's functional mode does.
