Layout of the RTL of commit 5174e89
===================================

Run ``layout_51bb8a2``: the build folder of the main checkout, built by stages at the release build's thread counts, ``make place NUM_CORES=14``, ``make cts NUM_CORES=8`` and ``make global_route NUM_CORES=14`` beside the bench, mutant, model and CI runs of the same tree, then ``make detail_route``, ``make eco``, ``make final`` and ``make views`` on 14 threads with nothing beside them.
Its stage keys are those of commit 51bb8a2: the RTL frozen at commit 5174e89, clock gates of at most 12 flops on ICGx5 (commit bad6dd2), gate test enables restitched to their flops' ``scan_en`` branch (commit bb5db40), and repairs that aim at 192 ps and split nets of more than 64 loads (commit f3d76c3).
The ECO and later stages ran at commit ae68a14, whose only change to the flow leaves hold buffers out of the ECO stage (below).
The whole sign-off run on its final database is recorded in ``runs/signoff_51bb8a2.rst``.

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

Detailed route
--------------

``make detail_route NUM_CORES=14`` took 2 h 22 min 0 s, of which the routing itself took 2 h 16 min, with a peak of 47,834 MB and up to about 2 GB in the added swap file.
It converged without help, from 76,460 violations after the first iteration to none after the 15th (the earlier build needed 13):

::

   [INFO DRT-0199]   Number of violations = 76460.
   [INFO DRT-0199]   Number of violations = 20535.
   [INFO DRT-0199]   Number of violations = 19402.
   [INFO DRT-0199]   Number of violations = 1805.
   ...
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1821320 um.
   Total number of vias = 2093626.

The wire is 2.4% longer than on the earlier build (1,778,026 um), with 4.5% more vias, from the 3,000 more buffers of the global route's repair.

ECO stage
---------

The first ECO stage was killed by the kernel for memory.
Its one hold buffer (below) took the wires off two nets, and the detailed route that follows runs its workers over the whole die, so beside the timer with both corners' parasitics it reached 45.8 GB at 20% of its first iteration:

::

   [ERROR DRT-1231] Pin u_walker.g_slot\[4\].u_slot.group\[842\]$_DFFE_PP_/SE does not have access point
       Completing 20% with 0 violations.
       elapsed time = 00:03:10, memory = 45785.29 (MB).
   Out of memory: Killed process 15268 (openroad.bin) total-vm:65582552kB, anon-rss:47017308kB

The hold miss is the input ``scan_in[7]`` straight into the SI pin of its chain's first flop, ``u_cdc_handshake.fab_held_wdata[10]``, at SS: the port's budget counts from the clock of a flop behind another gate copy, which arrives 13.0 ps earlier than the capturing flop's, and the hold time at a falling SI with a 56 ps slew is 7.5 ps.
No cell on that path can take a threshold swap: the port is the only driver, and the capturing flop's SI hold time is larger at SLVT and at RVT than at LVT.
So the stage now leaves hold misses standing unless ``ECO_HOLD_BUFFERS`` is 1 (commit ae68a14), and the ECO's reroute is to move into a session without the timer before it is turned on.
With that, the stage took 7 min 14 s and routed nothing again:

::

   eco routed: setup WNS -97.7 ps, TNS -20475.9 ps, hold WNS -5.1 ps, TNS -5.1 ps
   [INFO FLW-0937] 0 drivers of 0 pins over the slew limit.
   [INFO FLW-0935] Round 0: 628 endpoints within the margin, 1079 cells to SLVT, setup WNS -42.1 ps.
   ...
   [INFO FLW-0935] Round 7: 2 endpoints within the margin, 4 cells to SLVT, setup WNS 10.2 ps.
   [INFO FLW-0936] 1381 cells swapped to SLVT.
   [WARNING FLW-0943] ECO_HOLD_BUFFERS is 0: hold WNS -5.1 ps is left as it is.
   [INFO FLW-0932] 0 nets have no wires and are routed again.

The worst routed setup paths end at the enables of clock-gate copies (-97.7 ps at ``_187482__copy_1537/ENA``), which are clocked at the gate, earlier than the flops.
No pin is over Liberty's slew limit at SS on the extracted route, against 162 on the earlier build at this point.

Final stage
-----------

The final stage (fill, the final report and the GDS) took 10 min 41 s, and the views 5 min 13 s.
The final database holds 125,021 cells besides 193,137 fill and 7,102 tap cells and the 18 macros.

Clock report, routed
--------------------

The clock report on the final database with its extracted parasitics (``make signoff_clock``, 4 min 30 s beside the sign-off command; run ``final_51bb8a2``) reads CLOCK FAIL on insertion at SS alone:

::

   clock         skew    setup     hold    pairs    macro    early    timer    bound
   clk_core      76.6     76.6     74.8   572434    11763     4968    113.2    102.5     (SS)
   clk_core      58.3     58.3     49.9    34886     1476        1     81.9     80.2     (FF)
   FAIL clk_core insertion 367.1 ps at slow is above 350 ps

.. list-table:: ``clk_core`` routed and extracted, against the limits of 350 ps and 80 ps
   :header-rows: 1

   * - figure
     - build of commit 9b624b1
     - this build
   * - insertion at SS, latest sink
     - 367.7 ps
     - 367.1 ps (``u_walker`` gated flops)
   * - insertion at FF
     - 274.1 ps
     - 271.7 ps
   * - skew with OCV at SS, worst pair
     - 75.6 ps
     - 76.6 ps (``u_config.error_inject[5]`` to the reverse-map macro of way 7, setup)
   * - skew with OCV at FF
     - 57.5 ps
     - 58.3 ps
   * - port-register latency to balance to, SS and FF
     - 311.6 and 229.5 ps
     - 315.7 and 231.3 ps

The smaller gates took 6.0 ps off the tree stage's latest sink, and only 0.6 ps of that is left once routed: the routed insertion came out 48.8 ps below the tree stage's, against the 50 to 54 ps of the earlier builds.
The insertion still misses the limit at SS by 17.1 ps.

Our own checks
--------------

Run ``final_51bb8a2``, on the final database, beside the sign-off command:

::

   standard cells                         125021      21111.6
   hold buffers, share of cell area         7550        550.4     2.61%       10%
   SLVT cells, share of cells              16569                 13.25%       28%
   utilization, cells and macros                      35878.7    57.11%
   SHARES PASS
   PASS: scan shift, all 8 chains
   PASS: reset X check on build/orfs/results/asap7/fussen_atu/base/6_final.v, no unknown control output from 0 core cycles after the release
   PASS: reset X check on the RTL, no unknown control output from 0 core cycles after the release
   VIEW PASS 7 groups at slow and fast within 2 ps; worst difference 0.01 ps (fast invalidation, hold of inv_req_data[93] rise, block 169.82 ps, model 169.83 ps)
   TEST PASS the view check fails on the moved drain arcs alone: FAULT slow drain: setup of acc3_drain_data[1] fall, block -81.62 ps, model -61.62 ps, off by +20.00 ps
