Fussen-ATU integration notes
============================

``fussen_atu`` is a flat hard block, one for each accelerator attach complex.
Its die is 321.30 x 202.50 um in ASAP7, derived from the first synthesis at eight walk slots, with the accelerator ports on the north edge, the fabric read and invalidation ports and ``clk_core`` on the south edge, and AHB, ``clk_fab`` and scan on the west edge.
Signals use M1 to M7, and M8 and M9 carry power only.

Views
-----

``make views`` builds every view from the routed block into ``build/orfs/views/``.
The views of the first full pass (``runs/route_third_pass.rst``) come from a database that misses setup by 1.19 ns and hold by 270 ps and holds three router violations on one net, so they serve only to try the top's flow and are not for sign-off.
The flow's results are in ``build/orfs/results/asap7/fussen_atu/base/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
     - status
   * - layout
     - ``6_final.gds``, merged with the standard cell and macro layouts
     - built on the first full pass
   * - abstract
     - ``fussen_atu.lef``, with pins, M1 to M7 obstructions, M8 and M9 power straps
     - built on the first full pass
   * - timing model
     - ``fussen_atu_slow.lib``, ``fussen_atu_fast.lib``, one session for each corner, written without the ports' driving cells
     - built on the first full pass
   * - netlist
     - ``6_final.v``, the final netlist with scan
     - built on the first full pass
   * - parasitics
     - ``6_final.spef``, extracted from the routed layout
     - built on the first full pass
   * - constraints
     - ``constraints/fussen_atu_func.sdc``, ``constraints/fussen_atu_shift.sdc``
     - written, one file per mode
   * - clock report
     - insertion and skew per macro shape and per flop group, written by ``checks/clock_report.sh``
     - at estimated parasitics after the tree (``runs/cts_second_pass.rst``)

Figures in the timing model will rest in part on the typical-only SRAM views and are estimates.

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - result
   * - ``synth``, ``scan``
     - synthesized netlist, and the database with scan flops (``1_synth.odb``)
   * - ``outline``
     - ``flow/outline.mk``, the die and core derived from the scanned netlist
   * - ``floorplan``, ``pdn``
     - floorplan with pins, macros and taps, then the power grid and the sign-off power sources (``2_floorplan.odb``)
   * - ``global_place``, ``place`` (the default)
     - globally placed database with scan chains stitched, then the detailed placement (``3_place.odb``) and the ``gate`` check
   * - ``cts``, ``global_route``
     - the trunk, the tree below it, the balancing of gated branches and SRAM clocks, restitched chains and timing repair (``4_cts.odb``), then the global route (``5_1_grt.odb``)
   * - ``detail_route``, ``eco``
     - the detailed route (``5_2_detail_route.odb``), which needs 64 GB of memory and swap together and runs on jemalloc, then the ECO stage on it (``5_2_route.odb``); ``ECO_REPAIR=0`` keeps the routed database as it is
   * - ``final``, ``views``
     - fill, the final database, extraction and GDS, then the hand-off views
   * - ``gate``, ``check``, ``early``
     - the placed design against its constraints, macros and supplies; against the floorplan and scan targets; and the sign-off command's early checks
   * - ``report``, ``picture``
     - timing, area and congestion of the placed design for the run records, and the layout picture
   * - ``test``
     - what CI runs: the sign-off command's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks beside the flow to global placement, and ``gate``, ``check`` and ``early`` on that database
   * - ``model``
     - the Murphi models (``model/murphi/run.sh``)
   * - ``signoff``
     - everything above, then the whole sign-off run and our own checks in ``checks/``

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - pin
     - requirement
   * - ``clk_core``
     - 1.25 ns (10 ns in shift)
     - south edge, westmost slot
     - driven at the southwest corner from the chip's spine tap
   * - ``clk_fab``
     - 2.0 ns (10 ns in shift)
     - west edge
     - asynchronous to ``clk_core``

- Both resets are active low, may be asserted asynchronously, and must be released while their clock runs.
  The block synchronizes each reset into its own domain.
- The invalidation source must be reset with ``rst_core_n``, because invalidations pending at a core reset are never acknowledged.
- After ``rst_core_n`` is released the block clears its memories (256 cycles), sends the reset shootdown (number 15) to every unit and opens its ports when all eight units have acknowledged it.
- A fabric reset alone leaves the core domain running with its registers.

Accelerator ports
-----------------

Each port serves two units, and the accelerator side must keep these rules.

- A unit that takes a shootdown stops using every translation it covers, waits until its accesses with them have drained, and then sends one drain acknowledgment for each unit named.
- Each unit returns its drain acknowledgments in the order in which it took the shootdowns.
  After a core reset it returns all earlier ones before the one for number 15.
- Drain acknowledgments have no ready, and a port sends at most one per cycle.
- One release ends all of a unit's checkouts of that page.
  A unit sends it only when none of its uses or checkouts of the page is outstanding, and never together with a checkout of the same page.
- ``acc{p}_rsp_ready`` and ``acc{p}_sd_ready`` must not wait on each other.
  A shootdown leaves only after the responses queued ahead of it, so a unit that holds response ready low until it sees a shootdown stops both channels.
- The invalidation table is sized for units that acknowledge 16 cycles after taking a shootdown.
  Slower units make invalidations wait longer and can hold ``inv_req_ready`` low.

Fabric port
-----------

- The fabric must return all four beats of every read, with ``fab_rsp_last`` on the fourth, even after an error.
- Beats of one read arrive in order, and beats of different reads may interleave.
- ``fab_rsp_id`` returns ``fab_req_id`` unchanged, including the generation bit.
  The block has at most one read per walk slot outstanding, so at most ``NUM_WALKS`` (8) reads.
- The block may hold ``fab_rsp_ready`` low.

Port timing
-----------

Port budgets count from the mean clock arrival at the registers, with ``-min`` at 0: 500 ps for the accelerator ports, 625 ps for the fabric and invalidation ports and 1.0 ns for AHB, and 5.0 ns on every port in shift.
Data inputs are assumed driven by ``BUFx4_ASAP7_75t_R`` and clocks by ``BUFx8_ASAP7_75t_R``, and every output drives 10 fF.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner.
The chip feeds it through its M9 straps at bump sites: 16 um pads in a checkerboard of 25 um pitch, 28 for VDD and 24 for VSS, with each rail's pads 50 um apart.
The pad positions are listed in the plan, section Power grid.
The block's static drop limit of 2.5% per rail is measured from those pads, so the chip's own drop down to the pads adds to it and must be budgeted at the chip level.
The macros draw 47 mW at full activity (estimate), and the standard cells' power comes from the workload run on the final netlist.

Scan
----

- 8 chains: chains 0 to 6 on ``clk_core`` (about 3,560 flops each) and chain 7 on ``clk_fab`` (about 110 flops).
- ``test_mode`` high makes each reset follow its pin, and ``scan_en`` high selects shift and enables every clock gate.
- ``scan_in[7:0]`` and ``scan_out[7:0]`` are on the west edge, and shift runs at 10 ns on both clocks.
- In functional operation ``test_mode`` and ``scan_en`` are held at 0.

Clock report
------------

``checks/clock_report.sh`` writes the clock report (``make signoff_clock``, into ``build/checks/clock_report.txt``). It is handed off with the views and gives the insertion delay from the ``clk_core`` pin and the skew for each macro shape and each flop group, at both corners, against the 350 ps insertion and 80 ps skew limits, and the mean arrival at the port registers on which the port budgets rest.
