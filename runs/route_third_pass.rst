Rebuild on a new tool release, and a faster detailed route
=========================================================

The build folder was lost again with a change of machine, and the new machine came with a newer
OpenROAD (``openroad -version`` gives 26Q2). We rebuilt from the committed files at commit 70c8659,
whose flow and RTL are those of the second tree, with ``make cts NUM_CORES=4``.

The tree
--------

The tree did not repeat. The same scripts gave other arrivals and a larger spread, and hold repair
reports its buffers per pass, so its closing line no longer gives the total:

.. code-block:: text

   cts after balancing: free flops    6197 sinks, arrival  448.3 to  520.3 ps
   cts after balancing: gated flops  19172 sinks, arrival  409.2 to  616.8 ps
   cts with the SRAM clocks: macros          18 sinks, arrival  471.6 to  583.7 ps
   [INFO RSZ-0094] Found 254 endpoints with setup violations.
   [INFO RSZ-0046] Found 8853 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 103 hold buffers.

``REPORT_STAGE=4_cts make report``, ``checks/cell_shares.tcl`` and ``checks/clock_report.sh -odb
4_cts.odb`` on the tree's database, at placement parasitics with the clock wires estimated on M5:

.. list-table::
   :header-rows: 1

   * - figure
     - second tree, earlier release
     - second tree, 26Q2
     - limit
   * - setup WNS at SS, ps
     - +9.6
     - +11.3
     - 0
   * - hold WNS, ps
     - +14.7
     - -15.8 (TNS -188.4)
     - 0
   * - hold buffers, share of cell area
     - 3.82% (10,483)
     - 3.88% (10,653)
     - 10%
   * - SLVT cells, share of cells
     - 9.63%
     - 9.61%
     - 28%
   * - standard cells
     - 121,941
     - 122,088
     -
   * - clock insertion at SS / FF, ps
     - 619.8 / 429.4
     - 616.8 / 417.7
     - 350
   * - clock skew at SS / FF, ps
     - 161.4 / 137.3
     - 207.6 / 158.2
     - 80

The hold misses left are on the data inputs of the first partition-cache macro
(``u_walker.u_partition_cache.u_cache0.u_macro/wd_in[43]``, -15.8 ps), whose clock arrives up to 584
ps against 450 to 540 ps at the flops that drive it. The widest spread within one group is in the gated
flops of ``u_holder_update`` (409.2 to 551.9 ps).

Global route
------------

The second tree's route spent 3.2 hours in the three iterations that rip up every net, and after the 1st
iteration most violations were end-of-line keep-outs, end-of-line spacing and shorts on M2
(``runs/route_second_pass.rst``). The global router now holds back 65% of M2 and 50% of M3 instead of
30% and 25% (commit 8d9c139), so that fewer guides crowd the pins' layers. We ran both settings on this
tree's database:

.. code-block:: text

                  M2 0.30, M3 0.25                  M2 0.65, M3 0.50
   Layer          Resource  Demand  Usage          Resource  Demand  Usage
   M2              1146156  587533  51.26%           532128  316721  59.52%
   M3              1736421  846927  48.77%          1153397  679278  58.89%
   M4              1501333  716121  47.70%          1501333  891299  59.37%
   M5              1628931  445693  27.36%          1628931  736142  45.19%
   M6              1371277  473010  34.49%          1371277  602962  43.97%
   M7              1173606   91740   7.82%          1173606  214772  18.30%
   GRT-0018        Total wirelength: 2159097 um     Total wirelength: 2379678 um

Both have no overflow. The new setting costs 10% more global wire.

Detailed route
--------------

``make detail_route NUM_CORES=14`` on jemalloc, with a 24 GB swap file, at commit 8d9c139. The
iterations that rip up every net took less than half the time, and left half the violations:

.. list-table:: Minutes on 14 threads, and violations after each iteration
   :header-rows: 1

   * - iteration
     - second tree, M2 0.30
     - this run, M2 0.65
   * - 0
     - 60.2, 87,950
     - 25.9, 71,256
   * - 1
     - 71.0, 26,455
     - 36.5, 13,749
   * - 2
     - 63.0, 23,216
     - 27.9, 11,469
   * - 3
     - 33.5, 3,232
     - 16.1, 428
   * - 4
     - 11.6, 1,255
     - 4.5, 37
   * - from 5 to the end
     - 130.8, to 0 after the 25th
     - 27, to 3 after the 60th

Both the router and the layer setting changed between the two columns, so the gain is not all the
setting's. After the 1st iteration end-of-line keep-outs on M2 were still the largest class, at less than
half the earlier count:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    507      0    332      0     44      0     30      0
   EOL                  0    639      0    135      0    488      0     75      0     16      0      1
   Metal Spacing      291    186      0   1416      0    572      0     83      0     24      0      1
   Recheck             25    782      0    441      0     42      0      4      0      0      0      0
   Rect Only            0      0      0      0      0      0      0      6      0      0      0      0
   Short                0    407     11    257      1    511      8     59      2     27      0      1
   eolKeepOut           0   3276      0    548      0   2081      0    345      0     72      0      3

This release's router runs guide and stubborn-tile passes after the 4th iteration, and stopped at its
limit of 64 iterations with three violations left, all of one net:

.. code-block:: text

   violation type: Rect Only
           srcs: net:net30965
           bbox = (136.2240, 100.6240) - (136.2480, 100.6510) on Layer M5
   [INFO DRT-0267] cpu time = 25:55:11, elapsed time = 02:24:20, memory = 5157.30 (MB), peak = 47829.79 (MB)
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 2:28:38[h:]min:sec. CPU time: user 92309.24 sys 3190.64 (1070%). Peak memory: 48977700KB.

The route holds 1,969,790 um of wire and 2,017,165 vias. The memory peak did not change, so the swap
file is still needed. The ECO stage now takes the nets named in the router's violation report, drops
their wires and routes them again with its repair (commit 0430e48).

Extracted timing
----------------

The ECO stage extracts the routed wires and times both corners with them. The routed database misses
by far more than the tree's estimate:

.. code-block:: text

   eco routed: setup WNS -1188.9 ps, TNS -999219.5 ps, hold WNS -269.8 ps, TNS -120472.1 ps

   error_syndrome_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1618.20 2807.10 -1188.89 (VIOLATED)
   u_way_state.valid_bits[0][119]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  809.14  539.38 -269.76 (VIOLATED)

(The stage's own summary line printed these figures in seconds as -0.0 ps at commit 0430e48. The
figures above are from its report_checks lines, and the line now converts to ps.)

On the worst setup path a BUFx3 drives 14 loads through 79.9 fF, and the wire to one load adds about
540 ps. Placement parasitics give that net 19.5 fF of wire. On the worst hold path a leaf of the
gated tree arrives 378 ps after its parent buffer, through a net of 74.9 fF. The extraction itself is
sane: all nets together carry 386 pF on 1,969,790 um of wire, 0.196 fF/um. The long nets are long.
We measured the routed length of a few of them and the length of their global-route guides, with the
same tree routed globally at both layer settings:

.. list-table:: Length in um
   :header-rows: 1

   * - net
     - pins' bounding box, half perimeter
     - routed
     - guides, M2 0.65
     - guides, M2 0.30
   * - net24965 (3 pins)
     - 114.4
     - 470.3
     - 495.3
     - 164.7
   * - net22738 (26 pins)
     - 105.4
     - 483.6
     - 487.4
     - 193.8
   * - net25614 (15 pins)
     - 107.9
     - 361.1
     - 365.9
     - 250.8
   * - clknet_3_4_0_clk_core_trunk_2 (39 pins)
     - 196.4
     - 486.9
     - 487.9
     - 355.7

The detailed route follows its guides, so the detours are the global router's. With M2 and M3 held back,
the overflow left by the first pass over the macro row was removed in 17 extra iterations instead of 9,
and nets that cross the middle of the row were rerouted in staircases on M3 to M6. Over all nets, 1,047
have guides more than 2.5 times their half perimeter, against 303 with the earlier setting. The excess
wire capacitance sits over the way pairs and the channels between them (x from 120 to 240 um, y from 40
to 160 um).

Timed with global-route parasitics (``estimate_parasitics -global_routing`` on ``5_1_grt.odb``), the
two settings give:

.. code-block:: text

   M2 0.30, M3 0.25   setup -264.7 ps, TNS -63962.6 ps, hold -158.0 ps, TNS -56060.2 ps
   M2 0.65, M3 0.50   setup -939.1 ps, TNS -573111.3 ps, hold -243.1 ps, TNS -108402.0 ps

So the faster route cost timing, and even the earlier setting misses by 265 ps once the global
router's wires are timed. The flow skips the repair at global routing (SKIP_INCREMENTAL_REPAIR = 1)
and leaves all repair with routed wires to the ECO stage, which cannot recover this much. The next
route must be judged at global route by this timing, not only by overflow.

We tried the global route's own repair on the earlier setting (SKIP_INCREMENTAL_REPAIR = 0, same tree,
2 threads). ``repair_design`` fixed 263 slew misses in 6 minutes, and setup repair then took the worst
setup slack, with its 10 ps margin, from -203.3 ps to -80.0 ps in 70 passes over 35 minutes:

.. code-block:: text

   [INFO RSZ-0094] Found 699 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -203.297 |   -11770.0 |   -40935.5 |    699 | _185306_/ENA
         70* |       0 |      47 |       45 |      0 |     4 |    +0.0% |  -80.044 |    -5606.0 |   -12656.9 |    699 | u_hit_select.e_rmap\[20\]$_DFF_P_

We stopped it there to free memory for the ECO stage's router, so hold repair at global route was not
reached.

ECO stage
---------

The first ECO run found 2,584 endpoints with hold misses and inserted 535 buffers, which left the worst
at -210.8 ps (RSZ-0066). It then found 6,079 endpoints with setup misses and stopped in setup repair, on
a net whose global route the incremental router had not rebuilt:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_holder_update.slot_clear_bits\[1\]\[26\]$_DFFE_PP_/QN' and net '_022765_' at grid (128535, 84645): found route to 2 pins, expected 6
   Error: eco.tcl, 127 RSZ-0074

Repair against a 1.2 ns miss made by the global router's detours would not be the right fix, so the
stage now takes ECO_REPAIR (1 by default), and this pass ran with ECO_REPAIR = 0. It then only routed
again the one net that the router had left with violations.

The stage's router reruns every iteration over the whole design even for one net, and its memory rose
to the full route's profile (35 GB at 10% of its 0th iteration, 46.6 GB at 20%). It was killed for
memory three times: at 29.6 and 44.8 GB resident while the CI checks and the global-route trial shared
the machine, and at 47.5 GB when it ran alone. The 24 GB swap file held less than 1 MB each time, so
the kernel killed the router before it swapped:

.. code-block:: text

   Out of memory: Killed process 30467 (openroad.bin) total-vm:63227392kB, anon-rss:29575856kB
   Out of memory: Killed process 5543 (openroad.bin) total-vm:80916484kB, anon-rss:44841268kB
   Out of memory: Killed process 6581 (openroad.bin) total-vm:86577156kB, anon-rss:47503256kB
   oom-kill:constraint=CONSTRAINT_NONE,nodemask=(null),cpuset=/,mems_allowed=0,global_oom

The detailed route itself went through at a peak of 49.0 GB on the same machine, so whether a router
run survives depends on how fast memory is claimed at the peak, and we have not found why the swap is
not used. ``ECO_REPAIR = 0`` now keeps the routed database as it is, with no router pass, so that the
fill, GDS, views and sign-off run could follow on this pass. The three violations stay in it.

Final stage and sign-off run
----------------------------

``make final`` filled the rows, extracted the routed database and merged the GDS (8 minutes), and
``make views`` wrote the LEF, both timing models, the netlist and the SPEF. Then
``make signoff SIGNOFF_FLAGS="--record -j 10" ECO_REPAIR=0`` ran the whole sign-off run on this
database, its first. Checks that passed: lock, design, bench (16 of 16), coverage, mutants, gatesim on
the final netlist (24 of 24), size, equiv, structure, crossings, placement, macros, grid, power,
parasitics and corners. The misses, as the command printed them:

.. code-block:: text

   FAIL  slack        19 of 36 items passed
           fail setup/func/SS: -1.1889 ns (at least 0), u_holder_update.error_found[2]$_SDFF_PP0_/QN to error_syndrome_q[2]$_DFF_P_/D; 5973 of 52976 endpoints miss, by 968.4 ns in all
           fail hold/func/FF: -0.2454 ns (at least 0), g_output[1].u_response_queue.fifo_data[0][72]$_DFFE_PP_/QN to u_way_state.valid_bits[0][119]$_DFFE_PP_/SI; 2475 of 52888 endpoints miss, by 128.8 ns in all
           fail pulse_width/func/SS: -0.34723 ns (at least 0), u_holder_update.engine_mask[0][11]$_SDFFCE_PP1P_/CLK; 27 of 25477 endpoints miss, by 8.94 ns in all
           fail output_setup/func/SS: -0.31088 ns (at least 0), u_holder_update.engine_set[0][28]$_DFFE_PP_/QN to scan_out[6]; 2 of 759 endpoints miss
   FAIL  electrical   0 of 13 items passed
           fail slew/func/SS: 5289 pins over; worst u_holder_update.engine_mask[1][9]$_SDFFCE_PP1P_/SI 2.095 ns (at most 0.32)
           fail capacitance/func/SS: 47 pins over; worst u_holder_update.slot_tag[2][24]$_DFFE_PP_/QN 112.2 fF (at most 46.08)
   FAIL  drc          2 of 9 items passed
           fail gds/wires: 22 wires, vias or pins of the database are missing from the GDS: on M2 at 224.574 12.303 um, ...
           fail rule/M2.S.6: 665 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 3257 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm'
           fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (136.22, 100.65) in fussen_atu, (136.25, 100.65) in fussen_atu
           fail rule/V1.M2.EN.2: 38937 of 'enclosure of V1 by M2 on one side : 5nm'
           fail rule/V1.S.3: 22 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm'
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 22 wires, vias or pins of the database are missing from the GDS
   FAIL  rtl          3 of 6 items passed
           fail outputs: 1 of 753 outputs differ from the RTL: fab_rsp_ready
           fail registers: 14528 of 18748 registers' next states differ from the RTL
           fail macros: 898 of 1604 macro inputs differ from the RTL
           note: 7114 registers of the RTL have no partner: u_way_state.valid_bits[255][7], ...

The gate-level check ran every bench run on the final netlist from three random starts and from all
ones, and each printed the same figures as on the RTL:

.. code-block:: text

   FIGURE hit_latency_cycles 5
   FIGURE shootdown_latency_cycles 6
   FIGURE sustained_lookups_per_cycle 0.9038
   FIGURE workload_hit_rate_pct 94.4113

What we read from the misses:

- Setup, hold, pulse width, slew and capacitance misses all follow from the global route's detours
  and from a flow that repairs nothing after the tree on this pass. The worst slews are on scan inputs
  (SI), whose restitched chain nets run long.
- The M5 bend is the net that the router left with three violations, which this pass did not route
  again. The 22 shapes missing from the GDS are all on M2 and were not traced. The spacing and V1
  enclosure rules on M2 and M3 break by the thousand in a sample of 139 windows, where stock blocks
  break none, so the router's M2 and M3 shapes on this release are a lead; we have not looked at one
  yet.
- The rtl check found 7,114 registers of the RTL with no partner in the final netlist, and then
  thousands of next states and macro inputs that differ. The equiv check (final netlist against the
  synthesized one) and gatesim on the final netlist pass, so the cause may lie in how registers of
  this release's synthesis are paired with the RTL's. We have not checked that, and it stays a miss
  until it is traced.

Our own scripts on the final database, run while the command was still busy:

.. code-block:: text

   checks/scan_shift.sh       PASS: scan shift, all 8 chains (6_final.v, 3,623 to 3,628 flops on chains 0 to 6, 108 on chain 7)
   checks/reset_x.sh          PASS on 6_final.v and on the RTL, no unknown control output after the release
   checks/cell_shares.tcl     hold buffers 3.88% (10,653) of cell area, SLVT 9.61% of cells: SHARES PASS
   checks/clock_report.sh     CLOCK FAIL clk_core insertion 889.4 ps at slow is above 350 ps
                              CLOCK FAIL clk_core skew 439.2 ps at slow is above 80 ps
                              CLOCK FAIL clk_core insertion 701.6 ps at fast is above 350 ps
                              CLOCK FAIL clk_core skew 421.4 ps at fast is above 80 ps

The routed clock adds 273 ps of insertion at SS to the tree's estimate. The spread among the way macros'
clock pins alone grew to 239.5 ps (482.7 to 722.2 ps), because clock nets across the row are detoured
like the data nets.

Later in the run the exceptions, constrained, sdc and ir checks passed, and clocks failed:

.. code-block:: text

   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.17921 ns (at most 0.0625), u_fill_buffer.record[93]$_DFFE_PP_/CLK at 0.7184, mean 0.5392; 832 of 2382 port registers over
           fail slew/func/TT: 941.38 ps (at most 60), u_holder_update.engine_mask[0][11]$_SDFFCE_PP1P_/CLK; 3711 of 25477 pins over
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 144 points of power.sources

   VDD.log   Worstcase IR drop: 7.78e-03 V    Percentage drop  : 1.11 %
   VSS.log   Worstcase IR drop: 1.33e-02 V    Percentage drop  : 1.89 %

When this record was written the run was still in its routing check, so routing, goals, record and
the checks after them had not reported and the run has no verdict.

What comes next, in order: global routing judged by its timing (the earlier layer setting, with the
global route's own repair), then the detailed route, the ECO stage run alone with its repair, and a
second whole run; the DRC classes on M2 and M3 and the rtl check's register pairing are to be traced
on that database.
