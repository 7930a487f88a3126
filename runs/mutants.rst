Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic,
and the bench must catch 85% and 70% of them.

The first run, on commit cfb358e, caught 20 of the 30 (66.7%), and ten survived. Each survivor showed
a behaviour the bench did not check: held bits never set by a row write, a PLRU update in the wrong
set, a drain-order count off by one, a wrong reverse-map check bit, partition-cache index and walk-hash
mask bits, a way compare on context alone, and two crossing conditions. Commit a99ee5b added checks
for them inside the existing twelve runs (the error registers read zero at the end of every run
without injection, PLRU victims and eviction shootdowns in all 256 sets, neighbouring partitions,
tables of 2^20 and 2^24 groups, fragments of a 1 GB page in one set, shootdowns behind held
responses, a PTBASE write during partition fetches, accesses right after a fabric reset).

The run on a clean clone of commit ce83942 (RTL of b1a31e5, bench of a99ee5b):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 809 s
   note: survivor 10 (all): rtl/atu_cdc_handshake.sv:72: '!fab_recovering' stuck at 1 ...
   note: survivor 11 (all): rtl/atu_holder_update.sv:378: u_holder_update.slot_locked[8] stuck at 0 ...
   note: survivor 22 (all): rtl/atu_reset_sync.sv:21: u_core_reset_sync.test_mode inverted ...
   note: survivor 27 (all): rtl/atu_fill_buffer.sv:199: u_fill_buffer.installs stuck at 0 in 'installs && !reserved' ...
   note: survivor 109 (control): rtl/atu_cdc_handshake.sv:72: u_cdc_handshake.access_done stuck at 0 ...

26 of 30 and 19 of 20 are caught. The survivors stay listed:

- 10 and 109 change the fabric side's start condition of the crossing. Either would need the first
  access after a fabric reset to start on the edge of the reset handshake's request, with a
  one-cycle acknowledge; eight clock alignments and three release phases did not reach it.
- 11 moves one locked slot of the holder-update queue out of the forwarding into probes. No order of
  updates found so far makes it drop a holder, since a release's own cycle frees the macros first.
- 22 lets the core reset skip its synchronizer in functional mode. The interface allows the reset to
  act up to four edges after the pin falls, so no test that follows it sees the difference.
- 27 is new in this draw and has not been studied yet: a fill into a held victim that skips its
  victim read. It needs a better test.

The run on a clean copy of commit 03e9b79 (the next RTL commit, with the same bench) also passes, with
a slightly different draw where that commit rewrote expressions:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 768 s
   note: survivor 9 (all): rtl/atu_holder_update.sv:337: 'engine_read[w] || engine_write[w]' inverted, in the logic of u_holder_update.engine_set
   note: survivor 11 (all): rtl/atu_cdc_handshake.sv:72: '!fab_recovering' stuck at 1 ...
   note: survivor 22 (all): rtl/atu_reset_sync.sv:21: u_core_reset_sync.test_mode inverted ...
   note: survivor 27 (all): rtl/atu_fill_buffer.sv:199: u_fill_buffer.installs stuck at 0 ...

Survivor 9 is new in that draw: it changes when an engine latches its set, and needs a better test too.

Survivors 9 and 27 got better tests in the existing runs. Survivor 9 breaks the set that ``ERR_FIRST``
records when the reverse-map controller finds a bad word, so ``test=errors`` now injects a reverse-map
error through the controller in each of the eight ways and reads the captured set, way and class.
Survivor 27 lets a fill that must evict a held entry take pipeline slots while the pending-invalidation
table is full. ``test=holders`` now fills the table, offers such a fill, and requires the ports to get
at least 198 of 200 slots until the table frees.

The run on the RTL of 03e9b79 with these tests:

.. code-block:: text

   PASS  mutants      684 s
   caught 28 of 30 over all modules, 20 of 20 in control logic; survivors 11 and 22

Survivors 11 and 22 stay, for the reasons given above.
