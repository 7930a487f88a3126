Clock budget (draft for the plan's section Clock)
==================================================

This draft replaces the bullets *Planned* and *Built* of the section Clock in `Budgets`, and the bullets *Trunk* and *Tree* of `Clocking`.
Its delays come from the ASAP7 Liberty tables (SLVT, SS at 0.63 V and 100 C, FF at 0.77 V and 0 C) and from the layers' resistance and capacitance, computed by ``checks/clock_budget/budget.py``.
Measured figures name the run that made them.

Distance and layers
-------------------

``clk_core`` enters at the westmost slot of the south edge, at (2.65, 0.20) in die coordinates.
The farthest tap region's centre lies at (299.3, 187.9), so every path of a balanced tree is about 484 um long: 230 um from the port to the root under the macro row and 225 um from the root down the H-tree, plus the local wires.
The tree's long wires run on M6 (horizontal) and M7 (vertical), at minimum width with double spacing.
The platform's ``setRC.tcl`` gives 11.9 and 12.5 ohm/um for M6 and M7, and the extraction rules about 0.196 fF/um for routed signal wire; the budget takes 12.2 ohm/um and 0.196 fF/um.
The flow estimates every clock wire on M5 at placement (``set_wire_rc -clock -layer M5``, 19.3 ohm/um and 0.172 fF/um), and so does our clock report without a SPEF, so the budget is given for both.
The deck forbids widths that are even multiples of the minimum on M5 to M7 and any bend there, and the technology LEF allows 0.160 um (five times the minimum) as the next width on M6 and M7.

A repeated line is the floor for the distance alone.
SLVT BUFx12f stages every 125 um take 199.7 ps over 484 um at SS on M6/M7 (0.41 ps/um), and 229.6 ps with the M5 estimate; at FF they take 153.1 and 180.0 ps.

Stages
------

Each stage is a cell driving a net: the Liberty delay at its input slew and total load, plus the Elmore delay of the wire to its farthest load.
The slew into the next stage is the cell's output slew widened by the wire.
Delays are in ps without the 5% late derate; the last rows add it, since the clock report measures derated late arrivals.

.. list-table:: Stage budget from the corner port to the farthest flop
   :header-rows: 1

   * - stage
     - cell (SLVT)
     - wire
     - SS, M5 estimate
     - SS, M6/M7
     - FF, M5 estimate
     - FF, M6/M7
   * - trunk, first stage
     - BUFx16f
     - 115 um to the next stage
     - 51.2
     - 44.0
     - 43.9
     - 35.9
   * - trunk, second stage
     - BUFx16f
     - 115 um to the root
     - 57.9
     - 49.1
     - 47.8
     - 38.8
   * - root to the west and east halves
     - BUFx24
     - 2 x 110.5 um
     - 65.1
     - 56.8
     - 52.3
     - 43.8
   * - half to its south and north quarters
     - BUFx24
     - 2 x 49.5 um
     - 41.2
     - 38.3
     - 29.6
     - 26.7
   * - quarter to its four blocks of 2 x 2 tap regions
     - BUFx24
     - 4 x 64.4 um
     - 43.5
     - 41.2
     - 32.3
     - 29.3
   * - block to its tap buffers (up to six a node)
     - BUFx24
     - 4 x 32.2 um
     - 37.1
     - 36.1
     - 25.9
     - 24.3
   * - tap buffer to up to 16 leaf drivers
     - BUFx24
     - about 60 um
     - 36.0
     - 36.1
     - 24.2
     - 23.9
   * - clock gate copy (or leaf buffer) to up to 24 flops
     - ICGx5 (BUFx4f)
     - about 73 um
     - 44.6
     - 46.0
     - 26.1
     - 26.6
   * - total
     -
     -
     - 376.5
     - 347.6
     - 282.0
     - 249.4
   * - total with the 5% late derate
     -
     -
     - 395.3
     - 365.0
     - 296.1
     - 261.8

The tap and leaf stages take about 80 ps at SS whatever the distribution above them.
Above them, a repeated line would need about 200 ps for the 484 um, and the H-tree takes about 266 ps, because four of its six stages branch and cover only 32 to 110 um each.

Verdict
-------

At SS the budget does not reach 350 ps on this outline with minimum-width wires: 365 ps on M6/M7 and 395 ps with the flow's M5 estimate, derated.
The floor, a repeated line plus the tap and leaf stages, is 296 ps derated on M6/M7 (282 ps before the derate), so the limit is not out of reach in principle, but no balanced tree from the corner port that we could build came within 15 ps of it.
At FF the budget meets 350 ps with 54 to 88 ps to spare.
Two changes would bring SS within the limit on paper:

- ``clk_core`` at the middle of the south edge: one 72 um trunk stage instead of two, 294.7 ps derated on M6/M7.
- Wires five times the minimum width (0.160 um) on the trunk and the root's level, at 2.44 ohm/um and an assumed 0.30 fF/um: 332.5 ps derated.

The first is a change to the pin plan and to the top's clock route.
The second needs a rule that the router keeps straight on M6 and M7, and its capacitance from the extraction rules; neither the tree stage nor global routing measures it, since both estimate by layer.

Built
-----

``flow/cts_trunk.tcl`` builds this distribution by query, and the tree builder builds only ``clk_fab``'s tree.

- Every flop group of up to 24 within 40 um gets a leaf driver at its centre: a copy of its clock gate, or a leaf buffer for free flops; each SRAM clock pin gets a leaf buffer of its own.
- The leaf drivers of each of the 8 x 8 tap regions are split into compact groups of up to 16, each with a tap buffer at its centre.
- The H-tree's nodes stand at the centres of their blocks, and a block with more than six tap buffers gets parallel nodes at the same place.
- The root stands 4 um below the macro row's south edge under the grid's centre, and the trunk runs east along the south band and north to it.

Measured at the tree stage with the flow's M5 estimate (``checks/clock_report.sh -odb 4_cts.odb``), the trials came out as the budget says:

.. list-table:: clk_core after the tree, derated late arrivals in ps
   :header-rows: 1

   * - trial
     - SS, earliest to latest
     - SS skew
     - FF, earliest to latest
     - FF skew
   * - ``tree4_36970f8``
     - 345.7 to 418.3
     - 72.6
     - 259.5 to 312.7
     - 53.2
   * - ``tree4_348da4b`` (leaf drivers sized by flop count)
     - 345.7 to 415.3
     - 69.6
     - 259.5 to 316.9
     - 57.4

The latest path of ``tree4_36970f8`` spends 99.6 ps in the trunk, 63.4 from the root to a half, 46.3 to a quarter, 55.7 to a block, 50.1 to a tap, 39.8 to a leaf driver and 63.4 in the leaf, against 114, 68, 43, 46, 39, 38 and 47 ps in the budget with the derate.
After global routing, with the global route's parasitics written from its guides, ``tree4_36970f8`` gives 303.0 to 373.2 ps at SS (skew 70.2 ps) and 220.0 to 273.0 ps at FF (skew 53.0 ps), within 8 ps of the M6/M7 budget.
The clock limit at SS stays missed by 23.2 ps, as the budget predicts; skew and the FF figures are within their limits.

The leaf and the last two branching stages are where it loses most against the budget: a leaf driver's flops span up to 40 um, and parallel nodes load the quarter's net.
