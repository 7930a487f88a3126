Second ECO step, first run (commit ec65e9c)
=============================================

The whole sign-off run on the final database of the build of commit e78ba1b leaves two open checks
(``runs/signoff_e78ba1b.rst``): 98 clock pins over 60 ps at TT (worst 85.1 ps) and 2 data pins over the
320 ps slew limit at SS (worst 322.3 ps). The second ECO step (``make eco_fix``, ``flow/eco_fix.tcl`` and
``flow/eco_fix_tt.tcl``, commit ec65e9c) was written to repair both on the routed database of the ECO
stage. Its first run (run ``eco_fix_ec65e9c``) made the database worse, so the step is off by default
(``ECO_FIX = 0``), and the flow fills the ECO stage's database as before.

What the step does
------------------

1. A session with only the typical corner loaded extracts the routed database and reads every register
   clock pin's slew. The flow's figure matches sign-off's: 85.06 ps at
   ``u_walker.g_slot[0].u_slot.group[448]/CLK`` in both.
2. Each clock net with a clock pin over 57 ps gets a copy of its driver on the same inputs (clock, enable
   and scan enable), its sinks are split in two halves along the longer side of their box, and each driver
   is placed at its half's centre and legalized around every other cell.
3. Each data driver with a pin over 304 ps at SS takes the cell of the same function and threshold with
   twice the drive, among the cells that the flow may use.
4. Every net on a changed pin, and the two ``clk_fab`` nets with router markers, lose their wires and are
   routed again from incremental global routes.

Run
---

.. code-block:: text

   [INFO FLW-0940] 135 of 25470 clock pins over 57.0 ps at the typical corner on 15 nets, worst 85.1 ps.
   eco fix routed: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps, TNS 0.0 ps
   [INFO FLW-0941] 2 nets with router markers: clknet_0_clk_fab clknet_0_clk_fab_regs
   [INFO FLW-0942] 15 clock nets to split, 15 data nets over the slew margin: ...
   [INFO FLW-0945] 15 clock nets split, 12 data drivers resized.
   [INFO FLW-0932] 128 nets have no wires and are routed again.
   [INFO DRT-0199]   Number of violations = 3221.    (first iteration)
   [INFO DRT-0199]   Number of violations = 481.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco fix after the fix: setup WNS -12.8 ps, TNS -12.8 ps, hold WNS -16.1 ps, TNS -32.7 ps
   [INFO FLW-0946] 12 nets over the slew margin after the fix.
   [INFO FLW-0940] 9 of 25470 clock pins over 57.0 ps at the typical corner on 3 nets, worst 77.7 ps.

Three data drivers had no larger usable cell (a scan flop, whose larger cells are excluded by the flow's
``SDF*`` rule, and two OAI22x1). The route of the 128 nets took 1 h 23 min on 8 threads (peak 45.1 GB),
with the whole sign-off run beside it and 44 GB of swap in use for part of it; the step took 1 h 43 min.

Result
------

- Clock slew at TT: 135 pins over 57 ps (worst 85.1 ps) before, 9 pins on 3 nets (worst 77.7 ps) after.
- Slew at SS: the worst data pins rose to 470 ps (``_134281_/B``), and the scan-enable pins of the clock
  gates ``_183569_`` to ``_183572_`` and their copies to 366 to 452 ps. The copies hang on the same
  scan-enable and enable nets as their originals, so those large nets lost their wires and were routed
  again whole; they came back longer than the detailed route had made them.
- Hold at FF: -16.1 ps on ``u_inval.inval_vpage[34]/SI`` and ``[23]/SI``, and -0.9 ps on
  ``u_way_state.valid_bits[168][6]/SI``; setup -12.8 ps on one endpoint.

The final stage and the sign-off command were not run on this database, since the step's own timing
already shows it worse than its input on setup, hold and slew.

What it shows for the next attempt
----------------------------------

- Splitting a leaf does lower its clock slew (135 pins to 9), but a copy of a clock gate must not take
  the large scan-enable and enable nets with it: either leave their wires and route only the new pin, or
  drive the copy's enable from a small buffer placed beside it.
- The hold misses on scan inputs were not traced to their clock or data change in this run; a hold step
  on the changed nets belongs in the same step.
- The larger drivers did clear their own nets: the two pins over 320 ps at sign-off (``_173674_/A1`` and
  ``_173601_/A1`` on ``net28804``, whose driver went from BUFx5 to BUFx10) are under 304 ps after the step.
  The rerouted enable nets are what raised the count over 320 ps in the flow's own timing from 2 pins to 37
  (and over 304 ps from 53 to 63).
