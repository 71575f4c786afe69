tmu wire parasitics: estimates against the routed extraction
=============================================================

The top flow times and repairs on estimated wire parasitics until the route is done. Placement, the tree
and its repair use ``estimate_parasitics -placement``, which puts one resistance and capacitance per micron
on the Steiner tree of each net (the platform's ``set_wire_rc -signal``, and for clocks the M5 values that
``flow/tmu/cts_pre.tcl`` sets). The global-route stage uses ``estimate_parasitics -global_routing``, which
applies the platform's ``set_layer_rc`` values to the guides layer by layer. We compared both estimates
with the extraction of the routed ECO database, run toproute7 eco4.

The database is ``build/tmu/results/asap7/tmu/eco/6_final.odb`` and the extraction is sign-off's own
``build/signoff/tmu/parasitics/SS.spef``. It matches the flow's ``6_final_slow.spef`` line for line apart
from the date, and its TT and FF files are the same extraction, because the kit has one RC corner. The
database still holds the guides of the ECO's global route (46,809 of 46,813 nets), so both estimates
were made on the same netlist as the extraction.

The sample holds 2,531 nets:

- the 200 signal nets with the longest routed wire (247 to 673 um);
- the 30 longest clock nets;
- 739 nets of the fill broadcast, which are the nets on the partitions' fill pins and on the buffers and
  inverters in front of them, back to the drain's registers;
- 1,728 pass-through nets, which are the nets on the ``pt_in`` and ``pt_out`` ports and on the data pins
  and outputs of both stages.

For each net and each source the script reads the total capacitance (ground and coupling, wire only),
the sum of the resistors, the Elmore delay from the driver to the slowest load with the load pin
capacitance included, and the wire arc delay of the flow's delay calculator at SS. Nets under 20 um of
routed wire form the class short. Every other net falls in the class of the layer pair that carries most
of its routed length. The run took 1 min 57 s on 2 threads::

   RC_OUT=/tmp/rc_cal/eco4 openroad -no_init -exit scripts/rc_calibration.tcl

Tool lines (``summary.txt``)::

   placement: 2531 nets read from /tmp/rc_cal/eco4/placement.spef, 0 errors, 0 resistors closing loops left out, 14 s
   global_route: 2531 nets read from /tmp/rc_cal/eco4/global_route.spef, 0 errors, 375 resistors closing loops left out, 25 s
   routed: 2531 nets read from build/signoff/tmu/parasitics/SS.spef, 0 errors, 0 resistors closing loops left out, 44 s
   group        nets routed/steiner      routed/global       ohm/um              fF/um
   signal        200 1.65 (1.06-2.95)    0.94 (0.91-0.97)    17.98 (14.87-21.65) 0.17 (0.15-0.19)
   pipe_fill_data[180]        signal+fill         672.8    793.1        170.9   -622.2        814.3    +21.1

Ratios
------

Each cell gives the routed value over the estimate, as the median and the 10th to 90th percentile. A
ratio above 1 means that the estimate is low.

.. list-table::
   :header-rows: 1

   * - Group, class
     - Nets
     - Placement C
     - Placement R
     - Placement Elmore
     - Global route C
     - Global route R
     - Global route Elmore
   * - Signal, M4-M5
     - 57
     - 1.13 (1.03-1.41)
     - 0.72 (0.58-0.87)
     - 0.84 (0.65-1.35)
     - 0.99 (0.92-1.05)
     - 0.99 (0.96-1.05)
     - 1.00 (0.92-1.15)
   * - Signal, M6-M7
     - 143
     - 1.78 (1.13-2.92)
     - 1.01 (0.58-1.60)
     - 1.74 (0.66-4.76)
     - 1.00 (0.92-1.10)
     - 0.98 (0.92-1.02)
     - 0.99 (0.90-1.18)
   * - Clock, all
     - 30
     - 1.23 (0.86-1.75)
     - 1.10 (0.93-1.79)
     - 1.39 (0.91-3.59)
     - 0.98 (0.73-1.16)
     - 0.87 (0.83-0.93)
     - 0.94 (0.80-1.20)
   * - Fill, M2-M3
     - 55
     - 1.02 (0.90-1.10)
     - 1.30 (0.96-1.53)
     - 1.37 (1.06-2.11)
     - 0.95 (0.86-1.05)
     - 0.90 (0.69-0.99)
     - 1.05 (0.75-1.23)
   * - Fill, M4-M5
     - 213
     - 1.11 (0.90-1.34)
     - 0.74 (0.60-0.95)
     - 0.87 (0.63-1.27)
     - 0.99 (0.85-1.11)
     - 0.99 (0.92-1.07)
     - 1.02 (0.87-1.19)
   * - Fill, M6-M7
     - 198
     - 1.26 (1.00-2.01)
     - 0.70 (0.50-1.21)
     - 0.87 (0.52-2.68)
     - 1.02 (0.93-1.12)
     - 0.98 (0.93-1.03)
     - 1.03 (0.90-1.19)
   * - Fill, short
     - 273
     - 0.99 (0.74-1.25)
     - 1.62 (1.28-1.99)
     - 1.76 (1.27-2.31)
     - 0.67 (0.41-0.99)
     - 0.69 (0.53-0.91)
     - 0.80 (0.56-1.28)
   * - Pass-through, M2-M3
     - 49
     - 1.00 (0.77-1.45)
     - 1.03 (0.87-1.33)
     - 1.37 (0.90-2.36)
     - 1.02 (0.82-1.19)
     - 0.87 (0.82-0.93)
     - 1.15 (0.92-1.58)
   * - Pass-through, M4-M5
     - 121
     - 1.15 (0.97-1.29)
     - 0.75 (0.60-0.95)
     - 1.08 (0.77-1.29)
     - 1.14 (0.95-1.29)
     - 0.94 (0.86-1.00)
     - 1.37 (1.09-1.73)
   * - Pass-through, M6-M7
     - 331
     - 1.20 (0.82-4.79)
     - 0.62 (0.45-2.77)
     - 0.76 (0.43-15.02)
     - 0.98 (0.82-1.28)
     - 0.95 (0.90-1.01)
     - 1.07 (0.84-1.60)
   * - Pass-through, short
     - 1,227
     - 0.99 (0.77-1.25)
     - 1.47 (0.91-1.95)
     - 1.55 (1.06-2.28)
     - 0.81 (0.45-1.14)
     - 0.76 (0.51-0.96)
     - 0.92 (0.59-1.36)

The flow's delay calculator gives the same picture as the Elmore delay (``sta_delay`` in the summary).

Diagnosis
---------

The global-route estimate tracks the extraction where the long wire runs. For signal and fill nets on M4
to M7, the median capacitance and resistance lie within 0.98 to 1.02 of the extraction, and the Elmore
delay within 0.99 to 1.03. Pass-through nets on M6 and M7 are within 0.95 to 1.07. Nets that run mostly on
M2 and M3 have 10% to 13% less resistance in the extraction than in the estimate, which agrees with the
layer fit below. Two classes fall outside these limits. The clock nets' resistance is 13% lower than
estimated, because their guides run 15% longer than their routes near the sinks. The pass-through nets
on M4 and M5 carry 14% more capacitance than estimated and 37% more Elmore delay. Their bus bits run side
by side and couple more than the layer average. Nets under 20 um are overestimated by about 30% because
of the global-route grid, which costs nothing in delay.

The placement estimate is right at the median long net by cancellation. The extraction gives 0.17 fF per
routed micron, close to the platform's 0.173, but only 18 to 20 ohm per routed micron on long nets, which
run mostly on M4 to M7, against the 32.3 of the estimate. Routes on long fill and pass-through nets are 3%
to 10% longer than their Steiner trees at the median. The extraction has 13% to 14% more capacitance
than the estimate and 24% to 26% less resistance, and the Elmore ratio lands at 0.93 (fill) and 1.01
(pass-through).

The spread comes from detours, and no value per micron predicts them. The 200 longest signal nets route
1.65 times their Steiner length at the median (2.95 at the 90th percentile). Of the 20 sampled nets with the
largest routed delay, 18 are bits 141 to 180 of ``pipe_fill_data``. Their placement estimate is 164 to 187
ps, but they route at 358 to 793 ps. Bits 128 to 223 route 1.71 to 1.94 times their Steiner length at the
median, where bits 0 to 127 route 1.03 to 1.05 times. ``pipe_fill_data[180]`` runs 672.8 um, 320 um of it
on M7, against a Steiner tree of about 275 um. Its INVx6 driver and 113 fF load set the flat setup miss
into ``u_pipe0``. The global-route estimate sees the detours. Of the 173 sampled nets with a routed
Elmore delay over 100 ps, 166 come within 20% in the global-route estimate and 50 in the placement
estimate. The worst errors are +142.5 ps and -622.2 ps. The pass-through ports detour too. 100 of the 501
long pass-through nets route over twice their Steiner length, all on ``pt_in`` (32) and ``pt_out`` (68),
up to 11.9 times at ``pt_out[230]`` (13 um of Steiner tree, 156 um routed).

The extraction exceeds the clock estimate at M5 by 23% in capacitance, 10% in resistance and 39% in
Elmore delay. The clock nets carry 0.19 fF and 27.4 ohm per routed micron, which includes their many vias
to the sinks. The platform's own clock value (51.4 ohm/um, 0.145 fF/um) would give ratios of 0.41 in
resistance and 1.46 in capacitance, so the M5 setting in ``cts_pre.tcl`` is the better start.

A least-squares fit over the 1,031 sampled nets of 20 um or more explains the extracted resistance of
each net within 0.98 to 1.03 (10th to 90th percentile) from its routed length by layer and 16.0 ohm per
via. The fit gives 30.1 ohm/um on M2 against the platform's 46.2. M3 and M4 come out 11% to 13% lower
than the platform's values, and M5 to M7 about 4% lower. Capacitance per layer is within 10%. The
platform's higher values offset the 6% excess length of the guides, so the fit should not replace them for
the global-route estimate. With the fit in place (trial A below), the global-route resistance medians of
the long signal, fill and pass-through nets moved from 0.94 to 0.98 up to 1.00 to 1.05, and their Elmore
medians from 1.00 to 1.14 up to 1.06 to 1.19.

Correction
----------

We tried two sets of values on the same database and extraction, each with its own file of
``set_wire_rc`` and ``set_layer_rc`` lines read after the flow's values (``RC_TRIAL_TCL``). Trial A matches
every median of resistance and capacitance, using the fill group's wire values and the layer fit.
Trial B keeps the signal resistance, raises the signal capacitance to the median of the long fill and
pass-through nets, and puts the clock on its own fitted values.

.. list-table::
   :header-rows: 1

   * - Placement estimate, median routed over estimate
     - Flow values
     - Trial A
     - Trial B
   * - ``set_wire_rc -signal`` (kohm/um, fF/um)
     - 3.23E-02, 1.733E-01
     - 2.45E-02, 1.97E-01
     - 3.23E-02, 1.97E-01
   * - ``set_wire_rc -clock`` (kohm/um, fF/um)
     - M5 (1.93E-02, 1.716E-01)
     - 2.13E-02, 2.10E-01
     - 2.13E-02, 2.10E-01
   * - Fill, 466 long nets, C, R, Elmore
     - 1.13, 0.76, 0.93
     - 1.00, 0.99, 1.12
     - 1.00, 0.76, 0.85
   * - Pass-through, 501 long nets, C, R, Elmore
     - 1.14, 0.74, 1.01
     - 1.00, 0.96, 1.18
     - 1.00, 0.74, 0.90
   * - 200 longest signal nets, C, R, Elmore
     - 1.54, 0.86, 1.32
     - 1.36, 1.13, 1.54
     - 1.36, 0.86, 1.17
   * - Clock, 30 nets, C, R, Elmore
     - 1.23, 1.10, 1.39
     - 1.00, 1.05, 1.19
     - 1.00, 1.03, 1.16
   * - ``pipe_fill_data[180]``, Elmore error (ps)
     - -622.2
     - -646.8
     - -600.4

Trial A also changes the layer values, and its clock figures differ slightly from trial B's. It gets each
median total right, but the median long fill and pass-through nets become 12% to 18% optimistic in delay,
and the longest nets get worse. Trial B gives the drivers their extracted load at the median and puts the
median long fill and pass-through nets 11% to 18% on the pessimistic side. It also brings the 200 longest
nets from 1.32 to 1.17 and the clock from 1.39 to 1.16.

We recommend the following:

- Put ``set_wire_rc -clock -resistance 2.13E-02 -capacitance 2.10E-01`` in place of ``-layer M5`` in the
  tree stage.
- Estimate signal wires at ``set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.97E-01``. The
  platform's ``setRC.tcl`` can't be edited, but a flow file named by ``LAYER_PARASITICS_FILE`` that sources
  it and then sets this line will be read by ORFS's ``load.tcl`` in its place. Note that ``detail_place.tcl``
  and ``open.tcl`` still read ``setRC.tcl`` directly.
- Keep the platform's ``set_layer_rc`` values for the global-route estimate.
- Time the fill broadcast on global-route parasitics before the detailed route, and repair its setup
  there. The detours of bits 128 to 223 cost up to 622 ps that no placement value can show. The flow
  skips repair at global routing now (``SKIP_INCREMENTAL_REPAIR = 1``), because hold repair stalled there.
  A setup-only repair on these nets, or a layer range that keeps the broadcast's trunks on M6 and M7 clear
  of the pass-through bus, has not been tried.

Checks and what was not run
---------------------------

The script fails on a bad input. With ``RC_SPEF`` pointing at a file that does not exist, it stops
before reading the design::

   FAIL missing /tmp/rc_cal/no_such.spef
   rc calibration: FAIL

We also gave it a copy of the extraction with the ``*D_NET`` of ``pipe_fill_data[180]`` removed. It read
every source, reported the net and exited with status 1::

   ERROR /tmp/rc_cal/bad_missing_net.spef: pipe_fill_data[180]: no *D_NET
   FAIL 1 errors in the parasitics, 1 nets missing
   rc calibration: FAIL

The following were not run or not checked, or have weaknesses:

- Neither trial was run through the flow, so its effect on repair and on the routed slack is not known. The
  layer fit is judged on the same nets that it was fitted to.
- The branch for a database without guides, which leaves the global-route estimate out, was not
  exercised.
- Only the slow corner was timed. The kit has one extraction corner.
- The Elmore delay is taken on a spanning tree. The global-route networks of 336 sampled nets hold loops
  (375 resistors), which it leaves out. The delay calculator's wire delays, which keep them, agree at the
  medians.
- Output ports count as no load.
- The clock sample is small (30 nets), and its 10th to 90th percentiles are wide (capacitance 0.86 to 1.75).
- Two clock buffers of the top drive nets with neither a load nor a wire (``clkbuf_5_14__f_clk_regs`` and
  ``clkbuf_5_29__f_clk_regs``).
