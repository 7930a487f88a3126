ECO stage: slew step on the release build's route
=================================================

The whole run on the release build (``runs/signoff_64698e4.rst``) left 701 pins at SS over Liberty's
320 ps slew limit, on 169 nets. We listed their drivers from the final database with
``report_check_types -max_slew -violators``: 46 SDFHx1 outputs, 61 BUFx2 to BUFx5, and inverters and AO
gates, almost all LVT or RVT. The extraction gives these nets more capacitance than the layer values with
which the repair before routing sized them.

From the Liberty tables at SS, an SLVT driver's output transition is about 0.86 of the LVT one and 0.70 of
the RVT one, and the SLVT masters keep the pin shapes, so the wires stay. The ECO stage
(``flow/eco.tcl``, commits 50e7cd5 and 469bb47) now reads the slew report with the extracted parasitics,
moves every driver of a net over the limit to SLVT, and then runs its setup rounds as before. The first
version crashed the stage twice, under jemalloc, after the report was written (``Signal 11 received``); the
same queries ran through in a session without jemalloc. The drivers are now found in the database from the
report's pins, and that version ran through.

We ran ``make eco`` and ``make final`` on a copy of the release build's routed database (``eco_slew_64698e4``,
branch commit 469bb47 over 64698e4, so the earlier stages' keys are unchanged):

.. code-block:: text

   eco routed: setup WNS -97.2 ps, TNS -9297.4 ps, hold WNS 0.0 ps, TNS 0.0 ps
   [INFO FLW-0937] 179 drivers of 751 pins over the slew limit.
   [INFO FLW-0938] 175 slew drivers swapped to SLVT, 307 pins over the slew limit remain.
   [INFO FLW-0935] Round 0: 356 endpoints within the margin, 804 cells to SLVT, setup WNS -29.0 ps.
   [INFO FLW-0935] Round 1: 14 endpoints within the margin, 63 cells to SLVT, setup WNS -8.3 ps.
   [INFO FLW-0935] Round 2: 2 endpoints within the margin, 9 cells to SLVT, setup WNS 10.4 ps.
   [INFO FLW-0936] 876 cells swapped to SLVT.
   [INFO FLW-0932] 0 nets have no wires and are routed again.

The stage's session holds the slow and fast corners, so its 751 pins count both, against 701 at SS in the
sign-off run. The slew swaps took the setup slack from -97.2 to -29.0 ps before the first setup round, and
the setup rounds then needed 876 swaps where they had needed 927. Of the 307 pins left, 137 are above 350 ps
and 7 above 380 ps. Their slews hardly moved with the driver: ``_132623_/B``, on a BUFx3 net, went from
429.9 to 409.6 ps, because most of its slew builds along the wire. Those nets need a buffer, which on the
routed database means routing them again, so the fix belongs before routing.

To size that fix, we read the 701 pins' slews on the release build's ``5_1_grt.odb`` with the global
route's estimate (``estimate_parasitics -global_routing``, the parasitics that its repair used). The
extracted slew is 1.22 times the estimate at the median, 1.09 at the tenth percentile, 1.33 at the
ninetieth and 1.57 at most. The estimate put the median pin at 288.6 ps and only 7 of the 701 above 320 ps.
A slew margin of about 25% in the repair before routing would cover nine in ten of these pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO stage without the slew step (``eco_64698e4``)
     - with it (``eco_slew_64698e4``)
   * - pins over the slew limit in the ECO session (SS and FF)
     - 751 (counted before the swaps)
     - 307 after the slew swaps
   * - SLVT swaps
     - 927
     - 175 for slew and 876 for setup
   * - setup with the extracted parasitics
     - +10.3 ps
     - +10.4 ps
   * - hold
     - met
     - met

Sign-off checks on this final database
--------------------------------------

``signoff run signoff/fussen_atu.toml -D work=<this build> -j 10 --only electrical,clocks,slack`` on the
final database of ``eco_slew_64698e4`` (run ``signoff_eco_slew_64698e4``; a partial run, so no sign-off):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1590 s
           fail slew/func/SS: 266 pins over; worst _183430_/ENA 0.4113 ns (at most 0.32), _132623_/B 0.4096 ns (at most 0.32)
           fail slew/func/TT: 155 pins over; worst _132623_/B 0.3763 ns (at most 0.32), _133736_/B 0.3755 ns (at most 0.32)
           fail slew/func/FF: 183 pins over; worst _176486_/A2 0.3798 ns (at most 0.32), _177287_/A2 0.3797 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1595 s
   OPEN  clocks       12 of 16 items passed, 4637 s
   figures: period_ns=1.25 setup_slack_ns=0.010359 hold_slack_ns=0.00238

.. list-table::
   :header-rows: 1

   * - pins over the slew limit (func mode)
     - release build (``signoff_64698e4``)
     - with the slew step (``signoff_eco_slew_64698e4``)
   * - SS
     - 701, worst 429.9 ps
     - 266, worst 411.3 ps
   * - TT
     - 174, worst 385.3 ps
     - 155, worst 376.3 ps
   * - FF
     - 195, worst 382.3 ps
     - 183, worst 379.8 ps

Slack still passes in every mode and corner (setup +10.4 ps, hold +2.4 ps), and the clocks check gives the
same misses as the release build, since the step changes no clock cell. At TT and FF the step gains little, since the pins over the
limit there are the ones whose slew the wire sets.

Not run
-------

- The whole sign-off run on this final database.
- A repair of slew before routing with a margin of about 25% or with fitted layer values, which the
  remaining pins need. It changes every stage from placement on, so it waits for the next full build.
