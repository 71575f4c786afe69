Cache protocol
==============

Every partition keeps a private block cache and fetches the groups it lacks through one miss unit at the top.
A partition sends the key of a missing group on ``miss_*``. The miss unit (``tmu_miss_unit``) queues the keys of
all four partitions in one 64-entry queue, merges a key that is already outstanding, requests each queued group
from the L1 once, stages the returning fills and sends each fill on ``fill_*`` to every partition that asked for
it. The partition writes the fill into its tag and data banks and its lookup then hits.

The protocol has three jobs:

- the head sample of every partition completes, so a miss for one of its groups is never lost;
- a group is fetched once for all the partitions that miss it while it is outstanding, and a partition never
  receives a fill for a group that it already holds (design review, R2);
- a configuration beat takes effect only after every fill in flight has been written (design review, R6).

We number cycles from the point of view of one clock. A register loaded at the end of cycle c shows its new value
in cycle c+1. An SRAM operation "in cycle c" presents its address during c and happens at the edge that ends c,
so its read data is valid from cycle c+1 and holds until the next read.

Partition lookup
----------------

Terms
~~~~~

- The *head* is the sample in the lookup register (stage 6). Samples behind it are numbered by *position*: position
  1 is the next sample, positions 2 to 7 are the oldest six samples behind it. The RTL keeps the lookup register,
  position 1 and the 8-deep input FIFO as one ring of ten entries.
- A sample needs one, two or four distinct *groups* (group key {slot, gy, gx}), always in different sets. Its
  groups are ordered by the first block that uses them in the order n00, n10, n01, n11.
- Each tag bank word holds two ways of {valid, tag}, way 0 in bits [13:0]. The four tag banks always hold the same
  words. In a lookup, parity bank b reads the set of the group that holds the quad's block in bank b, so a group
  is read on one, two or four banks. A fill or a walk reads or writes all four banks at one set.
- Each set has a round-robin bit, held in flops, which is 0 after reset.

Tag bank cycles
~~~~~~~~~~~~~~~

The tag banks perform one operation per cycle. It is chosen in this order of priority:

1. the write of a fill, in the cycle after its read;
2. a step of the reset walk or the configuration walk;
3. the read of a fill, in the cycle after the fill reached the port;
4. the lookup.

A fill read or a walk step that loses its cycle waits for the next one. In legal operation a fill never waits: the
partition takes no fill during its reset walk, and the top starts a configuration walk only when no fill is on
its way. The drop window at the top depends on this, because it assumes that a fill on the port in cycle Fp is
read in Fp+1 and written in Fp+2.

The lookup holds a *compare source* that says what the previous cycle's operation read for it: the head, a probe,
or nothing (the operation belonged to a fill or a walk, or no compare uses it). Only a compare of the head can
advance a sample. The lookup read of a cycle never depends on that cycle's compare, so the hit decision goes only
to registers. The lookup reads, in this order:

- in the cycle of the head's first compare, the sets of the sample at position 1: this is the new head's read if
  the head hits and the first probe if it misses (the head's own sets if position 1 is empty);
- the sets of a head that has not been read yet;
- the next probe, while probes are due (see below);
- otherwise the head's own sets again (replay).

When a fill or a walk takes the cycle, the same read is made in the next free cycle. A probe that lost its cycle is
not counted. A replay that hits has already chosen the head's sets for the next read, so nothing compares that read
and the new head is read in the next free cycle. This costs one cycle at the end of a miss, and it keeps the hit
out of the tag bank address.

Head, hit and replay
~~~~~~~~~~~~~~~~~~~~

In a cycle whose compare source is the head, the lookup compares the head's tags on both ways of each bank. If
every group hits, the data banks are read in the same cycle at the hit ways, the head moves to stage 7 and the next
sample becomes the head at the end of the cycle. This is the only way a sample leaves the lookup stage, so samples
leave in order. A stream of hits runs at one sample per cycle, because each head's first compare comes with the
read of the sample behind it.

If any group misses, the head stays, its *missing* flags (one per group) are loaded from the compare, and the
lookup replays. Probing starts after the head's first compare that misses.

Misses and credits
~~~~~~~~~~~~~~~~~~

A partition sends at most one miss per cycle on ``miss_valid``, ``miss_key``, from a register. It may send only
with a credit. The credit counter is 4 after reset, drops by one for every miss sent and rises by one for every
``miss_credit`` pulse.

Each group of the head has a *sent* flag. In every cycle, the lowest group of the head whose missing flag is set
and whose sent flag is clear is sent, if a credit is available, and its sent flag is set. The missing flags used
may be those of the current cycle's compare or the registered ones (the RTL sends from the registered flags, one
cycle after the compare). Both flags of a group clear when a fill with the group's key is written in this partition
(in the fill's write cycle). All flags clear when a new sample becomes the head.

In the cycle in which a fill of key K is written, no miss for K is sent, from the head or from a probe. This rule
and the clearing of the flags are what make the top's drop window exact.

Probes
~~~~~~

Probes are due from the head's first compare that misses. The first probe is the read of position 1 made in the
cycle of that compare. The lookup then reads positions 2 to 7, one per free cycle, and returns to replaying the
head. Probing ends early at the first position that holds no sample, and starts again at position 1 for every new
head that misses. A probe compares its sample's tags and never changes its sample or the head.

The first missing group of a probed sample is a *hint*. A hint is sent on ``miss_*`` in the probe's compare cycle
or the next cycle, and only if the head sends nothing in that cycle and a credit is available. Otherwise it is
dropped. Hints carry no sent flag, so a group can be hinted again by a later probe. The top treats hints and head
misses alike.

Fill write
~~~~~~~~~~

``fill_valid``, ``fill_key`` and ``fill_data`` are taken into the fill register at once. The top sends at most one
fill every two cycles. If the fill is on the port in cycle Fp:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - cycle
     - tag and data banks
     - lookup
   * - Fp
     - lookup read (last one before the write)
     -
   * - Fp+1
     - fill reads the tag word of the fill's set
     - compares the read of Fp
   * - Fp+2
     - fill writes the tag word on all four tag banks and block k into data bank k at {way, set}
     - nothing to compare; sends of the fill's key are blocked; the head's flags for that key clear
   * - Fp+3
     - lookup read (first one that sees the write)
     - nothing to compare
   * - Fp+4
     -
     - first compare that sees the fill

The new tag word is computed in Fp+2 from the word read in Fp+1:

- If a valid way already holds the fill's tag, that way is rewritten in place and the round-robin bit is unchanged.
  With the drop window at the top this does not happen, but the write must still never create a second copy.
- Otherwise, if a way is invalid, it is the victim (way 0 if both are).
- Otherwise the victim is the way named by the set's round-robin bit, unless that way holds one of the head's
  groups, in which case the other way is taken. The head has at most one group in any set, so the other way never
  holds one of them.
- After the victim way w is written, the round-robin bit is set to 1 - w.

The head is the sample in the lookup register in cycle Fp+2. Because its groups are never victims, a group of the
head stays resident once written, and the head completes once each of its groups has been written once.

No lookup compare happens in Fp+2, so the data banks are never read and written in the same cycle, and a sample
that hit in Fp+1 has read its data before the write.

Walks
~~~~~

After reset the partition writes an all-zero tag word to every set, one set per cycle for 64 cycles. The
round-robin bits are reset to 0. Samples and fills are not taken during the reset walk, and the top sends none.

``cfg_valid`` with ``cfg_slot`` clears the tags of one slot. With ``cfg_valid`` on the port in cycle C, the walk
reads set n in cycle C+1+2n and writes it in cycle C+2+2n (n = 0 to 63), clearing the valid bit of every way whose
tag slot field equals ``cfg_slot``. It ends with the write in C+128. Round-robin bits keep their values. The top
sends ``cfg_valid`` only when the partition is idle and sends nothing during the walk.

Idle
~~~~

``idle`` comes from a register, so its value in cycle t describes the partition at the end of cycle t-1. It is
high when the input FIFO, stage 5, the lookup register, the fill register and the fill write are empty, no walk
is running and the miss register is empty. It is low in reset and during the reset walk. For the top's
configuration sequencing the partition guarantees:

- a sample on ``req_valid`` in cycle s makes ``idle`` low from s+2 until the sample has left the lookup stage;
- ``cfg_valid`` in cycle C makes ``idle`` low from C+2 to C+129 at least; it can be high again from C+130;
- while ``idle`` is high, ``miss_valid`` is low.

Miss unit
---------

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` is the top's synchronised reset
   * - ``scan_en``
     - in
     - 1
     - top port, test enable of the miss queue's row clock gates
   * - ``pipe_miss_valid``, ``pipe_miss_key``
     - in
     - 4, 4x19
     - each partition's ``miss_*``, partition p at [19p+18:19p], taken into the input registers at once
   * - ``pipe_miss_credit``
     - out
     - 4
     - registered, to each partition's ``miss_credit``
   * - ``pipe_fill_valid``
     - out
     - 4
     - registered, the drained entry's partition mask
   * - ``pipe_fill_key``, ``pipe_fill_data``
     - out
     - 19, 256
     - registered, shared by the four partitions
   * - ``desc_base``, ``desc_log2w``, ``desc_log2h``
     - in
     - 8x58, 8x4, 8x4
     - descriptor slots, slot s at [58s+57:58s] and so on
   * - ``l1_req_valid``, ``l1_req_data``
     - out
     - 1, 64
     - top ports, from registers
   * - ``l1_req_ready``
     - in
     - 1
     - top port
   * - ``fill_valid``, ``fill_id``, ``fill_data``
     - in
     - 1, 6, 256
     - top ports, taken into the fill register at once
   * - ``busy``
     - out
     - 1
     - registered, see Configuration sequencing

The ``pipe_*`` ports connect to the partitions by wires, so a miss register in a partition and the input register
in the unit are one cycle apart, and so are the unit's fill registers and a partition's fill register.

Miss path
~~~~~~~~~

Each partition has an input register and a 4-entry miss FIFO. The partition's 4 credits bound the misses of one
partition in the input register and the FIFO together, so the FIFO never overflows. A miss leaves its FIFO when
the arbiter takes it or it is dropped at the FIFO head, and ``pipe_miss_credit`` pulses in the next cycle.

The arbiter takes one FIFO head per cycle, round-robin from the partition after the last one served, into the
compare stage Q1 when Q1 is empty or moving on.

The 64-entry compare is split over two cycles to meet the clock:

- Q1 compares the miss's key with the keys of all entries that are not free and registers the match vector;
- Q2 decides: drop the miss (drop window), merge it into the matching entry, or allocate a free entry.

Between the two stages the match vector is corrected: an entry freed by the drain at the end of Q1's cycle is
removed, and if the miss in Q2 allocates an entry for the same key at the end of that cycle, the miss that moves
from Q1 to Q2 matches that entry. While Q2 waits for a free entry, its match vector loses every entry that the
drain frees. These corrections keep every key at most once in the queue. A Q2 miss that needs an entry when none is
free stalls Q2, Q1 and the arbiter. Merges and drops never stall.

Queue entries
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - meaning
   * - free
     - no group; the state of every entry after reset
   * - wait
     - allocated, its L1 request not yet transferred
   * - issued
     - request transferred on ``l1_req_*``, fill not yet arrived
   * - arrived
     - fill in a staging SRAM, waiting for the drain

An entry holds the key and a 4-bit partition mask. Allocation sets the mask to the partition of the miss, and a
merge sets that partition's bit. Any entry that is not free can be merged into. The fill id of an entry is its
index. The RTL allocates the lowest free index, but the specification leaves the choice free.

L1 requests
~~~~~~~~~~~

Allocated entries are requested in allocation order. ``l1_req_data`` is {fill id, group address} with group address
= base + twiddle(gx, gy) mod 2^58, using base, log2 width and log2 height of the key's slot. The request is
presented from an output register with a one-entry skid register behind it, so ``l1_req_ready`` goes only into
register enables and a request can be transferred every cycle. An entry becomes issued in the cycle its request is
transferred, so its fill may arrive in any later cycle and in the transfer cycle itself.

Fills and staging
~~~~~~~~~~~~~~~~~

A fill is taken into the fill register in the cycle after it is on the port. In the next cycle it is accepted if
its entry is issued, and dropped otherwise (an id that is free, waiting or already arrived, or any fill while
``rst_n`` is low). An accepted fill is written at row ``fill_id`` of the staging SRAM that the drain does not read
in that cycle (SRAM 0 if the drain reads neither), the entry becomes arrived, and {id, SRAM} joins the arrival
queue. Every id has at most one staged fill, so a row is never overwritten before it is drained.

Drain
~~~~~

The drain takes arrived ids in arrival order, at most one every two cycles. If it takes id e in cycle R:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - drain of entry e
   * - R
     - reads row e of the SRAM named in the arrival queue
   * - R+1 (= D)
     - loads ``pipe_fill_valid`` (e's mask), ``pipe_fill_key`` and ``pipe_fill_data``; e becomes free at the end of
       the cycle; a Q2 merge into e in this cycle joins the mask
   * - D+1 (= Fp)
     - the fill is on every masked partition's ``fill_*`` port

``pipe_fill_valid`` is therefore never high in two consecutive cycles. A merge into e decided before or in cycle D
joins this fill. A miss that reaches Q2 after D finds no entry for the key and is either dropped by the window or
allocates a new entry and a new L1 request.

Drop window
~~~~~~~~~~~

A miss is *stale* when the lookup that produced it read the tag banks before the write of a fill that was already
on its way to the same partition. Letting it allocate would fetch the group twice (design review, R2). From the
partition timeline, with the fill on the partition port in cycle Fp:

- the last lookup read that misses the fill is in cycle Fp, compared in Fp+1, so a stale miss is sent from a
  register loaded no later than the end of Fp+1;
- in Fp+2 the write blocks sends of the key and clears the head's flags, so nothing stale is sent later;
- after the write, a head can miss the key again only if a later fill evicts it (written in Fp+4 at the earliest)
  while another sample is the head, and the sample that needs it becomes the head after that one completes
  (compare in Fp+7 at the earliest).

A miss sent from a register loaded at the end of cycle x is on ``pipe_miss_*`` in x+1 and in the unit's input
register in x+2. Stale misses therefore reach the input register no later than Fp+3, and a fresh miss of a head
for the same key no earlier than Fp+9.

The unit keeps the key and mask of each fill on ``pipe_fill_*`` for four cycles, Fp to Fp+3, and drops a miss for
that key from a partition in that mask

- if it is in the unit's input register in any of those four cycles, or
- if in cycle Fp it is anywhere between the input register and Q2 (FIFO, Q1 or Q2).

The window is four cycles long at the input register, exactly the stale range Fp to Fp+3, and it leaves five
cycles of margin (Fp+4 to Fp+8) before the first fresh miss of a head. A window reaching Fp+9 could drop a fresh
miss of a head and hang it. A shorter one lets a stale miss allocate a second request. The lookup model confirms
the lower limit exactly and the upper one within a cycle (see Model check). The window sits at the top because only the top
sees which partitions a fill went to. A dropped miss is safe because the partition it came from receives the fill
after the lookup that produced the miss, and the fill write clears the head's flags for that key. A dropped miss
still returns its credit.

The split compare does not change the window, because the window is counted at the input register and the drop
in cycle Fp covers Q1 and Q2. It moves the latest join of a merge to the Q2 decision in cycle D.

Timelines
~~~~~~~~~

Miss path, a miss decided in cycle x with the unit otherwise empty:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - x
     - partition decides; its miss register loads at the end of x
   * - x+1
     - ``miss_valid`` at the partition port
   * - x+2
     - unit input register (window compare)
   * - x+3
     - FIFO head, arbitration; credit register loads at the end of x+3
   * - x+4
     - Q1 compare; ``miss_credit`` at the partition port
   * - x+5
     - Q2 decision (X below when it allocates)

Request and fill, shortest path after an allocation in cycle X:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - X+1
     - request order FIFO head moves to the first issue stage
   * - X+2
     - key and descriptor select, twiddle
   * - X+3
     - base addition
   * - X+4
     - ``l1_req_valid`` at the port, transferred; the L1 may answer in the same cycle
   * - X+5
     - fill register, id check, staging write
   * - X+6
     - drain reads staging
   * - X+7
     - drain output registers load; the entry is free at the end of the cycle
   * - X+8
     - ``fill_valid`` at the partitions
   * - X+10
     - partition tag write

A miss that reaches Q2 no later than X+7 therefore always merges into the entry allocated in X, whatever the L1
latency. From a head's first compare that misses to the compare that hits takes at least 18 cycles with the
partition's registered sends (one miss, the L1 answering in the transfer cycle), and the sample behind it is read one
cycle later than after a first-compare hit. The 18 cycles hold for a miss that allocates its own entry; a miss that
merges into an entry already in flight waits only for the rest of that entry's request, and can hit sooner.

Busy
~~~~

``busy`` in cycle t is high if in cycle t-1 any input register, miss FIFO, Q1, Q2, queue entry, request stage,
fill register, arrival queue or drain stage held something, ``pipe_miss_valid`` was high on any partition, or
``pipe_fill_valid`` was high in any of the cycles t-4 to t-1.

Configuration sequencing
------------------------

A configuration beat changes one descriptor slot and clears that slot's tags in every partition. It must not
overtake a fill (design review, R6): a fill written after the walk would leave the old texture's group valid under
the new descriptor. The configuration controller therefore starts the change in cycle t only if, in cycle t,

- every partition's ``idle`` is high,
- ``busy`` is low, and
- no sample was on any partition's ``req_valid`` in cycles t-1 and t.

Then no sample is in a partition before stage 7, no miss is in a partition or in the unit, the queue and the
staging are empty, and every fill sent to a partition was on its port no later than t-1 and written no later than
t+1. The controller writes the slot and pulses ``cfg_valid`` in a cycle C no earlier than t+1, so every walk reads
its first set in C+1 or later, after every write. Requests stay blocked (``req_ready`` low) from the second cycle
after the configuration beat until every ``idle`` is high again, observed from C+2 on. A beat taken in the cycle
right after the configuration beat waits in the request register and sees the new descriptor. No fill can reach a
partition during the walk because the queue is empty and no sample is sent.

Samples ahead of the configuration beat complete with the old descriptor, since the descriptor fields travel with
each sample from stage 2. Their results may still be in stages 7 to 14 and return in order. Samples after the beat
see the new descriptor and none of the slot's old tags.

Reset
-----

Reset clears every control register of the unit: entries free, FIFOs, Q1, Q2, the request stages, the arrival queue
and the drain empty, ``pipe_miss_credit``, ``pipe_fill_valid`` and ``l1_req_valid`` low. The fill register takes no
fill while ``rst_n`` is low, so fills that arrive during reset are dropped. After reset every id is free, so every
fill is dropped until its id has been requested again.

The L1 may still answer requests made before a reset. Such a fill is harmless as long as it arrives before its id
is transferred again on ``l1_req_*``. The first L1 request after a reset comes after the partitions' 64-cycle reset
walk and a sample's trip through the pipeline, so an L1 that answers every request within 64 cycles meets this. An L1
with a longer latency must be reset with the TMU or discard its answers to requests made before the reset.

The partitions' ``rst_n`` comes from a top register, and each partition runs its 64-cycle tag walk after it.
Credits restart at 4 in every partition and the unit's FIFOs are empty, so the two sides agree after any reset.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - the same group missed by several partitions while its entry is outstanding
     - one entry and one L1 request; the fill goes to all of them in the same cycle. Arbitration order, which
       partition allocates and the fill id are free.
   * - the same group missed by a partition after the entry drained without it
     - a new entry and a second L1 request, because that partition did not get the fill
   * - a merge in the cycle its entry drains
     - joins the fill being sent
   * - two misses for one key in Q1 and Q2 in consecutive cycles
     - the second merges into the entry the first allocated
   * - a stale miss (sent before a fill of its key reached its partition's tags)
     - dropped by the window
   * - misses from several partitions in one cycle
     - served round-robin, one per cycle; the order is free
   * - a full queue
     - Q2 stalls, FIFOs fill, credits stop returning; no miss is lost
   * - a fill and a lookup or probe on the tag banks
     - the fill takes two cycles and the lookup read waits; the first compare after the write sees it
   * - a fill and a send of its key in the write cycle
     - the send is blocked and the head's flags clear
   * - a fill and the head's group in the victim way
     - the other way is the victim
   * - a fill for a key already in the set
     - rewritten in place; does not happen with the window
   * - an L1 fill and the drain on one staging SRAM
     - written to the other SRAM
   * - L1 fills in any order, one per cycle
     - all staged; drained in arrival order, one every two cycles
   * - an L1 fill for an id that is not issued, or during reset
     - dropped, no effect
   * - a configuration beat and samples, misses or fills in flight
     - the beat waits until all are done; earlier samples use the old descriptor and later ones the new
   * - a probe hint when the head sends or no credit is left
     - dropped

The order of L1 requests from different partitions, the fill ids and the order of fills are free. Fixed are the
order of results per partition and across beats, at most one entry per key, at most one copy of a key per set,
one fill to every partition in an entry's mask, and the order of fill writes before a configuration walk.

Testbench conditions
~~~~~~~~~~~~~~~~~~~~

An L1 request count for a group can be checked exactly when its outcome cannot depend on timing:

- A group is evicted only by a fill to its set in the same partition. With at most two distinct groups per set
  and partition since the last reset, no group is evicted, and each partition fetches a group at most once.
- Misses for one group from several partitions merge if they all reach Q2 within 7 cycles of the allocating one.
  The arbiter serves the partitions in turn, so a miss that is k places back in its partition's sending order
  reaches Q2 about 4k cycles after the first. The count is therefore exact when the samples that need the group are
  in one beat sent while the miss side is quiet (for example after a gap of 64 cycles with no outstanding results)
  and every sample of the beat needs the same groups in the same order, or only one group.
- Groups missed by different beats far apart in time may be fetched once per miss episode.

Model check
-----------

We check the protocol with two Murphi models. ``make model`` runs ``model/murphi/run_models.sh``, which
generates each verifier with rumur, compiles it with ``gcc -O2 -mcx16``, runs it on two threads and fails if rumur
is missing, a property fails or a run takes longer than 5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 28 42 14 16

   * - run
     - size
     - states
     - time
   * - ``tmu_messages``
     - 2 partitions, 2 groups, 2 samples each, 2 entries, 2 credits, reset, configuration, stray fill
     - 6,965,152
     - 139 s
   * - ``tmu_pipe_lookup``
     - 2 partitions, 1 set of 2 ways, 3 groups, 3 and 2 samples, 2 probe positions, 3 credits, 2 entries;
       misses sent one cycle after their compare, as in the partition RTL
     - 1,171,108
     - 232 s
   * - ``tmu_pipe_lookup`` compare cycle
     - the same, misses sent in the compare cycle
     - 988,763
     - 222 s

The times were measured on the project machine with two threads. The lookup runs spend most of their time proving
the liveness property.

What the models check
~~~~~~~~~~~~~~~~~~~~~

Both models check that

- no set holds a key twice, and the queue never holds a key twice;
- a partition never receives a fill for a group that its set already holds, which is the drop window's exactness;
- a sent miss of a head is always somewhere on its way (a miss register, the unit's input register, a FIFO, Q1, Q2,
  an entry whose mask has the partition, or a fill to it), so no miss is lost;
- no fill evicts a group of the head (the lookup model; the message model never needs a victim);
- results leave every partition in order;
- every sample completes. The message model checks this as freedom from deadlock, with a rule that is enabled only
  when all work has finished and budgets of reset, configuration and stray fill that start at 0 or 1. The lookup
  model checks it as a liveness property, because its clock rule is always enabled.

The message model also names every group's data by its key and descriptor version and checks that a drained fill
carries its entry's data, that no hit returns data of an old descriptor (design review, R6), that no fill reaches a
partition during a walk, that no staging row is overwritten before it is drained and no staging SRAM is written
while the drain reads it, that credits are conserved and that an id is never issued twice while outstanding. A
message that a state does not expect is an error.

What they leave out
~~~~~~~~~~~~~~~~~~~

- The lookup model follows the partition RTL where the protocol allows a choice: the read of a cycle never depends
  on that cycle's compare, head misses leave from the registered flags and hints one cycle after their probe.
- The lookup model has one set, so each sample needs one group. The per-group sent flags and the order in which a
  head sends up to four groups are not exercised, and a probe reaches two positions instead of seven.
- The lookup model has no walks, reset or configuration. The message model covers them.
- In the lookup model the L1 answers an outstanding entry in any later cycle, and the request stages and staging
  are collapsed. Fills therefore return sooner than in the RTL, which lets merges and drains meet in more orders.
- The message model has two groups in one set, so no group is ever evicted. Its queue decision is one step (no
  Q1 and Q2), and the drop window is represented by its effect: a miss sent while a fill of its key to the same
  partition is on its way, or waiting in a FIFO when that fill leaves the drain, is stale. The lookup model checks
  the four-cycle window at the input register itself.
- Both models have 2 queue entries, 2 or 3 credits and a few samples per partition. Larger sizes ran past the
  5-minute limit (a message model with three groups reached 35 million states).

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

Writing the models forced these rules, which are now part of the sections above:

- what the lookup compares in a cycle whose tag read went to a fill (nothing), and that it repeats the same read;
- that the next lookup read does not wait for the hit, so that the hit decision goes only to registers (taken over
  from the partition RTL, at the cost of one cycle after a replay that hits);
- one pass of probes per head, starting after its first missing compare;
- a victim is an invalid way first, which the plan does not state, so that a slot cleared by a walk refills
  without evicting the other slots' groups;
- the round-robin bit is set to point away from the way just written;
- sends of a key are blocked in the write cycle of its fill, and the head's flags clear there. Without the block a
  partition that sends from its registered flags produces a stale miss outside the window;
- the window is counted at the unit's input register, and misses deeper in the unit are dropped in the fill's first
  cycle on ``pipe_fill_valid``;
- the corrections of the match vector between Q1 and Q2, and a merge joining the fill of an entry that drains in
  the same cycle;
- an entry becomes issued when its request is transferred, and only an issued entry accepts a fill;
- answers of the L1 to requests made before a reset must arrive before the first request after it.

The message model also showed that the ``busy`` condition is not needed for correctness: with every partition
idle, no fill is on its way, because each miss or hint is for a group that a sample still in its partition needs.
The configuration controller still waits for ``busy`` low, as a guard that does not depend on that argument.

Counterexamples
~~~~~~~~~~~~~~~

The final protocol passes both models. To show that each check can fail, we removed one rule at a time. Every
removal below gave a counterexample, and each counterexample is a scenario that the testbench should cover.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - rule removed
     - failure
     - scenario and bench test
   * - victim rule
     - fill evicts a group of the head
     - One partition's head misses group g1 while the two samples behind it need g2 and g3 of the same set. Three
       fills arrive two cycles apart, and the third would evict g1. Bench: three samples in one lane in
       consecutive beats, groups in one set (gx differing by 8), cold cache; results and a watchdog.
   * - window of 3 cycles
     - fill for a key the set already holds
     - Partition 0's head needs A and the sample behind it needs B, which partition 1 is fetching and partition 0
       hinted. B's fill reaches partition 0 just as that sample becomes the head, whose compare still misses B.
       Bench: beat 1 with lane 0 on group A and lane 1 on group B, beat 2 with lane 0 on group B; L1 count of B
       is 1.
   * - window of 12 cycles
     - a miss of the head is lost
     - A group written for a probed sample is evicted by a later fill before that sample becomes the head. Its
       fresh miss falls inside the window and the head hangs. Bench: the victim scenario, checked by the watchdog.
   * - write-cycle block (registered sends)
     - fill for a key the set already holds
     - A probe hinted group g, and g's fill is written in the cycle after the sample's first compare as the head.
       The registered miss would leave in the write cycle. Bench: as for the 3-cycle window, L1 count 1.
   * - drop of FIFO misses in the fill's first cycle
     - fill for a key the set already holds
     - A partition's miss for g waits in its FIFO behind other misses while g's fill drains to it. Bench: four
       lanes each needing four groups in one beat, with a group shared by two lanes in different places of their
       order; count 1 for every group.
   * - Q1 to Q2 forward
     - the queue holds a key twice
     - Two partitions miss the same group in the same cycle with an idle queue. Bench: one beat with the same
       coordinates in every lane after a quiet gap; count 1.
   * - join in the drain cycle
     - a miss of the head is lost
     - A miss reaches Q2 in the cycle its entry drains. Bench: the same group in two lanes with the L1 answering
       at its shortest latency; results arrive.
   * - sent flag cleared by the fill write
     - a miss of the head is lost
     - A head's miss is dropped as stale and the head never sends again. Bench: any merge test, watchdog.
   * - merge
     - the queue holds a key twice
     - Two misses for one group. Bench: any count check.
   * - fill accepted only for an issued entry
     - request for an entry that is not waiting
     - A stray fill for an id whose request is still waiting at the port. Bench: hold ``l1_req_ready`` low and
       send a fill with the id shown on ``l1_req_data``; it must be dropped and the request later answered.
   * - ping-pong choice
     - staging SRAM written while the drain reads it
     - An L1 fill in the cycle the drain reads the same SRAM. Bench: bursts of fills one per cycle.
   * - late answers to old requests cut off
     - fill data of another group
     - An answer to a request made before a reset arrives after its id was issued again. Bench: the L1 model must
       answer or discard requests made before a reset within 64 cycles of its release; reset with fills still
       outstanding, then new misses and result checks.
   * - ``busy`` in the configuration condition
     - no failure
     - See above. Bench: a configuration beat right behind a burst of misses (design review, R6).

The window length was also moved in both directions. With misses sent one cycle after their compare, 3 cycles
fails, 4 to 11 cycles pass and 12 cycles loses a miss of a head. With misses sent in the compare cycle, 3 fails, 10
passes and 11 loses a miss. The fastest fresh miss in the analysis above (at the input register in Fp+9 with sends
in the compare cycle, Fp+10 with registered sends) needs a fourth group, which the model does not have, so the
model's upper limits are one cycle above the real ones.
