Second ECO step with leaf buffers (commit 5165c0c)
===================================================

The first run of the second ECO step (``runs/eco_fix_ec65e9c.rst``) split the slow clock leaves by copies
of their drivers. The copies hung on the clock gates' scan-enable and enable nets, which were then routed
again whole and came back longer, so setup, hold and slew got worse. In this version (commit 5165c0c,
run ``eco_fix_buffers_5165c0c``) the driver of each clock leaf with a register clock pin over 57 ps at
TT stays in place and feeds one ``BUFx6f_ASAP7_75t_SL`` per group of sinks, placed at the group's centre.
Only the leaf nets, the nets of the resized data drivers and of the 6 hold buffers, and the two marked
``clk_fab`` nets change. A data driver is resized only when its input nets have at most 16 pins, since a
larger input net would be routed again whole. The hold repair runs before the route with a 4 ps margin,
timed with the extracted values of every old net and placement estimates of the new ones.

Run
---

.. code-block:: text

   [INFO FLW-0940] 135 of 25470 clock pins over 57.0 ps at the typical corner on 15 nets, worst 85.1 ps.
   [INFO FLW-0942] 15 clock nets to split, 9 data nets over the slew margin: ...
   [WARNING FLW-0943] driver _126981_ of _068467_ has an input net of 58 pins and stays as it is
   [WARNING FLW-0943] driver load_slew42520 of net42519 has an input net of 30 pins and stays as it is
   [INFO FLW-0947] 15 clock nets split by 43 buffers (farthest 18.18 um from its group's centre), 5 data drivers resized.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0932] 102 nets have no wires and are routed again.
   [INFO DRT-0199]   Number of violations = 1671.   (first iteration)
   [INFO DRT-0199]   Number of violations = 0.      (eighth iteration)

The step took 1 h 32 min on 8 threads (route 1 h 6 min, peak 47.6 GB), beside a whole sign-off run, with
up to 35 GB of swap in use; the first run routed 128 nets from 3,221 violations in 1 h 23 min.

A naming fault
--------------

The run named each buffer exactly like its new net (``<net>_leaf_<n>``). A SPEF reader takes a node name
``<name>:<n>`` whose first part is an instance's name for a pin of that instance, so the internal nodes of
the 43 new nets were dropped (STA-1652, ``pin _102054__leaf_0:18 not found``) when the step and the final
stage read their SPEF back. The figures that the step printed after its route (setup and hold met, 0
clock pins over 57 ps at TT) are therefore not valid for those nets. The script now names the buffers
``<net>_buffer_<n>``. The routed database of this run was not routed again: the 43 buffers were renamed
in it by a short OpenROAD session (``dbInst rename``) that changed nothing else, and the final stage and
the sign-off ran on that database. A rebuild of the step by the committed script, which would show that
the names do not change the route, has not been run.

Clock slew at TT
----------------

Timed alone at TT with the final stage's SPEF (``flow/eco_fix_tt.tcl`` on ``6_final.odb``), the new
database has 4 of 25,470 clock pins over 57 ps, on 2 nets, worst 61.1 ps, against 135 pins over 57 ps and
a worst 85.1 ps before. Both nets are halves of the two smallest leaves, cut at equal counts:

.. code-block:: text

   NET clk_core_leaf_232_leaf_0 drv clk_core_leaf_232_buffer_0 at 200.6,96.1 sinks 6 box 198.8,86.3-237.0,114.3 worst 60.5
   NET _102054__leaf_1 drv _102054__buffer_1 at 67.1,169.8 sinks 4 box 54.0,151.9-71.4,181.8 worst 61.1
   NET _183553__copy_534_clock_leaf_0 ... sinks 8 box 213.6,19.8-230.8,31.2 worst 17.8

``clk_core_leaf_232``'s sinks lie in two clusters 38 um apart, and the cut at equal counts put three of
each in one group, whose buffer the legalizer then moved 18 um. The next version cuts each group at the
widest gap between its sinks, down to eight sinks and 30 um of half perimeter.

Sign-off on this database
-------------------------

``make final`` and then ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` ran on the renamed database, beside
the next version's route. The sign-off run was stopped after its slack and electrical checks had reported,
once they showed the database worse than the one it came from, to give the next version's route the
machine. Checks that had passed by then: design, size, bench, structure, placement, grid, coverage,
equiv, crossings, lvs, gatesim, power, parasitics, corners, macros. Clocks, routing, drc, ir and the
rest did not report, and nothing was recorded.

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 1883 s
           fail hold/func/FF: -0.019882 ns (at least 0), u_inval.inval_vpage[43]$_DFF_P_/QN to u_inval.inval_vpage[34]$_DFF_P_/SI; 3 of 54068 endpoints miss
           fail hold/func/SS: -0.004435 ns (at least 0), ...; 2 of 54068 endpoints miss
   OPEN  electrical   9 of 13 items passed, 1874 s
           fail slew/func/SS: 4 pins over; worst _183474_/ENA 0.3624 ns (at most 0.32), _183474__copy_854/ENA 0.3413 ns
           fail slew/func/TT: 1 pins over; worst _183474_/ENA 0.3299 ns (at most 0.32)

The hold miss is the mixed group. Its capture flop ``u_inval.inval_vpage[34]`` hangs on
``clk_core_leaf_232_buffer_0`` and its clock arrives at 289.7 ps at FF, 17.8 ps of it on the wire from
the buffer across the 38 um between the two clusters; the launching flop ``inval_vpage[43]`` hangs on
``clk_core_leaf_232_buffer_1`` beside its cluster and is clocked at 223.3 ps. The step's own hold figures
missed this because the new nets' SPEF nodes were dropped (above).

The two data pins over 320 ps at SS in the ECO stage's database (``_173674_/A1`` and ``_173601_/A1`` on
``net28804``, driver resized from BUFx5 to BUFx10) are no longer listed. The new misses are the enable
pins of the clock gate ``_183474_`` and its copy on ``net25187`` (11 pins, 46 x 103 um, driven by a
BUFx3), which this step did not change; the cause, a detour made by the router while it cleared the
markers around the new buffers or a change in the slew at the BUFx3's input, was not traced.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage's database (run ``signoff_record_e78ba1b``)
     - This step
   * - clock pins over 60 ps at TT
     - 98 (worst 85.1 ps)
     - 4 over 57 ps in the flow's timing at TT (worst 61.1 ps); not reported by sign-off
   * - slew over 320 ps at SS
     - 2 pins (worst 322.3 ps)
     - 4 pins (worst 362.4 ps)
   * - hold at FF
     - +0.7 ps
     - -19.9 ps on 3 endpoints
