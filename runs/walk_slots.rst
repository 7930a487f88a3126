Choice of NUM_WALKS
===================

The plan sets ``NUM_WALKS`` after the first synthesis, between 8 and 24, to come nearest 50,000 cells.
The first synthesis at 16 slots gave 130,727 cells (``synthesis_walks16``), and 8 slots gave 108,640
(``place_walks8``). Both are more than twice the plan, so we take 8, the smallest accepted value, and
checked that the sustained workload still meets 0.9 lookups per cycle with it.

The workload was run on the RTL of commit af2911c with the default changed in a scratch copy, since
the bench does not override parameters. The warm-up was raised from 8,000 to 12,000 cycles first,
because eight slots need about 10,600 cycles to cache the 768 working-set entries.

.. list-table::
   :header-rows: 1

   * - NUM_WALKS
     - cells after synthesis
     - lookups per cycle
     - hit rate
   * - 8
     - 108,640
     - 0.9024
     - 94.37%
   * - 12
     - not synthesized
     - 0.9382
     - 94.49%
   * - 16
     - 130,727
     - 0.9405
     - 94.57%

The 12-slot run also failed one STALE check of the bench, which was later found to be a fault of the
check (commit 2d7f2be), not of the RTL.

With eight slots the margin is small: in the measured window port requests lose 484 cycles to a full
replay queue, because every miss parked for a free slot wakes when any slot frees and all but one park
again. On the current RTL (commit b1a31e5) the workload gives 0.9038 lookups per cycle at 94.41%, with
hit latency 5 and shootdown latency 6 (signoff bench run on a clean clone of that commit, figures below).

.. code-block:: text

   PASS  bench        16 of 16 items passed
   figures: bench_hit_latency_cycles=5 bench_max_hit_latency_cycles=5 bench_shootdown_latency_cycles=6
   bench_max_shootdown_latency_cycles=6 bench_sustained_lookups_per_cycle=0.9038 bench_workload_hit_rate_pct=94.411

Not run: a replay queue of 16 entries measured 0.9016 against 0.9038 with 8 in the no-wire timing
work of commit b1a31e5, so the queue stays at 8.
