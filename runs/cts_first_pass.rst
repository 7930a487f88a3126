First clock tree
================

The first clock tree of the block, built on the placed database of commit 03e9b79 by
``flow/cts_trunk.tcl`` (before the tree builder) and ``flow/cts_balance.tcl`` (after it). Each trial ran
``make cts NUM_CORES=8`` or the same hooks in a scratch session. The arrivals are at SS with 5% OCV,
from placement parasitics with the clock wires estimated on M5, and measured from the ``clk_core`` port
to each sink's clock pin. They are estimates until the routed design is extracted.

.. list-table:: Clock arrival at SS by trial, in ps
   :header-rows: 1

   * - trial
     - structure
     - free flops
     - gated flops
     - macros
     - spread
   * - 1
     - trunk of four BUFx24, every gated net given to the builder
     - 424 to 582
     - 467 to 663
     - 468 to 648
     - 239
   * - 2
     - trunk of two BUFx24 (the builder's net repair added a third)
     - 378 to 536
     - 421 to 618
     - 422 to 602
     - 240
   * - scratch
     - as 2, with the clock gates on a tree of their own beside the free flops
     - 391 to 550
     - 426 to 714
     - 436 to 615
     - 323
   * - 3, 4
     - trunk of three BUFx24; gates with 32 flops or fewer sized up and left without a tree; larger
       gates raised one level
     - 397 to 556
     - 394 to 627
     - 442 to 621
     - 233
   * - 3
     - then a BUFx4 ahead of every leaf whose mean is 30 ps under three quarters of the flops
     - 433 to 665
     - 442 to 694
     - 496 to 717
     - 284
   * - 4
     - instead a BUFx8 ahead of every leaf whose latest flop is 60 ps under nine tenths of the flops
     - 422 to 556
     - 425 to 627
     - 466 to 621
     - 205

Trial 4 is the tree that went on to routing.

The clock paths show where the time goes. Each BUFx24 stage of the trunk costs 30 to 80 ps at SS, so
the trunk alone takes 160 ps against the plan's 100. Below it the builder makes four levels to about
6,600 sinks (the free flops and the clock gates), of which the leaf level is the slowest at 70 to 105
ps, because its clusters have 30 to 90 fF of wire. A clock gate with a tree of its own adds its gate and
two or three more levels. Its flops spread over a large area (the pending-invalidation table, the fill
buffer), so the gated trees have long wires and need the builder's long-wire buffers.

.. code-block:: text

   clk_core_trunk_0/Y (BUFx24_ASAP7_75t_L)       28.86    32.45
   clk_core_trunk_1/Y (BUFx24_ASAP7_75t_L)       52.16    84.61
   clk_core_trunk_2/Y (BUFx24_ASAP7_75t_L)       78.65   163.26
   clkbuf_0_clk_core_trunk_2/Y (BUFx12)          37.37   200.63
   clkbuf_1_1_0_clk_core_trunk_2/Y (BUFx12)      50.60   251.23
   clkbuf_3_7_0_clk_core_trunk_2/Y (BUFx12)      52.45   303.68
   clkbuf_leaf_74_clk_core_trunk_2/Y (BUFx8)    104.89   408.57
   (clock gate, then its own tree)                       498.76
   clkbuf_3_0_0__103307_/Y (BUFx12)              68.49   567.26
   wire28002/Y (BUFx12f)                         40.27   607.53
   u_inval.entry_id[7][5]$_DFFE_PP_/CLK          28.44   635.98

The miss is wide: 627 ps of insertion against 350, and 205 ps of spread against 80. It is listed in
``signoff/pending``. Neither limit can be met by balancing alone, because every balancing buffer adds
insertion. The next tree needs fewer levels: a trunk of two stages with a wider wire, larger leaf
buffers, and clock gates placed beside their flops, with the pending-invalidation table's gates split
by entry.

The spread shows at once in hold. Repair after the tree found 97 setup misses (worst -163 ps, at
clock-gate enables, because the raised gates are clocked early) and closed them to +10 ps. It then
found 22,341 hold misses, almost all on scan-in pins, since the chains are stitched by location before
the tree and a chain crosses branches that arrive up to 200 ps apart.
