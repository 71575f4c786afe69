Hawleyite TMU specification
===========================

The Hawleyite TMU is the texture unit of one shader core. It decodes PVRTC1 4bpp textures and returns
bilinear-filtered ARGB8888 samples, four per clock, one from each of four identical pipes. Each pipe keeps its
own block cache. Misses go to the L1 through one shared miss queue, and fills come back through a staging
memory that broadcasts them to the pipes that asked. The unit is built on ASAP7 at 1.06 GHz (0.9434 ns) with
the approved cell list, as four hardened ``tmu_pipe`` partitions around the top level ``tmu``.

The ports and everything seen at them are in the interface section (Interface). The decode arithmetic is in
the section Texture addressing and decode, and the cache and miss protocol in the section Cache protocol. The
reference model (``model/tmu_ref.py``) follows this text bit for bit.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top level, RTL top and sign-off name
     - ``tmu``
   * - Partition, hardened once and placed four times
     - ``tmu_pipe``, instances ``u_pipe0`` (north-west), ``u_pipe1`` (north-east), ``u_pipe2``
       (south-west), ``u_pipe3`` (south-east)
   * - Clock
     - ``clk`` at both levels
   * - Reset
     - ``rst_n``, active low. Asynchronous at ``tmu`` and synchronised by two flip-flops, synchronous at
       ``tmu_pipe``
   * - Modes
     - ``func`` (0.9434 ns, ``scan_en`` = 0) and ``shift`` (10 ns, ``scan_en`` = 1)
   * - Texel lanes per pipe
     - ``TEXEL_LANES`` = 4

Data flow
---------

A request beat carries four sample lanes, one for each pipe. The top registers the beat at the port, decodes
it and reads the descriptor slot of each lane, then sends each sample as a 56-bit packet to its pipe through a
distribution register next to that partition. A configuration beat instead writes a descriptor slot once the
unit has drained (see Cache protocol).

Each pipe looks up the one, two or four groups of blocks that its sample's quad needs. On a hit it reads the
four blocks from its four data banks in the next cycle, decodes the four texels and filters them. On a miss it
sends the missing group keys to the top, replays the lookup, and meanwhile probes the samples queued behind so
that their misses go out early. The top merges misses from all pipes in a 64-entry miss queue, requests each
group once from the L1, stages the fills and sends each one to the pipes that missed it.

Results return to per-pipe result FIFOs at the top, and the beat assembly puts one result beat together for
each request beat, in request order.

Pipeline and latency
--------------------

Cycle 1 is the cycle in which a beat is taken at the request port. A register named in a row is loaded at the
end of that row's cycle, and a port signal is given in the cycle in which it is high. The partition rows are
those of a sample that reaches an empty lookup.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Level
     - Stage
   * - 1
     - top
     - Request register at the port
   * - 2
     - top
     - Op decode, descriptor read, per-pipe packet register
   * - 3
     - top
     - Distribution register next to each partition
   * - 4
     - pipe
     - Input register
   * - 5
     - pipe
     - Address generation (quad origin, wrap or clamp, low-resolution pair, groups, sets and tags), written into
       the sample queue and the lookup register
   * - 6
     - pipe
     - Tag read of the four banks at the head's sets
   * - 7
     - pipe
     - Tag compare, hit and replay decision, data read of the four banks at the hit ways
   * - 8
     - pipe
     - 4:1 block crossbar into neighbourhood order, datapath input register
   * - 9
     - pipe
     - Unpack colour A and B of the four blocks, modulation bits, horizontal upscale
   * - 10
     - pipe
     - Vertical upscale, four texel lanes
   * - 11, 12
     - pipe
     - Modulation blend, standard or punch-through, and conversion to 8 bits
   * - 13, 14
     - pipe
     - Bilinear filter of the quad
   * - 15
     - pipe
     - Output register
   * - 16
     - top
     - Result landing register
   * - 17
     - top
     - Result FIFO head, beat assembly and port register

A beat whose samples all hit is therefore on ``res_valid`` in cycle 18, 17 cycles after it was taken, against
the limit of 18. The plan had 16. The extra cycle is the lookup register between address generation and the
tag read, which keeps address generation out of the lookup loop. Every partition port is registered on both
sides of the boundary.

A head that misses sends its first missing group from the registered missing flags. With the miss unit idle,
the request is on the L1 port 16 cycles after the beat. Cycles 8 and 13 below are x and X of the timelines in
Cache protocol.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Level
     - Miss of the head
   * - 7
     - pipe
     - Tag compare misses, missing flags register
   * - 8
     - pipe
     - First missing group selected, miss register
   * - 9
     - top
     - ``miss_valid`` and ``miss_key`` at the partition port, miss unit input register
   * - 13
     - top
     - Q2 allocates a queue entry
   * - 17
     - top
     - ``l1_req_valid`` at the port

The lookup's hit and replay decision closes in one cycle. The tag banks' read data is compared on both ways of
each bank, and the hit, an AND over the four banks, goes to flip-flops only: the lookup register's select, the
probe and miss flags. The tag-bank address of the next cycle never depends on the compare of the same cycle.
After a head's first compare the next sample's sets are read whatever the outcome, so streaming hits keep one
sample per clock, and a miss turns that read into the first probe. The path from the tag banks' clock-to-output
(218 ps) through the compare into the flip-flops, and the fill's path from the tag read to the tag write data,
are the tightest in the partition, together with the way match of each bank, which selects that data
bank's way in the same cycle. The period less the SRAM's clock-to-output time and the 28 ps of setup
uncertainty leaves 697 ps for the compare and the flip-flop's setup, and 647 ps for the fill's new tag word and
the data bank's way bit, which also meet the SRAM's 50 ps setup.

A quad never needs a second bank cycle. With tx0 and tx1 the quad's texel columns after wrap or clamp, the
low-resolution pair is b = floor((tx0 - 2) / 4) and b + 1, and both texels take their weights from that pair.
The four blocks of a quad are therefore one 2x2 block neighbourhood, one block in each parity bank. The case
of a quad spanning 3x3 blocks is the one in which the far block's weight is zero, and it is served in one
cycle. With four texel lanes a pipe finishes one sample per clock, so the unit sustains four samples per clock
on hits.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 12 24

   * - Use
     - Macro
     - Per partition
     - Top
     - Organisation
   * - Block data, one bank per block x/y parity
     - fakeram7_128x64
     - 4
     - 0
     - {way, set} by one 64-bit block
   * - Tags, the same in all four banks
     - fakeram7_64x28
     - 4
     - 0
     - set by two ways of {valid, tag[12:0]}
   * - Fill staging, used ping-pong
     - fakeram7_64x256
     - 0
     - 2
     - fill id by one group

That makes 34 macros. Each sits behind a wrapper (``tmu_sram_data``, ``tmu_sram_tag``, ``tmu_sram_stage``).
The kit ships no simulation model for them, so the repository has its own (``sim/``). Their timing views are
typical only, and every figure that rests on them is an estimate.

A line of the cache is one Morton-ordered 2x2 group of blocks, held at one (set, way) in all four data banks,
one block per parity bank. With gx and gy the block coordinates divided by 2, the set is {gy[2:0], gx[2:0]} and
the cache tag is {slot, gy[7:3], gx[7:3]}. The four tag banks hold the same tags so that the one, two or four
groups of a quad, which always lie in different sets, are looked up in one cycle.

Clocks and constraints
----------------------

One functional clock, ``clk``, runs at 0.9434 ns. Shift mode uses the same pin at 10 ns, and capture is timed
by functional mode. Both modes use 28 ps of setup and 8 ps of hold uncertainty and 5% early and late derates
on cells and nets, at the slow corner (SS, 0.63 V, 100 C) for setup and at both the slow and the fast corner
for hold.

Top-level port budgets count from the mean clock arrival at the top's registers. Sign-off holds each register
on a port path to within 5% of the period (47.17 ps) of that mean at every corner. The tree is built by the
tool and then balanced in four groups: the shader port registers at the west end, the L1 port registers at
the east end, the two pass-through stages where the channel crosses the spine, and the scan ports' first
and last flops. A leaf buffer whose port registers are more than 20 ps late at the slow corner is fed one
level higher up the tree, and one more than 20 ps early gets a buffer in front. The partitions' flops see
the clock at their ``clk`` pin plus their own insertion delay (268 ps slow, 162 ps fast), which the tree
builder leaves about 60 ps ahead of the top's flops. Each partition clock pin gets buffers in front until
the sum is within 15 ps of the top's mean at the slow corner, so that both sides of every boundary register
count from the same edge as their budgets do.

A partition's timing view gives each input one setup and one hold value, taken at one input transition.
The slow view takes them at 60 ps, and every view limits each data input of the partition to 60 ps, so the
top's repair and sign-off keep every input at or under the transition that the setup figures assume. The
fast and typical views take an ideal input, which gives the longest hold requirement. At the slow corner the
view's hold values are therefore up to 22 ps short for an input that switches faster than 60 ps, and the
flat timing check, which reads the partition's own netlist, judges those paths exactly.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Input delay
     - Output delay
   * - ``req_valid``, ``req_data``, ``res_ready``
     - 380 ps
     -
   * - ``req_ready``, ``res_valid``, ``res_data``
     -
     - 400 ps
   * - ``l1_req_ready``, ``fill_valid``, ``fill_id``, ``fill_data``
     - 500 ps
     -
   * - ``l1_req_valid``, ``l1_req_data``
     -
     - 500 ps
   * - ``pt_in``
     - 470 ps
     -
   * - ``pt_out``
     -
     - 470 ps

The two ready signals travel with the shader side they belong to, so ``req_ready`` has the result budget and
``res_ready`` the request budget. Minimum delays are 0. In shift mode and on the scan ports, which the
specification's limits leave to us, every port gets a delay too, since a port with none would be an
unconstrained endpoint. The scan ports have 500 ps in functional mode and 2 ns in shift mode. ``scan_out``
carries data only in shift mode (Interface, section Scan), so in functional mode its setup check is removed
with ``set_false_path -setup`` and its hold check stays; the flow's own constraints keep the 500 ps.
``rst_n`` is asynchronous: it is bounded by ``set_max_delay -ignore_clock_latency`` and its hold check is
removed with ``set_false_path -hold``. The partition's own port budgets are derived in the section Partition
port budgets.

Reset
-----

``rst_n`` is synchronised by two flip-flops, which are the only ones with an asynchronous reset and the only
ones outside the scan chains. The synchronised reset is distributed through registers and is synchronous
everywhere else, so scan shifting never disturbs it. Reset clears every control register. Datapath registers
and the pass-through stages have no reset, and the pass-through keeps passing data during reset.

Test and clock gating
---------------------

Every flip-flop except the two of the reset synchroniser is a scan flip-flop. Each partition has four chains,
and the top has four of its own, stitched by location after placement. Each partition gates the clock of its
pipeline registers with one integrated clock gate whose test enable is ``scan_en``, and opens it only while
the partition has work. The partitions' boundary registers and the pass-through stages are never gated.

The top gates its large storage arrays by row: one gate for each of the 19 entries of every result FIFO, and
two for each of the 64 miss queue entries (key and partition mask). ASAP7 has no flip-flop with a load enable,
so each row gate replaces one multiplexer per stored bit, and the top's synthesized netlist falls from about
43,000 to 35,800 cells, under the 42,000 that the size check allows. The shift-mode constraints hold
``scan_en`` by case analysis, so the tester must let ``scan_en`` settle for a shift cycle before the capture
edge. Every gate takes ``scan_en`` as its test
enable, so every row shifts in scan mode.

Floorplan
---------

The die is a 1.2:1 rectangle, wider than tall. The spine runs west to east through the middle, and the four
partitions sit 2x2 around it, the north pair in R0 and the south pair mirrored about the x axis (MX), each with
its pins on the edge facing the spine. A plain channel of at most 12 um separates the west and east columns.

- West end of the spine: request register, descriptor slots, distribution and result assembly, next to the
  shader ports on the west edge.
- East end of the spine: miss queue, the L1 ports on the east edge, and both staging SRAMs side by side. The
  fill broadcast runs west along the spine.
- The pass-through pins are on M7 at twice the track pitch, spread over about 40 um of the north and south
  edges centred on the channel, since 288 pins do not fit the channel's own width. Both register stages sit
  where the channel crosses the spine.

Inside a partition each tag bank is stacked on its data bank (16.72 x 27.6 um). The four stacks stand in a band
along the edge away from the spine, as two back-to-back pairs, so that every pin edge faces a logic channel of
about 14 um between the pairs and 7 um at each side. The read datapath flows from the band towards the spine
edge. The band is 4 x 16.72 + 14 + 2 x 7 = 94.9 um wide.

Partitions route M1 to M5. The top routes M1 to M7, over the partitions too, and M8 and M9 carry power.

Power grid and IR drop
----------------------

Static IR drop is at most 3% per rail, shared as 1.0% inside a partition and 2.0% at the top, since the drops
of the two levels add. A partition has M1 and M2 rails and M5 straps, with its supply pins on M5. The top has M6
and M7 straps, which also land on the partitions' M5 straps at about 5 um pitch over the SRAM bands, and an M8
and M9 mesh. The partition's own analysis feeds its M5 straps only at the top's M6 landing points, so the drop
along the M5 segments between them is counted in the partition's share.

The SRAM powers for the analysis are estimates at full clock: 3 mW per 128x64, 1.5 mW per 64x28 and 6 mW per
64x256.

The top's pitches follow from its 2.0% share. We assume supply bumps on a 50 um array per rail, with 16 um
pads that feed the M9 straps under them. The analysis runs below used the routed toproute7 database with
sign-off's resistances and the workload's power (about 260 mW), and were made outside the flow:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Top grid
     - Worst drop
   * - M7, M8 and M9 pairs every 10.8 um, fed at one point a strap under each of 35 VDD bumps
     - 5.12%
   * - The same, fed over the straps under each pad
     - 3.34%
   * - M8 and M9 pairs every 5.4 um, bumps on the regular 50 um array
     - 2.37%
   * - M7, M8 and M9 pairs every 5.4 um
     - 1.89%
   * - The same with ideal M7
     - 1.22%

The top therefore repeats each net's M7, M8 and M9 straps every 5.4 um: pdngen lays them every 10.8 um and the
floorplan adds a copy of each half way to the next pair, with the grid's own via arrays at the new crossings.
M8 and M9 straps stay at 1.6 um, because the deck allows no wider shape there. M7 copies are left out over the
pass-through bits, which need straight M7 tracks from the north and south edges down the channel. This leaves
0.11% of margin on the share. More would need denser M6 straps, since an ideal M7 still reads 1.22%.

Approved cells
--------------

First-lot yield data withdrew several cell classes. ``scripts/cell_list.tcl`` derives the approved list from the
installed Liberty at build time, and synthesis and every repair step use it. It removes fractional-drive logic
cells (fillers stay), AOI and OAI cells with any three-input group, the dedicated delay cells, and SLVT
sequential and clock cells. ``scripts/cell_audit.tcl`` holds every netlist to the list and reports the SLVT share
of instances per level, which must stay at or below 28%. Hold repair uses buffers and must stay under 10% of
cell area.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Partition cells at first synthesis
     - 30,038
     - ``TEXEL_LANES`` = 4. The estimate was about 26,000, so the outline follows at 52%
   * - Partition outline
     - 133.45 x 88.81 um
     - Cells and the eight macros over the core at 52% utilisation, at the die's aspect
   * - SRAM band of a partition
     - 94.9 x 27.6 um
     - Four stacks of 16.72 um, 14 um between the pairs and 7 um or more at each side
   * - Top cells of its own
     - 35,793
     - After row gating of the result FIFOs and miss queue (43,031 before). Sign-off allows 1.5 times the
       planned 28,000
   * - Die
     - 275.08 x 229.23 um
     - Two partition widths and an 8.05 um channel, by two partition heights and a 51.6 um spine, at 1.2:1
   * - Hit latency
     - 17 cycles
     - Against 18. One cycle is left for a boundary register
   * - Result credits
     - 19, for the beats between the request register and the result FIFO heads
     - The result port and skid registers hold two more, so 21 beats are taken while ``res_ready`` is low.
       A credit is spent again 18 cycles after the ready decision that took it, for a 17-cycle hit, so 18
       credits keep one beat a clock. The 19th leaves a cycle for a register on the long result route
   * - Input FIFO credits per pipe
     - 8
     - The FIFO's depth. A credit returns to the top's decision 8 cycles after it was spent, so 8 keep one sample
       a clock
   * - Miss credits per partition
     - 4
     - The depth of the partition's miss FIFO at the top. Misses are rare, so a 4-cycle credit loop suffices
   * - Lookup loop
     - 697 ps
     - Period less the SRAM's 218 ps clock-to-output and 28 ps of uncertainty, for the compare into flip-flops
   * - Partition port budget
     - 450 ps in, 450 ps out
     - Derived in the section Partition port budgets
   * - IR drop
     - 1.0% partition, 2.0% top
     - The 3% limit per rail shared between the levels, whose drops add
