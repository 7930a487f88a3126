Placement at NUM_WALKS = 8
==========================

The first run at eight walk slots, on the RTL of the commit that added the flow, before the restructuring
of the per-set state. The outline was derived again from this synthesis. Timing is at placement, with
ideal clocks, both corners loaded, 5% OCV, 10% on the SRAM macros and 40 ps of setup uncertainty.

.. code-block:: text

   108640 3.05E+04 cells
   24995 7.29E+03   DFFHQNx1_ASAP7_75t_L
   417  109.437   ICGx1_ASAP7_75t_L
   Chip area for module '\fussen_atu': 30507.758300
   [INFO FLW-0902] Replaced 24995 flops by scan flops.
   [INFO FLW-0904] Joined the test enables of 417 clock gates to scan_en.
   [INFO FLW-0961] Cells 17883 um2, macros 14767 um2, core 316.980 x 198.180 um (1.599:1), 52.0% utilization.
   [INFO FLW-0962] South band 76.14 um, macro row 84.00 um, north band 38.04 um.
   [INFO GPL-1001] Global placement finished at iteration 1272
   [INFO GPL-1005] Routability final weighted congestion: 1.1157
   worst slack max -1064.0
   worst slack min -10.8
   tns max -3004845.5
   Core 316.98 x 198.18 um (1.60:1), placed utilization 53.8%
   Scan chain lengths: 3555 3555 3555 3556 3555 3555 3556 108
   GATE PASS 3_place.odb in func and shift
   CHECK PASS floorplan and scan targets

.. list-table:: Sixteen and eight walk slots
   :header-rows: 1

   * - figure
     - NUM_WALKS = 16
     - NUM_WALKS = 8
   * - cells after synthesis (18 macros included)
     - 130,727
     - 108,640
   * - flops
     - 34,538
     - 24,995
   * - clock gates
     - 465
     - 417
   * - SLVT cells after synthesis
     - 15.4%
     - 16.6%
   * - standard cell area after scan
     - 22,787 um2
     - 17,883 um2
   * - core
     - 338.7 x 211.7 um
     - 316.98 x 198.18 um
   * - south band, macro row, north band
     - 85.1, 84.0, 42.6 um
     - 76.14, 84.0, 38.04 um
   * - instances after placement, taps included
     - 148,082
     - 123,868
   * - buffers after placement
     - 20,868
     - 18,872
   * - placed utilization
     - 54.3%
     - 53.8%
   * - setup WNS, TNS
     - -1121.2 ps, -3,317 ns
     - -1064.0 ps, -3,005 ns
   * - hold WNS at placement
     - -10.7 ps
     - -10.8 ps

Halving the walk slots saves 9,500 flops and 22,000 cells, and the block stays at more than twice the
planned 50,000 cells. The walker still holds about 11,300 of the 24,995 flops (its eight group buffers
of 1,024 bits among them). The valid and held bits (4,096), the response and shootdown queues (2,284),
the PLRU bits (1,792) and the pending invalidations (1,532) follow. SLVT cells are 10,840 of 123,868
after placement (8.8%).

Outline
-------

``make outline`` derives the outline from the scanned netlist (``flow/outline.tcl``) and writes
``flow/outline.mk``, which is committed. The core holds the cells and macros at 52% and 1.6:1, in whole
sites and rows. The die adds 2.16 um (eight rows) on each side, the nearest whole rows above the plan's
2 um. The south band takes two thirds of the height beside the macro row.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after scan, macros
     - 17,883 um2, 14,767 um2
   * - core
     - 316.98 x 198.18 um (62,819 um2), from (2.16, 2.16) to (319.14, 200.34)
   * - die
     - 321.30 x 202.50 um
   * - south band, macro row, north band
     - 76.14 um, 84.00 um, 38.04 um
   * - macro channels
     - 24.9 um

Diagnosis
---------

The placed design misses the core clock by 1.06 ns. As at sixteen slots, every one of the 20 worst
endpoint groups starts at the arbiter's registered set address, which selects a row of the 256-row
valid, held and PLRU flops and uses it in the same cycle. ``make report`` lists the groups: endpoints
with every index taken out, the worst slack (ps), the endpoints in the group, and the cells between the
registers on the worst path.

.. code-block:: text

    1  -1064.0   256  44  g_way[*].u_rmap.u_macro/wd_in[*]  <-  u_arbiter.r_set[*]/QN
    2  -1060.3  2048  45  u_way_state.held_bits[*][*]/D  <-  u_arbiter.r_set[*]/QN
    3  -1053.5     8  47  error_set_q[*]/D  <-  u_arbiter.r_set[*]/QN
    4  -1024.3    17  46  u_config.error_inject[*]/D  <-  u_arbiter.r_set[*]/QN
    5  -1021.0    16  45  u_holder_update.engine_state[*][*]/D  <-  u_arbiter.r_set[*]/QN
    6  -1010.4    64  43  g_way[*].u_rmap.u_macro/addr_in[*]  <-  u_arbiter.r_set[*]/QN
    7  -1008.7     6  46  error_syndrome_q[*]/D  <-  u_arbiter.r_set[*]/QN
    8   -995.2     3  45  error_way_q[*]/D  <-  u_arbiter.r_set[*]/QN
    9   -994.6    12  49  gate of u_holder_update.slot_set_bits[*][*]  <-  u_arbiter.r_set[*]/QN
   10   -992.2    12  49  u_holder_update.slot_valid[*]/D  <-  u_arbiter.r_set[*]/QN
   11   -983.8    12  49  u_holder_update.slot_locked[*]/D  <-  u_arbiter.r_set[*]/QN
   12   -978.8    12  48  gate of u_holder_update.slot_way[*][*]  <-  u_arbiter.r_set[*]/QN
   13   -931.1    96  44  u_holder_update.slot_set_bits[*][*]/D  <-  u_arbiter.r_set[*]/QN
   14   -931.0    96  44  u_holder_update.slot_clear_bits[*][*]/D  <-  u_arbiter.r_set[*]/QN
   15   -919.2     2  43  error_event_q[*]/D  <-  u_arbiter.r_set[*]/QN, inv_ack_ready
   16   -916.8     8  41  g_way[*].u_rmap.u_macro/we_in  <-  u_arbiter.r_set[*]/QN
   17   -914.3     8  40  g_way[*].u_rmap.u_macro/ce_in  <-  u_arbiter.r_set[*]/QN
   18   -884.3     8  45  u_hit_select.e_row_held[*]/D  <-  u_arbiter.r_set[*]/QN
   19   -868.1     8  47  u_read_stage.h_row_held[*]/D  <-  u_arbiter.r_set[*]/QN
   20   -823.1    64  39  u_holder_update.engine_set[*][*]/D  <-  u_arbiter.r_set[*]/QN

With the paths from the set address left out, the same endpoints start at the held bits themselves,
about 400 ps better and still 35 to 45 cells deep:

.. code-block:: text

    1   -668.5   256  39  g_way[*].u_rmap.u_macro/wd_in[*]  <-  u_way_state.held_bits[*][*]/QN
    2   -663.5  2048  39  u_way_state.held_bits[*][*]/D  <-  u_way_state.held_bits[*][*]/QN
    3   -657.9     8  42  error_set_q[*]/D  <-  u_way_state.held_bits[*][*]/QN
    5   -625.4    16  40  u_holder_update.engine_state[*][*]/D  <-  u_way_state.held_bits[*][*]/QN
    6   -622.5    64  38  g_way[*].u_rmap.u_macro/addr_in[*]  <-  u_way_state.held_bits[*][*]/QN
   10   -596.7    12  44  u_holder_update.slot_valid[*]/D  <-  u_way_state.held_bits[*][*]/QN
   18   -498.3     8  40  u_hit_select.e_row_held[*]/D  <-  u_way_state.held_bits[*][*]/QN
   20   -427.5    64  34  u_holder_update.engine_set[*][*]/D  <-  u_way_state.held_bits[*][*]/QN

- The set address reaches the 256-row select through five buffer levels, 447 ps after the clock edge.
- The row read, the holder classification, the reverse-map controller's merge and the write back into
  the held bits, the reverse-map write data and the error capture all follow in the same cycle.
- Without the set-address paths 430 to 670 ps remain, so the reverse-map controller's decision
  (``engine_state``, ``slot_*``) and the write-back need a stage of their own as well.
- The crossing and reset paths meet their 1.25 ns bound with 166 ps to spare.

Hold at placement (-10.8 ps) is measured with ideal clocks and is left to the clock tree stage.

Congestion
----------

Timing-driven global placement buffered 8,534 nets in its first pass and 584 in its second, raising
the cell area by 11%. The overflow at the second pass was 0.194 (0.193 at sixteen slots), the figure in
the table of runs. Placement ended at 0.0995, and its routability passes at a weighted congestion of
1.116 (1.107 at sixteen slots), above their target, with 4.15% of the tiles overflowed in the last
estimate. Routing resources after macro and grid blockages are 26 to 32% below the raw tracks on M2
to M7, as before. The clock net has 6,588 sinks and one data net 1,131.

A global route of the placed design (``make report``) ran all 30 of its extra iterations, in 56 minutes,
and left an overflow of 2, one on M4 and one on M6:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1238551        488288           39.42%             0 /  0 /  0
   M3             1736421        733030           42.21%             0 /  0 /  0
   M4             1334005        520918           39.05%             1 /  0 /  1
   M5             1441664        381215           26.44%             0 /  0 /  0
   M6             1057556        334144           31.60%             1 /  0 /  1
   M7             1030332         95638            9.28%             0 /  0 /  0
   Total          7838529       2553233           32.57%             2 /  0 /  2
   [INFO GRT-0018] Total wirelength: 1767788 um

Checks against bad inputs
-------------------------

Each check was run once on a deliberately broken input and failed with a non-zero exit:

.. code-block:: text

   make check SOUTH_BAND=60
   CHECK FAIL the macro row stands 76.2 um above the core, and 38.0 um below its top
   make check MACRO_ROWS_HALO_X=3
   CHECK FAIL row ROW_1_1 lies in the halo of u_walker.u_partition_cache.u_cache0.u_macro
   make gate, with scan_in[0] renamed scan_input[0] in the functional SDC
   GATE FAIL constraints/fussen_atu_func.sdc: [WARNING STA-0366] port 'scan_input[0]' not found.
   make test, whose bench fails on that RTL
   FAIL  bench        14 of 15 items passed, 52 s
   make test: exit 2

Before ``check_power_grid`` was told to leave out the cells on the globally placed database, the gate
failed there with PSM-0069 on both supplies, since cells off the rows miss the followpins.

CI time
-------

``make test`` now runs the bench beside the flow, stops the flow at global placement, and runs the
gate, the floorplan and scan check and the early sign-off run on the globally placed database side by
side. One run from an empty work folder, with ``NUM_CORES=8`` as in CI, took 46.4 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - bench (``lock``, ``design``, ``bench``), beside synthesis
     - 0.9
   * - synthesis
     - 16.5
   * - scan insertion
     - 0.6
   * - floorplan, macros, taps, power grid, bump sources
     - 3.8
   * - global placement and scan stitching
     - 20.2
   * - gate (1.4), floorplan and scan check (0.6) and early run (5.3), side by side
     - 5.3

- Resizing and detailed placement (6.3 minutes) are no longer in CI. The gate checks the macros, the
  supply nets of every cell and the grid on the globally placed database. Cell legality, and the cells'
  contact with the grid, are checked by ``make place`` after detailed placement. The floorplan check
  holds the rows to the macro halos there, and the cells too after detailed placement.
- The gate reads the database and the libraries once for both modes. It takes 1.4 minutes on the
  globally placed database and 4.4 on the detailed one, against about 10 minutes for two sessions at
  sixteen slots.
- Global placement stays timing-driven. The early run and the gate need no timing-driven placement to
  judge the constraints, but its two passes add about 9,100 buffers, whose supply connections the gate
  checks, and CI should check the database that the flow continues from.
- Global placement uses under two cores on average (1,692 s of CPU in 1,018 s), so more threads would
  save little. Synthesis and global placement are 37 of the 46 minutes, and both run mostly on one core.
- The run exits with status 2, because the bench fails ``test=races`` on that RTL. The other targets
  still ran to their end, and every check of the placed database passed.

What was not run
----------------

No clock tree, detailed routing or sign-off timing. The bench fails ``test=races`` on that
RTL (a fill answered after an invalidation of its walk), and the run was not repeated on the commits
that followed.

The crossing check could not run before the clock tree is built. On the floorplan and on the placed
database its first step, which reads each mode's constraints with propagated clocks, ran for 11 to 20
minutes and grew past 9 GB in each mode, and was stopped. The ``[[crossing]]`` entries are written from
the RTL and pass ``signoff validate``. They are checked first on the routed database.
