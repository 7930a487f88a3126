Layout of the RTL of commit 5174e89
===================================

Run ``layout_51bb8a2``: the build folder of the main checkout, built by stages at the release build's thread counts, ``make place NUM_CORES=14``, ``make cts NUM_CORES=8`` and ``make global_route NUM_CORES=14``, beside the bench, mutant, model and CI runs of the same tree.
Its stage keys are those of commit 51bb8a2: the RTL frozen at commit 5174e89, clock gates of at most 12 flops on ICGx5 (commit bad6dd2), gate test enables restitched to their flops' ``scan_en`` branch (commit bb5db40), and repairs that aim at 192 ps and split nets of more than 64 loads (commit f3d76c3).
The detailed route, the ECO and final stages and the sign-off run have not run on it.

Synthesis and placement
-----------------------

Synthesis gives 109,758 cells (31,183 um2), 208 more than the RTL of commit 422eb86, in 10 min 45 s.
The first placement ran without the fanout limit, because the power grid stage's key missed the floorplan's constraints and kept the old ones, so the grid, global and detailed placement ran again once the key included them (commit c193134).
Global placement took 28 min 31 s on 14 threads beside the bench and the CI rehearsal, and detailed placement with its repair about 7 min.
The repair found 587 slew violations and inserted 1,215 buffers in 577 nets, and 23 cells were resized.
The design area is 33,573 um2, 53% of the core, and the gate passes in both modes:

::

   [INFO RSZ-0034] Found 587 slew violations.
   [INFO RSZ-0038] Inserted 1215 buffers in 577 nets.
   Design area 33573 um^2 53% utilization.
   GATE PASS 3_place.odb in func and shift

Gate-level runs on the synthesized netlist
------------------------------------------

Run ``gatesim_synth_51bb8a2``: the sign-off command's gatesim check on ``1_2_yosys.v`` of this build (``signoff run signoff/fussen_atu.toml -j 2 --only gatesim``, 7 min 59 s), with the bench of commit 9dc5774.
All twelve runs pass from three random starts and from all ones (48 runs), with 0.9265 lookups per cycle, a 94.39% hit rate, a hit latency of 5 cycles and a shootdown latency of 6, as on the RTL.
The check itself reads ERROR, since the final netlist does not exist yet:

::

   ERROR gatesim      12 of 13 items passed, 475 s
           error final/build: files.odb: there is no file build/orfs/results/asap7/fussen_atu/base/6_final.odb

Tree stage
----------

The tree stage took 23 min 21 s on 8 threads.
It moved 2,166 clock-gate test enables to the ``scan_en`` net of their flops.
Its setup repair started at -601.5 ps on 967 endpoints, almost all clock-gate enables of the gate copies, and ended at +10.7 ps with 121 buffers, 326 resized cells and 13 pin swaps.
Hold repair inserted 7,353 buffers and ended at the 15 ps margin.

::

   0* | ... | -601.548 |  -127719.7 |  -116387.8 |    967 | _187676__copy_1004/ENA
   final | ... |   10.714 |        0.0 |        0.0 |      0 | u_arbiter.r_request\[71\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 7353 hold buffers.

The clock report on the tree database with placement parasitics (``checks/clock_report.sh -odb 4_cts.odb``, 4 min 20 s) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - build of commit 9b624b1, tree stage
     - this build, tree stage
   * - insertion at SS, latest sink
     - 421.9 ps
     - 415.9 ps (``u_way_state.valid_bits[78][0]``, behind gate copy ``_187420__copy_1635``)
   * - skew with OCV at SS, worst pair
     - 71.5 ps
     - 74.5 ps (bound without credit 105.0 ps)
   * - skew with OCV at FF
     - 56.1 ps
     - 63.7 ps
   * - hold buffers inserted at the tree stage
     - 8,389
     - 7,353

The insertion of the two earlier routed builds came out 50 to 54 ps below their tree stage, which would put this one near 362 to 366 ps at SS, still over 350 ps.

Global route
------------

The global route took 1 h 35 min 56 s on 14 threads and ends without overflow after 10 extra iterations (36.45% of the routing resource used, M7 at 13.4%), against 72 min 54 s and 11 iterations on the build of commit 9b624b1.
Its repair at the 40% slew margin found 1,595 slew, 48 fanout and 18 capacitance violations and inserted 3,249 buffers in 1,536 nets in 59 min (586 slew violations and 1,236 buffers in 29 min at 25% on the earlier build), which is where the extra time went.
It then took setup from -28.6 ps (204 endpoints, the worst at ``g_way[7].u_rmap.u_macro/wd_in[27]``) to +10.1 ps with 31 buffers, 22 resized cells and one pin swap, and inserted 197 hold buffers:

::

   Total          8554045       3117778           36.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2112584 um
   [INFO RSZ-0034] Found 1595 slew violations.
   [INFO RSZ-0035] Found 48 fanout violations.
   [INFO RSZ-0036] Found 18 capacitance violations.
   [INFO RSZ-0038] Inserted 3249 buffers in 1536 nets.
   final | ... |   10.139 |        0.0 |        0.0 |      0 | u_hit_select.e_rmap\[20\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 197 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

The database holds 125,021 cells.

Slew with the global routes' parasitics, from a session of our own on ``5_1_grt.odb`` of both builds (``report_check_types -max_slew`` against 240 ps at each corner, not a flow stage):

.. list-table::
   :header-rows: 1

   * - pins
     - build of commit 9b624b1
     - this build
   * - over 240 ps at SS, worst
     - 30, 351.1 ps
     - 15, 382.9 ps
   * - over 320 ps at SS
     - 5
     - 5
   * - over 240 ps at TT
     - 12
     - 2
   * - over 240 ps at FF
     - 15
     - 0

On both builds the pins over 320 ps are the loads of one INVx1 that inverts ``test_mode`` near the west edge and feeds cells about 110 um away.
Both modes hold ``test_mode`` at 0, so the repairs do not see that net, and the sign-off check did not report it on the earlier build.
The other pins over 240 ps are accelerator output ports under their stated load (up to 266 ps), and no ``scan_en`` branch or wide decode is among them.
The earlier build's seven routed misses read 99 to 147 ps at placement, so this estimate cannot show that the routed misses are gone.
These are estimates before extraction; on the earlier build the extracted route read -105.4 ps at SS until the ECO stage's threshold swaps.
Not run yet: the detailed route (about 2 h and 47 GB on 14 threads on the earlier build), the ECO and final stages, the views, the clock report on a routed database and the whole sign-off run.
