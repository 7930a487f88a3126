Second full pass: register names, the third tree and a global route judged by timing
===================================================================================

The whole sign-off run on the first routed database (``runs/signoff_e79ba04.rst``) left four leads:
the rtl check's unpaired registers, the clock limits, the global router's detours and the ECO stage's
crash. This pass changes synthesis, the tree, global routing and the ECO stage, and rebuilds from
synthesis. It met setup and hold at their margins at global route, and the routed, extracted block misses setup
by 122.9 ps and meets hold, against -1188.9 and -269.8 ps on the first pass.

Register names
--------------

The rtl check pairs the RTL's registers with the final netlist's by name. It found 7,114 RTL
registers without a partner, all in register arrays, and then thousands of next states that differ
because they read the unpaired registers. In the netlist, the flops of ``valid_bits[256]`` (8 bits a
row) were named ``u_way_state.valid_bits[0][0]`` to ``u_way_state.valid_bits[0][2047]``. Yosys's
memory passes merge the words of an array that is written and read in parallel into one wide word
before they map it to flops, so the word index is always 0. A four-row test module read through
``read_slang`` shows the same, and mapping the memories to flops ahead of the memory passes names the
flops by row and bit (``valid_bits[4][0]``).

``flow/synth.tcl`` now runs ``memory_map`` after ``proc`` and ``flatten`` and before the coarse
synthesis (commit 7256e85). On the full design:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells after synthesis
     - 108,612
     - 107,678
   * - cell area, um2
     - 30,997.7
     - 30,924.8
   * - flops
     - 25,477, of which 25 unnamed (``_185452_`` and on)
     - 25,452, every one named by row and bit
   * - synthesis peak memory
     - 1.0 GB
     - 12.0 GB, 8 min 46 s

The 25 unnamed flops of the earlier netlist were read registers of the merged arrays.

We ran the rtl check alone on this pass's tree database, ``signoff run signoff/fussen_atu.toml
--only rtl -D stage=4_cts`` (35 minutes):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 2114 s
           fail pending/*: nothing fails under the pending row fussen_atu:rtl: remove the row
           note: not a full proof: 4990 of 78921 compare points rest on 20000 random cycles
                 (g_way[7].u_rmap.u_macro/wd_in[26], ...)
   outputs    pass 753 of 753 outputs proved equal to the RTL
   registers  pass 20600 of 25566 registers' next states proved equal to the RTL
   macros     pass 1580 of 1604 macro inputs proved equal to the RTL
   random     pass 0 differences from the RTL in 64 random runs of 20000 cycles

Every register now has its partner, and every comparison item passes. The only failing item says that
the pending row has nothing left under it. We keep the row until a whole run on this pass's final
netlist shows the same, since the repairs at global route and in the ECO stage change the netlist
again. The 4,990 points that rest on random cycles instead of a proof are written down here and in the
row.

The third tree
--------------

The second tree's record named three fixes for the next tree: clock gates that drive their flops
directly, faster leaves and an SLVT tree. The tree scripts now do this (commit 3a65472):

- Every clock gate drives its flops directly. A gate of more than 32 flops is copied once for each
  group of up to 24 of its flops, grouped by location (columns by x, then runs by y), and each copy is
  placed at the centre of its group and shares the gate's enable and test enable. The 434 gates got
  654 copies. The step that moved gated trees one level up has nothing left to move and is gone.
- The trunk, the tree builder's buffers, the gates and the balancing buffers are SLVT.

The tree builder now sees 1,084 gates and 6,172 free flops under the trunk. It builds the gates their
own tree (its macro tree, in clusters of 4) beside the register tree and balances the two at the root.
On the same placed netlist (commit 7256e85), at placement parasitics, the flow's own arrival lines:

.. code-block:: text

                                    second tree's scripts        third tree
   free flops    6172 sinks         415.6 to 531.7 ps            361.0 to 445.1 ps
   macros          18 sinks         439.2 to 586.8 ps            381.0 to 498.6 ps
   gated flops  19172 sinks         454.8 to 619.3 ps            382.4 to 495.2 ps
   hold repair after the tree       stopped at -76.7 ps          met at its 15 ps margin
                                    (RSZ-0064), 7,401 buffers    7,769 buffers, 217 s

``checks/clock_report.sh -odb 4_cts.odb`` and ``checks/cell_shares.tcl`` on the third tree:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass on 26Q2 (``route_third_pass``)
     - third tree
     - limit
   * - insertion at SS, ps
     - 616.8
     - 498.6
     - 350
   * - skew at SS, ps
     - 207.6
     - 137.6
     - 80
   * - insertion at FF, ps
     - 417.7
     - 365.0
     - 350
   * - skew at FF, ps
     - 158.2
     - 117.2
     - 80
   * - hold buffers, share of cell area
     - 3.88%
     - 2.90% (7,769)
     - 10%
   * - SLVT cells, share of cells
     - 9.61%
     - 8.49% (9,909)
     - 28%

The latest sinks are now the partition-cache macros (482.6 to 498.6 ps), whose clock pins hang on a
leaf 29 and 50 um away, and the valid-bit rows' gated flops (up to 495.2 ps). Within one group the
widest spread is in ``u_way_state`` gated (101.4 ps) and ``u_fill_buffer`` gated (84.7 ps). This is
the third attempt at the clock limits, and both stay missed. What is left is mostly fixed cost: the
trunk's third stage drives its net at 145.8 ps at SS (28.4 and 73.2 ps after the first two stages),
and four to five levels of buffers and a gate lie below it.

Global route judged by timing
-----------------------------

We global-routed the first pass's tree (commit 70c8659) with each setting, with no repair, and timed
each with global-route parasitics (``estimate_parasitics -global_routing``). A detoured net is one
whose guides are more than 2.5 times the half perimeter of its pins (nets over 20 um).

.. list-table::
   :header-rows: 1

   * - M2, M3 held back
     - layer assignment
     - setup WNS, ps
     - hold WNS, ps
     - wire, um
     - detoured nets
   * - 0.65, 0.50 (first pass)
     - stock
     - -939.1
     - -243.1
     - 2,379,678
     - 1,047
   * - 0.30, 0.25
     - stock
     - -264.7
     - -158.0
     - 2,159,097
     - 303
   * - 0.50, 0.40
     - by resistance
     - -67.3
     - -75.6
     - 2,155,790
     - 420
   * - 0.30, 0.25
     - by resistance
     - -16.6
     - -70.1
     - 2,103,729
     - 269

All four have no overflow. ``global_route -resistance_aware`` puts long nets on the upper layers, and
it removed almost all of the setup miss. The flow now routes with M2 and M3 held back at 0.30 and 0.25,
with ``ENABLE_RESISTANCE_AWARE = 1``, and runs the global route's own repair (``SKIP_INCREMENTAL_REPAIR
= 0``) (commit f4e9d3f). The 0.50 and 0.40 setting would ask less of M2 in the detailed route, at 50 ps
more setup miss and 151 more detoured nets.

On the third tree, ``make global_route NUM_CORES=4`` took 40 minutes and 4.9 GB:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 2012746 um
   [INFO RSZ-0034] Found 306 slew violations.
   [INFO RSZ-0094] Found 106 endpoints with setup violations.
       final |  0 |  53 |  24 |  0 |  1 | +0.0% |  10.056 |  0.0 |  0.0 |  0 | u_arbiter.r_victim\[2\]$_DFF_P_/D
   [INFO RSZ-0046] Found 195 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 181 hold buffers.
   GRTSLACK setup 10.0 tns 0.0 hold 15.0 tns 0.0

Every layer has no overflow, and M2 to M7 are 47.0%, 43.1%, 41.0%, 21.3%, 39.8% and 14.1% used.

ECO stage
---------

The first pass's ECO run stopped on RSZ-0074 when setup repair rebuffered a net on the routed
database. The stage now repairs setup only by sizing, threshold swaps and pin swaps
(``-skip_buffering -skip_gate_cloning -skip_buffer_removal``), and hold by buffers as before
(commit 6c00a94). It has not yet run on a routed database.

Detailed route
--------------

``make detail_route NUM_CORES=14`` at commit f4e9d3f, on jemalloc with the 24 GB swap file, took 2 h
3 min, against 2 h 29 min for the first pass with M2 held back at 0.65:

.. list-table:: Minutes on 14 threads, and violations after each iteration
   :header-rows: 1

   * - iteration
     - first pass, M2 0.65
     - this pass, M2 0.30
   * - 0
     - 25.9, 71,256
     - 22.4, 76,414
   * - 1
     - 36.5, 13,749
     - 23.2, 20,562
   * - 2
     - 27.9, 11,469
     - 16.4, 17,853
   * - 3
     - 16.1, 428
     - 8.6, 1,289
   * - 4
     - 4.5, 37
     - 2.0, 263
   * - from 5 to the end
     - 27, to 3 after the 64th
     - about 42, to 12 after the 64th

.. code-block:: text

   Total wire length = 1731043 um.
   Total number of vias = 1923616.
   [INFO DRT-0267] cpu time = 18:52:59, elapsed time = 01:58:11, memory = 5250.93 (MB), peak = 47801.24 (MB)
   [INFO ANT-0002] Found 0 net violations.

The 12 violations left are Rect Only on M5, six on the trunk net ``clk_core_trunk_1`` (which has the
double-width rule) and six on ``net32231``. The wire is 12% shorter than on the first pass (1,969,790
um), with less on M4 and M5 (387,183 and 199,337 um against 501,589 and 399,238) and more on M2 (255,448
against 193,050 um).

``make eco ECO_REPAIR=0`` then extracted the routed wires and timed both corners without changing
anything:

.. code-block:: text

   eco routed: setup WNS -122.9 ps, TNS -10900.3 ps, hold WNS 0.0 ps, TNS 0.0 ps
   [INFO FLW-0933] 2 nets have router violations: clk_core_trunk_1 net32231

   u_arbiter.r_set_high[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1540.20 1663.12 -122.92 (VIOLATED)
   u_way_state.valid_bits[22][0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  356.26  358.60    2.34 (MET)

Setup lost 133 ps between the global route's parasitics and the extracted wires. The worst endpoints
are the arbiter's set registers, whose paths we have not read yet.

Not run on this pass yet: the ECO stage with its repair (which routes the two nets again), the final
stage, the views, our own scripts on the final database and a whole sign-off run. The layout picture
in ``runs/layout.png`` is of this pass's routed database.

