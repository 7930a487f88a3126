RTL mended after the layout
===========================

Run ``rtl_mend_e536510``: the sign-off command's lock, design, bench, coverage and mutant checks on the mended RTL at commit e536510 (``signoff run signoff/fussen_atu.toml -j 2 --only lock,design,bench,coverage,mutants``), and the bench alone at commits 503a456 and 422eb86 on the way.
The RTL has not changed since commit 422eb86, and later commits add tests and documents only.

Four faults of the RTL frozen at commit 38ef3a4 showed at the ports after its layout.
Each has a directed test that fails on that RTL, and all of them pass on the mended one.

- **Widened entry and younger invalidations** (``atu_inval``).
  An invalidation took its waits on older entries once, at allocation.
  When an older entry widened to kind all at its E (a probe that met a tag parity error), an invalidation allocated before that cycle, or in it, did not wait for it, found the way already cleared and was acknowledged while the unit still held the page.
  The table now keeps the entries' age order, and a widening adds a wait to every younger invalidation, also one allocated in the same cycle.
  An eviction that widens at E for an unreadable reverse-map word was missed in the same way and is mended too.
- **Fabric read across two core resets** (``atu_walker``).
  One generation bit in ``fab_req_id[5]`` is back at its old value after two resets, so a slot took the beats of a read issued before both resets as its new read's data.
  A slot whose read was outstanding at a core reset is now owed that read, drops every beat of its number until the read's last beat, and takes no walk until then. The flags are cleared while both domains are in reset.
- **Invalidations waiting for a table entry** (``atu_inval``, ``atu_hit_select``, ``atu_lookup_result``, ``atu_replay``).
  With the table full, an accepted invalidation waited in the input buffer without effect: a checkout of its page hit with the old translation, and a walk in flight installed the old one.
  The pending match at H now also covers the buffered invalidations from the edge after acceptance, covered operations park (fills restart) until the invalidation leaves the buffer, and the walker hears of every invalidation at acceptance.
- **Sweep order** (``atu_inval``).
  The next sweep was the lowest-numbered entry needing one, and new invalidations take the lowest free entry, so under a steady stream entries 0 and 1 were swept again and again and the others starved.
  Probes, markers, sweeps and acknowledgments are now served oldest first.

Failing lines on the RTL of commit 38ef3a4
------------------------------------------

::

   errors:     BENCH FAIL: invalidation of Q acknowledged 7 edges after its acceptance while the widened entry of P waits for unit 3
   reset_core: BENCH FAIL: walk after two core resets, old beats ahead of its beats: status 2 rpage 0000000000, expected the current translation, rpage 5d62d9b305
   races:      BENCH FAIL: walk behind a buffered invalidation: status 0 rpage d3ba37a564, expected the current translation, rpage c3ba37a564
   latency:    BENCH FAIL: invalidation acknowledged 14723 cycles after its acceptance, over 5370
   protocol:   BENCH FAIL: checkout of X answered at edge 33955, before the acknowledgment of X at edge 34016

Case 1 fails at 2, 3 and 4 edges between the two invalidations and passes at 1 and at 5 to 8.
Case 3 fails in all 28 rounds (checkouts 0 to 5 edges after an invalidation of each kind, and a walk for each kind).
The protocol tests ``widen_younger``, ``buffered_match`` and ``owed_read`` fail there too. ``oldest_first`` passes there, since that RTL probes in the cycle after allocation and no younger entry can overtake the probe at the ports.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of commit 38ef3a4
     - mended RTL (commit e536510)
   * - bench runs passing
     - 7 of 12 with the new tests (all 12 before them)
     - 12 of 12
   * - sustained lookups per cycle
     - 0.9038
     - 0.9031
   * - workload hit rate
     - 94.41%
     - 94.39%
   * - hit and shootdown latency
     - 5 and 6 cycles
     - 5 and 6 cycles
   * - worst acknowledgment in the latency run's stream
     - 14,723 cycles
     - 2,630 cycles (bound 5,370)
   * - coverage, lines and branches
     - 99.6% and 99.2%
     - 99.64% and 99.30%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - cells after synthesis (NUM_WALKS = 8)
     - 107,678
     - 109,550

The throughput falls by 0.0007, mostly because walks now restart at an invalidation's acceptance rather than at its allocation.

The new survivor, 0, inverts the test of a request still waiting in the request register when the owed flags are set, in the copy for walk slot 4 (``rtl/atu_walker.sv``).
The held-read tests used slot 0 only.
Commit f883fa9 runs the owed-read tests in every walk slot from both sides (a read that is the last one taken before two resets, and a request withdrawn by a reset, after which eight walks must have reads out at once), and the mutant check at that commit catches it in ``+test=reset_core`` (run ``rtl_mend_f883fa9``: 28 of 30 and 20 of 20).
Survivors 11 and 22 are those of ``runs/mutants.rst``.

The Murphi models pass ``make model`` at commit 3f432c3, whose models are those of commit e536510: 32 checks, each passing or failing as expected, in 11 min 26 s on six threads (17 minutes on three).

Not run
-------

- The gate-level runs on the final netlist and the four-state reset check on a netlist of the mended RTL. The four-state check passed on the RTL alone, and the gate-level runs pass on the synthesized netlist (run ``gatesim_synth_9b624b1``).
