Rebuild after a change of machine
=================================

The build folder with the second tree's detailed route (``runs/route_second_pass.rst``) was lost with
a change of machine. We rebuilt from the committed files at commit 47c7928, whose flow and RTL are those
of that route, with the same thread counts as before:

.. code-block:: text

   make cts NUM_CORES=4             Elapsed (wall clock) time: 32:00.79   Maximum resident set size: 3098156 kB
   make global_route NUM_CORES=10   Elapsed (wall clock) time: 14:49.31   Maximum resident set size: 4820684 kB

The clock tree and its repair repeated exactly. These lines of ``4_1_cts.log`` are the same as in
``runs/cts_second_pass.rst``:

.. code-block:: text

   cts after balancing: free flops    6197 sinks, arrival  479.1 to  558.8 ps
   cts after balancing: gated flops  19172 sinks, arrival  458.4 to  619.8 ps
   cts with the SRAM clocks: macros          18 sinks, arrival  511.4 to  604.2 ps
   [INFO RSZ-0094] Found 154 endpoints with setup violations.
   [INFO RSZ-0046] Found 7752 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10483 hold buffers.

Hold repair took 437 seconds against 969 before, on this machine. The global route also repeated, with
no overflow on any layer:

.. code-block:: text

   Total          8557639       3106380           36.30%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2105259 um
   [INFO GRT-0014] Routed nets: 123470

The slack, cell shares and clock report were not run again on this database. They are taken as those of
``cts_second_pass`` only because the logged figures above match line for line.

Detailed route in two stages
----------------------------

The detailed route (5.5 hours) and the stages after it do not fit in one working session, so it was not
started again here. OpenROAD's ``detailed_route -droute_end_iter N`` runs iterations 0 to N inclusive and
leaves a database that holds the partial route with its violations. Run again on that database, the
router keeps the wires and the guides stored in it, repeats pin access, and restarts its schedule at the
0th iteration, whose first three steps only route what is missing. We checked this on a small design,
not on this block. A second run therefore costs pin access (5 minutes here) and three passes over a
nearly clean route, which we have not timed on this block.

The next change splits ``make detail_route`` into a stage that ends after the 2nd iteration (about 3.3
hours) and a stage that completes the route from its database. Until then, ``5_1_grt.odb`` of this
rebuild is the starting point, and no stage after the global route has a database.
