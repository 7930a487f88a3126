Placement within the aim
========================

Commit 03e9b79 registers the reverse-map error capture per engine, takes the port ready inputs out of
the drain-order word select and the acknowledgment path, and stops synthesis from sharing stage H's
decode with stage E. This run places it in a clean clone of commit 6f84934 with the RTL of 03e9b79,
with the committed outline: ``make place NUM_CORES=8``, then ``REPORT_CONGESTION=0 make report``.
Timing is at placement, with ideal clocks, both corners loaded, 5% OCV, 10% on the SRAM macros and
40 ps of setup uncertainty.

.. code-block:: text

   108940 3.11E+04 cells
   25477 7.43E+03   DFFHQNx1_ASAP7_75t_L
   434  113.899   ICGx1_ASAP7_75t_L
   [INFO GPL-0101]    Iter: 1434, overflow: 0.193, keep resizer changes at: 1, HPWL: 1012046458
   worst slack max -25.0
   worst slack min -10.7
   tns max -1137.9
   Design area 33551 um^2 53% utilization.
   buffers 10527
   GATE PASS 3_place.odb in func and shift
   CHECK PASS floorplan and scan targets

.. list-table:: The three placements at eight walk slots
   :header-rows: 1

   * - figure
     - fe67753
     - b1a31e5
     - 03e9b79
   * - cells after synthesis
     - 108,640
     - 110,033
     - 108,940
   * - setup WNS
     - -1064.0 ps
     - -110.8 ps
     - -25.0 ps
   * - setup TNS
     - -3,005 ns
     - -19.3 ns
     - -1.14 ns
   * - buffers after placement
     - 18,872
     - 13,058
     - 10,527
   * - SLVT cells after placement
     - 8.8%
     - 8.6%
     - 11.2% (11,970 of 107,282)

Placed setup WNS is now -25.0 ps, within the aim of -62 ps (5% of the period) for placement.

.. code-block:: text

    1    -25.0     1   7  u_walker.fab_req_addr[*]/SE  <-  scan_en
    2    -25.0    44   7  u_walker.g_slot[*].u_slot.group[*]/SE  <-  scan_en
    3    -24.2    12  17  u_hit_select.e_word[*]/D  <-  g_way[*].u_way.u_macro/rd_out[*]
   Without paths from g_way[*].u_way.u_macro/rd_out[*], scan_en:
    1    -12.9     5  16  u_hit_select.e_word[*]/D  <-  u_read_stage.h_set[*]/QN

- The flow leaves ``scan_en`` free so that shift paths get hold repair, and its 28,000-pin net is not
  buffered yet, which gives groups 1 and 2. Sign-off's func mode holds ``scan_en`` at 0 by case
  analysis, so these paths are not timed there; the tree of that net is for the clock tree stage.
- The hit path into stage E (``e_word``) misses by 24.2 ps. It is the path the plan budgeted at
  620 ps, and placed it is the last functional path over the period.

The gate, the floorplan and scan check and the early sign-off run pass on this commit's globally placed
database too (``make test_check test_early``), and the bench and the mutant check pass on its RTL.

What was not run
----------------

No congestion route, clock tree, routing or sign-off timing. Hold at placement is measured with ideal
clocks. The outline was not derived again for this synthesis (0.3% more cells than the outline's).
