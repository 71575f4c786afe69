Interface
=========

The TMU takes texel requests and texture descriptors from one shader core and returns filtered ARGB8888
samples to it. Texture blocks come from the L1 cache. A 288-bit bus of the shader core passes through the
block unchanged. Everything here is seen at the ports of ``tmu``, and every port is timed to the rising edge
of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 1.06 GHz (0.9434 ns) in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous assertion. It is synchronised inside, so release takes effect two
       edges later
   * - ``req_valid``
     - in
     - 1
     - A request beat is offered
   * - ``req_ready``
     - out
     - 1
     - The TMU takes the beat at this edge if ``req_valid`` is high
   * - ``req_data``
     - in
     - 192
     - Request beat, four 48-bit lanes or one configuration beat
   * - ``res_valid``
     - out
     - 1
     - A result beat is offered
   * - ``res_ready``
     - in
     - 1
     - The shader core takes the result beat at this edge if ``res_valid`` is high
   * - ``res_data``
     - out
     - 160
     - Result beat, four 40-bit lanes
   * - ``l1_req_valid``
     - out
     - 1
     - A request for one group of blocks is offered to the L1
   * - ``l1_req_ready``
     - in
     - 1
     - The L1 takes the request at this edge if ``l1_req_valid`` is high
   * - ``l1_req_data``
     - out
     - 64
     - Fill id and group address
   * - ``fill_valid``
     - in
     - 1
     - A fill arrives. There is no ready: a fill is always taken
   * - ``fill_id``
     - in
     - 6
     - Id of the L1 request that the fill answers
   * - ``fill_data``
     - in
     - 256
     - The four blocks of the group
   * - ``pt_in``
     - in
     - 288
     - Pass-through bus from the north
   * - ``pt_out``
     - out
     - 288
     - Pass-through bus to the south, ``pt_in`` delayed by exactly two cycles
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs

A transfer on a valid/ready port happens at a rising edge where both are high. A source holds its valid
high and its data unchanged until the transfer, and the TMU keeps to this on ``res_*`` and ``l1_req_*``.

Request beat
------------

Lane *i* is ``req_data[48i+47:48i]`` and goes to pipe *i*.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - op
     - 0 idle, 1 sample, 2 configuration (lane 0 only), 3 reserved
   * - 45:39
     - tag
     - Returned unchanged with the result
   * - 38:36
     - slot
     - Descriptor slot, 0 to 7
   * - 35:18
     - v
     - Texel coordinate, unsigned 11.7 fixed point
   * - 17:0
     - u
     - Texel coordinate, unsigned 11.7 fixed point

A beat whose lane 0 op is 2 is a configuration beat, and the other lanes are ignored. Every other beat returns
exactly one result beat, and result beats come back in request order. A lane with op 1 is a sample. A lane
with op 0, op 3, or op 2 outside lane 0, returns a lane with present = 0 and causes no other activity.

Sample coordinates are in texels, with texel *t* centred at *t* + 0.5. The shader core reduces each coordinate
into [0, 2048), and into [0, size - 1/128] on a clamped axis. On a wrapped axis, a coordinate at or above the
texture size is taken modulo the size.

Configuration beat
------------------

A configuration beat writes one descriptor slot. Bits that the table does not name are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bits of ``req_data``
     - Field
     - Meaning
   * - 47:46
     - op
     - 2
   * - 38:36
     - slot
     - Slot written
   * - 69:48, 35:0
     - base[57:36], base[35:0]
     - Texture base as a byte address divided by 32
   * - 73:70
     - log2 width
     - 3 to 11
   * - 77:74
     - log2 height
     - 3 to 11
   * - 78
     - clamp u
     - 1 clamps the u axis, 0 wraps it
   * - 79
     - clamp v
     - 1 clamps the v axis, 0 wraps it

After reset every slot holds base 0, an 8 by 8 texture and wrap on both axes. A log2 size outside 3 to 11 is
reserved: the results of samples that use it are undefined, but they still return in order.

A configuration beat is taken like any other beat. ``req_ready`` can still be high in the next cycle, so one
more beat can be taken there. That beat is held in the request register, and ``req_ready`` stays low, until the
configuration has taken effect.
The TMU first lets every sample taken before it complete and every fill in flight be written, then writes the
slot and invalidates the cached blocks of that slot alone, which takes 128 cycles. Samples taken after the
configuration beat see the new descriptor. Blocks of other slots stay cached, so their samples keep hitting.
The configuration beat returns no result beat.

Result beat
-----------

Lane *i* of ``res_data`` is ``res_data[40i+39:40i]`` and answers lane *i* of the request beat.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 39
     - present
     - 1 for a sample lane, 0 otherwise
   * - 38:32
     - tag
     - The request lane's tag, 0 when present = 0
   * - 31:0
     - ARGB8888
     - A in 31:24, R in 23:16, G in 15:8, B in 7:0. 0 when present = 0

The value of a sample is given in the specification, section Texture addressing and decode, and by the
reference model, which agree bit for bit.

L1 request and fill
-------------------

``l1_req_data`` is {fill id [63:58], group address [57:0]}. The group address is the byte address of a Morton
ordered 2x2 group of blocks divided by 32, computed from the descriptor's base and the group's position as the
specification gives it. Each id is one entry of the 64-entry miss queue, and an id is not reused until its fill
has arrived and been sent on to the partitions.

The L1 answers each request with one fill beat carrying the same id. Fills may come in any order, with any
latency, at most one a cycle. ``fill_data[64k+63:64k]`` is block *k* of the group, with
*k* = 2 (bx mod 2) + (by mod 2), which is the order of the blocks in memory. A fill whose id is not
outstanding is dropped, and so is every fill that arrives while the TMU is in reset.

The TMU requests a group at most once while a request for it is outstanding, however many pipes miss it. A
second request for the same group comes only after the first one's fill was sent on: for a pipe that missed
the group too late to receive that fill, or after the group was evicted or its slot was reconfigured.

Pass-through bus
----------------

``pt_out`` equals ``pt_in`` of exactly two cycles earlier while ``scan_en`` is low, during reset too. The two
register stages have no reset and are never clock gated. They are scan flip-flops, so while ``scan_en`` is
high they shift chain data and ``pt_out`` carries it.

Reset
-----

The TMU has one clock domain, so a reset of ``clk``'s domain resets the whole block except the pass-through
stages. While ``rst_n`` is low, and until two edges after it rises, ``req_ready``, ``res_valid`` and
``l1_req_valid`` are low and fills are dropped. A low pulse of any length, also one that spans no clock edge,
resets the block. Every sample, result, miss and outstanding L1 request is then discarded. After release every
partition clears its tags in a 64-cycle walk, and ``req_ready`` rises at the 72nd rising edge at which ``rst_n`` is
high, so the first beat is taken at the 73rd and handled normally.

Ordering and races
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Results of different beats
     - Always in request order, whatever hits or misses
   * - Several pipes miss the same group
     - One L1 request. The fill is written into every pipe that missed it. The order in which the pipes'
       misses reach the miss queue is free
   * - A pipe misses a group whose fill is being sent to it
     - No second L1 request. The lookup replays after the fill is written and hits
   * - A fill arrives in the same cycle as the drain reads the staging memory
     - The fill is written into the other staging memory. The fill port never waits
   * - A fill meets a lookup or a probe in a partition
     - The fill's tag write takes priority and the lookup replays. A sample never uses a block that is
       half written
   * - A configuration beat while samples or fills are in flight
     - It waits until they have completed, then takes effect. Their results use the old descriptor
   * - A fill for an id that is not outstanding, or during reset
     - Dropped with no other effect
   * - A beat offered during reset or the tag walk
     - Not taken (``req_ready`` is low)

Scan
----

In shift mode ``scan_en`` is 1, ``clk`` runs at 100 MHz and every flip-flop except the two of the reset
synchroniser shifts. Chain *4p+k* is chain *k* of partition *p*, and chains 16 to 19 are the top's own. The
chains are inverting where the scan cell's output is inverted. The reset is synchronous inside the block, so
shifting does not disturb it. ``scan_out`` carries chain data only in shift mode. While ``scan_en`` is 0 it
follows the last flip-flop of each chain, and no receiver may sample it, so it has no functional setup
requirement.

Integration
-----------

- The L1 must be reset with the TMU. Fills still arriving for requests made before the reset are dropped,
  but a fill whose id happens to be outstanding again after reset would be taken as the new request's data.
- ``res_ready`` may be held low for any time. The TMU stops taking beats once its result buffers are full.
- ``l1_req_ready`` may be held low for any time. Samples that miss then wait, the pipes behind them stop,
  and the TMU stops taking beats once its buffers are full.
- Port timing budgets are in the specification, section Clocks and constraints.
