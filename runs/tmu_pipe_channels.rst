tmu_pipe channels beside the SRAM band
======================================

A trial global route (M2 to M5, the platform's 0.25 adjustment) of the placed partition, not kept, to see
whether the floorplan routes before the clock tree is built. The first placement
(``runs/tmu_pipe_place1.rst``) did not.

Tool lines, first placement::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              257398        120507           46.82%             3 /  0 / 1286
   M3              343583        133354           38.81%             0 /  4 / 529
   M4              266257         43495           16.34%             1 /  0 / 18
   M5              253076         23583            9.32%             0 /  4 / 89
   Total          1120314        320939           28.65%             4 /  8 / 1922
   Error: GRT-0116

Diagnosis
---------

Usage is low overall, and 1,707 of the 1,922 overflows lie over the SRAMs, in global-routing cells of zero
capacity. The SRAMs block M1 to M4, and M5 runs vertically, so no wire crosses a macro horizontally. The
placer had put logic in all three channels at the height of the band: the tag compare of each bank next to
its bank, and the cells that combine them or drive all four banks (for example the fill's round-robin flop
at x 18.6 um in the west channel, with loads at x 62 um in the middle one). Each such net ran across a pair
of stacks (19 nets over the west pair, 17 over the east pair) instead of around the band, and the router
could not move it. The rest of the overflow was vertical, in the middle channel, where the pins of two
stacks and that logic meet.

Fix
---

``flow/tmu_pipe/macros.tcl`` puts a soft placement blockage over each of the three channels from the band's
bottom to the top of the core. Global placement keeps the logic below the band, and the channels carry the
SRAM wiring and the buffers that repair inserts (the legaliser and the resizer may still place cells there).
The floorplan check now fails if any channel lacks its blockage.

.. list-table::
   :header-rows: 1

   * -
     - Channels open
     - Soft blockages over the channels
   * - Global route overflow (M2, M3, M4, M5)
     - 1,922 (1,286, 529, 18, 89), GRT-0116
     - 0
   * - Nets across a pair of stacks
     - 36
     - 0
   * - Worst setup slack, slow, func mode (ps)
     - +105.0
     - +83.6
   * - Worst setup slack, slow, flow SDC (ps)
     - +76.2
     - +37.1
   * - Hold buffers after placement
     - 71
     - 51

Setup lost 21 ps, as the logic next to the tag banks moved below the band. The worst path is now a tag
bank's own read-modify-write: 240 ps of read data, the tag compare (XOR2, OR4, OR5, OR5), the merge, and an
AO32 that drives 16 fF of wire up the channel to the write data pin in 141 ps, which leaves 84 ps.

Not checked: detailed routing, and congestion after the clock tree.
