Partition port budgets
======================

Every port of ``tmu_pipe`` is registered on both sides of the boundary. An input port drives a flip-flop
inside the partition and nothing else, and every output port is driven straight from a flip-flop. A path
across the boundary therefore runs from a register of one level, through the channel wiring of the top,
to a register of the other level within one cycle of ``clk``. Its budget is shared between the two levels,
and the partition's share is what its own constraints give it.

Cycle of a boundary path
------------------------

We split the functional cycle as follows. Figures are for the slow corner (SS, 0.63 V, 100 C) from the
kit's Liberty with 5% OCV, for an LVT scan flop and BUFx4 repeaters.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Clock period
     - 943.4
   * - Setup uncertainty
     - 28.0
   * - Left for the path
     - 915.4
   * - Clock to output of the launching flop (SDFHx1, 5 fF)
     - 87
   * - Setup of the capturing flop
     - 32
   * - Buffered wire, per 28 um of M4 or M5 (one BUFx4 stage)
     - 42

On the top's side the longest run is the fill broadcast, which reaches a partition's farthest pin about
130 um along the spine from its register. That takes 87 ps for the flop and about 200 ps of buffered wire,
so about 290 ps. On the partition's side a port flop may be placed anywhere between the pin and the SRAM
band, up to about 100 um of wire away, which is 150 ps plus 32 ps of setup, so about 180 ps. Together that
is 470 ps of the 915 ps.

We give the remaining margin to both sides equally. The top's share of every path is 450 ps, which becomes
the partition's input delay on its inputs and its output delay on its outputs. The partition then has
943.4 - 28 - 450 = 465.4 ps for its own part of each path, and the top keeps the same for its part.
The minimum delays are 0 ps, so each level closes hold on its own side without credit from the other.

Budgets
-------

Delays count from the mean arrival of ``clk`` at the partition's registers (``at_mean_arrival``), so that
they hold once the clock tree is built.

.. list-table::
   :header-rows: 1
   :widths: 40 8 13 13 13 13

   * - Ports
     - Dir
     - func max
     - func min
     - shift max
     - shift min
   * - ``rst_n``, ``req_valid``, ``req_data``, ``miss_credit``, ``fill_valid``, ``fill_key``,
       ``fill_data``, ``cfg_valid``, ``cfg_slot``, ``scan_en``, ``scan_in``
     - in
     - 450
     - 0
     - 4000
     - 0
   * - ``req_pop``, ``res_valid``, ``res_data``, ``miss_valid``, ``miss_key``, ``idle``, ``scan_out``
     - out
     - 450
     - 0
     - 4000
     - 0

In shift mode only the chains carry data, and ``clk`` runs at 10 ns. We give every port 40% of that period on
each side, which leaves the top 4 ns to bring the chains from its scan ports to the partitions.
``rst_n`` is synchronous in the partition (it comes from a register of the top) and takes the same budget as
the data ports. ``scan_en`` is held by case analysis in both sign-off modes and is timed as a data input
only in the flow's own constraints, where its delay is the functional one.

Drivers and loads
-----------------

Each input, ``clk`` included, is driven by a BUFx4 (LVT), the size of the repeaters that the top uses in its
channels, and each output carries 5 fF, about the pin of a flip-flop and 25 um of wire. The timing views that the top reads are
written without the driving cell, because the top's own cells and wires drive the pins there.

Constraint files
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Use
   * - ``constraints/tmu_pipe.sdc``
     - The flow, with ``scan_en`` left free so that shift paths also get hold repair
   * - ``constraints/tmu_pipe_func.sdc``
     - Sign-off mode ``func``, ``scan_en`` = 0
   * - ``constraints/tmu_pipe_shift.sdc``
     - Sign-off mode ``shift``, ``scan_en`` = 1, ``clk`` at 10 ns
