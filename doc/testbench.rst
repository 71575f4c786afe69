Testbench
=========

The top-level testbench ``tmu_tb`` (``tb/tmu_tb.sv``) drives ``tmu`` from a vector file of the reference model
and checks every result beat against it, bit for bit. An L1 model (``tb/tmu_tb_l1.sv``) answers the TMU's L1
requests. The bench was written from the Interface and the Cache protocol, not from the RTL.

Every input of the TMU changes at the falling edge of ``clk``, and every transfer is judged at the rising edge,
so the bench behaves the same on RTL and on netlists without delays.

Runs
----

Each run reads ``tests/cases/NAME.hex`` for ``+case=NAME``. The files are written from fixed seeds by
``model/gen_cases.py`` (``make cases``). ``+seed`` seeds the bench's own generators, ``+stall`` is the
percentage of cycles with a valid gap before a beat, with ``res_ready`` low and with ``l1_req_ready`` low, and
``+fill_latency`` is the largest L1 latency in cycles (63 by default). Both levels run the twelve runs below
through sign-off (``make bench``), and the partition's runs judge ``dut.u_pipe0``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Plusargs
     - Purpose
   * - ``+case=workload +seed=1 +stall=0``
     - 2000 beats of hits in a measuring window, isolated hits, then misses for activity
   * - ``+case=misses +seed=2 +stall=25``
     - merges across pipes, streams that fill the input FIFOs, probes, exact L1 counts, a result backlog,
       a deep and a full miss queue, a hint in its fill's write cycle, the probe order cycle by cycle
   * - ``+case=misses +seed=3 +stall=60 +fill_latency=150``
     - the same under heavy back-pressure and slow fills
   * - ``+case=config +seed=4 +stall=20``
     - a slot rewritten while another streams hits, a configuration right behind misses or right behind a
       sample of the same slot
   * - ``+case=reset +seed=5 +stall=20``
     - resets with misses in flight, with and without the L1, during a configuration walk and during the
       reset walk, a beat in the first cycle after each reset
   * - ``+case=reset +seed=6 +stall=50 +fill_latency=200``
     - the same with fills for requests made before the reset still arriving after it
   * - ``+case=phases +seed=7 +stall=10``
     - every texel position in the block
   * - ``+case=edges +seed=8 +stall=30``
     - wrap and clamp at every edge, both axes
   * - ``+case=sizes +seed=9 +stall=20``
     - 8, 2048 and non-square textures
   * - ``+case=punch +seed=10 +stall=40``
     - punch-through blocks
   * - ``+case=lanes +seed=11 +stall=30``
     - idle and reserved lanes, every tag, every slot
   * - ``+case=evict +seed=12 +stall=20``
     - replacement in full sets, exact refetch counts, the head's group never a victim

Vector file
-----------

Each word is 256 bits, read with ``$readmemh``: kind in [255:248], aux in [247:192] and payload in [191:0].

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Kind
     - Meaning
   * - 0x01
     - Request beat, payload = ``req_data``. aux[0] = 1 sends it once every earlier result has arrived
       (isolated). aux[1] = 1 sends it with no valid gap before it
   * - 0x02
     - Expected result beat of the beat before it, payload[159:0] = ``res_data``
   * - 0x03
     - Reset, ``rst_n`` low for aux[15:0] cycles. Results still outstanding are not checked. aux[16] = 1
       resets the L1 model with the TMU
   * - 0x04
     - Once every earlier result has arrived, the number of L1 requests for group address payload[57:0] since
       the last reset must be exactly aux[15:0]
   * - 0x05
     - No beat for aux[15:0] cycles
   * - 0x06
     - Wait until every earlier result has arrived
   * - 0x07
     - Measuring window, aux[0] = 1 opens it and 0 closes it
   * - 0x08
     - As 0x04, but checked at once
   * - 0x09
     - The L1 model answers nothing for aux[15:0] cycles
   * - 0x0A
     - The L1 model answers every later request for the aux[31:16] group addresses from payload[57:0] on
       after exactly aux[15:0] cycles. Up to 16 such ranges hold at once, and a word with aux[31:16] = 0
       clears them
   * - 0x0B
     - Timed request. With aux[16] = 1, the next L1 request for group address payload[57:0] is the origin.
       Otherwise the next request for payload[57:0] must be transferred exactly aux[15:0] cycles after the
       origin's
   * - 0x0C
     - For aux[15:0] cycles the L1 model holds ``l1_req_ready`` high and sends no stray fill except an aimed
       one (0x0E) or one after a release of ``rst_n``. Each stray fill still holds ``l1_req_ready`` low for
       four cycles
   * - 0x0D
     - Depth check. Once every earlier result has arrived, at least aux[15:0] L1 requests must have been
       outstanding at once since the last depth check or reset
   * - 0x0E
     - Aims one stray fill at id aux[5:0]. The L1 model sends it in the first cycle in which a request with
       that id is offered on ``l1_req_*``, before taking the request
   * - 0xFF
     - End of the file

Inside the measuring window and for an isolated beat there is no valid gap, and ``res_ready`` stays high until
their results have arrived. The first beat after a reset is offered with no valid gap from the release of
``rst_n``, so it is taken in the first cycle in which ``req_ready`` is high.

Checks
------

- Every result beat equals the expected one in all 160 bits, in order, one for each beat that is not a
  configuration beat. A result beat with no beat outstanding fails, and so does one in the 64 cycles after the
  last expected result.
- ``res_valid``, ``l1_req_valid`` and ``req_ready`` are low at every rising edge while ``rst_n`` is low, including
  the first edge after it falls between edges. ``res_valid`` and ``l1_req_valid`` stay low until ``req_ready``
  rises after a reset, which must take at least 64 cycles (the tag walk).
- ``res_*`` and ``l1_req_*`` hold their valid and data until the transfer.
- After a configuration beat, ``req_ready`` may be high at the next edge, and must then stay low for at least
  the 128 cycles of the tag walk.
- No L1 request reuses an id whose fill has not arrived. No group address is requested while a request for it is
  outstanding, unless two slots describe textures that cover it, as after reset.
- The number of L1 requests for a group since the last reset equals the count of its 0x04 or 0x08 word.
- ``pt_out`` equals ``pt_in`` of exactly two cycles earlier at every edge, in reset too. ``pt_in`` and ``scan_in``
  are random in every cycle, and ``scan_en`` is 0.
- In the probe order rounds, the L1 request of probe position k must be transferred exactly k cycles after the
  request of the head that the position waits behind (0x0B). A timed request that comes at another cycle, or
  before its origin, fails, and so does one that has not come by its cycle.
- In the full queue rounds, at least 64 L1 requests must have been outstanding at once (0x0D). The bench counts
  a request as outstanding from its transfer until a fill with its id arrives.
- A run fails at its end if a stray fill aimed by a 0x0E word was never sent.
- The workload run fails if the hit throughput is below 3.99 samples per clock or an isolated hit takes more than
  18 cycles, the specification's limits.
- A run with no beat taken or returned for 5000 cycles while work is outstanding fails, and so does a run longer
  than 400,000 cycles (``+max_cycles``).

Figures
-------

The workload run prints ``FIGURE hit_samples_per_clock``, the present lanes of the window's beats over the cycles
from the first to the last of their results, and ``FIGURE hit_latency_cycles``, the largest number of cycles from
the transfer of an isolated beat to the transfer of its result. Every run also prints the largest number of L1
requests outstanding at once. On the RTL it is 64 in both ``misses`` runs and at most 20 in the others (20 in
``reset`` with seed 6).

L1 model
--------

The L1 model takes requests with random ``l1_req_ready`` back-pressure and answers each with one fill after a
random latency, in any order, at most one a cycle. Block k of group address a is splitmix64 of 4a + k (section
Texture addressing and decode). Requests made before a reset stay in flight and are answered during and after
it, as from an L1 that was not reset with the TMU. Such a fill is not sent once its id has been issued again or
waits on ``l1_req_*``, because the Interface leaves that case to the integration. A reset word can reset the L1
model with the TMU instead, and the answers it still owes are then dropped.

Each run also sends three fills with random data that must be dropped: one for an id that has not been issued
since the reset, a second fill for an id that has just been filled, and one for the id of the request waiting on
``l1_req_*``. They are held back inside a 0x0C window. After every release of ``rst_n``, the initial one
included, the model sends one more at each of the second, third and fourth edges. The Interface drops fills
until two edges after the release, and these fall on the last edge of the cut and the first two at which the
fill port works again. ``l1_req_ready`` is held low for four cycles after each stray fill, so the TMU cannot
issue that id before the fill has been handled.

A 0x0E word aims one more stray fill at a given id. The L1 model sends it in the first cycle in which a request
with that id is offered on ``l1_req_*``, inside a 0x0C window too, and the four cycles with ``l1_req_ready`` low
that follow make the request wait while the fill arrives. The TMU has allocated that id but not issued it, so it
must drop the fill. The full queue rounds aim such a fill at id 56.

Directed scenarios
------------------

Most runs draw their traffic at random from the regions that a case names. The scenarios below aim at
hazards of the flow control, the miss queue and the partition's lookup instead.

- Result backlog (``misses``). One pipe waits 200 cycles for the fill of a single group while the other
  three stream hits, and every fourth beat sends one of them a fresh miss, whose fill lands during the
  wait. Their results pile up at the top behind the waiting lane, and every result FIFO fills to its 19
  rows before the credits stop the request port. The scenario is repeated with each pipe as the slow one.
- Configuration behind a sample (``config``). With the unit idle, a beat with a sample of slot 2 in every
  lane is followed 0 to 3 cycles later by a configuration beat for slot 2, and the next beat reads the same
  coordinates right behind it. The sample misses in every pipe, with its fills held for 300 cycles in half
  of the rounds, or hits in two more rounds. Its result must come from the old texture, and each old and
  new group is requested exactly once.
- Deep queue (``misses``). Every pipe holds two quick misses followed by eight samples of four groups each
  on a texture that the L1 answers after 1200 cycles. The quick fills return 40 cycles apart from pipe to
  pipe, so each new head probes the samples behind it without competing for the miss unit. More than 32
  groups are then outstanding at once (36 in both ``misses`` runs, counted from the L1 model's ``+trace``
  output), so the miss queue's upper entries are used.
- Full queue (``misses``). The queue holds an entry only for a group that a sample still in a partition's
  lookup needs and has asked for. A head asks for at most 4 groups, and a probe hints only the first missing
  group of a sample at positions 1 to 7, so without evictions a partition holds at most 11 outstanding
  groups and the unit 44. A probed sample gets a second outstanding group only when a group that was resident
  at one probe pass is evicted before the next. Each pipe therefore gets seven quick heads of four groups,
  then a slow head of four groups, six slow samples of two groups and one of one group. A quick head sends
  its four misses in the four cycles after its first compare, so only positions 6 and 7 behind it are
  hinted. The first group of each two-group sample is fetched beforehand into the set of a quick head's
  group, with a filler after it so that the round-robin bit points at it. The sample hints its second group
  from position 7 behind that head, the head's fill evicts the first group, and the sample hints the first
  group again from position 6 behind the next head. With these 24 evictions the four pipes wait on 68 slow
  groups, so the queue reaches 64 entries and misses wait in Q2 and Q1 until the first slow fill frees an
  entry. The L1 takes every request at once (0x0C). The run checks the depth of 64 (0x0D), two requests for
  each evicted group and one for every other group. On the way, entry 56 is allocated with 57 entries in
  use, and the aimed stray fill for id 56 arrives while its request waits. The two rounds differ by one
  cycle of slow latency (800 and 801 cycles), so that the stall behind the full queue lasts an odd number
  of cycles in one of them.
- Hint in the write cycle (``misses``). A pipe's first head misses a quick group, the second one waits 120
  cycles for its own, and the sample behind them needs a third group whose fill latency grows by one cycle
  in each of 12 rounds. In some round the second head's probe reads that sample in the cycle before the
  fill is written, and the hint that it would send must be held back. Its L1 count must stay at 1.
- Probe order (``misses``). With the miss side idle, L1 fills held and ``l1_req_ready`` high, one pipe gets a
  sample that hits and right behind it a head B that misses one group, followed by the samples at positions 1
  to 3, each missing a group of its own. In a second round positions 1 to 3 hit and positions 4 to 7 miss.
  Because B reaches the lookup behind a hit, its sets are read in the cycle of that hit's compare, B is
  compared in the next cycle c, and the probes of positions 1 to 7 are read in c to c+6. B's miss leaves from
  the miss register loaded at the end of c+1 and the hint of position k from the one loaded at the end of
  c+k+1, and every request then takes the same nine cycles to the port (Cache protocol, Timelines). The
  request of position k must therefore be transferred exactly k cycles after B's. Each pipe runs both rounds.
  Positions that hit send nothing, and the credits last to position 7. The check is relative to B's
  request and judges the probe order alone. With the miss unit idle the specification places a head's request
  in cycle 17, counting the beat's own cycle as cycle 1, which is 16 cycles after the beat (Pipeline and
  latency). The bench does not check that figure.
- Victim rule (``evict``). A head needs four groups and waits for three of them, while the fills of its
  fourth group and of the groups of two samples behind it land in that group's set. The third of these
  fills must not evict the head's group, and every group of the head must be requested exactly once. Each
  pipe runs eight rounds, which take the protected group in each position of the quad with the head in
  either lookup register. The quads straddle a multiple of 8 groups in x and y, so that the four groups
  differ in their cache tags and not only in their sets.
- Resets (``reset``). One more reset with misses in flight resets the L1 model too, so the answers it owes
  never come. Another lands in the middle of a configuration walk of slot 2, and the next one during the
  64-cycle reset walk that follows it. The beat after the second reads slot 2, whose configuration walk the
  first one cut short.

The bench cannot see inside the TMU, so a result FIFO that overflows or pops while empty shows as a result
beat that differs from the model's, or as a missing or extra beat.

Reset coverage
--------------

The TMU has one clock domain and one reset, ``rst_n``, so every reset below is that reset alone. The L1 is a
block of its own, and the Interface requires it to be reset with the TMU (section Integration). A reset of the
L1 alone is not a legal input, because the answers it loses would leave the TMU waiting for them. The bench
therefore resets the TMU with an L1 that goes on answering, and once with the L1 reset as well.

The partition's ``rst_n`` is a register of the top, and its ports are driven by the top, so every reset and
every first access below also reaches the partition.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Ports
     - Run
   * - ``rst_n`` with misses, fills and results in flight, L1 not reset
     - ``tmu``: all; ``tmu_pipe``: request, miss, fill, result
     - ``reset``, seeds 5 and 6, four resets each
   * - ``rst_n`` with misses in flight and the L1 reset too
     - ``tmu``: L1 request and fill; ``tmu_pipe``: miss, fill
     - ``reset``, seeds 5 and 6
   * - ``rst_n`` in the middle of a configuration walk
     - ``tmu_pipe``: configuration, request
     - ``reset``, seeds 5 and 6
   * - ``rst_n`` during the 64-cycle reset walk
     - ``tmu_pipe``: request, fill
     - ``reset``, seeds 5 and 6
   * - A beat taken in the first cycle in which ``req_ready`` is high after a reset: samples, a configuration
       beat, and a beat with reserved and idle lanes
     - ``tmu``: request; ``tmu_pipe``: request
     - ``reset``, seeds 5 and 6, after the initial release and six of the seven resets
   * - A fill at the last edge at which the fill port drops it, and at the first two edges after that
     - ``tmu``: fill
     - every run, after every release of ``rst_n``
   * - ``pt_out`` during and after reset
     - ``tmu``: pass-through
     - every run

The partition takes no sample and no fill during its reset walk, and the top sends none, so the first sample
that a partition can receive after a reset is the one that the top takes when ``req_ready`` rises. The beat
offered from the release is that sample, and it reaches the partition three cycles after it is taken.

Surviving mutants
-----------------

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level (``signoff run
signoff/tmu_pipe.toml --only lock,design,bench,mutants`` and the same for ``signoff/tmu.toml``). The bench
catches 29 of 30 and 19 of 20 of the partition's draw, and 30 of 30 and 18 of 20 of the top's.

The timed probe order catches the partition's mutants 98 and 106, which survived without it (17 of 20). In
both, a head that entered the lookup behind a hit and missed replayed its own read instead of probing positions
2 to 7. The full queue rounds catch the top's mutants 92 and 94, which survived without them (16 of 20).
Mutant 92 inverts Q1's drop flag in every stall cycle, and loses a miss after a full-queue stall of an odd
number of cycles. Mutant 94 lets entry 56 become issued at the transfer of another id while its own request
still waits, and would take the aimed stray fill as its data. These survive:

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - Mutant
     - Change
     - Why no run fails
   * - ``tmu_pipe`` 16
     - The probe map counts group n11 as a group of its own when both block columns lie in one group
       column
     - Equivalent. With ``one_x`` set, ``gx_even`` equals ``gx_odd``, so n11 is group n01 again, read at the
       same set on banks 0 and 2 and compared with the same tag. The hint takes the lowest missing group,
       which is n01, and the key would be the same anyway.
   * - ``tmu_pipe`` 104
     - The walk's ``set_q`` never selects its READ arm, so READ takes the WRITE arm's value
     - Equivalent. The WRITE arm counts on when ``walk_taken`` and ``walk_update`` are high. ``walk_update``
       means that a walk read was taken in the cycle before, and a taken read always moves the walk to WRITE,
       so ``walk_update`` is never high in READ and both arms hold ``set_q``.
   * - ``tmu`` 97
     - The tag banks are enabled in every cycle
     - Power only. The extra reads fall in cycles with no head and no fill or walk operation, and nothing
       compares them or writes them back, because every compare, fill update and walk update uses the read of
       the cycle just before it, which its own operation made.
   * - ``tmu`` 110
     - A fill read that loses the tag banks is not retried
     - No legal input makes a fill read wait. A partition receives at most one fill every two cycles, so a
       fill read never meets the write of the fill before it, and it receives none during a reset or
       configuration walk (Cache protocol, Tag bank cycles).

Sign-off's proof cuts the SRAMs out, so their read data are free. For 16 it then finds a difference, because
the cut banks 0 and 2 may return different words, and for 104 it stops at its conflict limit. Both are
therefore counted as survivors.

Reset simulation
----------------

The four-state reset simulation (``scripts/reset_sim.py``, Icarus Verilog, ``make reset-sim``) is separate
from the bench. In ``tmu_reset_tb``, ``rst_n`` is unknown for three cycles and low for 16, and after 200 idle
cycles one configuration beat and 12 sample beats follow. A simple L1 model answers every request after 20
cycles. The control signals are ``req_ready``, ``res_valid`` and ``l1_req_valid`` at the top, and ``rst_n``,
``req_valid``, ``req_pop``, ``res_valid``, ``miss_valid``, ``miss_credit``, ``fill_valid``, ``cfg_valid`` and
``idle`` at each partition boundary. The top's three must be known from the fall of ``rst_n`` on, and low
until two edges after its release. The partition signals must be known from the third edge after the fall, and
result and request data whenever their valid is high.

We run it on three levels:

- The RTL of ``tmu``. Its trace of control signals, valid result data and L1 requests is the reference.
- The final ``tmu_pipe`` netlist alone, in ``reset_pipe_tb``. It replays the inputs that ``u_pipe0`` saw in the
  RTL run and is compared with the RTL partition under the same replay.
- The final ``tmu`` netlist with four instances of the final ``tmu_pipe`` netlist.

Each netlist runs once with every flop unknown at power-up and once for each of four seeds with every flop at a
random value, and each run must print the same trace as the RTL, cycle for cycle. The random runs need nothing
deposited, since every flop starts known. The kit's gate models are pessimistic in the all-unknown run. A flop
whose next state is (QN | a) & (!QN | b) stays unknown in reset although a = b = 0 gives 0.

To avoid that, the script takes the settle point, the falling edge after the fourth rising edge once ``rst_n``
has fallen, and lists every flop that is still unknown and has a reset flop in its cone. A candidate whose next
state takes both values for random leaf values is dropped. For the others yosys proves the next state constant
for every value of the cone's leaves, with the reset flops in reset and ``scan_en`` low. Only proven flops get
their value deposited. The testbench checks the reset condition before the deposit and the deposited values
before reset ends. Every other flop stays unknown, so an unreset flop that reaches a control signal still fails
the run. The all-unknown run is also made without deposits, and the script traces its first unknown control
signal back to the flops that were never known.

.. list-table:: ``make reset-sim`` (``scripts/reset_sim.py all``), partition of route3, top of toproute7 eco4
   :header-rows: 1

   * - Netlist
     - Flops unknown at the settle point
     - Proven and deposited
     - All unknown
     - Random power-up states
   * - ``tmu_pipe``
     - 3,180
     - none needed
     - agrees with the RTL, 655 cycles
     - 4 of 4 agree
   * - ``tmu`` with four ``tmu_pipe``
     - 20,269
     - 6
     - agrees with the RTL, 654 cycles
     - 4 of 4 agree

The six proven flops are miss queue state bits (``u_queue.state_q`` [0][20], [0][38], [0][52], [1][28], [1][44]
and [1][61]), each proven 0. Without their values the top goes unknown at the first configuration beat. The
miss unit's ``busy`` turns unknown at the first edge after the units leave reset, then ``miss_busy_q`` of the
configuration control, and at cycle 224 (221 edges after ``rst_n`` fell) the partitions' ``cfg_valid``. The
other 224 candidates are the output data registers of the two ports (160 bits of ``res_data`` and 64 of
``l1_req_data``), which have no reset and whose next state in reset is not constant. No run showed a flop that
needs a reset it lacks. The runs cover one reset and one configuration with 12 sample beats, and SRAM words
stay unknown in every run.

The check was seen to fail on a copy of the top's netlist in which the reset input of the miss queue's
``order_write_q[0]`` was tied off. With all flops unknown, ``l1_req_valid`` was unknown from cycle 26, and with
seed 4 the top sent an L1 request 23 edges after ``rst_n`` fell that the RTL does not send. Seeds 1 to 3 drew
the reset value, which is why the all-unknown run carries the check and the seeds only add to it.
