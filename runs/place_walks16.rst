Placement at NUM_WALKS = 16
===========================

The first full run through global and detailed placement, on the RTL of the first synthesis with the
walker edits that followed it (130,411 cells). The outline, macro row, pins, power grid and scan chains
are as the flow scripts build them. Timing is at placement, with ideal clocks, both corners loaded,
5% OCV, 10% on the SRAM macros and 40 ps of setup uncertainty.

.. code-block:: text

   [INFO FLW-0902] Replaced 34539 flops by scan flops.
   [INFO FLW-0904] Joined the test enables of 465 clock gates to scan_en.
   [INFO FLW-0914] Scan chain 0: 4918 flops on clk_core, ...
   [INFO FLW-0914] Scan chain 7: 108 flops on clk_fab, ...
   Instance count before 148030, after 148082
   Core 338.69 x 211.68 um (1.60:1), placed utilization 54.3%
   South band 85.1 um, macro row 84.0 um, north band 42.6 um
   worst slack max -1121.2
   worst slack min -10.7
   tns max -3317219.2
   Design area 38930 um^2 54% utilization.
   buffers 20868
   GATE PASS constraints/fussen_atu_func.sdc
   GATE PASS constraints/fussen_atu_shift.sdc
   CHECK PASS floorplan and scan targets

The early sign-off run on the placed database passes every check that it makes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 46 s
   PASS  exceptions   3 of 3 items passed, 351 s
   PASS  constrained  19 of 19 items passed, 352 s
   PASS  sdc          23 of 23 items passed, 354 s
   figures: timed_endpoints=1.4378e+05 exceptions=16 excepted_endpoints=382 max_delays_ns=1.25

Diagnosis
---------

The placed design misses the core clock by 1.12 ns, 18 times the 62 ps allowed. The misses are logic
depth in the RTL, not placement. The worst path runs from the arbiter's registered set address to the
first-error capture in the top, through 46 cells in one cycle:

.. code-block:: text

   Startpoint: u_arbiter.r_set[1]$_DFF_P_
   Endpoint: error_set_q[5]$_DFF_P_
    65   56.4  125.6  110.7  358.7 ^ place47506/Y (BUFx6f_ASAP7_75t_L)
     ...
     1    1.0   15.1   36.3 1730.8 ^ _192481_/Y (XNOR2x2_ASAP7_75t_L)
     1    9.8   91.2   77.3 1861.2 v _192571_/Y (OR5x1_ASAP7_75t_SL)
     ...
                            2307.1   data arrival time
                            -1121.2   slack (VIOLATED)

- The set address fans out to every per-set flop row (valid, held and PLRU bits, 256 rows), which takes
  about 465 ps of buffers and the first select levels. The row read, the way compares and the error
  classification then run in the same cycle as the error capture.
- The next endpoints are the reverse-map write data (``g_way[n].u_rmap.u_macro/wd_in``, -1.08 ns) and
  the reverse-map controller's engine state (``u_holder_update.engine_state``, -1.07 ns), on paths of the
  same kind.
- Placement itself adds little: the worst path's wires are short, and the port and crossing paths
  meet their budgets with over 300 ps to spare.

Hold at placement (-10.7 ps) is measured with ideal clocks and is left to the clock tree stage.

Congestion
----------

The timing-driven global placement settled at an overflow of 0.193 and flagged about 4.5% of its tiles as
overflowed in its routability passes. The routing resources after macro and grid blockages are 26 to
32% below the raw tracks on M2 to M7. The clock net has 6,774 sinks and one data net 1,132.

What was not run
----------------

No clock tree, routing or sign-off timing. A global route of the placed design for the congestion map
was stopped after four of its 30 extra iterations, so overflow after routing is not known yet.
Global placement took 20 minutes and synthesis 20, so CI through placement takes about an hour, over
its 20-minute aim.
