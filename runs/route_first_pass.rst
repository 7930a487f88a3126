First global routing
====================

Global routing of the first clock tree's database (``4_cts.odb``, run ``cts_first_pass``) with
``make global_route NUM_CORES=12``, the stock layer adjustment of 0.25 on M2 to M7 and clock nets on M4
to M7. Repair at this stage is switched off (``SKIP_INCREMENTAL_REPAIR = 1``), because timing was
repaired after the tree and is repaired again on the routed database by the ECO stage.

Pin access took 716 s. The router then needed its extra iterations, and converged slowly:

.. list-table:: Overflow during the extra iterations
   :header-rows: 1

   * - iteration
     - congested tiles
     - overflow
   * - 5
     - 1,885
     - 2,804
   * - 10
     - 315
     - 557
   * - 15
     - 178
     - 386
   * - 20
     - 81
     - 81
   * - 25
     - 31
     - 31

After 30 iterations some overflow was still left. The router then took the double-spacing rule off the
clock root net and started a second round of iterations, each taking three to five minutes:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core_trunk_2
   [INFO GRT-0102] Start extra iteration 1/30

After five iterations nearly all the overflow was horizontal (2,739 of 2,804), and it lay in two
places: the north band over the middle of the row (x 120 to 200 um, y 160 to 200 um), where the nets
of the congested tiles are mostly the ways' read data and the response queues' inputs, and the
channel through the row between way 3 and way 4 (x 160 to 200 um), which carries the read data north.

.. code-block:: text

   y \ x   0    40    80   120   160   200   240   280  (um, overflow summed per 40 um tile)
   160     0     0     0   712  1146    13     0     0
   120     0     0     0    43   331     9     2     0
    80     0     0     0    20   339    44     0     0
    40     0     1     0     0    39    33     1     3

The layout picture of the tree's database (``runs/layout.png``) shows the cause: the placer packed the
north band's logic into its middle and left empty areas at its ends and in the east half of the south
band. The next placement needs the north logic spread along the band (a lower target density, or
padding on the hit-select cells), and the channel between the middle ways widened.

That run was stopped during its second round of iterations.

Second global routing
---------------------

The congestion was horizontal, so the upper horizontal layers were given a smaller reserve
(``flow/global_route.tcl``: 0.10 on M4 and M6, 0.15 on M5 and M7, 0.25 on M3 and 0.30 on M2, where pin
access needs room). The first attempt with the new script showed the same resources as before, because
ORFS sources ``FASTROUTE_TCL`` only in the floorplan, which stores the adjustments in the database. The
script is now also the ``PRE_GLOBAL_ROUTE_TCL`` hook, and the second run (``make global_route
NUM_CORES=10``, same database) read it:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)      (first run)
   M2         Horizontal    1719714       1146691          33.32%       28.22%
   M4         Horizontal    1792553       1501333          16.25%       25.58%
   M5         Vertical      1970769       1628931          17.35%       26.85%
   M6         Horizontal    1564186       1371277          12.33%       32.39%
   M7         Vertical      1521264       1173606          22.85%       32.27%

.. list-table:: Overflow during the extra iterations
   :header-rows: 1

   * - iteration
     - first run
     - second run
   * - 5
     - 2,804
     - 68
   * - 10
     - 557
     - 7
   * - end
     - not reached
     - 0

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1146691        494972           43.17%             0 /  0 /  0
   M3             1736421        739132           42.57%             0 /  0 /  0
   M4             1501333        597475           39.80%             0 /  0 /  0
   M5             1628931        411843           25.28%             0 /  0 /  0
   M6             1371277        463371           33.79%             0 /  0 /  0
   M7             1173606         97333            8.29%             0 /  0 /  0
   Total          8558259       2804126           32.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1928211 um
   [INFO ANT-0002] Found 0 net violations.

The stage took 28 minutes, 13 of them in pin access. The placement that packed the north band is
unchanged, so the same hot spot now routes only because M4 and M6 keep fewer tracks in reserve. The
next placement spreads the cells (target density 0.50), which removes the cause.


Detailed routing
----------------

``make detail_route NUM_CORES=11`` on that global route was killed by the kernel for lack of memory
after 53 minutes, in the 0th iteration, at 49 GB of the machine's 47 GB:

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:11, memory = 17540.84 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:07:31, memory = 33720.35 (MB).
       Completing 60% with 44742 violations.
       elapsed time = 00:27:30, memory = 43662.25 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 16083 (openroad.bin) total-vm:49947368kB, anon-rss:48974100kB

The design took 5.2 GB when routing began, and 28 GB more came in the first fifth of the iteration,
before any violation. The first pass's database was not routed again: the second placement and tree
(``runs/cts_second_pass.rst``) went on to routing instead, and its record follows the router's memory.
