Detailed route of the second tree
=================================

The second tree's globally routed database (``5_1_grt.odb``, run ``cts_second_pass``, frozen RTL
38ef3a4) routed in detail with ``make detail_route NUM_CORES=14`` at commit 2a3c8db, on jemalloc.

Memory
------

The first attempt this session ran out of memory in the 0th iteration, past 70%, on 14 threads:

.. code-block:: text

   Completing 70% with 41549 violations.
   elapsed time = 00:34:14, memory = 40971.10 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 10892 (openroad.bin) total-vm:58915292kB, anon-rss:48958504kB

The router's memory rises through each quarter of an iteration and falls at the quarter's end, where
the violation count is updated (at about 25%, 55%, 80% and 100%). It does so at the same share done on
8 and 14 threads (39.4 and 41.0 GB at 70%), so the router keeps every worker of a quarter until the
quarter ends, and the peak follows the block's size, not the thread count. The third quarter is the
densest and needs more than the machine's 47 GB. With a 24 GB swap file on the build disk the run went
through:

.. list-table:: Router memory, MB, 14 threads, jemalloc
   :header-rows: 1

   * - share done
     - 0th iteration
     - 1st iteration
   * - 10%
     - 17,718
     - 23,301
   * - 40%
     - 27,508
     - 33,253
   * - 50%
     - 41,136
     -
   * - 60%
     - 22,315
     - 22,459
   * - 70%
     - 41,005
     - 43,089
   * - 80%
     - 15,115
     - 14,156

The machine's used memory peaked at 48.3 GB with 4.6 GB in swap, and the router reported a peak of
47.8 GB. ``make detail_route`` now stops at once on a machine with less than 64 GB of memory and swap
together, instead of being killed 40 minutes in.

Convergence
-----------

Pin access took 5 minutes and track assignment 1. The iterations, each on 14 threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - minutes
     - violations after
   * - 0
     - 60.2
     - 87,950
   * - 1
     - 71.0
     - 26,455
   * - 2
     - 63.0
     - 23,216
   * - 3
     - 33.5
     - 3,232
   * - 4
     - 11.6
     - 1,255
   * - 5
     - 6.9
     - 825
   * - 6
     - 4.4
     - 559
   * - 7
     - 3.4
     - 377
   * - 8
     - 4.1
     - 327
   * - 9
     - 5.1
     - 269
   * - 10
     - 5.9
     - 193
   * - 11 to 25 (15 iterations, the router skipping some numbers)
     - 65.6
     - 173, 105, 79, 38, 34, 31, 31, 16, 9, 9, 1, 1, 1, 1, 1, 0

After the 1st iteration the violations were spread over the lower layers, most of them end-of-line
keep-outs and shorts on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    634      0    373      0     25      0     18      0
   EOL                  0   1764      0    626      0    549      0     56      0      6      0      0
   Metal Spacing      315    598      0   2645      0    698      0     70      0     18      0      3
   Short                0   1970     73    959     18    895     16     96      2     22      1      2
   eolKeepOut           0   7485      0   1984      0   2639      0    297      0     36      0      0
   Total wire length = 1807436 um.
   Total number of vias = 1940033.

After the 4th the same kinds were left, a twentieth as many:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     39      0      7      0      1      0
   EOL                  0     86      0     33      0     13      0      0      0      1
   Metal Spacing        0     45      0    101      0     21      0      1      0      1
   Short                0    187     12     83      1     46      1      4      0      1
   eolKeepOut           0    330      0    135      0     83      0      9      0      6
   Total wire length = 1809594 um.

Outcome
-------

The route ended clean after the 25th iteration, 5 hours 28 minutes after it started:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1810093 um.
   Total number of vias = 1959009.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 34964 um^2 56% utilization.
   Elapsed time: 5:27:50[h:]min:sec. CPU time: user 203833.04 sys 3787.81 (1055%). Peak memory: 48936696KB.

The database is ``5_2_detail_route.odb``. Wire grew 0.1% from the 1st iteration (1,807,436 um) to the end.

The three iterations that rip up every net take 3.2 hours and the whole route about 5 hours on 14
threads, so the route and the stages after it (ECO with its incremental route, fill, GDS, views and the
whole sign-off run) did not fit in the same working session. The ECO stage, GDS and the whole sign-off
run follow from this database.

Not run or not judged on the routed database: the flow's own DRC count beyond the router's, the ECO
stage, fill, GDS, views, extracted timing, DRC and LVS by the kit's decks, power, IR drop and the whole
sign-off run.

The build folder that held this database did not survive a change of machine before the next working
session, so no stage after the route has a database yet. The route is rebuilt by ``make detail_route``
from the committed files, and the flow up to the global route repeats exactly at the thread counts
given above.
