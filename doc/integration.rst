Integration notes
=================

``tmu`` is delivered as a hard macro of 275.076 x 229.23 um with the four ``tmu_pipe`` partitions and the
two staging SRAMs inside it. The chip sees one clock, one asynchronous reset, the shader core's ports on the
west edge, the L1 ports on the east edge and the 288-bit pass-through bus from the north edge to the south
edge. What happens at each port and register is specified in the document Interface, and the port budgets
in the specification, section Clocks and constraints. This note covers what the chip needs beyond them.

We hand off from the top's database after its routed ECO and its threshold-voltage ECO (toproute11
eco_vt, the flow's variant ``eco_vt``) and the partition's route3. Every figure below names the run whose
database or check gave it; figures from earlier databases are marked as such.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases into ``build/handoff/tmu`` and
``build/handoff/tmu_pipe``. It reads the databases and changes nothing in them, so it runs after the flow or
``make signoff``. The folders are set by ``HANDOFF_TOP_DB``, ``HANDOFF_PIPE_DB`` and ``HANDOFF_OUT``. Each
level's ``manifest.json`` names every file with its SHA-256, the database files it came from with theirs,
and the git commit with the state of the tree.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tmu.gds``
     - Layout, with the partitions' layout merged in. The SRAMs are the kit's abstract memories, which
       have no layout, so their cells are empty and must be replaced by the memories' own GDS
   * - ``tmu.lef``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers``: signal pins, supply pins on M8 and M9,
       and an obstruction over every layer in use
   * - ``tmu_slow.lib``, ``tmu_typ.lib``, ``tmu_fast.lib``
     - Timing models from ``write_timing_model``, each written in a session with its corner alone
   * - ``tmu.v``
     - Netlist without physical-only cells. It instantiates ``tmu_pipe`` (netlist in ``tmu_pipe.v``) and
       ``fakeram7_64x256``
   * - ``tmu_slow.spef``, ``tmu_typ.spef``, ``tmu_fast.spef``
     - Extracted parasitics. ASAP7 has one set of extraction rules, so the three files are the same
   * - ``tmu_func.sdc``, ``tmu_shift.sdc``
     - Constraints of each mode as the timer holds them (``write_sdc``), which need no other file
   * - ``constraints/``
     - The same modes' SDC as kept in the repository. They count the port budgets from the mean clock
       arrival through the sign-off tool's helper, so they run only where it is installed
   * - ``tmu.odb``
     - OpenROAD database
   * - ``cells/``
     - Approved, withdrawn and dont-use cell lists and ``cell_list.tcl``, which derives them from the
       installed kit
   * - ``clock_arrival_*.txt``
     - Clock arrival at the top's registers at each corner (see Clock)

The partition's folder holds the same files for ``tmu_pipe``, without the clock arrival. Its LEF and Liberty
are the views that ``make pipe-views`` wrote from its final database for the top's flow.

The top's timing models are written from the flow's SDC, which leaves ``scan_en`` free so that the models
hold the scan paths too, and without a driving cell, because ``write_timing_model`` would fold one into
every arc. They carry no derate, so the chip's own derates apply to their arcs as to any cell's. Each
input's setup and hold is a single value, taken at an ideal input edge. ``make handoff-check`` loads the hand-off netlist, SPEF and func SDC with the partition's
views and compares the worst slack with the last sign-off. The hand-off SDC names one reference register
for the port budgets at every corner, where sign-off names one at each corner, so a port item's slack can
move by the difference of the two registers' late (setup) or early (hold) arrival; the check measures that
difference and judges the rest. On toproute10 eco every item agrees to 0.0 ps once it is taken out, and
the references themselves moved the port items by up to 2.2 ps (see the run record Hand-off views against
sign-off, toproute10 eco); on toproute11 eco_vt the check passes with every item within 1.0 ps of sign-off
once that difference is taken out.

Instantiation
-------------

The module has no parameters. The macro must be placed in R0, because the pin edges follow the shader core
(west), the L1 (east) and the pass-through bus (north to south). An instance with every port connected::

   tmu u_tmu (
     .clk          (gpu_clk),
     .rst_n        (tmu_rst_n),
     .req_valid    (tmu_req_valid),
     .req_ready    (tmu_req_ready),
     .req_data     (tmu_req_data),
     .res_valid    (tmu_res_valid),
     .res_ready    (tmu_res_ready),
     .res_data     (tmu_res_data),
     .l1_req_valid (l1_req_valid),
     .l1_req_ready (l1_req_ready),
     .l1_req_data  (l1_req_data),
     .fill_valid   (l1_fill_valid),
     .fill_id      (l1_fill_id),
     .fill_data    (l1_fill_data),
     .pt_in        (tile_wr_north),
     .pt_out       (tile_wr_south),
     .scan_en      (scan_en),
     .scan_in      (tmu_scan_in),
     .scan_out     (tmu_scan_out)
   );

Pins
----

The table below is generated by ``make handoff-pins`` (``scripts/handoff_pins.tcl``) from the top's final
database, currently toproute11 eco_vt (the pins have not moved since toproute7 eco4). Spans are the pin
centres along the edge. On the west and east edges the ports are listed from north to south. Each
``pt_out`` bit sits exactly below the ``pt_in`` bit of the same index, so the chip can route the bus straight
through. The pass-through pitch widens where the pins skip the top's M7 supply straps.

.. BEGIN pin table, generated by scripts/handoff_pins.tcl (make handoff-pins) from the top's final database

The die is 275.076 x 229.230 um, and positions count from its lower-left corner.

.. list-table:: Signal pins
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Span along the edge (um)
     - Pitch (um)
     - Pin (um)
   * - ``req_ready``
     - output
     - 1
     - west
     - M4
     - 133.788
     -
     - 0.400 x 0.024
   * - ``req_valid``
     - input
     - 1
     - west
     - M4
     - 133.692
     -
     - 0.400 x 0.024
   * - ``req_data``
     - input
     - 192
     - west
     - M4
     - 115.260 to 133.596
     - 0.096
     - 0.400 x 0.024
   * - ``clk``
     - input
     - 1
     - west
     - M4
     - 115.164
     -
     - 0.400 x 0.024
   * - ``rst_n``
     - input
     - 1
     - west
     - M4
     - 115.068
     -
     - 0.400 x 0.024
   * - ``scan_en``
     - input
     - 1
     - west
     - M4
     - 114.972
     -
     - 0.400 x 0.024
   * - ``scan_in``
     - input
     - 20
     - west
     - M4
     - 113.052 to 114.876
     - 0.096
     - 0.400 x 0.024
   * - ``scan_out``
     - output
     - 20
     - west
     - M4
     - 111.132 to 112.956
     - 0.096
     - 0.400 x 0.024
   * - ``res_valid``
     - output
     - 1
     - west
     - M4
     - 111.036
     -
     - 0.400 x 0.024
   * - ``res_ready``
     - input
     - 1
     - west
     - M4
     - 110.940
     -
     - 0.400 x 0.024
   * - ``res_data``
     - output
     - 160
     - west
     - M4
     - 95.580 to 110.844
     - 0.096
     - 0.400 x 0.024
   * - ``l1_req_valid``
     - output
     - 1
     - east
     - M4
     - 130.428
     -
     - 0.400 x 0.024
   * - ``l1_req_ready``
     - input
     - 1
     - east
     - M4
     - 130.332
     -
     - 0.400 x 0.024
   * - ``l1_req_data``
     - output
     - 64
     - east
     - M4
     - 124.188 to 130.236
     - 0.096
     - 0.400 x 0.024
   * - ``fill_valid``
     - input
     - 1
     - east
     - M4
     - 124.092
     -
     - 0.400 x 0.024
   * - ``fill_id``
     - input
     - 6
     - east
     - M4
     - 123.516 to 123.996
     - 0.096
     - 0.400 x 0.024
   * - ``fill_data``
     - input
     - 256
     - east
     - M4
     - 98.940 to 123.420
     - 0.096
     - 0.400 x 0.024
   * - ``pt_in``
     - input
     - 288
     - north
     - M7
     - 116.176 to 158.928
     - 0.128 to 1.664
     - 0.032 x 0.400
   * - ``pt_out``
     - output
     - 288
     - south
     - M7
     - 116.176 to 158.928
     - 0.128 to 1.664
     - 0.032 x 0.400

.. list-table:: Supply straps on the top layers
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres from (um)
     - Pins
   * - VDD
     - M8
     - horizontal
     - 42
     - 1.6
     - 5.200 to 5.600
     - 4.400 to 226.000
     - 42
   * - VDD
     - M9
     - vertical
     - 50
     - 1.6
     - 5.200 to 5.600
     - 4.400 to 269.200
     - 25
   * - VSS
     - M8
     - horizontal
     - 42
     - 1.6
     - 5.200 to 5.600
     - 2.000 to 223.200
     - 42
   * - VSS
     - M9
     - vertical
     - 51
     - 1.6
     - 5.200 to 5.600
     - 2.000 to 272.000
     - 26

.. END pin table

Clock
-----

``clk`` runs at 0.9434 ns in functional mode and at 10 ns in scan shift. The tree inside the macro reaches
9,568 registers of the top, the four partitions and the two staging SRAMs. The timing models count from an
ideal edge at ``clk`` and hold the tree's insertion delay in their arcs.

The port budgets count from the mean clock arrival at the top's registers, which is the insertion delay that
the chip's clock must be balanced against. Sign-off and the SDC measure it with a ``BUFx4_ASAP7_75t_R``
driving ``clk``. The table gives both that figure and the one from an ideal edge, as the models see it
(toproute11 eco_vt, ``clock_arrival_*.txt``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival, driven clk (ps)
     - Range over the registers (ps)
     - Mean arrival, ideal edge at clk (ps)
   * - SS
     - 509.8
     - 455.9 to 539.8
     - 473.6
   * - TT
     - 373.0
     - 332.3 to 393.6
     - 353.3
   * - FF
     - 295.8
     - 262.9 to 318.0
     - 283.8

A register outside the macro that exchanges data with ``tmu`` sees the full budget only when its clock
arrives at the same time as this mean. An earlier or later clock moves the budget by the difference.

Port budgets
------------

The budgets are given in the specification, section Clocks and constraints, with minimum delays of 0. The
scan ports have 500 ps in functional mode and 2,000 ps in shift mode, and ``scan_en`` has 100 ps. The
scan outputs carry data only in shift mode, so in functional mode only their hold is checked. On
toproute11 eco_vt sign-off finds every input and output budget and every hold check met at SS, TT and FF.
The tightest input is ``fill_data[32]``, +20.8 ps of setup at SS, whose path inside the macro runs on a
wire that the route takes round a staging SRAM; the tightest output is ``l1_req_valid``, +69.4 ps (SS).

Reset
-----

``rst_n`` is active low and asserts asynchronously. Two flip-flops synchronise its release, which takes
effect two ``clk`` edges after it rises. Its assertion must reach the synchroniser within one functional
period, and it has no hold requirement. The behaviour at the ports during and after reset is given in the
document Interface, section Reset. The L1 must be reset with the TMU (Interface, section Integration).

Pass-through bus
----------------

``pt_out`` carries ``pt_in`` exactly two cycles later. The two register stages sit where the channel between
the partitions crosses the spine, have no reset and are never clock gated. Both stages are scan flip-flops
on the top's chains, so while ``scan_en`` is high they shift chain data and ``pt_out`` does not follow
``pt_in``.

Scan
----

The macro has 20 chains, shifted by ``clk`` at 10 ns with ``scan_en`` high. Chain 4p+k is chain k of
partition p, and chains 16 to 19 are the top's own. An inverting chain delivers the complement of the data
shifted in. Lengths and inversion are from the scan shift simulation of toproute11 eco_vt.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flip-flops)
     - Inverting
   * - 0, 4, 8, 12
     - 836
     - no
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - 835
     - yes
   * - 16, 17
     - 2,391
     - yes
   * - 18, 19
     - 2,392
     - no

Both modes hold ``scan_en`` constant by case analysis, so no timing path starts there. The tester must let
it settle for one shift cycle before the capture edge and before the first shift edge. Its latest arrival at
a scan enable is 1,332.3 ps (SS) and 818.9 ps (FF) after the clock edge (toproute11 eco_vt, flat timing).

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Inside it the grid has M1 and M2
rails and M5 to M7 straps, and M8 (horizontal) and M9 (vertical) form a mesh over the whole die whose straps
are listed with the pins above. The chip's grid connects to the M8 and M9 supply pins. The abstract also lists
the ends of some M1, M2 and M6 wires where they touch the die edge, which need no connection.

The static IR analysis assumes supply bumps in a 50 um array per rail, with 16 um pads: VDD at
(25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um from the die's lower-left corner, each feeding the
M9 straps under it. A chip bump pattern that differs from this invalidates the figures below. The 3% static
drop per rail is shared as 1.0% inside a partition and 2.0% at the top, since their drops add. The top reads
1.86% (VDD) and 1.87% (VSS) in toproute11 eco_vt, and the partition 0.86% in route3. Any drop in the chip's
grid and package comes on top of these.

Estimates
---------

The SRAMs have typical timing views only, derated by 10% each way at every corner. Every timing figure that
rests on them, including the timing models' arcs through the staging SRAMs and the partitions, is an
estimate. The SRAM powers used for the IR analysis (3 mW per 128x64, 1.5 mW per 64x28 and 6 mW per 64x256 at
full clock) are estimates too.
