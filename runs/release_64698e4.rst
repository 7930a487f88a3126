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

Not run
-------

NOT_RUN_TEXT
