ECO stage on the second pass: patches, correlation and threshold swaps
======================================================================

The second pass's detailed route (``runs/route_fourth_pass.rst``, commit f4e9d3f) is kept, and this
record covers the ECO stage on it: the order in which it wrote the database, the gap between the global
route's timing and the extracted one, and the repair of setup by threshold swaps. The figures come from
the runs of 2026-12-23 on the database of commit f4e9d3f.

Database written after extraction
---------------------------------

``flow/eco.tcl`` wrote ``5_2_route.odb`` after ``extract_parasitics``, which drops the router's patches.
The patches are the small metal pieces that the router adds where a via landing alone is below a layer's
minimum area, for example a V1 and V2 stacked on a pin whose M2 is only the 28 by 18 nm landing, below the
technology LEF's M2 minimum area of 0.000666 um2. The first pass's whole run read 71,315 routing
violations and 38,937 V1 enclosure markers at such landings, and 22 M2 shapes of the database that the
GDS did not have.

Extraction now runs in a session of its own (``flow/eco_extract.tcl``), which only writes the SPEF, and
the ECO stage reads that SPEF and writes the database before any extraction. We ran the stage with
``ECO_REPAIR=0`` and the final stage, then the layout checks alone on a copy of the result
(``signoff run signoff/fussen_atu.toml --only routing,drc,lvs -D work=build/snap_r0``, 54 minutes on 4
jobs):

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 326 s
           fail pending/*: nothing fails under the pending row fussen_atu:lvs: remove the row
   OPEN  routing      4 of 5 items passed, 2363 s
           fail rules/Rect_Only/M5: 12 in .../routing/violations.txt: clk_core_trunk_1 at 112.518 54.148 um, ...
   OPEN  drc          3 of 6 items passed, 2874 s
           fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (112.51, 54.14) in fussen_atu, (112.54, 54.14)
           fail rule/M5.W.3: 1 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (112.52, 54.23)
           fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (109.46, 54.38), (109.46, 54.13)
           note: the deck ran on 139 of the die's 693 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - check
     - first pass (``signoff_e79ba04``)
     - second pass, database written before extraction
   * - routing rule violations
     - 71,315 in 18 classes
     - 12, all Rect Only on M5 (the router's own 12)
   * - DRC markers in the sampled windows
     - 42,889 in 6 classes
     - 5 in 3 classes
   * - GDS shapes missing (lvs)
     - 22
     - 0, lvs passes

Every marker left sits on the two clock trunk nets with the double-width rule. The router's Rect Only
markers are at bends of ``clk_core_trunk_1`` and ``net32231`` on M5, and the DRC's M5.W.3 and M7.W.3
markers measure exactly twice the minimum width (0.048 um on M5 and 0.064 um on M7), which the deck
forbids. The trunk's rule (``create_ndr -width {M5:M7 *2}`` in ``flow/cts_trunk.tcl``) is the cause, and
the next tree must use an odd multiple of the width or double spacing alone. The ECO stage does not route
those two nets again: with their wires destroyed, the incremental route still ran workers over the whole
die and held 33.6 GB at 20% of its first iteration.

Global route against extraction
-------------------------------

Setup read +10.0 ps at the global route's parasitics and -122.9 ps extracted, on the same netlist. We
timed the worst extracted path (to ``u_arbiter.r_set_high[0]``) both ways, and compared the wire length,
layers and capacitance of the 585 nets on the 180 worst extracted paths (``report_wire_length
-global_route -detailed_route`` and ``report_net``).

- The detailed route is not detoured: those nets have 13,262 um of routed wire against 14,948 um of
  global route, and the layers match the global route's within a few percent on all but a few nets.
- The extraction gives more capacitance per micron than the platform's layer values that the global
  route's estimate uses: 0.196 fF/um against 0.154 fF/um on the 79 of those nets whose names our script
  matched in both reports. The routed wire is 11% shorter,
  so a net's capacitance is 8% higher at the median, and 40 to 50% higher on long M6 and M7 runs
  (``_090935_``, 95 um on M6: 17.6 fF estimated, 26.5 fF extracted).
- On high-fanout nets the router moved wire down from the assigned layers: ``net25455`` (72 loads) had
  39 um on M6 and 39 um on M4 in the global route, and 17 um on M6 with 27 um on M3 and 18 um on M2 after
  the detailed route. Its wire delay on the worst path rose from 35.8 ps to 86.5 ps.
- The clock arrivals at the launching and capturing flops differ by 17 and 16 ps, and cancel.

So the estimate used for repair before routing is optimistic by design, and the global route's +10.0 ps
meant about -120 ps extracted. The next pass should give the global route's repair layer values fitted to
the extraction (``LAYER_PARASITICS_FILE``), so that it repairs against the wire that will be built.

Setup repair by threshold swaps
-------------------------------

With the wires kept, only a swap between masters of the same footprint can repair setup, and ASAP7's
RVT, LVT and SLVT masters share their pin shapes. ``repair_timing -setup -sequence vt_swap`` swapped 152
cells and reported setup met in its own session. Read in a fresh session with the same SPEF, the
database still missed by 114.6 ps (TNS -3,172.8 ps), and hold that the repair session read as -15.2 ps
was +2.3 ps. The resizer times every net that it touches with its own estimate instead of the SPEF;
``est::set_parasitics_src detailed_routing`` changed nothing.

The ECO stage now makes the swaps itself with ``replace_cell``, which leaves the SPEF in force: every RVT
or LVT cell on a path within the margin moves to SLVT, and the paths are timed again.

.. code-block:: text

   vt swap round 0: 385 endpoints, 907 cells, setup WNS -59.5 ps, TNS -335.9 ps, hold WNS 2.3 ps
   vt swap round 1: 25 endpoints, 68 cells, setup WNS -5.0 ps, TNS -5.0 ps, hold WNS 2.3 ps
   vt swap round 4: 1 endpoints, 11 cells, setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 2.3 ps

That trial (no margin, 1,003 cells) read +0.5 ps setup and +2.3 ps hold again in a fresh session. The
stage itself swaps down to a margin of 10 ps:

.. code-block:: text

   [INFO FLW-0935] Round 0: 473 endpoints within the margin, 1158 cells to SLVT, setup WNS -59.5 ps.
   [INFO FLW-0935] Round 5: 1 endpoints within the margin, 12 cells to SLVT, setup WNS 10.6 ps.
   [INFO FLW-0936] 1285 cells swapped to SLVT.
   [INFO FLW-0932] 0 nets have no wires and are routed again.

The first run of that stage still called ``global_route -start_incremental`` and ``-end_incremental``
around the swaps. At its end the global router took the wires off every net that a swap had touched, and
since the stage had destroyed no wire itself, it skipped the detailed route. The whole sign-off run on
that database stopped being useful at its lvs check:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 446 s
           fail opens: 3008 of 119629 nets open: net29313 (_118316_/C on M1 at 31.995 63.045 um does not reach place29313/A), ...

The 3,008 nets had no wire in ``6_final.odb`` and every one in ``5_2_detail_route.odb``. The stage now
loads the global routes for the router's callbacks but enters incremental mode only for a hold repair,
and it counts the signal nets without wires before it writes the database and routes them if there are
any. We stopped that sign-off run and built the final database again.

Final database of commit 2155dca
--------------------------------

The ECO stage of commit 2155dca ran on the second pass's route, and the final stage filled, extracted
and streamed it (``6_final.odb``, with no signal net left without wires). Our own checks on it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``checks/scan_shift.sh``)
     - pass, all eight chains
   * - four-state reset (``checks/reset_x.sh``, netlist and RTL)
     - pass
   * - hold buffers
     - 2.95% of cell area (7,950 cells), limit 10%
   * - SLVT cells
     - 9.58% (11,248 of 117,459), limit 28%
   * - utilization
     - 54.78%
   * - ``clk_core`` insertion (``checks/clock_report.sh``)
     - 497.0 ps at SS and 336.7 ps at FF, limit 350 ps: fail at SS
   * - ``clk_core`` skew
     - 156.5 ps at SS and 105.3 ps at FF, limit 80 ps: fail
   * - macro clock pins at SS, by shape (mean)
     - 128x64 440 ps, 256x32 397 ps, 256x128 385 ps (361.5 to 443.3 ps over all 18)
   * - ``clk_fab`` insertion
     - 94.2 ps at SS and 59.6 ps at FF
   * - port-register latency for the top to balance
     - 365.8 ps at SS and 248.5 ps at FF

``doc/clock_report.rst`` was generated from that report. The whole sign-off run on this database
(``signoff run signoff/fussen_atu.toml --record -j 10``) had passed lock, design, bench, size, structure,
placement, grid, coverage, equiv and crossings when the machine it ran on was replaced, and the run and
the database were lost with it. Its remaining checks did not run. The logs of the checks above were lost
too, so the figures stand here without their lines.

Memory of the detailed route
----------------------------

The router's memory rises through each quarter of an iteration and falls at its end, because a quarter
keeps every worker that it has run until it ends. We ran the first iteration again on 4 threads
(``build/drt_mem``) against the 14 threads of the second pass:

.. list-table::
   :header-rows: 1

   * - point
     - 14 threads
     - 4 threads
   * - 10% of the first iteration
     - 17.5 GB after 1 min 27 s
     - 14.7 GB after 5 min 17 s
   * - peak of the whole route
     - 47.8 GiB (50.1 GB)
     - not run to the end (about 44 GB by the same proportion, estimate)

Fewer threads save about 0.3 GB each and take 3.6 times as long, so the memory grows with the die's area,
not with the threads. The machine has 49.5 GB, and the route cannot finish without swap. The
``detail_route`` target now requires 56 GB of memory and swap together and adds a swap file where a
machine has less, which needs root.

Not checked
-----------

- The drc check ran on 139 of 693 windows, the command's own sample.
- The layout checks ran on the database of ``ECO_REPAIR=0``. The swaps change masters only, not wires.
