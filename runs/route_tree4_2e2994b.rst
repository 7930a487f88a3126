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
