Layout of the mended RTL
========================

Run ``layout_9b624b1``: a clean clone at commit 9b624b1 (the RTL frozen at commit 422eb86, and the SRAM derates per corner with the checks of commit 9b624b1), built by stages at the release build's thread counts: ``make place NUM_CORES=14``, ``make cts NUM_CORES=8``, then ``make global_route``, ``make detail_route``, ``make eco`` and ``make final`` at 14.
Later commits change tests and documents only, so their stage keys are the same.

Synthesis and placement
-----------------------

Synthesis gives 109,550 cells, 1,872 more than the RTL of commit 38ef3a4 (107,678): the age order and the two buffer compares of the pending table, the wider park masks and the owed flags.
Placement took 41 min 21 s, with the machine shared with the bench and mutant runs.
Its timing, from ``make report`` and from the same session with ``scan_en`` held at 0 as in the functional mode:

::

   worst slack max -29.8          (make report; every failing path starts at scan_en)
   worst slack max 2.7            (scan_en at 0)
   tns max 0.0
   worst slack min -53.6          (hold is repaired at the tree stage)

The flow leaves ``scan_en`` free so that shift paths get hold repair, and its 28,000-pin net is buffered only at the tree stage, so the report's worst paths are its tree.
With ``scan_en`` at 0 the worst endpoints are the reverse-map and way words taken at E from the SRAMs: ``u_hit_select.e_rmap[3]`` at +2.7 ps, ``e_forward_set`` at +10.3 ps and ``e_word`` from +41.9 ps.
The flow's repairs see the SRAM derates as the envelope of both corners, 1.65 late and 0.63 early on the delays and 1.93 and 1.87 on the checks (plan, section SRAM derates).

Gate-level runs on the synthesized netlist
------------------------------------------

Run ``gatesim_synth_9b624b1``: the sign-off command's gatesim check on ``1_2_yosys.v`` of this build (``signoff run signoff/fussen_atu.toml -j 2 --only gatesim``, 666 s), with the bench of commit 9b624b1.
All twelve runs pass from three random starts and from all ones, with 0.9031 lookups per cycle, a 94.39% hit rate, a hit latency of 5 cycles and a shootdown latency of 6, as on the RTL.
The check itself reads ERROR, since the final netlist does not exist yet.
The protocol tests of commit 94277e5 and the owed-read rounds of commit f883fa9 came later and have not run on a netlist.

Tree stage
----------

The tree stage took 33 min 55 s on 8 threads.
The fourth tree's script built the trunk and H-tree as before, and the hold repair inserted 8,389 buffers (7,886 for the RTL of commit 38ef3a4, run ``derate_trial_2054f5c``), most of them for the SRAM inputs' hold check of 93.5 ps, which the envelope applies at FF too.
Timing of ``4_cts.odb`` with propagated clocks and placement wires, in the functional mode (``scan_en`` at 0), over both corners:

::

   worst slack max 10.9           g_way[7].u_rmap.u_macro/wd_in[28]
   tns max 0.0
   worst slack min 14.7           u_walker.g_slot[5].u_slot.group[49]/SI
   tns min 0.0

The clock report on the same database (``checks/clock_report.sh -odb 4_cts.odb``, 6 min 34 s) reads CLOCK FAIL:

.. list-table:: clk_core at the tree stage, placement wires
   :header-rows: 1

   * - corner
     - insertion (latest sink)
     - skew with OCV, pairs measured
     - settled
     - bound without credit
   * - SS
     - 421.9 ps (``u_walker`` gated flops)
     - 71.5 ps
     - no: the timer's figures allow 126.9 ps and more than 12,000 sinks lie over the limit before the latest
     - 107.0 ps
   * - FF
     - 327.0 ps
     - 56.1 ps
     - yes
     - 91.4 ps

Before routing and extraction these are estimates. The fourth tree read 416.6 ps at SS at this stage on the RTL of commit 38ef3a4 and 366.6 ps once routed and repaired.

Global route
------------

The global route took 72 min 54 s on 14 threads and ends without overflow (35.6% of the routing resource used, M7 at 12.7%).
Its repairs found 586 slew and 12 capacitance violations and inserted 1,236 buffers in 569 nets (704 violations and 1,601 buffers for the RTL of commit 38ef3a4), took setup from -13.7 ps (69 endpoints, the worst at ``u_hit_select.e_word[83]``) to met with 21 buffers and 111 threshold swaps, and inserted 224 hold buffers.

::

   [INFO GRT-0096] Final congestion report:
   Total          8549344       3041754           35.58%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 1236 buffers in 569 nets.
   [INFO RSZ-0051] Resized 115 instances: 4 up, 0 up match, 0 down, 111 VT
   [INFO RSZ-0032] Inserted 224 hold buffers.

Timing of ``5_1_grt.odb`` with the global routes' parasitics, in the functional mode over both corners:

::

   worst slack max 10.9           u_arbiter.r_set_low[12]
   tns max 0.0
   worst slack min 15.0           g_output[3].u_response_queue.fifo_data[3][36]/SI
   tns min 0.0

These are estimates before extraction. On the RTL of commit 38ef3a4 the same stage met setup too, and the extracted route then read -112.6 ps at SS until the ECO stage's 1,132 threshold swaps.

Detailed route
--------------

The detailed route took 1 h 55 min 55 s on 14 threads, with a peak of 48,963,904 kB (46.7 GiB), of which about 1 GB went to the added swap file.
It converged without help, from 76,952 violations after the first iteration to none after the 13th:

::

   [INFO DRT-0199]   Number of violations = 76952.
   [INFO DRT-0199]   Number of violations = 19905.
   [INFO DRT-0199]   Number of violations = 17690.
   [INFO DRT-0199]   Number of violations = 1368.
   ...
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1778026 um.
   Total number of vias = 2003067.

The build of commit e78ba1b needed 16 iterations and 1 h 54 min on the faster machine, and 3 h 22 min on this kind of machine (run ``rebuild_3d3824e``).

ECO stage
---------

The ECO stage took 6 min 38 s.
It read the extracted parasitics of the route and timed both corners with the SRAM derates per corner:

::

   eco routed: setup WNS -105.4 ps, TNS -6718.1 ps, hold WNS 0.0 ps, TNS 0.0 ps
   [INFO FLW-0933] 0 nets have router violations:
   [INFO FLW-0937] 14 drivers of 162 pins over the slew limit.
   [INFO FLW-0938] 13 slew drivers swapped to SLVT, 135 pins over the slew limit remain.
   [INFO FLW-0935] Round 0: 369 endpoints within the margin, 871 cells to SLVT, setup WNS -42.1 ps.
   [INFO FLW-0935] Round 1: 52 endpoints within the margin, 126 cells to SLVT, setup WNS -3.0 ps.
   [INFO FLW-0935] Round 2: 9 endpoints within the margin, 36 cells to SLVT, setup WNS 1.1 ps.
   [INFO FLW-0935] Round 3: 1 endpoints within the margin, 9 cells to SLVT, setup WNS 10.2 ps.
   [INFO FLW-0936] 1042 cells swapped to SLVT.
   [INFO FLW-0932] 0 nets have no wires and are routed again.

The worst routed setup paths end at ``u_read_stage.h_row_valid`` (-105.4 ps), the valid bits of the set read from flops at R, not at an SRAM.
The stage's own timing prints hold slack clipped at 0; the worst hold endpoint on the routed database is ``u_walker.g_slot[2].u_slot.record[22]``/SI at +5.9 ps, and the partition cache's ``addr_in[3]`` at +6.0 ps, so no hold buffer was needed and nothing was routed again.
The swaps keep every pin shape, so the route is unchanged.

The slew step leaves 135 pins over Liberty's 320 ps at SS (worst 366.8 ps), on seven nets whose drivers are SLVT already.
Four of them are branches of ``scan_en`` to the clock gates' SE pins (up to 64 pins behind a BUFx16f), and three are decodes of 74 to 97 loads behind a BUFx10 or BUFx6f in the valid, held and PLRU logic.
The build of commit e78ba1b had 2 such pins after this step.
A threshold swap cannot mend them, and the stage has no step that splits a routed net.

Final stage
-----------

The final stage (fill, the final report and the GDS) took 10 min 15 s.
The final database holds 122,024 cells besides 191,508 fill and 7,102 tap cells, 18 of them macros.

Clock report, routed
--------------------

The clock report on the final database with its extracted parasitics (``make signoff_clock``, 4 min 17 s beside the sign-off command; run ``final_9b624b1``) reads CLOCK FAIL on insertion at SS alone:

::

   clock         skew    setup     hold    pairs    macro    early    timer    bound
   clk_core      75.6     75.6     70.0   813239    12321     9375    115.7    102.7     (SS)
   clk_core      57.5     57.5     52.2    36197     2283        2     89.4     81.2     (FF)
   FAIL clk_core insertion 367.7 ps at slow is above 350 ps

.. list-table:: clk_core routed and extracted, against the limits of 350 ps and 80 ps
   :header-rows: 1

   * - corner
     - all sinks, late
     - spread of late arrivals
     - skew with OCV, worst pair
     - settled
     - bound without credit
   * - SS
     - 302.6 to 367.7
     - 65.2
     - 75.6 (``u_holder_update.slot_tag[4][7]`` to the reverse-map macro of way 7, setup)
     - yes: all 9,375 sinks that arrive early by more than the limit are measured
     - 102.7
   * - FF
     - 220.1 to 274.1
     - 54.0
     - 57.5 (the same pair)
     - yes
     - 81.2

The skew with OCV meets the limit at both corners on a routed database, and the insertion misses it at SS by 17.7 ps, as on the build of commit e78ba1b (366.6 ps).
The latest sinks are the gated flops of ``u_way_state`` and ``u_walker``.
The timer's worst setup pair at SS ends at the clock pin of a clock gate (99.4 ps), which is no sink, so it is listed and not judged.
``clk_fab`` reads 73.3 to 85.8 ps at SS, with 20.3 ps of skew.

Our own checks
--------------

Run ``final_9b624b1``, on the final database, beside the sign-off command:

::

   standard cells                         122006      20727.2
   hold buffers, share of cell area         8613        627.9     3.03%       10%
   SLVT cells, share of cells              13868                 11.37%       28%
   utilization, cells and macros                      35494.3    56.50%
   SHARES PASS
   PASS: scan shift, all 8 chains
   PASS: reset X check on build/orfs/results/asap7/fussen_atu/base/6_final.v, no unknown control output from 0 core cycles after the release
   PASS: reset X check on the RTL, no unknown control output from 0 core cycles after the release
   VIEW PASS 7 groups at slow and fast within 2 ps; worst difference 0.01 ps (fast accelerator, clock-to-output of acc3_rsp_data[71] fall, block 315.22 ps, model 315.21 ps)
   TEST PASS the view check fails on the moved drain arcs alone: FAULT slow drain: setup of acc1_drain_data[4] fall, block -81.62 ps, model -61.62 ps, off by +20.00 ps

The views (``make views``, 7 min with the release build's check of every stage key) come from the same database.

Sign-off
--------

The whole sign-off run on this final database is recorded in ``runs/signoff_9b624b1.rst`` (run ``signoff_9b624b1``).
A first detailed route, started at 17:57 in an earlier working window, was stopped before its first iteration ended, and the route above is the second.
