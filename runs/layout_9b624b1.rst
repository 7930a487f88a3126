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

Not yet run
-----------

The detailed route started at 17:57 on 14 threads and was stopped with the session, so the detailed route, the ECO and final stages, the clock report on a routed database, the sign-off command and our own checks have not run on this design.
