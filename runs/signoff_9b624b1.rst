Whole sign-off run on the final database of the build of commit 9b624b1
=========================================================================

Run ``signoff_9b624b1``: the parts of ``make signoff`` on the final database of the mended RTL
(``runs/layout_9b624b1.rst``), in the project's folder at commit d52d68a, whose stage keys are those of
commit 9b624b1. ``make release_build`` checked every stage key and rebuilt nothing but the views (7 min).
The sign-off command then ran with ``SIGNOFF_FLAGS="-j 8 --record"`` (``make signoff_command``), and our own
checks ran beside it one after the other (``make signoff_shares signoff_clock signoff_scan signoff_reset
signoff_views picture``). The bench, mutants and coverage are those of commit d52d68a, so the protocol tests
and the owed-read rounds ran on the final netlist for the first time.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL fussen_atu (not signed off): 22 passed; failed: crossings, power, ir, drc; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The command ran for 1 h 49 min on 8 jobs. The routing check took 6,450 s and the clocks check 5,800 s, the
longest items. The whole run, with the views and our own checks beside it, took 1 h 56 min. At its height,
while the equivalence check's three Yosys processes ran beside the bench builds, the machine had 46 GB in use
and 4.5 GB of swap.

Passed
------

- Slack, 36 of 36 items, every mode and corner with the SRAM derates per corner. The worst setup is +10.2 ps
  at SS in func, at the reverse-map macro input ``g_way[5].u_rmap.u_macro/wd_in[30]``, whose setup check
  carries the 1.93 derate. The worst hold is +5.9 ps at FF, at the scan input of
  ``u_walker.g_slot[2].u_slot.record[22]``. Both rest on the typical-only SRAM views, so they are estimates.

  .. code-block:: text

     func  SS setup  10.2 ps  g_way[5].u_rmap.u_macro/wd_in[30]    hold 35.5 ps
     func  TT setup 137.5 ps                                       hold 20.1 ps
     func  FF setup 208.7 ps                                       hold  5.9 ps  u_walker.g_slot[2].u_slot.record[22]/SI
     shift SS setup 372.8 ps                                       hold 35.5 ps

- Gate-level runs (gatesim, 24 of 24): every bench run passes on the synthesized and the final netlist
  from three random starts and from all ones, with 0.9031 lookups per cycle, a 94.39% hit rate, a hit
  latency of 5 cycles and a shootdown latency of 6, as on the RTL.
- Routing (5 of 5): no rule violation, short or open, and nothing above M7.
- LVS, equivalence (6 of 6, with scan_en and test_mode at 0), rtl, bench, coverage, mutants, parasitics,
  corners, macros, grid, placement, structure, size, exceptions, constrained, sdc, goals, design and lock.

Failed or open
--------------

- Crossings (7 of 8): one crossing has no entry in the configuration. It is the fabric domain's
  synchronized reset, ``u_fab_reset_sync.u_sync.data_out``, taken into ``clk_core`` by the two-flop
  synchronizer ``u_fab_reset_core_sync`` that the owed-read mend added for the walker. The checks before
  layout do not search crossings, so it first showed here.

  .. code-block:: text

     fail unlisted/func: 1 crossings with no [[crossing]] entry: u_fab_reset_sync.u_sync.data_out (clk_fab) to u_fab_reset_core_sync.stage_first (clk_core).

  The crossing is listed since commit 4299e8c in ``signoff/fussen_atu.toml`` as a synchroniser, from
  ``u_fab_reset_sync.u_sync.data_out`` to ``u_fab_reset_core_sync.stage_first``. The check alone on the same
  final database then passes (``signoff run --only crossings``, 83 s):

  .. code-block:: text

     PASS  crossings    9 of 9 items passed, 80 s

- DRC (3 of 4), in the command's sample of windows: two V1.S.2 markers (corner-to-corner spacing of two V1
  cuts with M2 end caps) at (227.45, 34.19) and (227.45, 37.63) um. Each lies on the V1 of a tap buffer's
  input pin, of the clock nets ``clk_core_tap_5_1_97`` and ``clk_core_tap_5_1_98``, in the south band.
  The build of commit e78ba1b had none. Routing those two nets again in an ECO step is the mend, and it has
  not run.

  .. code-block:: text

     fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (227.45, 34.19) in fussen_atu, (227.45, 37.63) in fussen_atu; stock blocks have none

- Electrical (7 of 13): slew over Liberty's 320 ps on 76 pins at SS (worst 353.3 ps at ``_187204_/SE``), 71 at
  TT and 132 at FF (worst 366.8 ps), in func and shift alike. They sit on the seven nets that the ECO stage
  left over the limit (``runs/layout_9b624b1.rst``): four branches of ``scan_en`` to clock-gate SE pins
  behind a BUFx16f, and three decodes of 74 to 97 loads behind a BUFx10 or BUFx6f, every driver SLVT
  already. The repairs before routing aim at 240 ps, so the extracted slew of these nets is at least 1.47
  times their estimate, within the 1.57 that the release build measured at most. Splitting the nets on the routed database is
  the mend, and it has not run. Capacitance and fanout pass.
- Power and IR drop: ERROR. The command's own workload run for the activity, built from the final netlist
  with its sampling blocks, reads 0.8990 lookups per cycle, under the bench's limit of 0.9, so neither check
  has a figure:

  .. code-block:: text

     error run: the workload test=workload fails on the final netlist: BENCH FAIL: sustained lookups per cycle 0.8990, under 0.9 (edge 32402), after: FIGURE workload_hit_rate_pct 94.3634

  The gatesim check's runs of the same final netlist read 0.9031 from three random starts and all ones,
  its binary run from zeros reads the same, and so does the RTL. The activity build differs from the gatesim build only in the command's
  sampling blocks (``always_comb`` calls of a DPI function on every net). Both builds of the same bench,
  with a log of every port handshake added, run alike until cycle 527, where the activity build issues its
  first group read 6 cycles later and the walk slots' reads go out in another order:

  .. code-block:: text

     cycle  gatesim build                 activity build
     527    fabric read 0x020001bd        no read
     533    no read                       fabric read 0x02000576
     541    fabric read 0x02000576        no read

  Delaying both clocks at the block's pins by 10 ps against the bench changes nothing (0.8990 again), so
  the bench's sampling of the outputs is not the cause. A dump of every flop and clock-gate latch of both
  builds at each falling edge from cycle 300 first differs at cycle 517 (67 bits), three cycles after the
  first read beat (cycle 514):

  .. code-block:: text

     517  clock gates _187268_ and _187276_ and their 22 copies (latch state)
     517  u_walker.response_data[128], [131] to [134], [160] to [162], [181] ... (the register of the read beats)
     518 to 530  the difference spreads through the walker (3 chunks of 256 bits at 517, 25 at 530)

  The read-beat register sits behind clock gates whose enable is ``fab_rsp_valid`` itself, and nothing
  differs at cycle 516, so the two builds capture a beat differently at the edge of cycle 517. The netlist
  and the simulator are the same in both builds, which points to the command's sampling blocks changing the
  order in which the zero-delay clock gates and the flops behind them are evaluated, and the activity
  build's outcome is the outlier. The exact pair of events has not been traced. The rows ``fussen_atu:power``
  and ``fussen_atu:ir`` stand in ``signoff/pending`` with reasons that start with ``tool:``. No power or IR
  figure of our own stands in for them yet. Every response stays correct in both builds; only the walker's
  timing moves, and the workload's margin of 0.0031 over the limit does not absorb it. On the final database
  of the build of commit e78ba1b the same run met the limit, and power and IR drop passed.

  Later trace: the reading above was wrong. A log of the fabric model's decisions in both builds shows its
  random state one draw apart from the fifth core reset edge of power-up on, and the first visible
  difference at edge 515, where the fabric picks read 0x21 in the activity build and 0x20 in the gatesim
  build (``u_walker.response_id`` differs at 517 as well; the earlier listing printed only the first
  differing bits). The fabric model and the bench's agents stepped in two always blocks on the same
  ``clk_core`` edge and shared ``hold_all``, which the agents set at that reset edge, and the fabric's ready
  draw short-circuits on it, so the order that Verilator chose decided whether a random number was drawn.
  The command's sampling blocks turned that order around. The clock gates named above take slot 0's beat
  decode as enable and differ only as a consequence. The fabric now steps from the agents' edge process
  (commit c3cc5bb), and both builds of this netlist then read 0.9031 and 94.3922% hits, with identical port
  logs and flop and latch dumps. The ``tool:`` reasons were withdrawn.

  .. code-block:: text

     activity: FAB 400 ... rs=3b8aa9dc    FAB 401 ... rs=b892ce04
     gatesim:  FAB 400 ... rs=b892ce04
     activity: FAB2 515 pres=1 nv=1 nid=21
     gatesim:  FAB2 515 pres=0 nv=1 nid=20

- Clocks (14 of 16): clock slew at TT over 60 ps on 185 of 25,546 clock pins (worst 88.9 ps at
  ``u_walker.g_slot[5].u_slot.group[314]``/CLK), in func and shift. The build of commit e78ba1b had 98 pins
  over (worst 85.1 ps). Port-register skew passes.

  .. code-block:: text

     fail slew/func/TT: 88.887 ps (at most 60), u_walker.g_slot[5].u_slot.group[314]$_DFFE_PP_/CLK; 185 of 25546 pins over

Our own checks
--------------

All pass except the clock report, which misses insertion at SS (run ``final_9b624b1``,
``runs/layout_9b624b1.rst``):

.. code-block:: text

   SHARES PASS   (hold buffers 3.03% of cell area, SLVT 11.37% of cells)
   PASS: scan shift, all 8 chains
   PASS: reset X check on the final netlist and on the RTL
   CLOCK FAIL clk_core insertion 367.7 ps at slow is above 350 ps   (skew with OCV 75.6 ps at SS, 57.5 ps at FF)
   VIEW PASS 7 groups at slow and fast within 2 ps; worst difference 0.01 ps
   TEST PASS the view check fails on the moved drain arcs alone
