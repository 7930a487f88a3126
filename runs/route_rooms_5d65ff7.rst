Leaf drivers placed where the rows have room
=============================================

The detailed route of commit 2e2994b did not converge in two 20 x 20 um windows of the north band, over
reverse-map columns 0/1 and 2/3 (``runs/route_tree4_2e2994b.rst``). This run finds the cause in the
tree stage's placement of the leaf drivers, changes it in ``flow/cts_trunk.tcl`` (commit 5d65ff7), and
routes the result. It starts from the placed database of the build of commit 2e2994b, whose stage keys
(synthesis to detailed placement) are unchanged at commit 5d65ff7, and reruns the tree stage on 8
threads and the global and detailed routes on 14.

Cause
-----

The cell area in the two windows, stage by stage, on the build of commit 2e2994b (density is the cell
area over the window's 400 um2; counts and um2 by kind):

.. code-block:: text

   stage        window            density  flops      clock gates  hold buffers
   3_place      (20,160)-(40,180)    0.47  331 / 121         0          0
   4_cts        (20,160)-(40,180)    0.69  331 / 121   238 / 76   95 / 7
   5_1_grt      (20,160)-(40,180)    0.71  331 / 121   238 / 76   98 / 7
   3_place      (60,160)-(80,180)    0.48  343 / 125         1          0
   4_cts        (60,160)-(80,180)    0.69  343 / 125   223 / 72   84 / 6
   5_1_grt      (60,160)-(80,180)    0.70  343 / 125   223 / 72   86 / 6

Placement leaves both windows at the target. The tree stage adds 0.21 to each, nearly all of it clock
gates. They are the gates of ``u_way_state.valid_bits``, one for each of the 256 sets. Placement puts a
set's eight valid bits in two clusters about 40 um apart, ways 0, 1, 6 and 7 in the west window and ways
2 to 5 in the east one, so the tree script splits each set's flops into two leaves of four, copies the
gate for the second, and places both at the centres of their flops:

.. code-block:: text

   enable net24999: _183514_          4 flops  at (25.9, 169.6)  valid_bits[202][7,6,1,0]
                    _183514__copy_750 4 flops  at (62.9, 172.5)  valid_bits[202][4,5,2,3]

That puts 233 gates of 4 flops each in the west window and 217 copies in the east one. Moving the gates
to the centre of a set instead would only make a third window of the same kind at x = 40 to 60 um, where
255 of the 326 centres of these small gates lie. The north band has room beside the windows, though: the
rows from y = 180 to 200 um west of x = 60 um hold 0% to 34% cell area after placement.

Fix
---

Each leaf driver (clock gate, gate copy and leaf buffer) now goes to the nearest 5 um bin whose cells, the
drivers already placed included, fill at most 55% of the bin's area outside the macros and their halos:
the placement target of 0.50 and about 0.05 for the hold and repair buffers that come after the tree. The
search runs over four rings of bins around the centre of the driver's flops, and the driver stays at the
centre if none has room. The taps, the H-tree and the trunk are built from the drivers' new places as
before.

A trial of the tree script and detailed placement alone on the placed database (26 s) moved 1,467 of the
1,977 drivers and gave 0.56 in both windows before the hold repair.

Tree stage
----------

The tree stage took 17 min 38 s on 8 threads:

.. code-block:: text

   cts: 431 clk_core and 3 clk_fab clock gates with 1230 copies, 313 leaf buffers for free flops and SRAMs
   cts: 1467 leaf drivers moved off full bins, by 6.4 um on average and 27.2 um at most, 6 without room
   cts: 211 tap buffers in 61 of 64 tap regions
   cts: trunk of 2 stages over 230.2 um to the root at (160.7, 74.3), 48 H-tree nodes
   cts: nine tenths of the flops arrive by 403.1 ps, 658 of 1954 leaf nets delayed
   [INFO RSZ-0032] Inserted 7886 hold buffers.

Setup reads +11.6 ps and hold +15.0 ps after the stage (+11.2 and +15.0 before the change), with 395 more
hold buffers than before (7,886 against 7,491).

.. list-table:: Cell area density after the tree stage
   :header-rows: 1

   * - window (um)
     - commit 2e2994b
     - commit 5d65ff7
   * - (20,160)-(40,180)
     - 0.69
     - 0.58
   * - (40,160)-(60,180)
     - 0.48
     - 0.49
   * - (60,160)-(80,180)
     - 0.69
     - 0.58
   * - (120,160)-(140,180)
     - 0.50
     - 0.50
   * - (200,160)-(220,180)
     - 0.40
     - 0.41

In 10 um bins, the densest bin of the two windows fell from 0.75 to 0.64 and the densest of the walker's
south band from 0.78 to 0.66, since the walker's gate copies move too. The bins under the north pins
(y = 190 to 200 um), which routed in the earlier build, read 0.74 and 0.76 at most, as before (0.75 and 0.78).

Global route
------------

The global route took 53 min 7 s and ended without overflow, as before. Its congestion report after the
first pass lists one edge over capacity, at (35.9, 172.7) um, where the build of commit 2e2994b listed
five in the same windows. Its repair found 704 slew violations (840 before) and inserted 1,601 buffers in
665 nets (+0.8% area). After it setup reads +10.4 ps and hold +15.0 ps (208 hold buffers).

The clock report on ``5_1_grt.odb`` with the global route's parasitics (run ``grt_rooms_5d65ff7``, an
estimate):

.. list-table:: clk_core at global route, derated late arrivals in ps (limits 350 and 80)
   :header-rows: 1

   * - corner
     - all sinks
     - skew
     - skew with OCV
     - 128x64
     - 256x32
     - 256x128
     - port registers (spread)
   * - SS
     - 313.8 to 366.2
     - 52.4
     - 90.6
     - 336.8 to 343.5
     - 313.8 to 338.8
     - 314.5 to 338.5
     - 32.9
   * - FF
     - 227.2 to 271.8
     - 44.7
     - 72.4
     - 245.4 to 251.2
     - 227.2 to 245.8
     - 227.9 to 247.4
     - 25.2

Against the build of commit 2e2994b (370.4 ps and 51.1 ps at SS), the latest sink is 4.2 ps earlier and
the skew 1.3 ps larger. Insertion at SS still misses by 16.2 ps. ``clk_fab`` reads 76.2 to 87.5 ps at SS.

Detailed route
--------------

The detailed route ran on 14 threads from 05:56 and ended without violations after 16 iterations, in
1 h 53 min 32 s for the whole stage (the earlier build was stopped unconverged after 3 h 33 min):

.. list-table:: Minutes on 14 threads, and violations after each iteration
   :header-rows: 1

   * - iteration
     - commit 5d65ff7
     - commit 2e2994b
   * - 0
     - 24.9, 76,769
     - 21.1, 85,298
   * - 1
     - 30.1, 21,283
     - 29.1, 27,378
   * - 2
     - 20.9, 19,729
     - 20.4, 24,588
   * - 3
     - 11.3, 1,931
     - 11.7, 6,978
   * - 4
     - 3.0, 448
     - 7.7, 4,442
   * - 5 to 7
     - 5.0, 191, 111 and 62
     - 20.1, 3,483, 3,146 and 2,685
   * - 8 to 12
     - 8.5, 44, 33, 31, 13 and 13
     - 84.0, 2,404 to 982
   * - 13 to 16
     - 3.8, 2, 2, 2 and 0
     -

.. code-block:: text

   [INFO DRT-0195] Start 16th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:53:32[h:]min:sec. CPU time: user 72708.22 sys 3176.32 (1113%). Peak memory: 48949208KB.

The router's own peak was 47,802 MB in its first iteration, as before (47,571 MB), so the machine's
48 GiB needed about 1 GB of the added swap.

ECO stage
---------

The ECO stage read the route's extracted parasitics (run ``eco_rooms_e78ba1b``):

.. code-block:: text

   eco routed: setup WNS -112.6 ps, TNS -7560.4 ps, hold WNS -2.4 ps, TNS -2.4 ps
   [INFO FLW-0937] 11 drivers of 25 pins over the slew limit.
   [INFO FLW-0938] 11 slew drivers swapped to SLVT, 2 pins over the slew limit remain.
   [INFO FLW-0935] Round 0: 307 endpoints within the margin, 950 cells to SLVT, setup WNS -35.4 ps.
   [INFO FLW-0935] Round 1: 63 endpoints within the margin, 160 cells to SLVT, setup WNS 2.3 ps.
   [INFO FLW-0935] Round 2: 6 endpoints within the margin, 22 cells to SLVT, setup WNS 10.2 ps.
   [INFO RSZ-0032] Inserted 2 hold buffers.

With the slew margin in the repairs before routing, 25 pins are over the slew limit on the extracted route,
where the release build's route had 751 at the same step (``runs/eco_slew_64698e4.rst``). The setup gap
between the global route's estimate (+10.4 ps) and the extraction (-112.6 ps) is as large as before, and
the threshold swaps close it as they did on the release build.

The first ECO run (run ``eco_rooms_7ac5f32``, with the script as it stood at commit 7ac5f32) stopped in its detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_plru.tree_bits\[229\]\[4\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 228 DRT-1231

The flop's nets were not touched by the ECO (its hold buffers went to ``u_inval.inval_vpage[21]`` and
``u_walker.g_slot[4].u_slot.group[34]``). The ECO script now catches the error, reads the pins named in
its log, destroys the wires of every net on their instances and routes again (commit e78ba1b). On the
second run the same pin stopped the first attempt, and the second attempt ran to the end:

.. code-block:: text

   [WARNING FLW-0939] u_plru.tree_bits\[229\]\[4\]$_DFFE_PP_/SE has no access point: the nets of u_plru.tree_bits\[229\]\[4\]$_DFFE_PP_ are routed again.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 16.
   ...
   [INFO DRT-0199]   Number of violations = 6.
   eco after repair: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps, TNS 0.0 ps

The stage took 63 min, most of it in the two routes, whose first iterations each ran over the whole
die. The router left 6 markers, all metal spacing on M1 and M2 between ``clk_fab``'s two top nets
(``clknet_0_clk_fab`` and ``clknet_0_clk_fab_regs``) and the VDD rail at (4.3, 176.3) and (7.6, 175.8) um,
near the west edge. Setup and hold are met with the extracted parasitics after the repair.

Clock report, routed
--------------------

The clock report on the ECO stage's database with its extracted parasitics (run ``eco_rooms_e78ba1b``,
``checks/clock_report.sh``) is the first of the fourth tree on a routed, extracted block:

.. list-table:: clk_core routed and extracted, derated late arrivals in ps (limits 350 and 80)
   :header-rows: 1

   * - corner
     - all sinks
     - skew
     - skew with OCV
     - flops
     - 128x64
     - 256x32
     - 256x128
     - port registers (spread)
   * - SS
     - 292.1 to 366.6
     - 74.5
     - 110.8
     - 309.2 to 366.6
     - 318.4 to 326.2
     - 292.1 to 330.2
     - 294.7 to 334.1
     - 45.5
   * - FF
     - 211.1 to 277.8
     - 66.8
     - 93.0
     - 223.6 to 277.8
     - 232.6 to 239.4
     - 211.1 to 243.0
     - 213.1 to 248.6
     - 41.8

The latest sink is where the global route put it (366.2 ps at SS), so the estimate held for the tree's
insertion. The earliest sinks moved: the macros' clock pins arrive 22 ps earlier than estimated, which
widens the skew from 52.4 ps to 74.5 ps at SS, still within 80. Against the release build's third tree
(472.1 ps and 144.1 ps at SS), insertion is 105.5 ps lower and skew 69.6 ps lower. Insertion at SS misses
the limit by 16.6 ps, and FF meets both limits. ``clk_fab`` reads 73.5 to 84.4 ps at SS (skew 10.9 ps).

Sign-off, partial
-----------------

Two partial runs of the sign-off command ran on the final database beside each other, each on 6 threads
(run ``signoff_rooms_e78ba1b``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 724 s
   figures: period_ns=1.25 setup_slack_ns=0.010194 hold_slack_ns=0.000695
   OPEN  electrical   11 of 13 items passed, 722 s
           fail slew/func/SS: 2 pins over; worst _173674_/A1 0.3223 ns (at most 0.32), _173601_/A1 0.3221 ns
   OPEN  clocks       14 of 16 items passed, 2649 s
           fail slew/func/TT: 85.063 ps (at most 60), u_walker.g_slot[0].u_slot.group[448]$_DFFE_PP_/CLK; 98 of 25452 pins over

The shift mode repeats the same lines. Against the release build's whole run, slew at SS falls from 701
pins to 2, clock slew at TT from 3,654 pins (173.5 ps) to 98 (85.1 ps), and port-register skew now passes.
Our own cell shares on the final database: hold buffers 2.89% of cell area (8,096), SLVT 10.18% of cells
(12,185 of 119,658), utilization 55.96%.

Not run
-------

- The sign-off command's routing, DRC, LVS, rtl, gatesim, power and IR checks on this build, and a whole
  run. The ECO route's 6 spacing markers are therefore not yet judged by the routing and DRC checks.
- The views and the view check on this build.
