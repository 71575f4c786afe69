tmu placement: the scan enable tree and the channel
===================================================

Two placements of the top RTL (``make top-place``), with a stand-in for the miss unit, which was not yet
written, and a placeholder abstract of ``tmu_pipe`` (129.06 x 85.05 um, 411 pins on the south edge on M5).
Die 266.3 x 221.9 um, channel 8.08 um, spine 51.84 um. Slow corner, flow SDC (``scan_en`` free), 5% derates,
28 ps setup uncertainty, ideal clocks.

Tool lines, first run (``3_place_timing.rpt``)::

   setup wns slow -15.7 ps
   setup tns slow -1870.6 ps
   -15.7 scan_en -> g_result[0].u_result_fifo.mem[2][10]$_DFFE_PP_
   -15.6 scan_en -> g_result[0].u_result_fifo.mem[17][4]$_DFFE_PP_

Diagnosis
---------

All of the 40 worst endpoints were SE pins fed by ``scan_en``. The flow SDC leaves ``scan_en`` free so that
shift paths get hold repair, which also times its tree to about 7,900 scan flops at the functional period.
With 500 ps of input delay the tree had 387 ps, and repair chose to size the tree rather than the real
paths. In sign-off ``scan_en`` is a constant in both modes, and it switches long before any shift or capture
edge, so its budget is ours to set.

The placement picture also showed the channel between the partition columns filled along its whole length,
mostly with the pass-through stages, which the floorplan puts at the crossing of channel and spine.

Fix
---

- ``scan_en`` takes 100 ps of input delay in every mode (``constraints/tmu_*.sdc``), and the draft sign-off
  configuration states the same budget.
- ``flow/tmu/macros.tcl`` puts soft placement blockages over the channel, leaving 10 um at the north and
  south edges for the pass-through port buffers.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Setup WNS, slow (ps)
     - -15.7
     - -3.2
   * - Setup TNS, slow (ps)
     - -1,870.6
     - -12.3
   * - Hold WNS, fast, ideal clocks (ps)
     - 0.3
     - 0.7
   * - Cells in the channel, away from its ends
     - most of its length
     - 193 (repair buffers)
   * - Pass-through flops in the spine / in the channel ends
     -
     - 411 / 165
   * - Placed cells, SLVT share
     - 40,679, 9.0%
     - 40,593, 8.8%

Figures rest on a placeholder partition abstract and a stand-in miss unit, so they are estimates of the flow
and not of the design. Not checked: routing, clock tree.
