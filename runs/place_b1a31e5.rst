Placement after the stage R rework
==================================

Commit b1a31e5 took the 256-row valid, held and PLRU read out of stage R (pre-decoded set, the fill's
victim chosen in stage A, stage W after E, registered error capture). This run places that RTL with the
committed outline (``flow/outline.mk``, from the 8-slot synthesis of commit 31d3011), in a clean clone
of commit ce83942, whose RTL is that of b1a31e5: ``make place NUM_CORES=8``, then
``REPORT_CONGESTION=0 make report``. Timing is at placement, with ideal clocks, both corners loaded,
5% OCV, 10% on the SRAM macros and 40 ps of setup uncertainty.

.. code-block:: text

   110033 3.11E+04 cells
   25185 7.34E+03   DFFHQNx1_ASAP7_75t_L
   417  109.437   ICGx1_ASAP7_75t_L
   [INFO GPL-0101]    Iter: 914, overflow: 0.194, keep resizer changes at: 1, HPWL: 1092042713
   worst slack max -110.8
   worst slack min -11.0
   tns max -19333.2
   Design area 33824 um^2 54% utilization.
   buffers 13058
   GATE PASS 3_place.odb in func and shift
   CHECK PASS floorplan and scan targets

.. list-table:: Before and after the rework
   :header-rows: 1

   * - figure
     - commit fe67753 (``place_walks8``)
     - commit b1a31e5
   * - cells after synthesis
     - 108,640
     - 110,033
   * - setup WNS, TNS
     - -1064.0 ps, -3,005 ns
     - -110.8 ps, -19.3 ns
   * - buffers after placement
     - 18,872
     - 13,058
   * - placed utilization
     - 53.8%
     - 54%

Diagnosis
---------

The block now misses by 110.8 ps against the aim of -62 ps. No path starts at the set register any
more. The worst groups from ``make report``:

.. code-block:: text

    1   -110.8    32  20  u_hit_select.e_rmap[*]/D  <-  g_way[*].u_way.u_macro/rd_out[*]
    2    -94.3   251  15  g_output[*].u_drain_order.sd_data[*]/D  <-  acc2_rsp_ready, acc0_rsp_ready, ...
    3    -78.4     8  25  rmap_error_set_q[*]/D  <-  g_way[*].u_rmap.u_macro/rd_out[*]
    4    -73.7    57  19  u_hit_select.e_word[*]/D  <-  g_way[*].u_way.u_macro/rd_out[*]
    5    -68.3     8  13  u_replay.entry_ready[*]/D  <-  inv_ack_ready
    6    -60.2     1   9  event_inval_q/D  <-  inv_ack_ready
    7    -58.0     6  24  rmap_error_syndrome_q[*]/D  <-  g_way[*].u_rmap.u_macro/rd_out[*]
    8    -47.3     8  22  u_walker.g_slot[*].u_slot.read_block[*]/D  <-  u_config.ptbase_low[*]/QN
    9    -47.1     8  19  u_hit_select.e_forward_set[*]/D  <-  g_way[*].u_way.u_macro/rd_out[*]
   10    -41.7    11  10  u_inval.inv_ack_data[*]/D  <-  inv_ack_ready

- The hit path (groups 1, 4 and 9) runs from the way macros' read data through the compare and the
  select into stage E. It is the path the plan budgeted at 620 ps; placed, the read buses and the
  select cost more, and the reverse-map word select (``e_rmap``) is the worst of it.
- Groups 2, 5, 6 and 10 start at input ports with 500 or 625 ps of input delay, whose ready signals
  reach deep logic. Group 3 and 7 are the reverse-map error capture.
- The next RTL commit registers the error capture per engine, takes the ready inputs out of the
  drain-order word select and the acknowledgment path, and removes logic that synthesis shared between
  stages H and E. In its no-wire timing every group is above +300 ps; its placement is the next record.

What was not run
----------------

No congestion route (left out for time), clock tree, routing or sign-off timing. Hold at placement is
measured with ideal clocks. The outline was not derived again for the 1.3% more cells.
