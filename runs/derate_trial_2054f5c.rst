SRAM derates per corner and skew with OCV, tried on the RTL of commit 38ef3a4
=============================================================================

Run ``derate_trial_2054f5c``: a clean clone at commit 2054f5c was built with ``make place NUM_CORES=14`` (31 min 39 s) and ``make cts NUM_CORES=8`` (23 min), with the SDC of that commit, which derates the SRAMs by 0.90 and 1.10 at every corner.
Its placed and tree databases were then timed with the SRAM derates per corner of commit d569157 (1.65 late at SS and 0.63 early at FF, with 1.65 and 1.10 on the checks), in one session per corner, and the clock report of commit 998e978 was run on the tree database.
The checks' derates were raised afterwards to 1.93 and 1.87 at SS and 1.16 and 1.27 at FF (commit 9b624b1), so the trial understates the SRAM input paths.
These are trials on databases built for the old derates, not results of the mended design.

Setup and hold
--------------

.. list-table:: Functional mode, before and after the new derates
   :header-rows: 1

   * - database
     - corner
     - setup WNS and TNS (ps)
     - hold WNS and TNS (ps)
   * - placed
     - SS
     - +32.7 and 0, then -52.6 and -2,051.1 (90 endpoints)
     - -7.8 and -46.7, unchanged
   * - placed
     - FF
     - +404.9, unchanged
     - -10.1 and -331.5, then -15.1 and -644.5
   * - tree
     - SS
     - +11.6, then -72.9 and -4,108.1 (162 endpoints)
     - +37.8, unchanged
   * - tree
     - FF
     - +346.5, unchanged
     - +14.8, then +10.0

Every setup failure at placement starts at an SRAM ``rd_out``.
The worst ends at ``u_holder_update.error_found[0]`` from ``g_way[0].u_rmap.u_macro/rd_out[21]`` (-52.6 ps, -72.9 ps at the tree stage), followed by the reads into ``u_hit_select.e_word`` (57 endpoints, worst -40.9 ps), ``e_rmap``, ``e_forward_set`` and ``e_forward_clear``.
At the tree stage 47 reverse-map ``wd_in`` setups fail by about 21 ps as well, from ``u_holder_update.slot_valid`` and ``u_arbiter.r_set``.
The placement of the mended RTL with the new derates in its own repairs meets setup at placement (run ``layout_9b624b1``), so the flow's repair closes the placement-stage part of this.

Skew with OCV
-------------

.. list-table:: Tree database, clk_core, skew of launch and capture pairs with derates and common-path credit
   :header-rows: 1

   * - corner
     - worst pair
     - setup pairs
     - hold pairs
     - pairs measured
     - spread of late arrivals
   * - SS
     - 77.0 ps
     - 77.0 ps
     - 73.6 ps
     - 695,881
     - 62.9 ps
   * - FF
     - 57.7 ps
     - 57.6 ps
     - 57.7 ps
     - 37,640
     - 54.6 ps

The worst pairs at SS are ``u_config.error_inject[3]`` to the clock pin of ``g_way[7].u_rmap.u_macro`` (404.9 ps late less 311.6 ps early less 16.3 ps of common-path credit) and ``g_way[2].u_way.u_macro`` to ``u_inval.entry_widened[4]``.
Every worst pair has an SRAM clock pin on its early side: the macros arrive 20 to 60 ps before the latest flops, their single-pin leaf buffers are faster than the flops' gated leaves, and their common path with those flops ends high in the H-tree, so the credit is only 12 to 24 ps.
The report reads CLOCK FAIL on this database, on the insertion at SS (416.6 ps before routing and repair).

A report with its OCV table removed made ``checks/clock_report_rst.py`` stop with "slow gives no skew with OCV for clk_core" and write nothing, which shows that the check fails on a missing section.
