Fourth clock tree routed, with a slew margin before routing
============================================================

The build of commit 2e2994b ran from a clean clone on a new machine of 15 cores and 48 GiB, to which two
24 GB swap files were added by hand, with ``make global_route NUM_CORES=14`` and then
``make detail_route NUM_CORES=14``. It is the first full build with the fourth clock tree (taps limited by
load, balancing threshold 20 ps) and the ECO stage's slew step, and the first with a slew margin of 25% in
the repairs after placement and after global routing (commit 2e2994b, from the extracted-to-estimated slew
ratio in ``runs/eco_slew_64698e4.rst``).

Placement and the tree
----------------------

Synthesis took 8 min, global placement 7 min and the tree stage 17 min. With the margin, the repair after
placement fixed slew to 240 ps at the slow corner:

.. code-block:: text

   repair_design -verbose -slew_margin 25
   [INFO RSZ-0034] Found 134 slew violations.
   [INFO RSZ-0038] Inserted 274 buffers in 131 nets.
   Instance count before 114280, after 114554

.. code-block:: text

   cts: 431 clk_core and 3 clk_fab clock gates with 1230 copies, 313 leaf buffers for free flops and SRAMs
   cts: 225 tap buffers in 59 of 64 tap regions
   cts: trunk of 2 stages over 230.2 um to the root at (160.7, 74.3), 50 H-tree nodes
   cts: nine tenths of the flops arrive by 401.4 ps, 617 of 1954 leaf nets delayed
   [INFO RSZ-0032] Inserted 7491 hold buffers.

The tree is the third trial's (``runs/tree4_trials.rst``: 224 taps, 49 nodes, 604 leaf nets delayed) on a
slightly different placement. After the tree stage setup reads +11.2 ps and hold +15.0 ps.

Global route
------------

Global routing took 52 min and ended without overflow. Its repair with the margin found 840 slew and 34
capacitance violations and inserted 1,751 buffers in 810 nets (+0.9% area). Without the margin, the release
build's repair at this stage left nets whose extracted slew then put 701 pins over the limit. After the repair setup reads +10.9 ps and hold +15.0 ps (179 hold buffers).

The clock report on ``5_1_grt.odb``, with a SPEF written by ``estimate_parasitics -global_routing``
(run ``grt_tree4_2e2994b``, an estimate):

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
     - 319.3 to 370.4
     - 51.1
     - 90.4
     - 345.9 to 350.5
     - 320.2 to 343.8
     - 319.3 to 347.1
     - 32.9
   * - FF
     - 232.5 to 275.2
     - 42.7
     - 71.6
     - 253.9 to 259.0
     - 232.5 to 250.5
     - 232.5 to 254.2
     - 27.5

The latest flop (``u_walker.g_slot[1].u_slot.group[401]``) is reached through nine stages. Each line gives
the wire into the cell and the cell's own delay, late at SS:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    2.7   15.5    3.2    3.2 ^ clk_core (in)
        1   22.6   19.6   21.9   25.1 ^ clk_core_trunk_buffer_0/Y (BUFx16f_ASAP7_75t_SL)
        1   20.4   23.1   42.9   68.0 ^ clk_core_trunk_buffer_1/Y (BUFx16f_ASAP7_75t_SL)
        2   38.8   32.4   48.6  116.6 ^ clk_core_root/Y (BUFx24_ASAP7_75t_SL)
        2   19.4   24.8   60.7  177.3 ^ clk_core_node_1/Y (BUFx24_ASAP7_75t_SL)
       16   66.7   49.8   39.1  216.4 ^ clk_core_node_4/Y (BUFx24_ASAP7_75t_SL)
        6   23.9   27.1   60.4  276.8 ^ clk_core_node_37/Y (BUFx24_ASAP7_75t_SL)
       14   37.3   31.6   43.2  319.9 ^ clk_core_tap_5_0_82/Y (BUFx24_ASAP7_75t_SL)
       24   23.7   37.1   26.4  346.3 ^ _183544__copy_665/GCLK (ICGx8DC_ASAP7_75t_SL)

The two 60 ps stages are the long wires from the root to a half's node and from a quarter's node to a
block's node, which carry under 25 fF, so their wire resistance sets them.

Wider trunk wires (review T3)
-----------------------------

The review's remaining change for SS insertion is wires of five times the minimum width on the trunk and
the upper H-tree levels, and it asked for a wide net to be extracted first. We drew two 100 um M6 wires
between BUFx24 cells, one at the minimum width of 0.032 um and one under a non-default rule of 0.160 um,
and extracted them with the platform's rules, as sign-off does:

.. code-block:: text

   *D_NET *1 0.00951418        (0.032 um)
   *RES
   1 *1:2 *1:3 1188.33
   *D_NET *2 0.00952636        (0.160 um)
   *RES
   1 *2:3 *2:4 1189.85

The platform's extraction rules hold one width for each layer (0.032 um on M6 and M7), and the wide wire
extracts with the same resistance and capacitance as the narrow one. Wider wires would cut the trunk's
delay in silicon but not in any figure that the sign-off command or our clock report reads, so T3 gives
nothing here and is not built.

Clock nets on M6 and M7 alone
-----------------------------

The long H-tree wires reach M4 and M5 too, whose resistance is 1.6 times that of M6 and M7 (19.3 and
20.3 against 11.9 and 12.5 ohm/um in the platform's layer values). A copy of this build's tree-stage
database was routed globally with ``MIN_CLK_ROUTING_LAYER=M6`` on one thread beside the detailed route
(run ``grt_clkm6_2e2994b``). Every clock net then rises to M6 at each of its 25,000 sinks, and the router
could not clear the overflow in its extra iterations:

.. code-block:: text

   M6             1371277        501524           36.57%             2 /  1 / 109
   M7             1173606        194736           16.59%             0 /  2 / 356
   Total          8550723       3180631           37.20%             3 /  3 / 466
   [ERROR GRT-0116] Global routing finished with congestion.

The global router has no layer range for single nets, so the change cannot be kept to the trunk and the
H-tree, and it is dropped.

Detailed route
--------------

The detailed route ran on 14 threads from 00:43 and was stopped unconverged after 3 h 33 min, when the machine time for this build ended:

.. list-table:: Minutes on 14 threads, and violations after each iteration
   :header-rows: 1

   * - iteration
     - this build
     - release build (third tree), for comparison
   * - 0
     - 21.1, 85,298
     -
   * - 1
     - 29.1, 27,378
     -
   * - 2
     - 20.4, 24,588
     -
   * - 3
     - 11.7, 6,978
     -
   * - 4
     - 7.7, 4,442
     -
   * - 5 to 7
     - 20.1, 3,483, 3,146 and 2,685
     -
   * - 8 to 11
     - 63.5, 2,404, 1,999, 1,497 and 1,325
     - none left after the 9th
   * - 12
     - 20.5, 982
     -

The router's peak was 47,571 MB in its 0th iteration (the machine's 48 GiB and 6.8 GB of the added
swap), and the 14 threads averaged less than two in the 11th iteration, since few regions were left.

The violations sit in two places. Of the 1,497 markers after the 10th iteration, 956 lie in the window
from (20, 160) to (40, 180) um and 529 in the window from (60, 160) to (80, 180) um, in the north band
above reverse-map columns 0/1 and 2/3. The global route's first pass already listed its overflow there
(horizontal congestion at (67.3, 173.9) um). The cells in those windows on ``5_1_grt.odb``:

.. code-block:: text

   region (20,160)-(40,180): 1258 cells, 280.0 um2, density 0.70
     u_way_state 326 OA33x2 254 ICGx5 236 AND4x1 61 tap 44 OR3x1 34 OA22x2 33 AND5x1 17
   region (60,160)-(80,180): 1246 cells, 280.0 um2, density 0.70
     u_way_state 344 ICGx5 222 OA33x2 222 AND4x1 52 OR3x1 46 tap 44 OA22x2 43 AND5x1 23
   region (120,160)-(140,180): 1465 cells, 205.3 um2, density 0.51
   region (200,160)-(220,180): 1290 cells, 169.9 um2, density 0.42

By kind of cell (flops, clock gates and their copies, buffers of every purpose, tap cells, other logic):

.. code-block:: text

   window 20 160 40 180:   flop 326  gate 236  buffer 227  tap 44  other 425
   window 60 160 80 180:   flop 344  gate 222  buffer 188  tap 44  other 448
   window 120 160 140 180: flop 122  gate  26  buffer 116  tap 31  other 1170
   window 200 160 220 180: flop  94  gate   8  buffer 125  tap 44  other 1019

The valid and held bits of ``u_way_state`` are gated per set, so their gates are many and small. The
fourth tree sizes each of them ICGx5 or larger and places it at the centre of its flops after placement,
so 458 gates stand in these two windows among the flops they clock, against 8 to 26 in the windows
beside them, and detailed placement packs the windows to 0.70. The third tree also moved gates to their
flops but sized the small ones ICGx3, which is 10% narrower. The release build's density in these
windows was not measured, since its database is not on this machine, so the share of the slew margin's
buffers (1.6 to 1.9 times as many buffers as beside them, hold buffers included) is not separated.

The next build must spread the fourth tree's leaf drivers before routing: legalize them with padding or
a density screen over the way-state windows, or merge the way-state gates of neighbouring sets into fewer,
larger gates. The tree stage or global route then judges it by the density of these windows and the
global route's overflow report.

Spreading the leaf drivers: a first trial
-----------------------------------------

A trial (``cts_spread_2e2994b``, 8 threads, not committed) took this build's placed database through the
tree stage with one change at the end of the tree script: the trunk, root, H-tree nodes and taps were
fixed, the 1,977 clock gates, gate copies and leaf buffers were unplaced, and
``global_placement -incremental -density 0.50`` placed them again with every other cell. Without the
unplacing the placer skips incremental mode, since every instance is placed (GPL-0156). With it the
placement converged, and the detailed placement that follows moved cells 0.2 um on average and 18.4 um
at most. The hold repair after the tree then stood at -42.2 ps after about 5,500 buffers and 20 minutes,
where the unspread tree ended at +15.0 ps with 7,491 buffers in 12.7 minutes, and the trial was stopped
there for lack of machine time. Its window densities and its global route are not measured.

Not run
-------

- The ECO stage, the final stage and the views on this build, since the route did not end.
- The clock report on a routed, extracted fourth tree, and the sign-off command on this build. The
  slew margin's effect on the extracted slews is therefore not yet measured.
