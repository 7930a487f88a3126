Fussen-ATU integration notes
============================

``fussen_atu`` is a flat hard block. The chip carries two instances, one for each accelerator attach
complex. Its die is 321.30 x 202.50 um (65,063 um2) in ASAP7, derived from the first synthesis at eight walk
slots. The accelerator ports are on the north edge, the fabric read and invalidation ports and ``clk_core``
on the south edge, and AHB, ``clk_fab`` and scan on the west edge; the east edge has no pin.
Signals use M1 to M7, and M8 and M9 carry power only.

The block is not signed off (README, Status). Every figure below names the database it comes from.
Hand-off goes on from the final database of the build of commit 51bb8a2. Its whole sign-off run reads
SIGNOFF FAIL with 22 checks passed (run ``signoff_51bb8a2``), three of the four failures on stale pending rows. Setup passes at every mode and corner, and hold at every endpoint but
one, with the SRAMs derated per corner (estimates). The hold path from the port ``scan_in[7]`` into its
chain's first flop (-5.6 ps at SS), which also lacks a port buffer, the clock slew of 2 pins at TT and the
clock insertion at SS miss their limits, so views from it serve to try the top's flow, not for sign-off.
In functional mode ``scan_en`` is low and the flop does not select its SI pin, so that miss matters to the
top's scan shift only.

Instances and orientation
-------------------------

.. list-table:: Pins by edge (die coordinates of the R0 block, from the abstract of the first pass)
   :header-rows: 1

   * - edge
     - pins
     - layers
     - where
   * - north
     - 1,072: the four accelerator ports, 268 each
     - M5, M7
     - each port in its quarter of the edge, port 0 at the west; on the first pass they sit at
       x = 59.1 to 78.3 (port 0), 139.5 to 158.6 (1), 162.7 to 181.4 (2) and 243.0 to 261.6 um (3)
   * - south
     - 432: ``clk_core``, ``rst_core_n``, the invalidation port (111), the fabric read port (319)
     - M5, M7
     - ``clk_core`` at the westmost slot (x = 2.65 um) and ``rst_core_n`` beside it (x = 3.66 um); the
       invalidation group inside x = 6.16 to 70 um and the fabric group inside x = 72 to 317.30 um (first
       pass: 63.9 to 70.0 and 148.9 to 174.4 um)
   * - west
     - 107: the test group (18), ``clk_fab`` and ``rst_fab_n``, the AHB port (87)
     - M4, M6
     - test group inside y = 6.16 to 74.30 um (first pass: 72.6 to 74.2 um), ``clk_fab`` and ``rst_fab_n``
       at y = 163.3 to 163.4 um, AHB inside y = 166.30 to 199.34 um (first pass: 166.4 to 173.7 um)

``clk_core`` enters at the southwest corner, and the clock trunk runs from there east along the south band
and north to the macro row's centre. The accelerator ports must face the accelerator attach complex and the
fabric and invalidation ports the fabric, so only the orientations that keep north and south edges in place
are allowed:

.. list-table:: Orientations
   :header-rows: 1

   * - orientation
     - allowed
     - accelerator ports
     - ``clk_core``
     - AHB, ``clk_fab``, scan
   * - R0
     - yes
     - north, port 0 at the west
     - southwest corner
     - west edge
   * - MY (mirrored east to west)
     - yes, with the track offset below
     - north, port 0 at the east
     - southeast corner
     - east edge
   * - MX, R180
     - no
     - south, facing the fabric
     - a north corner
     - west or east edge

A mirrored (MY) instance changes the following; nothing else moves.

- **Pin sides.** A pin at x in R0 is at 321.30 - x. The west group (AHB, ``clk_fab``, ``rst_fab_n``,
  ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``) moves to the east edge at the same heights. Along the
  north edge the ports come in the order 3, 2, 1, 0 from the west (port 3 at x = 59.7 to 78.3 um), and every
  group's bit order along its edge is reversed. The invalidation group moves to x = 251.3 to 257.4 um and
  the fabric group to 146.9 to 172.4 um (first pass).
- **Clock corner.** ``clk_core`` is at the southeast corner (x = 318.65 um) with ``rst_core_n`` west of it, so
  the chip's ``clk_core`` tap for that instance must be at its southeast corner. The block's tree is mirrored
  with it, so its insertion and skew are the same.
- **Scan.** ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en`` and ``test_mode`` are on the east edge at
  y = 72.6 to 74.2 um; the chains and their order are unchanged.
- **Bumps.** The bump lattice is symmetric about the die's vertical centre line: the pad at column k
  (x = 10.65 + 25k um) maps to column 12 - k, and even columns stay even, so the mirrored block asks for the
  same bump sites with the same rail on each. Its M9 straps mirror with it, two straps of the pad's rail still
  lie under each pad, and the drop is that of the R0 block.
- **Tracks.** In R0 every pin lies on the platform's routing tracks when the instance origin is a multiple
  of 0.192 um in x and y. Mirrored, the north and south pins move by the die width, 321.30 um, which is not a
  whole number of pitches, and the M5 tracks (offset 0.012 um, pitch 0.048) and the M7 tracks (0.016 um,
  0.064) cannot both be met: with the origin at x = 0.084 um plus a multiple of 0.192 um, the 976 M5 pins are
  on track and the 528 M7 pins lie 8 nm off theirs. Place the mirrored copy with ``place_macro`` at such an
  origin and let the router reach the M7 pins off track, or use R0 for both instances where the floorplan
  allows it. (Open: moving the block's north and south pins onto M5 alone, or onto positions that mirror onto
  the tracks, needs a new floorplan.)

MX and R180 would turn the accelerator ports south and bring ``clk_core`` to a north corner. They would
also move each bump row onto the other rail's row of the plan; the straps run the full height, so the pads
would still land on straps of their own rail, but that feed was never analysed.

Power
-----

The block has one supply pair, VDD and VSS: 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. Its supply pins in
the abstract are its M9 straps, 1.6 um wide and running the full height (y = 2.15 to 200.35 um): 39 VDD straps
at x = 7.36 + 8k um and 40 VSS straps at x = 3.36 + 8k um (left edges). M8 straps run east-west below them
(every 10.8 um in the bands, every 5.4 um over the macro row).

The chip feeds the block through its M9 straps at its bump sites: 16 um pads in a checkerboard of 25 um
pitch, each rail's pads 50 um apart, VSS offset from VDD by half a pitch in both directions, centred on the die.

.. list-table:: Bump plan (die coordinates of the R0 block; pad centres at x = 10.65 + 25k, y = 13.75 + 25r)
   :header-rows: 1

   * - rail
     - rows
     - columns
     - pads
   * - VDD
     - r = 0, 2, 4, 6 (y = 13.75, 63.75, 113.75, 163.75 um)
     - k = 0, 2, ..., 12 (x = 10.65 to 310.65 um)
     - 28
   * - VSS
     - r = 1, 3, 5, 7 (y = 38.75, 88.75, 138.75, 188.75 um)
     - k = 1, 3, ..., 11 (x = 35.65 to 285.65 um)
     - 24

Each pad covers two M9 straps of its own rail. ``flow/bumps.tcl`` derives the sign-off feed points from
this plan (three points along each strap under each pad, 168 for VDD and 144 for VSS) and writes
``signoff/fussen_atu_bumps.toml``.

**The block's own static drop** on the hand-off database (run ``signoff_51bb8a2``) is **1.27% on VDD and
1.95% on VSS**, at TT (0.70 V), with ideal supplies at the feed points under the pads, at the workload's
power of 116.7 mW (``+test=workload`` on the final netlist, 88.9 mW of it in the macros). Both are within
the block's limit of 2.5% per rail. The SRAM power rests on the macros' typical-only views and the plan's
figures (4.0, 1.5 and 1.5 mW per macro), so the drop is an estimate.

**Sharing the drop with the chip.** Static drops add along the supply path: what the cells of the block see
is the chip's drop from its supply to the block's pads plus the block's drop from its pads to its cells, on
each rail. The block's 2.5% per rail is counted from its pads, so it is the block's share of the chip's per-rail
budget, and the chip's share is what is left:

- With the sign-off command's own limit for a design, 5% per supply net, the chip's package, bumps and grid
  may drop at most 5% - 2.5% = 2.5% per rail down to the block's pads (15.8 mV at 0.63 V, 17.5 mV at 0.70 V).
  Budget the chip's levels against the block's limit, not against the figures of 1.27% and 1.95%,
  which will move with the SRAM power.
- The two rails' drops also add into the loss of supply across a cell: the block alone takes 3.22% of it
  (1.27% + 1.95%) on the hand-off database, up to 5% at its limit, on top of the chip's drops on both rails.
- The chip's drop to one block's pads carries both instances' currents wherever they share bumps, package
  planes or straps: 233 mW for the two at TT on the workload (116.7 mW each, run
  ``signoff_51bb8a2``).
- At the top, the sign-off command sees each block as a macro that draws its current at its M9 pins, so the
  chip's ir check measures the chip's share only; the block's share is this block's own run.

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
     - south edge, westmost slot (southwest corner; southeast in MY)
     - driven from the chip's spine tap at that corner; the driver the block's SDC assumes is
       ``BUFx8_ASAP7_75t_R``
   * - ``clk_fab``
     - 2.0 ns (10 ns in shift)
     - west edge (east in MY), y = 163.4 um
     - asynchronous to ``clk_core``

The clock report (``doc/clock_report.rst``) gives the insertion from each clock pin, the spread of late
arrivals per macro shape and per flop group and the skew with OCV pair by pair at SS and FF, and the latency
that the top balances to: the mean arrival at the port
registers (the flops on port paths; no SRAM is one), midway between early and late, counted from the block's
clock pin. The figures below come from the final database of the build of commit 51bb8a2 (clock report of
that database, run ``final_51bb8a2``):

.. list-table:: Clock figures of the hand-off database (routed and extracted; limits from the plan)
   :header-rows: 1

   * - clock, corner
     - insertion (latest sink)
     - skew with OCV (worst pair)
     - port registers
     - their late spread
     - latency to balance to
   * - ``clk_core``, SS
     - 367.1 ps (limit 350)
     - 76.6 ps (limit 80)
     - 2,444
     - 39.5 ps
     - 315.7 ps
   * - ``clk_core``, FF
     - 271.7 ps (limit 350)
     - 58.3 ps (limit 80)
     - 2,444
     - 31.6 ps
     - 231.3 ps
   * - ``clk_fab``, SS
     - 86.4 ps
     - 15.9 ps
     - 79
     - 7.9 ps
     - 78.8 ps
   * - ``clk_fab``, FF
     - 53.4 ps
     - 8.5 ps
     - 79
     - 3.6 ps
     - 49.2 ps

The top balances its own tree so that its edge reaches the block's clock pin that much ahead of the
registers that talk to the block's ports, at each corner. The timing model's setup, hold and clock-to-output
arcs are referred to the same clock pin, so they hold the block's latency already; the spread of the port
registers is what the port budgets absorb. The sign-off command's clocks check holds every port register
within 62.5 ps (5% of the period) of the mean.
The insertion at SS misses the plan's limit, as ``signoff/pending`` lists.

Resets, as the interface states them (section Resets) and the plan builds them (section Clock domains and
resets):

- Both resets are active low, may be asserted asynchronously, and must be released while their clock runs.
  Each pin is held low for at least three rising edges of its own clock, since its synchronizer has no
  asynchronous reset and misses a shorter pulse.
  Each pin reaches only its own two-flop synchronizer (``atu_reset_sync``), whose registered copies reach the
  last flop at most four edges after the pin falls; release is synchronous too. The block's SDC bounds the
  pin-to-synchronizer path to 1.25 ns without clock latency and has no hold check on it.
- Until a reset has acted, the outputs of that domain carry the values of flops that may not be reset yet
  (undefined at power-up): a neighbour must ignore them for the first four edges of a reset.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - event
     - effect
   * - ``rst_core_n`` low
     - after the synchronizer (at most four ``clk_core`` edges) every core port stops accepting (ready low,
       valid low); the valid, held and PLRU bits, the pending-invalidation table, the walk slots, the replay
       queue and the response and shootdown queues are cleared, so requests, invalidations and fabric reads
       outstanding are never answered; the generation bit in ``fab_req_id[5]`` flips, and the beats of reads
       sent before the reset are taken and dropped (see `Fabric port`_); every register returns to its reset
       value (software writes PTBASE again); the AHB slave answers ERROR
   * - ``rst_core_n`` released
     - the initialization sweep writes zero to every way, reverse-map and partition-cache word (256 cycles),
       the block sends the reset shootdown (kind all, number 15) to all eight units, drops drain
       acknowledgments with other numbers until all eight acknowledgments with number 15 are in, and then
       raises ``acc{p}_req_ready``, ``inv_req_ready`` and STATUS[0]; AHB accesses may get ERROR for up to
       16 ``clk_fab`` cycles after the release and are then served, while the sweep still runs
   * - ``rst_fab_n`` low
     - after its synchronizer (at most four ``clk_fab`` edges) the AHB slave takes no transfer,
       ``ahb_hreadyout`` is high and ``ahb_err_irq`` low; the core domain runs on and keeps its registers; an
       access that was crossing completes in the core or not at all
   * - ``rst_fab_n`` released
     - the slave takes address phases from the fourth rising ``clk_fab`` edge after the release, and the
       next AHB access completes normally, even if one was crossing when the reset came

- The invalidation source must be reset with ``rst_core_n``, because invalidations pending at a core reset
  are never acknowledged.
- At power-up both resets are asserted together. Whenever they are low together, the fabric must hold no
  read of the block, and the overlap must last as long as the interface states (section Resets), because the
  block forgets the reads it is owed only then.
- Each unit returns the drain acknowledgments of shootdowns taken before a core reset ahead of the one for
  number 15.

Accelerator ports
-----------------

Each port serves two units, and the accelerator side must keep these rules.

- A unit that takes a shootdown stops using every translation it covers, waits until its accesses with them
  have drained, and then sends one drain acknowledgment for each unit named.
- Each unit returns its drain acknowledgments in the order in which it took the shootdowns.
- Drain acknowledgments have no ready, and a port sends at most one per cycle.
- One release ends all of a unit's checkouts of that page. A unit sends it only when none of its uses or
  checkouts of the page is outstanding, and never together with a checkout of the same page.
- ``acc{p}_rsp_ready`` and ``acc{p}_sd_ready`` must not wait on each other. A shootdown leaves only after the
  responses queued ahead of it, so a unit that holds response ready low until it sees a shootdown stops both
  channels.
- The invalidation table is sized for units that acknowledge 16 cycles after taking a shootdown. Slower units
  make invalidations wait longer and can hold ``inv_req_ready`` low.
- Invalidations that keep an entry of a 1 GB region pending hold the checkouts of that region for as long as they
  last.
- A port whose response queue is full holds up the fills, and so the misses, of every port. One port that
  holds ``acc{p}_rsp_ready`` low for a few hundred cycles brings the other ports' misses down to about 1% of
  a lookup per cycle, while their hits keep flowing. Nothing is lost.

Fabric port
-----------

- The fabric must return all four beats of every read, with ``fab_rsp_last`` on the fourth, even after an error.
  This holds across a core reset alone, however late the beats come. Resets of both domains together are
  covered in `Clocks and resets`_.
- Beats of one read arrive in order, and beats of different reads may interleave.
- ``fab_rsp_id`` returns ``fab_req_id`` unchanged, including the generation bit. The block has at most one
  read per walk slot outstanding, so at most ``NUM_WALKS`` (8) reads. ``fab_req_id[4:3]`` are constant 0 at
  eight slots.
- A read taken before a core reset keeps its slot until its last beat, so no ``fab_req_id[4:0]`` is reused
  while a read with it is outstanding. Its beats are dropped. While slots wait for such reads, walks use the
  other slots or wait.
- The block may hold ``fab_rsp_ready`` low.

Port timing
-----------

Each budget is the share of the period that the outside of the block may use, counted from the mean clock
arrival at the block's registers (the SDC's ``at_mean_arrival`` reference), with ``-min`` at 0.

.. list-table:: Port budgets (``constraints/fussen_atu_func.sdc`` and ``constraints/fussen_atu_shift.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - input and output budget, functional
     - shift
   * - accelerator ports (``acc*``: requests, responses, shootdowns, drain acknowledgments), north
     - ``clk_core``
     - 500 ps of the 1.25 ns period
     - 5.0 ns of 10 ns
   * - fabric read and invalidation ports (``fab_*``, ``inv_*``), south
     - ``clk_core``
     - 625 ps
     - 5.0 ns
   * - AHB (``ahb_*``), west
     - ``clk_fab``
     - 1.0 ns of the 2.0 ns period
     - 5.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 500 ps (the ports carry no function; the budget keeps the chain ends timed)
     - 5.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_fab``
     - 500 ps
     - 5.0 ns
   * - ``rst_core_n``, ``rst_fab_n``
     - asynchronous
     - at most 1.25 ns from the pin to the synchronizer, no hold
     - the same

The block's SDC assumes every data input driven by ``BUFx4_ASAP7_75t_R`` and each clock by
``BUFx8_ASAP7_75t_R``, and every output loaded with 10 fF. Timing is signed off at SS (0.63 V, 100 C) and FF
(0.77 V, 0 C) with 5% early and late derates, and 40 ps of setup and 8 ps of hold uncertainty. The SRAM
macros carry derates of their own at each corner (plan, section SRAM derates): 1.65 late and 0.90 early at
SS, 1.10 late and 0.63 early at FF, and on their setup and hold checks 1.93 and 1.87 at SS, 1.16 and 1.27 at FF.

At the top, the timing model replaces these budgets (see `Views`_): its arcs are the block's own timing of
each port, and the top times its side against them.

Test mode and scan
------------------

- 8 chains, each within one clock domain, stitched by clock arrival: chains 0 to 6 on ``clk_core`` with
  3,623 to 3,628 flops each, and chain 7 on ``clk_fab`` with 108 flops (first pass's final netlist, 25,477 scan
  flops, none off a chain; ``checks/scan_shift.sh``). ASAP7's scan flop has only an inverted output, so chains
  0, 1 and 3 invert the pattern and chains 2 and 4 to 7 do not.
- Ports: ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en`` and ``test_mode``, on the west edge at y = 72.6 to
  74.2 um on M4 (east edge in MY).
- ``test_mode`` high makes each reset follow its pin (the synchronizers pass it through), so scan controls the
  resets; ``scan_en`` high selects shift and opens every clock gate through its test enable.
- Shift runs at 10 ns on both clocks (``constraints/fussen_atu_shift.sdc``), each chain on its own clock.
- In functional operation ``test_mode`` and ``scan_en`` are held at 0. The timing model is the functional
  mode's, so these two pins carry no arc in it.

Estimates
---------

The SRAM macros (``fakeram_256x128``, ``fakeram7_256x32``, ``fakeram7_128x64``) have typical-only Liberty
views. Every figure that rests on them is an estimate:

- all timing through the SRAMs, at both corners, which the SDC scales from the typical views by derates
  taken from the kit's own cells instead of using corner views: the hit path, the block's setup and hold
  slack, and the setup and hold at the SRAM pins (96.5 and 93.5 ps at SS, 58.0 and 63.5 ps at FF);
- the clock balancing of the macro clock pins, since the views state no internal clock latency, and so the
  SRAM rows of the clock report;
- the SRAM power, taken from the views and the plan's 4.0, 1.5 and 1.5 mW per macro, and with it the block's
  power and the static drop (116.7 mW, 1.27% and 1.95% on the hand-off database);
- the timing model's arcs only where a port path meets an SRAM. On the first pass no port path starts or
  ends at an SRAM pin (the clock report lists the port registers), so the model's arcs rest on standard cells
  alone, and on the SDC's derates.

Views
-----

``make views`` builds every view from the final database (``build/orfs/results/asap7/fussen_atu/base/``) into
``build/orfs/views/``. None is committed.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file in ``build/orfs/views/``
     - made by
     - notes
   * - layout
     - ``fussen_atu.gds``
     - ``make final`` (``6_final.gds``), copied by ``make views``
     - merged with the standard cell and SRAM layouts
   * - abstract
     - ``fussen_atu.lef``
     - ``make views`` (``flow/views.tcl``, slow session)
     - ``write_abstract_lef -bloat_occupied_layers``: 1,611 signal pins on the edges and layers above, VDD on
       its 39 and VSS on its 40 M9 straps (the script checks them against the database and writes them from
       it if the abstract lacks any), obstructions over the whole block on M1 to M9
   * - timing model, SS
     - ``fussen_atu_slow.lib``
     - ``make views`` (``flow/views.tcl``, ``CORNERS=slow``)
     - library ``fussen_atu_slow``, 0.63 V, 100 C
   * - timing model, FF
     - ``fussen_atu_fast.lib``
     - ``make views`` (``flow/views.tcl``, ``CORNERS=fast``)
     - library ``fussen_atu_fast``, 0.77 V, 0 C
   * - netlist
     - ``fussen_atu.v``
     - ``make final`` (``6_final.v``), copied
     - the final netlist with scan, without physical-only cells
   * - parasitics
     - ``fussen_atu_slow.spef``, ``fussen_atu_fast.spef``
     - ``make views``
     - ASAP7 has one extraction rule set (``rcx_patterns.rules``, one model), so both files are the final
       stage's one extraction of ``6_final.odb`` under each corner's name; they are identical
   * - constraints
     - ``fussen_atu_func.sdc``, ``fussen_atu_shift.sdc``
     - copied from ``constraints/``
     - one per mode; they source ``/opt/signoff/sdc.tcl`` for the port budgets' reference and are the block's
       own constraints, read with its netlist and SPEF
   * - clock report
     - ``doc/clock_report.rst`` (text: ``build/checks/clock_report_doc.txt``)
     - ``make clock_doc``; ``make signoff_clock`` writes the text report as a check
     - see `Clocks and resets`_

How the timing models are made (``flow/views.tcl``), and what the top must do with them:

- Each corner has a session of its own with only that corner's Liberty loaded, because with both corners
  loaded the fast model gets the slow clock-to-output, which hides hold at the top.
- The SDC is the functional one without its driving cells, because ``write_timing_model`` counts the clock
  port's driver into every arc (about 25 ps), and without its port delays, which play no part in a model.
- ``write_timing_model`` sets the SDC's derates aside, and it leaves out the wire from an output's driver
  to its pin. Measured against the flat block at SS, its raw model asked 11 to 52 ps less setup and hold of
  the inputs than the block does (34 to 52 ps on the ``clk_core`` ports, whose paths with their clock are
  longest), and gave outputs up to 85 ps early before derating (``scan_out[6]``, a long wire). The
  script therefore measures every port on the flat block and brings the model to it: each setup and hold
  value becomes the block's own, derated as in the SDC, and each clock-to-output table is moved so that at
  the SDC's 10 fF it gives the block's un-derated arrival.
- **At the top, derate the block's instances like any cell, 5% early and late**, as the block's SDC does: that
  brings the clock-to-output to the block's derated latest arrival. Do not derate timing checks
  (``-cell_check``): the setup and hold arcs carry the block's derates already.
- A Liberty arc has one table, the latest path's, so a hold check at the top on a path from a block output
  sees the output change later than the block's earliest path makes it: by up to 46.8 ps at SS and 33.6 ps at
  FF on the first pass (per port group in the view check's notes). Keep that margin on hold at the top for
  paths from the block, or time those paths flat.
- The reset pins keep ``write_timing_model``'s own setup arcs, which the view check does not judge; time them
  at the top as asynchronous inputs with the 1.25 ns bound above. ``test_mode`` and ``scan_en`` carry no arc.
- The supplies are ``pg_pin`` groups (VDD on the corner's voltage, VSS at 0), as in the abstract, and the
  cell's area is the block's footprint, 65,063.25 um2.
- Each file ``fussen_atu_CORNER.ports`` in the results folder keeps the flat block's port timing that the
  model was brought to.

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
   * - ``detail_route``, ``eco``, ``eco_fix``
     - the detailed route (``5_2_detail_route.odb``), which needs 56 GB of memory and swap together and runs on jemalloc, then the ECO stage on it (``5_2_eco.odb``; ``ECO_REPAIR=0`` keeps the routed database as it is), then the second ECO step (``5_2_route.odb``), which is off by default (``ECO_FIX=0`` copies the ECO stage's database) since no version of it has yet improved the database: each clock net with a register clock pin over ``ECO_FIX_CLOCK_SLEW_PS`` (57 ps) at the typical corner keeps its driver and feeds one clock buffer per group of sinks, data nets with a pin over ``ECO_FIX_SLEW_PS`` (312 ps) at SS are split into groups of up to ``ECO_FIX_SPLIT_LOADS`` (24) loads with a buffer each when they are wider than that or driven by a buffer, and their other drivers get twice the drive, hold is repaired before the route, and the nets that the ECO route left with markers are routed again
   * - ``final``
     - fill, the final database, extraction and GDS (``6_final.odb``, ``6_final.spef``, ``6_final.v``, ``6_final.gds``)
   * - ``views``
     - every hand-off view above into ``build/orfs/views/``: two openroad sessions of about 2.5 minutes and 3 GB each
   * - ``view_check``, ``view_check_bad``
     - the view check (below) into ``build/checks/view_check.txt``, and its deliberately wrong view, which must fail
   * - ``clock_doc``, ``signoff_clock``
     - ``doc/clock_report.rst`` from the clock report of the final database (``CLOCK_DOC_ODB`` and
       ``CLOCK_DOC_SPEF`` name another), and the clock report as a check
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

View check
----------

``checks/view_check.sh`` (``make view_check``) checks the views against the block itself and prints
``VIEW PASS`` or ``VIEW FAIL``:

- every view file is there and not empty; the GDS starts with a GDSII header; each SPEF names the design;
- the Liberty, the LEF and the netlist are read by parsers that fail on any line they do not know; each
  model states its corner's voltage and temperature; the netlist, the Liberty and the LEF have the same 1,611
  signal ports; every LEF pin is on its planned edge and layer, ``clk_core`` is the westmost pin of the south
  edge, VDD and VSS are pins on M9 and M1 to M7 are obstructed;
- for each port group (accelerator ports, shootdowns, drain acknowledgments, fabric, invalidation, AHB and
  the scan chain ends) at SS and FF, the model's setup, hold and clock-to-output are compared with the
  block's own timing of the final database at the same corner. The flat side is an openroad session on
  ``6_final.odb`` with its SPEF, propagated clocks and the functional SDC without drivers and port delays; the
  model side is ``sta`` on a top that holds the model once, timed as the top times it (the same clocks,
  uncertainties and 10 fF, the SDC's derates on the model's arcs). Every data port gets a delay of 0 on its
  clock, so both sides count from the clock's edge at the block's pin. The check prints the worst difference
  of each group and corner, and fails on any difference over the tolerance, on any missing file, port or
  group, on a port in no group, on an arc on one side only, on a model arc on the wrong clock, on any
  unparsed line in its inputs and measurements, and on any warning of the timer while it reads a model.

**Tolerance: 2 ps** on every setup, hold and clock-to-output figure. Once ``flow/views.tcl`` has brought the
model to the block, what is left between the two sides is rounding: the model's five decimals and the
measurement's two, 0.01 ps on the first pass. The check is made at the SDC's 10 fF, where the moved tables meet
the block by construction. 2 ps is a quarter of the 8 ps hold uncertainty and a twentieth of the 40 ps setup
uncertainty, the smallest margins the top keeps, so a model that passes uses no visible share of them, and
every fault seen while the views were made is far above it: a model with both corners loaded (the slow
clock-to-output at FF, over 100 ps), a clock driver left in the SDC (about 25 ps on ASAP7, by the sign-off
command's notes), the derates left out (11 to 52 ps at SS) and the output wires left out (up to 85 ps). A
model left from an older database fails as soon as any port moves by 2 ps. The earliest clock-to-output is reported, not judged (see `Views`_).

The check is not independent of the views in one respect: the setup and hold that ``flow/views.tcl`` writes
into the model and the check's flat side come from the same kind of measurement (the ports' worst slacks
against a delay of 0). With the derates left out, that measurement gave ``write_timing_model``'s own setup
and hold within 0.01 ps on every port of the first pass at SS, so both agree with OpenSTA's model builder,
not only with each other. The clock-to-output is measured differently on the two sides (the latest path's arrival,
un-derated, for the views; the worst slack, derated, for the check), and the model side always reads the
Liberty as a top would.

On the first pass's final database (views in ``build/handoff_dev/views``, ``build/handoff_dev/view_check.txt``):

.. code-block:: text

   slow  accelerator     720 ports  2224 arcs  setup +0.00  hold -0.01  clock-to-output -0.01       worst   0.01 ps  ok
   slow  shootdown       328 ports   664 arcs  setup +0.00  hold +0.00  clock-to-output -0.01       worst   0.01 ps  ok
   slow  drain            24 ports    96 arcs  setup +0.00  hold +0.00                              worst   0.00 ps  ok
   slow  fabric          319 ports  1166 arcs  setup +0.00  hold +0.00  clock-to-output -0.01       worst   0.01 ps  ok
   slow  invalidation    111 ports   418 arcs  setup +0.00  hold +0.00  clock-to-output +0.00       worst   0.00 ps  ok
   slow  ahb              87 ports   278 arcs  setup +0.00  hold +0.00  clock-to-output +0.00       worst   0.00 ps  ok
   slow  scan             16 ports    48 arcs  setup +0.00  hold +0.00  clock-to-output +0.00       worst   0.00 ps  ok
   fast  accelerator     720 ports  2224 arcs  setup +0.00  hold -0.01  clock-to-output +0.01       worst   0.01 ps  ok
   fast  shootdown       328 ports   664 arcs  setup +0.00  hold +0.00  clock-to-output -0.01       worst   0.01 ps  ok
   fast  drain            24 ports    96 arcs  setup +0.00  hold +0.00                              worst   0.00 ps  ok
   fast  fabric          319 ports  1166 arcs  setup +0.01  hold +0.00  clock-to-output +0.00       worst   0.01 ps  ok
   fast  invalidation    111 ports   418 arcs  setup +0.01  hold +0.00  clock-to-output +0.00       worst   0.01 ps  ok
   fast  ahb              87 ports   278 arcs  setup +0.00  hold +0.00  clock-to-output +0.00       worst   0.00 ps  ok
   fast  scan             16 ports    48 arcs  setup +0.00  hold +0.00  clock-to-output +0.00       worst   0.00 ps  ok
   VIEW PASS 7 groups at slow and fast within 2 ps; worst difference 0.01 ps (slow shootdown, clock-to-output of acc0_sd_data[1] rise, block 828.19 ps, model 828.18 ps)

The views that ``write_timing_model`` gives alone, on the same database, fail in every group (up to 47 ps
at SS on the accelerator ports, 161 ps on ``scan_out[6]``), which is why ``flow/views.tcl`` corrects them.

**The deliberately wrong view**, ``tests/cases/view_check_shifted_drain.sh`` (``make view_check_bad``),
copies the views at run time with the slow model's 96 setup and hold values of the drain acknowledgments
moved 20 ps later, runs the check on them, and passes only if the check fails on the slow drain group and
on nothing else. No generated Liberty is committed. On the first pass:

.. code-block:: text

   slow  drain            24 ports    96 arcs  setup +20.00  hold +20.00                            worst  20.00 ps  FAIL
   FAULT slow drain: hold of acc3_drain_valid fall, block 481.01 ps, model 501.01 ps, off by +20.00 ps
   VIEW FAIL 1 faults; worst difference 20.00 ps (slow drain, hold of acc3_drain_valid fall, block 481.01 ps, model 501.01 ps)
   TEST PASS the view check fails on the moved drain arcs alone: FAULT slow drain: hold of acc3_drain_valid fall, block 481.01 ps, model 501.01 ps, off by +20.00 ps

The other 13 group lines of that run read as in the passing run. A missing view file, a line that is not
Liberty in a model, and an unparsed line in a measurement each gave ``VIEW FAIL`` as well.

Clock report
------------

``doc/clock_report.rst`` is generated, never edited: ``make clock_doc`` runs ``checks/clock_report.sh`` on
the final database and ``checks/clock_report_rst.py`` turns its text report into the document, which names
the script, the database and the commit it came from. The version in the repository was generated from the
final database of the build of commit 51bb8a2. ``make signoff_clock`` runs the same
report as a check against the plan's 350 ps insertion and 80 ps skew (``CLOCK PASS`` or ``CLOCK FAIL``). The
report covers ``clk_core`` and ``clk_fab`` at SS and FF: the insertion from each clock pin to every flop and
SRAM clock pin, the spread per SRAM shape and per flop group (free and gated), the skew with OCV pair by
pair, and the port registers' arrivals
with the latency the top balances to.
