Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it and reported the faults they could show. Each fix below is in the specification, and
the last column names the test or run that shows it holds. The state of each test is in the README's table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R1
     - A 64-texel axis in clamp mode at u = 63.75: the right texel clamps to 63 but took the weight of position
       64, which decodes as texel 0, giving 0.75 T63 + 0.25 T0. The left edge at u = 0.25 fails alike.
     - high
     - Each texel's weight is its own (t - 2 - 4b) after wrap or clamp, in 0 to 4.
     - Bench run ``edges``: clamped samples within half a texel of every edge, both axes
   * - R2
     - The drain frees entry 5 for group G at cycle d, and a lookup at d + 2 still misses G because the tag
       write lands at d + 3. Its miss allocates a new entry, and G is requested and filled twice.
     - medium
     - A miss from a partition in the mask of its key's drain, within the lookup-to-queue window, is dropped. A
       head that still misses later sends again.
     - Bench run ``misses``: L1 request count per group. Message model: no deadlock with the window
   * - R3
     - Two texel lanes give 2.0 samples per clock on hits against the minimum of 3.99.
     - medium
     - ``TEXEL_LANES`` is 4. The first synthesis counts cells at 4 lanes, and the partition grows at 52%
       utilisation if it is over the estimate.
     - Bench run ``workload``: figure hit_samples_per_clock. Cell count in the first synthesis record
   * - R4
     - Slot 0 streams hits while slot 1 is rewritten. A walk that clears every tag also drops slot 0's lines,
       and about 256 cycles of refills follow.
     - low
     - The walk clears only the tags of the slot being written, by a 128-cycle read-modify-write walk.
     - Bench run ``config``: slot 1 is rewritten while slot 0 streams, and slot 0's L1 request count does not grow
   * - R5
     - With log2 width 11 and clamp, u = 2048.0 does not fit the 11.7 field and arrives as 0, returning texel 0.
     - low
     - The clamped range is [0, size - 1/128], and every u from size - 0.5 up filters to the edge texel.
     - Interface table. Bench run ``edges``: samples at the top of the range on a 2048 texture
   * - R6
     - A duplicate entry for group (0, 0) of slot 3 drains at t, the queue and staging are empty, the walk clears
       set 0 at t + 5 and the fill's tag write lands at t + 6, so the new texture hits on the old texture's data.
     - high
     - A configuration waits until every drained fill has been written in its partitions.
     - Bench run ``config``: a configuration beat right behind a burst of misses. Message model with configuration
   * - R7
     - The locked budgets are for functional mode only. In shift mode the functional outputs, and in functional
       mode ``scan_out``, have no output delay, and ``rst_n`` has no bound.
     - medium
     - Every port has a delay in both modes, and ``rst_n`` gets ``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold``.
     - ``signoff run --early`` on each level in both modes (constrained, sdc)
   * - R8
     - With the synchroniser's flops in a chain, shifted data drives the reset, and a 0011 flush clears control
       flops during shift through any asynchronous clear behind it.
     - medium
     - The two synchroniser flops stay out of the chains, and the internal reset is synchronous everywhere.
     - Scan shift simulation of every chain with 0011. Crossings check with reset entries per mode
   * - R9
     - An 8 to 12 um channel gives at most about 250 pin slots on M3, M5 and M7, for 288 pins on each of the
       north and south edges.
     - high
     - The pins sit on M7 at twice the pitch over about 40 um centred on the channel, the bus runs on M7 over the
       partitions' edges, and the port buffers sit in the channel.
     - Top floorplan run and the floorplan check of pin sides and layers
   * - R10
     - The partition's IR run fed over its whole M5 pins misses the strap segments between the top's M6
       landings. A 64x28 bank midway between M6 straps 20 um apart drops 14 to 21 mV (2 to 3%).
     - medium
     - The partition's IR run feeds only at the top's M6 landing points, and the top's M6 pitch over the SRAM
       bands is about 5 um.
     - ``signoff`` ir at both levels with those sources
   * - R11
     - 4 x 16.72 + 4 x 14.63 = 125.4 um of a 129 um edge leaves 3.6 um for halos and the pin channels.
     - medium
     - Each tag bank is stacked on its data bank, and the four stacks stand as two back-to-back pairs with their
       pin edges facing logic channels.
     - Partition floorplan and placement run, its layout picture, and the floorplan check

Status of the tests
-------------------

R1 to R6 are shown by bench runs that pass at both levels, and R2 and R6 also by the protocol models, which
pass. R7 is shown by ``signoff run --early`` on both levels, which passes in both modes, and R9 and R11 by
the placement runs and the floorplan checks of each level, which pass (see the table Runs).

R8 holds at the stitching: the stitcher refuses a chain through the synchroniser's flops, the scan shift
simulation passes on every chain of the final partition and of the top after its clock tree, and the
partition's crossings check passes, as does the top's in its full sign-off runs (toproute7 and toproute7
eco4). R10 holds in the partition: fed only at the 784 points where the top's M6 straps land on its M5
straps, its drop is 0.86% (run route3). At the top, fed under each bump pad, the drop is 1.89% (VDD) and
1.90% (VSS) with the routed ECO's denser M7 to M9 mesh (toproute7 eco4), against 5.12% and 5.89% before it.

Changes since the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Reason
     - Shown by
   * - The lookup register ahead of the tag read, so a hit takes 17 cycles, not 16
     - Address generation and the hit decision in one cycle left no slack in the lookup loop
     - Bench run ``workload``: figure hit_latency_cycles (limit 18)
   * - Row clock gates in the result FIFOs and the miss queue
     - The top's first synthesis counted 43,000 cells against the 42,000 of the size check
     - ``signoff`` size on the top's netlist. The bench and mutants, unchanged in result

The two changes were then reviewed in the same way, by a reviewer who had not worked on them.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - C1
     - The result credits equalled the 18-cycle credit loop of a 17-cycle hit, so one more register on the
       hit path would give 4 x 18/19 = 3.79 samples per clock, under the 3.99 goal.
     - medium
     - 19 result credits per pipe, derived in the specification (Main sizes and margins).
     - Bench run ``workload``: figure hit_samples_per_clock
   * - C2
     - The credit sizing was not derived in the documents, and the RTL's comment described the 16-cycle plan.
     - low
     - Derivation in the specification, comment corrected.
     - The specification
   * - C3
     - The way match also drives each data bank's address in the compare cycle, a tag-SRAM to data-SRAM path of
       647 ps that the specification did not name.
     - low
     - Named in the specification's pipeline section. It meets with +78 ps at placement.
     - Partition placement run ``channels``
   * - C4
     - Every replay reads all four tag and data banks while a head waits for the L1.
     - low
     - None yet, power only. Gating each data bank's enable by its own match is the candidate. It would save
       3.06 mW of the partition's workload power (5.6%, estimate, run replay1), and the replay's tag reads
       would stay.
     - Run replay1: the bank accesses of the workload run, counted on the RTL (seeds 1 to 3) and charged at
       the specification's SRAM powers. In ``u_pipe0`` the replay reads take 5.15 mW of the partition's
       55.1 mW (9.3%), 1.76 mW in the tag banks and 3.39 mW in the data banks, 4.93 mW of it while heads wait
       for the L1. Open
   * - C5
     - ``scan_en`` reaches the 204 row gates' test enables, but both sign-off modes hold it by case analysis, so
       its settling before the capture edge is never timed in sign-off.
     - low
     - The specification asks the tester for a shift cycle of settling. The project's flat timing lifts the case
       and measures the latest arrival at every scan enable.
     - Flat timing at the top's global routing (run toproute6, estimated parasitics): all 23,138 scan enables
       within 1,280.2 ps at SS, against the 10 ns shift cycle. On the routed top before its ECO (run
       toproute7, sign-off's SPEF): within 1,324.8 ps at SS and 858.9 ps at FF. After the routed ECO (run
       toproute7 eco4): within 1,301.7 ps at SS and 826.8 ps at FF. Closed
   * - C6
     - The skew and hold of the 204 gated clock nets are unmeasured, since the top stops at placement.
     - low
     - Clock tree and fast-corner hold at the top. The project's flat timing follows each gate's output to its
       registers and reports the spread of their clock arrival and the hold at their inputs.
     - Flat timing at the top's global routing (run toproute6, estimated parasitics): 208 gates with the
       partitions' pipeline gates, widest spread 56.4 ps (SS) and 33.6 ps (FF), hold +25.5 ps (SS) and +6.5 ps
       (FF) at their inputs. On the routed top before its ECO (run toproute7, sign-off's SPEF): the same 208
       gates and spreads, hold +7.6 ps (SS) and -7.2 ps (FF) at their inputs. After the routed ECO (run
       toproute7 eco4): the same spreads, hold +12.6 ps (SS) and +3.2 ps (FF). Closed

Second review of the plan
-------------------------

A second reading of the plan against the requirements raised three more cases. Each was worked through the
design as it stands, with a directed test or an analysis run.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - S1
     - One pipe waits a long time for a miss while the others keep hitting. Results must return in order, so the
       others' results collect in their result FIFOs. With no flow control a FIFO would overflow, and a pipe that
       stalled would hold a sample whose bank outputs a fill could overwrite.
     - high
     - Already in the design. A beat is taken only with a result credit, which reserves a row in every result
       FIFO, and stages 7 to 14 never stall, so a fill never meets a held sample.
     - Bench run ``misses``: one pipe waits 200 cycles while the others stream hits and take fills. Every
       result FIFO fills to 19 of 19 and every result is bit-exact. A FIFO one entry short fails the run.
   * - S2
     - From idle, a sample beat on slot 2 is followed at once by a configuration beat for slot 2. If the slot were
       written while the sample is still between the request register and its pipe, the sample would miss with
       the new base and return the new texture's data.
     - high
     - Already in the design. The slot is written only after two quiet cycles in stages 2 and 3 and with every
       pipe idle and the miss side empty, each sampled through a register.
     - Bench run ``config``: ten rounds with gaps of 0 to 3 cycles, with the sample hitting and missing and the
       fills held back 300 cycles. A quiet count of one fails the run. The run also showed that one more beat can
       be taken in the cycle after a configuration beat, which the interface and protocol sections now state.
   * - S3
     - The top's IR analysis might carry only the two staging SRAMs and its own cells, while the partitions'
       current (about 18 mW of SRAM each, plus their cells) flows through the same M6 to M9 mesh.
     - high
     - Already in the sign-off: each ``tmu_pipe`` copy is loaded with the power of its own sign-off run (cells
       and its SRAMs at 3.0 and 1.5 mW), drawn at its M5 supply pins through the top's M6 vias. The partition's
       own analysis is fed only at those M6 landing points (R10).
     - ``signoff`` ir at both levels, with the partition's feed points from the top's floorplan
