Release build at commit 64698e4
===============================

The release build is ``make signoff NUM_CORES=12 SIGNOFF_FLAGS="-j 12 --record"`` in a clean clone of
commit 64698e4, on a new machine of the same kind (15 cores, 48 GiB, no swap), started at 10:36 UTC on
2026-12-23. We added a 24 GB swap file by hand before it, so that the trials beside it had room; the
``detail_route`` target would otherwise have added 7 GB. Commit 64698e4 differs from the second pass's flow
in the scan chain ends (commit c76ef18), the ECO stage's write order and threshold swaps (commits 54a349c to
2155dca), and the clock trunk's rule, which is now double spacing at minimum width (commit 64698e4).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis
     - 16 min 57 s
     - 12.0 GB
     - 107,678 cells, 30,925 um2 with the macros, the same as commit 7256e85
   * - floorplan, macros, taps, grid
     - 3 min
     - 1.3 GB
     -
   * - global placement
     - 15 min 3 s
     - 2.5 GB
     - overflow 0.194
   * - resizing and detailed placement
     - 4 min 14 s
     - 1.7 GB
     -
   * - clock tree and its repair
     - 16 min 5 s
     - 2.9 GB
     - setup +10.1 ps, hold +15.0 ps (7,893 hold buffers), placement parasitics
   * - global route and its repair
     - 58 min 7 s
     - 5.0 GB
     - overflow 0, setup +10.4 ps, hold +15.0 ps (167 more hold buffers), global-route parasitics
   * - detailed route
     - 2 h 42 min
     - 43.8 GiB (47.0 GB)
     - no violations after the ninth pass, 1,919,197 vias

The tree is the third tree with the new trunk rule, and its own report after repair reads:

.. code-block:: text

   cts after repair: free flops    6172 sinks, arrival  360.4 to  458.3 ps
   cts after repair: macros          18 sinks, arrival  377.3 to  505.2 ps
   cts after repair: gated flops  19172 sinks, arrival  381.3 to  530.5 ps

These are SS arrivals at placement parasitics with the clock wires estimated on M5. The second pass's
tree read up to 498.6 ps there. The scan stitch of commit c76ef18 changed the placement, and the gated
flops now reach 530.5 ps.

The global route took 27 minutes on 12 threads and ended without overflow:

.. code-block:: text

   Total          8556737       2958291           34.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2010755 um

Detailed route
--------------

``make detail_route`` ran on 12 threads beside the fourth tree's trials (6 threads) and took 2 h 42 min,
against 2 h 3 min on 14 threads for the second pass. The router's own figures after each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations after it
     - second pass (``route_f4e9d3f``)
   * - 0
     - 44.3
     - 74,885
     - 76,414
   * - 1
     - 45.0
     - 18,861
     - 20,562
   * - 2
     - 30.9
     - 17,074
     - 17,853
   * - 3
     - 15.8
     - 1,075
     - 1,289
   * - 4
     - 4.3
     - 183
     - 263
   * - 5 to the end
     - 13.1 in four passes
     - 76, 32, 32, 0
     - 12 after the 64th

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 25:53:32, elapsed time = 02:33:40, memory = 4972.59 (MB), peak = 44824.54 (MB)
   Elapsed time: 2:42:13[h:]min:sec. CPU time: user 94785.91 sys 2807.35 (1002%). Peak memory: 45900328KB.

The second pass's 12 Rect Only violations sat at bends of the two trunk nets with the double-width rule.
With double spacing at minimum width the router closed every violation, and it needed nine passes instead
of 64. The router peaked at 43.8 GiB (47.0 GB) resident on 12 threads, against the machine's 49.5 GB,
and used up to 3 GB of the swap file while the trials ran beside it.

ECO stage and final database
----------------------------

Extracted, the routed database missed setup by 97.2 ps (the second pass: 122.9 ps) and met hold, so the
ECO stage swapped cells to SLVT on the paths within its 10 ps margin, timed with the extracted SPEF:

.. code-block:: text

   eco routed: setup WNS -97.2 ps, TNS -9297.4 ps, hold WNS 0.0 ps, TNS 0.0 ps
   [INFO FLW-0935] Round 0: 373 endpoints within the margin, 849 cells to SLVT, setup WNS -29.0 ps.
   [INFO FLW-0935] Round 2: 4 endpoints within the margin, 16 cells to SLVT, setup WNS 10.3 ps.
   [INFO FLW-0936] 927 cells swapped to SLVT.
   [INFO FLW-0932] 0 nets have no wires and are routed again.

The final stage filled, extracted and wrote ``6_final.odb`` at 15:26. Our own checks on it, run by hand
beside the views with the same commands as ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - release build (``final_64698e4``)
     - second pass (``final_2155dca``)
   * - scan shift, all eight chains
     - pass (175 s)
     - pass
   * - four-state reset on the final netlist
     - pass (64 s)
     - pass
   * - hold buffers, share of cell area
     - 2.99% (8,060 cells)
     - 2.95% (7,950)
   * - SLVT cells
     - 9.26% (10,889 of 117,606)
     - 9.58% (11,248 of 117,459)
   * - utilization
     - 54.80%
     - 54.78%
   * - ``clk_core`` insertion at SS and FF
     - 472.1 and 317.7 ps: fail at SS
     - 497.0 and 336.7 ps
   * - ``clk_core`` skew at SS and FF
     - 144.1 and 97.6 ps: fail
     - 156.5 and 105.3 ps
   * - ``clk_fab`` insertion and skew at SS
     - 92.7 and 19.3 ps
     - 94.2 ps
   * - port-register latency to balance to, SS and FF
     - 358.4 and 241.7 ps
     - 365.8 and 248.5 ps

.. code-block:: text

   clk_core  fakeram7_128x64                   2    430.8    434.0    437.1      6.3
   clk_core  fakeram7_256x32                   8    364.7    386.4    428.5     63.8
   clk_core  fakeram_256x128                   8    347.3    376.7    404.3     57.0
   clk_core  all sinks                     25362    328.0    384.7    472.1    144.1
   CLOCK FAIL clk_core insertion 472.1 ps at slow is above 350 ps
   SHARES PASS
   PASS: scan shift, all 8 chains
   PASS: reset X check on build/orfs/results/asap7/fussen_atu/base/6_final.v, no unknown control output from 0 core cycles after the release

``doc/clock_report.rst`` is generated from this clock report. The routed third tree reads 25 ps less
insertion than on the second pass, and the partition-cache macros (the 128x64 shape) are still its latest
macros.

Views and view check
--------------------

``make views`` wrote every view from the final database in about 9 minutes, the slow and fast timing
models each in a session of its own. Our view check on them, and on the deliberately wrong view, ran by
hand with the commands of ``make signoff_views``:

.. code-block:: text

   VIEW PASS 7 groups at slow and fast within 2 ps; worst difference 0.01 ps (fast shootdown, clock-to-output of acc3_sd_valid fall, block 317.78 ps, model 317.79 ps)
   VIEW FAIL 1 faults; worst difference 20.00 ps (slow drain, hold of acc3_drain_data[3] fall, block 246.92 ps, model 266.92 ps)
   TEST PASS the view check fails on the moved drain arcs alone: FAULT slow drain: hold of acc3_drain_data[3] fall, block 246.92 ps, model 266.92 ps, off by +20.00 ps

Whole sign-off run
------------------

``make signoff`` went on to ``signoff run signoff/fussen_atu.toml -j 12 --record`` at 15:51. By 16:21,
when this record was written, these checks had ended:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 131 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  structure    7 of 7 items passed, 154 s
   PASS  bench        16 of 16 items passed, 186 s
   PASS  grid         7 of 7 items passed, 263 s
   PASS  coverage     4 of 4 items passed, 297 s
   PASS  crossings    8 of 8 items passed, 383 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  lvs          7 of 7 items passed, 1753 s

The lock check has nothing to compare in a clone outside the project's own folder, and it passes in the
project's checkout. The other checks were still running and were stopped with the session.

Not run
-------

- The whole sign-off run did not reach a verdict, and the gate-level runs on this final netlist did not
  end. The sign-off classes slack, electrical, clocks, routing, drc and rtl stand at their earlier figures in
  ``signoff/pending``.
- The ECO stage's setup figure is from its own session with the extracted SPEF, not from a fresh session or
  the sign-off command.
