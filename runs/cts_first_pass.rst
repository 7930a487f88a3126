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

The spread shows at once in hold. In trial 4, repair after the tree found 97 setup misses (worst -163
ps, at clock-gate enables, because the raised gates are clocked early) and closed them to +10 ps. It
then found 22,341 hold misses, most of them on scan-in pins, since the chains were stitched by location
before the tree and a chain crossed branches that arrive up to 200 ps apart. That run was stopped.

Trial 5 is trial 4 with the core chains stitched again by clock arrival after balancing
(``flow/scan_restitch.tcl``). Each chain now spans 4 to 36 ps of arrival:

.. code-block:: text

   [INFO FLW-0922] Scan chain 0: 3623 flops, clock arrival 588.0 to 623.8 ps.
   [INFO FLW-0922] Scan chain 3: 3623 flops, clock arrival 529.9 to 514.0 ps.
   [INFO FLW-0922] Scan chain 6: 3624 flops, clock arrival 447.7 to 450.3 ps.
   [INFO FLW-0923] Scan chains restitched by clock arrival, 7 unloaded buffers removed.
   [INFO RSZ-0046] Found 21689 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 19468 hold buffers.

The hold misses hardly fell, so most of them are not shift paths. They are the inputs, whose budgets
count from the mean clock arrival, captured by flops that arrive up to 100 ps after the mean (the group
buffers behind ``fab_rsp_data`` alone are 8,192 flops), and short paths between branches. Repair ran 88
minutes, single-threaded for most of it, and stopped with the worst miss still at -101.6 ps on the data
inputs of the partition-cache SRAMs, whose clocks hang on a leaf 48 to 70 um away.

``REPORT_STAGE=4_cts make report`` on that database (placement parasitics, propagated clocks):

.. code-block:: text

   worst slack max 9.8
   worst slack min -100.9
   tns min -61391.3

The 8,082 hold misses left after repair, grouped by endpoint:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - total, ps
     - worst, ps
   * - ``u_walker`` scan inputs
     - 5,856
     - -35,350
     - -31.9
   * - partition-cache SRAM ``wd_in``
     - 126
     - -9,160
     - -100.9
   * - ``g_output`` scan inputs
     - 722
     - -6,387
     - -26.7
   * - ``g_port`` data inputs (request skid buffers)
     - 96
     - -3,983
     - -46.0
   * - ``u_walker`` data inputs
     - 342
     - -3,748
     - -32.5
   * - ``u_replay`` scan inputs
     - 673
     - -3,132
     - -30.0

Two faults of the tree scripts show here, and both are for the next tree:

- A chain restitched by arrival still joins flops up to 36 ps apart, in location order, so a shift
  path into a later flop misses hold by up to 32 ps. Within a chain the order must also follow the
  arrival, or the window must be narrower.
- The balancing step puts its buffer ahead of every load of an early leaf, the SRAM clock pins on it
  included. The partition-cache macros hang on such a leaf, so their clocks arrive at 605 to 621 ps,
  about 100 ps after the flops that write them. Macro clock pins must be hung after balancing, or kept
  off the delayed loads.

Hold repair stalled on the SRAM misses, which no buffer mends within setup, and so never reached most
of the shift paths.

The trunk buffers were also named like their output nets (``clk_core_trunk_0``), so the netlist written
from this database cannot be read by Yosys. The ECO stage renames them (``flow/eco_names.tcl``); the
tree script must name them apart.

The database of trial 5 (``4_cts.odb``) went on to routing. Our own checks on it:

.. code-block:: text

   hold buffers, share of cell area        23731       1730.0     8.27%       10%
   SLVT cells, share of cells              12329                  9.18%       28%
   utilization, cells and macros                      35695.5    56.82%
   SHARES PASS
   CLOCK FAIL clk_core insertion 626.6 ps at slow is above 350 ps
   CLOCK FAIL clk_core skew 205.0 ps at slow is above 80 ps
   CLOCK FAIL clk_core insertion 423.9 ps at fast is above 350 ps
   CLOCK FAIL clk_core skew 159.3 ps at fast is above 80 ps

``clk_fab`` arrives at 91 to 118 ps with 27 ps of skew at SS. The standard cells grew from 107,282 at
placement to 134,342, of which 23,731 are hold buffers.

Checks on the tree's netlist
----------------------------

With the trunk buffers renamed (``4_cts_names.odb``, written by ``flow/eco_names.tcl`` in a scratch
session), the sign-off command's logic checks ran on the tree's database:
``signoff run signoff/fussen_atu.toml --only equiv,structure,crossings,rtl -D stage=4_cts_names``.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 57 s
         fail constant_output: fab_req_id[3], fab_req_id[4]
         fail unread_input: ahb_htrans[0]
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  crossings    8 of 8 items passed, 151 s

The two constant bits of ``fab_req_id`` are the upper slot bits at eight walk slots, and are now listed
under ``[[allow]]``. The unread ``ahb_htrans[0]`` breaks the plan's rule that no top input is left
unread, and needs an RTL change. The ``rtl`` check had not finished when this record was written.

Our own checks on the netlist written from it (``build/checks/cts_names.v``):

.. code-block:: text

   scan flops: 25477, on the chains: 25477, on no chain: 0, on two chains or twice: 0
   PASS: scan shift, all 8 chains
   PASS: reset X check on build/checks/cts_names.v, no unknown control output from 0 core cycles after the release

The first gate-level run of the bench (``--only gatesim``) failed every run at cycle 1 from the third
random start: the bench's fabric took a read while the core reset had not yet acted, from a netlist
whose flops start at random values. The bench now takes no fabric read before the reset has acted, and
the interface says that outputs are undefined until then. The run again, on commit 7e1a6cb's bench:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 480 s
   (each run passes from seed1, seed2, seed3 and ones, on the synthesized netlist and on the tree's)
   FIGURE hit_latency_cycles 5
   FIGURE shootdown_latency_cycles 6
   FIGURE sustained_lookups_per_cycle 0.9038
   FIGURE workload_hit_rate_pct 94.4113

These are the latencies and the throughput measured on a netlist after the clock tree and hold repair,
from every start. The final netlist's figures wait for the routed design.
