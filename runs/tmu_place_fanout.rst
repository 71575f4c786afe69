tmu placement: a fanout bound for the wide nets
===============================================

After the RTL put a clock gate on each storage row (200 ICGx2 at the top), ``scan_en`` drives about 9,400
scan flops and the 200 gates' test enables from one pin on the west edge. ``make top-place``, slow corner,
flow SDC, 5% derates, 28 ps setup uncertainty, ideal clocks, partition views with the clock tree path zeroed
(``tmu_place_views.rst``).

Tool lines before (``3_place_timing.rpt``)::

   100.0  100.0 v input external delay
      5   12.9   45.9  188.6  337.1 v place7583/Y (BUFx5_ASAP7_75t_L)
     56   64.1  131.4  204.5  603.1 v place7463/Y (BUFx5_ASAP7_75t_L)
     45   57.1  116.3  111.0  714.1 v place7462/Y (BUFx5_ASAP7_75t_L)
     58   70.8  117.8  104.0  818.2 v place7460/Y (BUFx6f_ASAP7_75t_L)
                              12.5   slack (MET)

Diagnosis
---------

repair_design built the ``scan_en`` tree for slew and capacitance alone, with stages of fanout 45 to 58 and
wire loads of 57 to 71 fF, 735 ps from the port to the SE pins. The budget of 100 ps leaves the tree most of
the period, and it still came within 13 ps of the limit.

Fix
---

The flow SDC (``constraints/tmu_flow.sdc``) sets ``set_max_fanout 24`` on the design, so repair builds
shallower stages on every wide net. The sign-off SDCs do not carry it.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Worst ``scan_en`` path, slow (ps)
     - 12.5
     - 77.8
   * - Setup WNS, slow (ps)
     - 10.2
     - 13.2
   * - Setup TNS, slow (ps)
     - 0
     - 0
   * - Hold WNS, fast, ideal clocks (ps)
     - 0.0
     - 0.6
   * - Placed cells (taps aside), SLVT share
     - 38,768, 4.4%
     - 39,803, 4.3%
   * - Utilisation outside the macros
     - 50.7%
     - 51.1%

The worst path is now ``l1_req_ready`` into the enables of the 64-bit L1 request register (13.2 ps), which
the RTL sets. Both databases pass ``scripts/check_floorplan_top.py`` and the supply checks, and
``signoff run ... --early`` on the second gives SIGNOFF PARTIAL with lock, placement, sdc, constrained and
exceptions passed. Not checked: clock tree, routing, hold with real clock arrival.
