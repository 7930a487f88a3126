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

Not yet run
-----------

The tree stage, the global and detailed routes, the ECO and final stages, the sign-off command and our own checks on this database.
