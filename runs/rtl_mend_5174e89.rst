Second RTL mend after the layout
================================

Run ``rtl_mend_5174e89``: the sign-off command's lock, design, bench, coverage and mutant checks on the RTL of commit 5174e89 with the testbench of commit 9dc5774 (``signoff run signoff/fussen_atu.toml -j 3 --only lock,design,bench,coverage,mutants``), and the bench alone on the RTL of commit 422eb86 with the new tests.

Two faults of the RTL frozen at commit 422eb86 were open in the review of that change (U3 and U5), and the workload's warm-up was too short.
Each fault has a directed test that fails on that RTL and passes on the mended one.

- **Sweep over a held way with a tag parity error** (``atu_lookup_result``, ``atu_inval``, ``atu_hit_select``).
  A context, partition or large-page sweep matched the flipped tag of a held way and cleared it under its own kind, so the holder, shot down only for the sweep's context, kept a page that the cache no longer recorded, and a later invalidation of that page found nothing.
  A sweep other than kind all now leaves such a way to an error-clear entry that an operation reading the set for the sweep allocates, widened to kind all at allocation, which clears the way in that operation's E and shoots every unit down through a marker.
  Every invalidation not yet cleared waits for it as for an eviction, and a kind-all sweep clears such a way itself.
- **Held-victim fill starved by an invalidation stream** (``atu_arbiter``, ``atu_replay``, ``atu_inval``).
  With the table full, every entry that freed went to the invalidation in the input buffer before a granted held-victim read reached H, and an error-clear replay starved the same way.
  The last free entry is now kept for such an operation while it waits with response room and until its allocation, a replay parked for an error clear is offered only while an entry is free, and while a fill waits only for the older operations of its set the arbiter takes no request or replay of that set.
- **Workload warm-up** (``tb/``).
  The bench measures a walk's slot time at 126.5 cycles, not the 110 that the plan assumed, so the first pass of 8 slots ends near cycle 13,000 and 33 to 45 working-set pages were first used inside the window.
  The warm-up is now 16,000 cycles, and the run fails if its first pass ends inside the window.
- **Activity race** (``tb/``).
  The fabric model and the agents stepped in two always blocks on one ``clk_core`` edge and shared ``hold_all``, so the simulator's order decided whether the fabric drew a random number at the last core reset edge, and the sign-off command's activity build read 0.8990 where its gatesim build of the same netlist read 0.9031.
  The fabric now steps from the agents' edge process, and both builds agree.

The first fix of U3 widened the sweep's own entry and sent its marker again, and the second left held parity ways in place.
Both were broken by the reviews of this change (findings V1 to V4 in the design review), and neither was laid out.

Failing lines on the RTL of commit 422eb86
------------------------------------------

::

   holders: BENCH FAIL: fill into eight held ways unanswered 2999 cycles after its checkout, while 11 stream invalidations were acknowledged (edge 51157)
   errors:  invalidation of U acknowledged 7 edges after its acceptance, while unit 7 keeps its drain acknowledgments
   errors:  unit 7, holder of U, got no all-kind shootdown with the error bit after the context invalidation swept its way
   errors:  double error in a held entry unanswered 2999 cycles after its checkout, while 11 stream invalidations were acknowledged

Nine of the twelve sweep rounds fail there (flipped bit in the context, partition or page field, the page's own invalidation 200 or 560 edges into the sweep or after its acknowledgment).
The three rounds at 100 edges pass there, because the sweep has not yet reached the page's set and the page's own probe finds the way.
The held-victim checkout is answered only 3,871 cycles after acceptance, once the stream stops, and the error clear after 3,867.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of commit 422eb86
     - RTL of commit 5174e89
   * - bench runs passing
     - 10 of 12 with the new tests
     - 12 of 12
   * - held-victim checkout under the stream
     - 3,871 cycles
     - 175 cycles (allowed 1,500)
   * - error clear under the stream
     - 3,867 cycles
     - 171 cycles
   * - sustained lookups per cycle (12,000-cycle warm-up)
     - 0.9031
     - 0.9015
   * - sustained lookups per cycle (16,000-cycle warm-up)
     - 0.9268
     - 0.9265
   * - workload hit rate (16,000-cycle warm-up)
     - 94.47%
     - 94.39%
   * - hit and shootdown latency
     - 5 and 6 cycles
     - 5 and 6 cycles

Coverage reads 99.64% of lines and 99.30% of branches (limit 90%), and the mutant check catches 28 of 30 mutants and 20 of 20 control mutants.
The two survivors, 11 and 22, are those explained in ``runs/mutants.rst``.
The five checks took 17 min 31 s on three jobs beside a placement run.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     4 of 4 items passed, 285 s
   PASS  bench        16 of 16 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 1050 s

Not run here: the gate-level runs, which the whole sign-off run of the next layout makes on its netlists.
