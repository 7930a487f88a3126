Whole sign-off run on the final database of the build of commit e78ba1b
==========================================================================

The fourth tree's first final database (``runs/route_rooms_5d65ff7.rst``) went through ``make signoff``
(the views, the whole sign-off command on 6 jobs and our own checks) at commit 7e0227d, whose stage keys
are those of commit e78ba1b (run ``signoff_whole_e78ba1b``). The command ran for 1 h 34 min, of which
the routing check took 93 min; a detailed route of the second ECO step ran beside it on the same machine.
``--record`` was not given, so ``runs/signoff.csv`` still holds the release build's figures.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL fussen_atu (not signed off): 24 passed; failed: routing, record; open: clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  routing      5 of 6 items passed, 5566 s
           fail pending/*: nothing fails under the pending row fussen_atu:routing: remove the row
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 20389, recorded as 19656 (within 393)
           fail power_mw: 116.27, recorded as 111.5 (within 2.23)
   OPEN  electrical   11 of 13 items passed, 1235 s
           fail slew/func/SS: 2 pins over; worst _173674_/A1 0.3223 ns (at most 0.32), _173601_/A1 0.3221 ns
   OPEN  clocks       14 of 16 items passed, 6040 s
           fail slew/func/TT: 85.063 ps (at most 60), u_walker.g_slot[0].u_slot.group[448]$_DFFE_PP_/CLK; 98 of 25452 pins over

The shift mode repeats the electrical and clock slew lines. The lock check reads N/A here because the run
was made in a clone outside the project's own folder; the lock check passes at the same commit in the
project's folder (``--only lock,design``).

- Routing: every item passes (0 rule violations, 0 shorts, 0 of 121,914 signal nets open, none above
  M7). The 6 metal spacing markers that the ECO stage's route left on ``clk_fab``'s top nets are not rule
  violations in the sign-off routing check, so the row ``fussen_atu:routing`` matches nothing and is
  removed.
- Record: the cell area (20,389 um2) and the workload's power (116.3 mW) differ from the figures recorded
  by the release build's run (19,656 um2 and 111.5 mW), since the fourth tree and the ECO stage changed
  the cells. The next whole run on the final database takes ``--record``.
- Passed: design, size, structure, bench, placement, grid, coverage, equiv, parasitics, slack (setup
  +10.2 ps at SS, hold +0.7 ps at FF), corners, crossings, gatesim, lvs, drc (258 rules on 139 of 693
  windows, 0 judged markers), mutants, rtl (7 of 7), macros, power (116.3 mW on the workload at TT), ir
  (1.02% on VDD, 1.95% on VSS), exceptions, constrained, sdc, goals.
- Gate-level run on the final netlist (gatesim): 0.9038 sustained lookups per cycle, hit latency 5 cycles,
  shootdown latency 6 cycles, workload hit rate 94.41%.

Our own checks
--------------

.. code-block:: text

   PASS: scan shift, all 8 chains
   PASS: reset X check on build/orfs/results/asap7/fussen_atu/base/6_final.v, no unknown control output from 0 core cycles after the release
   PASS: reset X check on the RTL, no unknown control output from 0 core cycles after the release
   CLOCK FAIL clk_core insertion 366.6 ps at slow is above 350 ps
   CLOCK PASS fast
   hold buffers, share of cell area         8096        590.2     2.89%       10%
   SLVT cells, share of cells              12185                 10.18%       28%
   SHARES PASS

   VIEW PASS 7 groups at slow and fast within 2 ps; worst difference 0.01 ps (fast ahb, hold of ahb_hwdata[18] rise, block 0.17 ps, model 0.18 ps)
   VIEW FAIL 1 faults; worst difference 20.00 ps (slow drain, setup of acc3_drain_data[3] rise, block -75.29 ps, model -55.29 ps)

The second VIEW line is the deliberately wrong view (drain arcs moved by 20 ps), which must fail. The whole
``make signoff`` took 2 h 1 min with a peak of 35.5 GB in one process (the routing check).

Second whole run, with ``--record``
-----------------------------------

``make signoff SIGNOFF_FLAGS="-j 6 --record"`` ran again on the same final database at commit ce17b8e
(same stage keys, run ``signoff_record_e78ba1b``), to write this build's figures to ``runs/signoff.csv``.
It took 2 h 24 min (peak 35.6 GB); the routing check ended after 2 h 5 min, since the second ECO step's
detailed route ran beside it and the machine used up to 35 GB of swap.

.. code-block:: text

   SIGNOFF OPEN fussen_atu (not signed off): 25 passed; open: clocks, electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   OPEN  electrical   11 of 13 items passed, 2755 s
   OPEN  clocks       14 of 16 items passed, 6658 s
   PASS  routing      5 of 5 items passed, 7480 s

Every figure repeats the first run's: slack (setup +10.2 ps, hold +0.7 ps), gatesim (0.9038 lookups per
cycle, 5 and 6 cycles), power 116.27 mW, cell area 20,389 um2, the 2 slew pins at SS and the 98 clock
pins at TT. Our own checks repeat too: scan shift PASS (8 chains), reset X PASS (netlist and RTL), shares
PASS, view check PASS (0.01 ps) with the wrong view failing, and the clock report FAIL on insertion alone
(366.6 ps at SS), so ``make signoff`` exits with an error.
