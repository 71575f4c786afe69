tmu_pipe replay power (replay1)
===============================

A head that misses in the partition's lookup is read again in every free cycle until its groups are written
(Cache protocol, Tag bank cycles and Head, hit and replay). Each such read enables all four tag banks, and its
compare in the next cycle enables all four data banks at the ways that the match selects, whether or not a
bank matched. Finding C4 of the design review keeps this open as power only. Run replay1 gives it a figure.

Method
------

We ran the bench's workload case on the committed RTL in Verilator 5.046, with the project's behavioural macro
models, seed 1 and stall 0 as in sign-off's power run, and seeds 2 and 3 as a check. A counter bound into each
``tmu_pipe`` reads the lookup's own signals on the pipe's gated clock and counts every bank access by its
cause. The bench and its checking are unchanged, and every run ended in BENCH PASS.

- A replay read is a tag read of the head's own sets once a compare of the head has missed. This includes the
  read made in the cycle of the replay that hits, which nothing compares.
- A replay compare is a compare of the head after its first one. It reads the four data banks.
- The saving of a per-bank enable is the data reads, in any compare of the head, at banks whose own match
  (``bank_hit``) is low. A compare that hits matches on every bank, so it loses nothing.

Each access is charged with the specification's SRAM power at full clock (Power grid and IR drop), that is
1.41 pJ for a 64x28 and 2.83 pJ for a 128x64 at 1.06 GHz. Power is the access count over the 5,219 cycles of
the ungated clock, the window of sign-off's power run, times the macro's power. Writes cost as much as reads,
and a macro that is not enabled costs nothing in this count.

Sign-off's own power cannot give this share. The kit's Liberty of both macros charges 1.345 pJ on each clock
edge whether or not ``ce_in`` is high, and sign-off adds the specification's powers as a constant per macro,
so nothing in the partition's 41.3 mW of SRAM power moves with the reads. Sign-off's activity is that of
``u_pipe0`` in the same run. Its gated clock toggles at 2.00133e9 per second over 4,926.7 ns in the
partition's sign-off folder, which is 4,930 cycles, the gated count of ``u_pipe0`` here.

Results
-------

Seed 1, against the partition's 55.1 mW of workload power at TT (route3):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``u_pipe0``
     - Mean of four partitions
   * - Clock cycles, ungated and gated
     - 5,219 and 4,930
     - 5,219 and 5,000.5
   * - Tag bank reads, all and replay
     - 17,772 and 6,136
     - 18,081 and 6,485
   * - Data bank reads, all and replay
     - 14,576 and 5,892
     - 14,897 and 6,213
   * - Replay compares, and of them hits
     - 1,473 and 64
     - 1,553 and 70
   * - Bank accesses
     - 14.34 mW
     - 14.60 mW
   * - Replay reads (tag and data)
     - 5.15 mW, 9.3% (1.76 and 3.39)
     - 5.44 mW, 9.9% (1.86 and 3.57)
   * - Replay reads while the head waits
     - 4.93 mW, 8.9%
     - 5.19 mW, 9.4%
   * - Saved by a per-bank data enable (in replays and in first compares)
     - 3.06 mW, 5.6% (2.92 and 0.14)
     - 3.18 mW, 5.8% (3.03 and 0.15)

Seeds 2 and 3 give 5.29 and 5.23 mW of replay reads in the mean partition (9.6% and 9.5%), and 3.00 and
3.01 mW saved by the enable. The lines of seed 1 as the script prints them::

  u_pipe0, against 55.1 mW of workload power:
    bank accesses     14.34 mW (tag 5.60, data 8.74)
    replay reads       5.15 mW, 9.3% (tag 1.76, data 3.39)
    spent waiting      4.93 mW, 8.9%
    per-bank enable    3.06 mW saved, 5.6% (in replays 2.92, in first compares 0.14)

In ``u_pipe0``, 64 heads replayed 1,473 times in all, about 23 compares each while their groups came from the
L1. A third of the tag reads and two fifths of the data reads are replays. In the replay compares that miss,
90% of the data bank reads (5,086 of 5,636) are at banks that did not match, because a waiting head usually
misses on every bank, so the per-bank enable removes most of the data part. The replay's tag reads (1.76 mW)
stay, since the match comes from them.

The figure is therefore about 5.2 mW of the partition's 55.1 mW (9.3%) for the replay reads, of which a
per-bank data enable gated by its own match would save about 3.1 mW (5.6%).

Command
-------

::

  python3 scripts/replay_power.py

It builds the bench with the counter into ``build/replay_power/`` (Verilator on two threads), runs seeds 1, 2
and 3, and prints the counts and figures in about 35 seconds. It exits with 1 and prints no figure when the
build or a bench run fails, when a partition's counts are missing or incomplete, or when the read classes do
not add up. We checked this once with a misspelt signal in the bind (``u_lookup.probed_x``), on which
Verilator stopped at elaboration with ``Can't find definition of 'probed_x'`` and the script ended with
``REPLAY POWER FAIL verilator stopped with 1``, and once with a case that does not exist (``--case nosuch``),
which ended with ``REPLAY POWER FAIL bench did not pass``.

Not measured
------------

- Every figure here is an estimate. The SRAMs have typical views only, the specification's powers are
  estimates at full clock, and the kit's Liberty has no read energy to check them against.
- Only the bank accesses are counted. The power of the replay's logic (comparators, address selection,
  registers) is inside sign-off's 55.1 mW but is not separated.
- The counts come from the RTL, not the netlist. Only the gated clock count was matched to sign-off's
  gate-level activity.
- The per-bank enable was not built. Its timing, where the way match would drive each data bank's enable
  as well as its address (the path of finding C3), and its own cells are not known.
- Only the workload case was run, with the bench's L1, which answers within 0 to 63 cycles. Replay power
  grows with the L1's latency.
- The route3 rebuild gives 54.2 mW for the partition, against which each share would be 0.1 to 0.2 points
  higher.
