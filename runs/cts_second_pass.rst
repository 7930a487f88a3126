Second placement and clock tree
===============================

The frozen RTL (commit 38ef3a4, SEQ transfers answered with ERROR) placed and given its tree with the
fixes that the first pass called for (``runs/cts_first_pass.rst``, ``runs/route_first_pass.rst``), all in
commit 1b846c0:

- target density 0.50 instead of 0.62, so that the placer spreads the north band's logic
- SRAM clock pins hung on their nearest leaf after the early leaves are delayed, not before
- shift chains ordered leaf net by leaf net, latest first, nearest leaf within 5 ps
- trunk buffers named apart from their nets

``make cts NUM_CORES=4`` from synthesis. Figures are at placement parasitics with the clock wires
estimated on M5, so they are estimates until the routed design is extracted.

Synthesis gave 108,612 cells (30,998 um2 with the macros). Global placement took 18 minutes and ended
with less routing overflow in the placer's own estimate, for 9% more wire:

.. code-block:: text

                         density 0.62 (first pass)     density 0.50
   GPL-0041 overflow     494.5                         316.7
   GPL-0042 tiles        9116 (4.56%)                  6223 (3.11%)
   GPL-0101 HPWL         1,012,046,458                 1,105,845,306

The tree
--------

The tree has the same structure as the first one, so its insertion is almost the same. The skew fell,
because the macros no longer hang on delayed leaves:

.. code-block:: text

   cts after balancing: free flops    6197 sinks, arrival  479.1 to  558.8 ps
   cts after balancing: gated flops  19172 sinks, arrival  458.4 to  619.8 ps
   cts with the SRAM clocks: macros    18 sinks, arrival  511.4 to  604.2 ps
   [INFO FLW-0922] Scan chain 0: 3623 flops, clock arrival 619.1 to 590.5 ps.
   [INFO FLW-0922] Scan chain 6: 3624 flops, clock arrival 496.2 to 465.1 ps.

``checks/clock_report.sh -odb 4_cts.odb`` (per group in ``build/checks/``):

.. list-table:: clk_core, in ps
   :header-rows: 1

   * - figure
     - first pass
     - second pass
     - limit
   * - insertion at SS
     - 626.6
     - 619.8
     - 350
   * - skew at SS
     - 205.0
     - 161.4
     - 80
   * - insertion at FF
     - 423.9
     - 429.4
     - 350
   * - skew at FF
     - 159.3
     - 137.3
     - 80

.. code-block:: text

   clock     group                         sinks      min     mean      max     skew
   clk_core  fakeram7_128x64                   2    587.7    595.9    604.2     16.6
   clk_core  fakeram7_256x32                   8    511.4    545.2    586.1     74.7
   clk_core  fakeram_256x128                   8    515.1    534.2    562.5     47.4
   clk_core  u_walker gated                11147    488.6    577.2    611.4    122.9
   clk_core  u_way_state gated              2048    458.4    504.9    619.8    161.4
   clk_core  all sinks                     25387    458.4    542.2    619.8    161.4
   clk_fab   all sinks                       108     91.8    109.6    117.1     25.3

The spread now comes from the gated trees, the walker's group buffers and the valid-bit rows, whose
gates drive trees of their own two or three levels deep. Both clock limits stay missed and open.

The gated trees also set the insertion of the free flops. Before balancing, the free flops arrived at
430 to 526 ps and the gated ones at 425 to 620 ps; the balancing step then delays every leaf that is
60 ps early against nine tenths of all flops, and most of those flops are the walker's gated ones. On
the first tree's worst clock path the trunk took 163 ps, the builder's three upper levels 140 ps, the
leaf buffer 105 ps and the gate with its own tree 230 ps. The next tree therefore needs:

- the large gates cloned, one per leaf cluster, so that each gate drives its flops directly and no
  gated tree remains, which removes two or three levels from the latest paths
- larger leaf buffers or smaller clusters, since the BUFx8 leaves drive 30 to 90 fF in 70 to 105 ps
- a faster trunk, with fewer stages on M7 at double width, and SLVT clock buffers, which the SLVT
  share (9.63% of 28%) has room for

Repair after the tree
---------------------

Hold repair now closes. The first tree left 21,689 hold misses after restitching and repair stalled at
-101.6 ps on the partition-cache inputs after 88 minutes. Here:

.. code-block:: text

   [INFO RSZ-0094] Found 154 endpoints with setup violations.
   [INFO RSZ-0046] Found 7752 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10483 hold buffers.
   Took 969 seconds: repair_timing -setup_margin 10 -hold_margin 15 -repair_tns 100 -verbose

The worst hold miss before repair, -140.2 ps, was on the scan input of
``u_way_state.valid_bits[0][276]``; its cause was not traced before repair closed it.

``REPORT_STAGE=4_cts make report`` and ``checks/cell_shares.tcl`` on the tree's database:

.. code-block:: text

   worst slack max 9.6
   worst slack min 14.7
   tns max 0.0
   tns min 0.0
   standard cells                         121941      19989.4
   hold buffers, share of cell area        10483        764.2     3.82%       10%
   SLVT cells, share of cells              11749                  9.63%       28%
   utilization, cells and macros                      34756.5    55.33%

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - standard cells after the tree
     - 134,342
     - 121,941
   * - hold buffers
     - 19,468 (8.27% of cell area)
     - 10,483 (3.82%)
   * - setup and hold WNS after repair
     - +9.8 and -100.9 ps
     - +9.6 and +14.7 ps
   * - repair time
     - 88 minutes
     - 16 minutes

This database went on to global routing.

Global routing
--------------

``make global_route NUM_CORES=10`` routed the tree's database with no overflow, from 31 after five
iterations and 3 after ten (68 and 7 on the first pass's database), in 20 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1146071        582372           50.81%             0 /  0 /  0
   M3             1736421        831776           47.90%             0 /  0 /  0
   M4             1501333        701685           46.74%             0 /  0 /  0
   M5             1628931        422374           25.93%             0 /  0 /  0
   M6             1371277        480941           35.07%             0 /  0 /  0
   M7             1173606         87232            7.43%             0 /  0 /  0
   Total          8557639       3106380           36.30%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2105259 um

The wire is 9% longer than on the first pass (1.93 m), from the spread placement and the chains
ordered by leaf, which need about 160 mm against 72.

Detailed routing and the router's memory
----------------------------------------

The first pass's detailed route ran out of memory (``runs/route_first_pass.rst``). Two settings were
tried on this database, each judged in its first minutes:

- ``MALLOC_ARENA_MAX=2`` on 8 threads, in case the growth was memory that each thread's arena kept.
  Pin access then crawled: 10,000 of about 75,000 pin groups in 15 minutes, where the first pass had
  finished all of them in 9.6 minutes on 11 threads. The run was stopped and the setting dropped.
- No arena limit on 6 threads. Pin access took 20 minutes, beside a CI rehearsal. At a tenth of the 0th
  iteration the router held as much as the first pass had on 11 threads, so its memory does not follow
  the thread count:

.. code-block:: text

   6 threads, this database     Completing 10% with 0 violations.  memory = 17101.05 (MB)
   11 threads, first pass       Completing 10% with 0 violations.  memory = 17540.84 (MB)

The 6-thread run was stopped at 32.1 GB at a fifth of the iteration (the first pass: 33.7 GB). The
router was then run with jemalloc preloaded (``LD_PRELOAD`` of the Debian package libjemalloc2) on 8
threads. Pin access took 10 minutes, and the memory fell back as workers finished, so glibc's allocator
had been keeping what the workers freed:

.. list-table:: Router memory in the 0th iteration, MB
   :header-rows: 1

   * - share done
     - first pass, glibc, 11 threads
     - this database, glibc, 6 threads
     - this database, jemalloc, 8 threads
   * - 10%
     - 17,541
     - 17,101
     - 16,538
   * - 20%
     - 33,720
     - 32,097
     - 30,701
   * - 30%
     - 38,763
     - stopped
     - 10,879
   * - 40%
     - 38,879
     -
     - 25,932
   * - 50%
     - 43,439
     -
     - 40,165
   * - 60%
     - 43,662
     -
     - 20,618
   * - 70%
     - 44,591, then out of memory
     -
     - 39,409

On jemalloc the router rose and fell between 11 and 40 GB, and the machine's free memory fell to 3 GB
at times, so the margin is small. Violations in the 0th iteration were 21,152 at 30% and 41,549 at 60%
(44,742 at 60% on the first pass). The run reached 70% of the 0th iteration in 65 minutes, slowing from
10 to 20 minutes a tenth, and was stopped there so that the gate-level and scan checks could run on the
tree's netlist before this landing. No detailed route of the block exists yet.
