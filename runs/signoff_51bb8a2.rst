Whole sign-off run on the final database of the build of commit 51bb8a2
=========================================================================

Run ``signoff_51bb8a2``: the parts of ``make signoff`` on the final database of the RTL frozen at commit
5174e89 (``runs/layout_51bb8a2.rst``), in the project's folder at commit ae68a14. ``make release_build``
checked every stage key and rebuilt nothing but the views (8 min). The sign-off command then ran with
``SIGNOFF_FLAGS="-j 8 --record"`` (``make signoff_command``), and our own checks ran beside it one after the
other (``make signoff_shares signoff_clock signoff_scan signoff_reset signoff_views picture``; run
``final_51bb8a2``).

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL fussen_atu (not signed off): 22 passed; failed: power, ir, drc, slack; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       22 figures were written to runs/signoff.csv, not compared

The command ran for 1 h 54 min on 8 jobs; the routing check (6,827 s), the IR check (6,415 s) and the
clocks check (5,624 s) were the longest. Power, IR drop and DRC fail only on their pending rows, written for
the build of commit 9b624b1, under which nothing fails any more, and those rows are removed. The slack
check fails because no row listed its miss at the time; the row ``fussen_atu:slack`` now does. A partial run
of the two checks under the new rows, on the same database at commit a60cda3 (run ``pending_rows_a60cda3``,
``signoff run --only slack,electrical -j 4``, 11 min), reads both as open:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 662 s
   OPEN  slack        30 of 36 items passed, 665 s

No whole run has been made since, so a verdict of SIGNOFF OPEN on this database is expected and not
measured.

Passed
------

- Setup at every mode and corner with the SRAM derates per corner. The worst is +10.2 ps at SS in func, at
  the enable of the clock-gate copy ``_187460__copy_1564``, launched from ``u_hit_select.e_set[7]``.

  .. code-block:: text

     func  SS setup  10.2 ps  _187460__copy_1564 (ENA)   hold -5.6 ps at scan_in[7], next +27.3 ps
     func  TT setup 152.4 ps                             hold -3.1 ps at scan_in[7], next +16.0 ps
     func  FF setup 213.3 ps                             hold -4.2 ps at scan_in[7], next  +5.8 ps
     shift SS setup 342.7 ps                             hold as in func

- Gate-level runs (gatesim, 24 of 24): every bench run passes on the synthesized and the final netlist
  from three random starts and from all ones, with 0.9265 lookups per cycle, a 94.39% hit rate, a hit
  latency of 5 cycles and a shootdown latency of 6, as on the RTL. The held-victim and error-clear runs
  answer in 175 and 171 cycles.
- Power (4 of 5) and IR drop (2 of 3), which had no figure on the previous database. The command's
  activity run of the workload on the final netlist reads 0.9265 lookups per cycle, as the gatesim runs do,
  so the testbench race of the build of commit 9b624b1 is gone. Each check's one failing item is its stale
  pending row, now removed. The workload draws 116.7 mW at TT (88.9 mW in the macros, 13.3 mW in the
  clock network), and the static drop is 1.27% on VDD and 1.95% on VSS against 2.5%, with the feed points
  under the pads. The SRAM power rests on the plan's figures, so both are
  estimates.

  .. code-block:: text

     pass total: 116.7 mW on the run test=workload, mode func, corner TT
     pass drop/VDD: 1.2679 % (at most 2.5), 8.87 mV at clk_core_node_26 (33.48, 126.09)
     pass drop/VSS: 1.9466 % (at most 2.5), 13.6 mV at u_walker.u_partition_cache.u_cache0.u_macro (310.712, 12.576)

- DRC (3 of 4) in the command's sample of 139 windows: no marker in any judged rule. Its one failing item is
  the stale pending row of the two V1.S.2 markers of the build of commit 9b624b1, which is now removed.
- In the electrical check, slew, capacitance and fanout at SS, TT and FF: no pin over Liberty's limits (76
  pins at SS on the build of commit 9b624b1).
- LVS, equivalence, crossings (9 of 9), rtl, bench, coverage, mutants, parasitics, corners, macros, grid,
  placement, structure, size, exceptions, constrained, sdc, design and lock.

Failed or open
--------------

- Slack (30 of 36): hold at the SI pin of ``u_cdc_handshake.fab_held_wdata[10]``, the first flop of scan
  chain 7, from the port ``scan_in[7]``, in both modes at every corner, and no other endpoint:

  .. code-block:: text

     fail hold/func/SS: -0.005633 ns (at least 0), scan_in[7] to u_cdc_handshake.fab_held_wdata[10]$_DFFE_PP_/SI; 1 of 54833 endpoints miss, by 0.005633 ns in all
     fail hold/func/FF: -0.004163 ns (at least 0), scan_in[7] to u_cdc_handshake.fab_held_wdata[10]$_DFFE_PP_/SI; 1 of 54833 endpoints miss, by 0.004163 ns in all

  The port drives the SI pin directly. The input budget counts from the clock of a flop behind another gate
  copy, 13 ps earlier than the capturing flop's, and the SI hold time with a 56 ps data slew is 7.5 ps at SS.
  The ECO stage saw the same path at -5.1 ps, and its hold buffer was killed for memory in the reroute that
  it needs (``runs/layout_51bb8a2.rst``). The flow's scan stitch connects every ``scan_in`` port's net
  straight to its chain's first SI pin; on this database hold repair before routing put a BUFx2 on the other
  seven ports, and none on this one.
- Electrical (12 of 13): the same port fails the port-buffer item, with no buffer or pad between the port
  and logic:

  .. code-block:: text

     fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

  A buffer at that port mends both items. It needs an ECO step that inserts it and routes its two nets in a
  session without the timer, and that step has not run.
- Clocks (14 of 16): clock slew at TT over 60 ps on 2 of 25,548 clock pins, worst 60.8 ps at
  ``u_way_state.valid_bits[128][2]``, in func and shift. The build of commit 9b624b1 had 185 pins up to
  88.9 ps, all behind ICGx8DC gates of 23 or 24 flops, and the ICGx5 gates of at most 12 flops took all but
  these two. Port-register skew passes.

  .. code-block:: text

     fail slew/func/TT: 60.816 ps (at most 60), u_way_state.valid_bits[128][2]$_DFFE_PP_/CLK; 2 of 25548 pins over

Not run
-------

The ECO step with the port buffer and a hold buffer, and any sign-off run after it. The clock insertion at SS
(367.1 ps against 350) is our own clock report's miss and is in ``runs/layout_51bb8a2.rst``.
