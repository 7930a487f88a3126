First global routing
====================

Global routing of the first clock tree's database (``4_cts.odb``, run ``cts_first_pass``) with
``make global_route NUM_CORES=12``, the stock layer adjustment of 0.25 on M2 to M7 and clock nets on M4
to M7. Repair at this stage is switched off (``SKIP_INCREMENTAL_REPAIR = 1``), because timing was
repaired after the tree and is repaired again on the routed database by the ECO stage.

Pin access took 716 s. The router then needed its extra iterations, and converged slowly:

.. list-table:: Overflow during the extra iterations
   :header-rows: 1

   * - iteration
     - congested tiles
     - overflow
   * - 5
     - 1,885
     - 2,804
   * - 10
     - 315
     - 557
   * - 15
     - 178
     - 386
   * - 20
     - 81
     - 81
   * - 25
     - 31
     - 31

After 30 iterations some overflow was still left. The router then took the double-spacing rule off the
clock root net and started a second round of iterations, each taking three to five minutes:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core_trunk_2
   [INFO GRT-0102] Start extra iteration 1/30

After five iterations nearly all the overflow was horizontal (2,739 of 2,804), and it lay in two
places: the north band over the middle of the row (x 120 to 200 um, y 160 to 200 um), where the nets
of the congested tiles are mostly the ways' read data and the response queues' inputs, and the
channel through the row between way 3 and way 4 (x 160 to 200 um), which carries the read data north.

.. code-block:: text

   y \ x   0    40    80   120   160   200   240   280  (um, overflow summed per 40 um tile)
   160     0     0     0   712  1146    13     0     0
   120     0     0     0    43   331     9     2     0
    80     0     0     0    20   339    44     0     0
    40     0     1     0     0    39    33     1     3

The layout picture of the tree's database (``runs/layout.png``) shows the cause: the placer packed the
north band's logic into its middle and left empty areas at its ends and in the east half of the south
band. The next placement needs the north logic spread along the band (a lower target density, or
padding on the hit-select cells), and the channel between the middle ways widened.

Routing had not finished when this record was written, so no detailed routing, ECO, fill or GDS has
run, and nothing here has been judged by the sign-off command's layout checks.
