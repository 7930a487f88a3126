Rebuild of the fourth tree's database on a new machine
=======================================================

The build folders of the build of commit e78ba1b were lost with a change of machine. The new machine
came with 15 cores, 47 GiB and no swap. We rebuilt from a clean clone at commit 3d3824e, whose RTL and stage
scripts from synthesis to the ECO stage are those of commit e78ba1b (the later commits add the second ECO
step and a typical-corner Liberty list), with the thread counts that made that build:

.. code-block:: text

   make place NUM_CORES=14          Elapsed (wall clock) time: 34:52.77   Maximum resident set size: 12012152 kB
   make cts NUM_CORES=8             Elapsed (wall clock) time: 28:02.65   Maximum resident set size: 3159868 kB
   make global_route NUM_CORES=14   Elapsed (wall clock) time: 1:18:15    Maximum resident set size: 5167952 kB
   make detail_route NUM_CORES=14   Elapsed (wall clock) time: 3:32:17    Maximum resident set size: 48985636 kB

Each stage took longer than on the earlier machine (synthesis 13 min 44 s, the tree stage 28 min against
18, the global route 78 min against 53, the detailed route 3 h 32 min against 1 h 54 min), so this
machine is slower, but every figure logged repeats.

Synthesis to global route
-------------------------

These lines are the same as in the records of the builds of commits 2e2994b and 5d65ff7
(``runs/route_tree4_2e2994b.rst``, ``runs/route_rooms_5d65ff7.rst``):

.. code-block:: text

   107678 3.09E+04 cells                                         (synthesis)
   [INFO RSZ-0034] Found 134 slew violations.                     (placement repair)
   [INFO RSZ-0038] Inserted 274 buffers in 131 nets.
   cts: 431 clk_core and 3 clk_fab clock gates with 1230 copies, 313 leaf buffers for free flops and SRAMs
   cts: 1467 leaf drivers moved off full bins, by 6.4 um on average and 27.2 um at most, 6 without room
   cts: 211 tap buffers in 61 of 64 tap regions
   cts: trunk of 2 stages over 230.2 um to the root at (160.7, 74.3), 48 H-tree nodes
   cts: nine tenths of the flops arrive by 403.1 ps, 658 of 1954 leaf nets delayed
   [INFO RSZ-0032] Inserted 7886 hold buffers.                    (tree stage)
   [INFO RSZ-0034] Found 704 slew violations.                     (global route repair)
   [INFO RSZ-0038] Inserted 1601 buffers in 665 nets.
   [INFO RSZ-0032] Inserted 208 hold buffers.

The global route ended without overflow on any layer (``Total 8550566 2959442 34.61% 0 / 0 / 0``).

Detailed route
--------------

The machine came without swap, so the Makefile's gate added a swap file of 9 GB itself before the route
(``the detailed route needs 56 GB of memory and swap: adding 9 GB of swap in /var/cache/fussen_route.swap``).
The router's peak was 47,838 MB in its first iteration (47,802 MB before), and about 2 GB of swap was in
use at most. Nothing else ran beside the route.

.. list-table:: Minutes on 14 threads, and violations after each iteration
   :header-rows: 1

   * - iteration
     - this rebuild
     - build of commit e78ba1b
   * - 0
     - 50.1, 76,769
     - 24.9, 76,769
   * - 1
     - 53.5, 21,283
     - 30.1, 21,283
   * - 2
     - 38.0, 19,729
     - 20.9, 19,729
   * - 3
     - 18.2, 1,931
     - 11.3, 1,931
   * - 4
     - 5.0, 448
     - 3.0, 448
   * - 5 to 7
     - 9.0, 191, 111 and 62
     - 5.0, 191, 111 and 62
   * - 8 to 12
     - 19.1, 44, 33, 31, 13 and 13
     - 8.5, 44, 33, 31, 13 and 13
   * - 13 to 16
     - 8.5, 2, 2, 2 and 0
     - 3.8, 2, 2, 2 and 0

The route ended without violations after 16 iterations, with the same count after every iteration as in
the build of commit e78ba1b, in 3 h 21 min 41 s of routing against 1 h 53 min 32 s for that whole stage:

.. code-block:: text

   [INFO DRT-0195] Start 16th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 38:16:44, elapsed time = 03:21:41, memory = 5663.32 (MB), peak = 47837.54 (MB)

Not run
-------

The ECO and final stages did not run again in this working window, so the final database, its sign-off
run and its views are still those of the build of commit e78ba1b. ``make eco`` and ``make final`` at 14
threads take this route on from here.
Slack was not reported again at any stage. Only the logged figures above were compared.
