Slew of the wide nets on the build of commit 9b624b1
=====================================================

The sign-off run on the final database of the build of commit 9b624b1 (``runs/signoff_9b624b1.rst``) found
76 pins over Liberty's 320 ps slew limit at SS, 71 at TT and 132 at FF. We read the same database with its
final SPEF in one session of three corners (run ``slew_probe_9b624b1``) and got exactly those counts and
worst pins. The pins sit on eight nets, every driver SLVT:

.. list-table:: Nets over the limit on the final database (placement estimate read on the same database)
   :header-rows: 1

   * - net
     - loads
     - made by
     - half perimeter
     - routed length
     - wire resistance
     - worst slew, estimate
     - worst slew, routed (SS / FF)
   * - ``net43076``
     - 63 gate SE pins
     - repair at global route (``wire43077``, BUFx16f)
     - 69.9 um
     - 202.6 um
     - 10.3 kohm
     - 99.1 ps
     - 353.3 / 366.8 ps
   * - ``net43035``
     - 23 gate SE pins
     - repair at global route (``wire43036``, BUFx16f)
     - 156.7 um
     - 307.0 um
     - 6.4 kohm
     - 240.4 ps
     - 345.9 / 343.5 ps
   * - ``net32747``
     - 35 gate SE pins
     - repair at placement (``load_slew32748``, BUFx16f)
     - 136.2 um
     -
     -
     -
     - 320.0 ps / under
   * - ``net24301``
     - 96 AO21 inputs
     - repair in global placement (``place24302``, BUFx10)
     - 35.4 um
     - 145.7 um
     - 10.6 kohm
     - 119.8 ps
     - 335.9 / 352.5 ps
   * - ``net24337``
     - 90 AO21 inputs
     - repair in global placement (``place24338``, BUFx10)
     - 32.4 um
     - 127.3 um
     - 9.9 kohm
     - 125.9 ps
     - 313.0 / 334.2 ps
   * - ``net30452``
     - 66 AND3 and 7 other inputs
     - repair in global placement (``place30453``, BUFx6f)
     - 38.1 um
     - 115.9 um
     - 8.8 kohm
     - 147.0 ps
     - 317.5 / 324.3 ps
   * - ``net25136``
     - 10, two of them gate enables
     - repair at placement (``place25137``, BUFx5)
     - 158.3 um
     - 210.7 um
     -
     - 253.2 ps
     - 330.4 ps / under
   * - ``_031523_``
     - 5, four of them gate enables
     - synthesis (AND2x2)
     - 144.1 um
     - 200.9 um
     -
     - 179.9 ps
     - 327.8 ps / under

Scan enable
-----------

``scan_en`` reaches the gates' test enables through the tree that the timing-driven global placement builds
for its 28,000 pins. At placement each branch is compact: the largest half perimeter of a branch with gate
SE pins is 77.7 um. The tree stage then copies every clock gate for each group of up to 24 of its flops,
and ``flow/cts_trunk.tcl`` connects each copy's SE to its original's net. The 435 gate SE pins become
1,636, and a branch follows its gate's copies across the die:

.. code-block:: text

   net31918  placement   78 loads ( 58 gate SE), half perimeter  30.6 um
             tree stage 156 loads (136 gate SE), half perimeter 144.3 um
   net32452  placement   18 loads (  3 gate SE), half perimeter  23.4 um
             tree stage  85 loads ( 70 gate SE), half perimeter 368.1 um
   net32526  tree stage 210 loads (175 gate SE), half perimeter 423.4 um

The tree stage runs no slew repair, so these nets wait for the global route's repair, which splits them by
long-wire and slew buffers into the BUFx16f nets of the table (``net43076`` comes from ``net31918``,
``net43035`` from ``net32452``). The enables of the gate copies (``net25136``, ``_031523_``) are spread the
same way, but they carry few loads and stay close to the limit.

Decodes
-------

The three decodes were built by the timing-driven global placement's repair, which inserted 11,296 buffers
at an overflow of 0.633 and 658 more at 0.195. Nothing in the flow limits fanout: the SDC, the flow's own
constraints and the ASAP7 Liberty set no maximum fanout. With the placement estimate these nets read 120 to
147 ps, far under the 240 ps that the repair aims at, so the later repairs leave one driver on 73 to 96
loads.

Why the estimate misses
-----------------------

The routed nets are about as long as the estimate assumes (``net43076``: 33.9 fF of wire estimated, 41.7 fF
extracted), but their resistance is not. The placement estimate takes 32.3 ohm/um, while ``net43076`` has
10.3 kohm on 202.6 um (51 ohm/um) and ``net24301`` 10.6 kohm on 145.7 um (73 ohm/um), since every load
brings its own via stack down to its pin. For every pin over 200 ps at
SS on the final database we compared the extracted slew with the placement estimate of the same database:

.. code-block:: text

   loads of the net   pins   nets   routed / estimate: median   90th pct   max
   1 to 8             2795    799                        1.34       1.94     4.85
   9 to 16            1786    197                        1.17       1.57     2.78
   17 to 32           2430    170                        1.33       1.84     2.33
   33 to 48           1535     81                        1.42       1.86     2.71
   49 to 64           1164     46                        1.35       1.81     4.66
   65 and more        1946     49                        1.58       2.12     3.18

The nets beyond 64 loads stand apart. The decodes lie in that class, and ``net43076`` at its edge.

Change
------

- ``flow/scan_restitch.tcl``, at the tree stage: every clock gate's SE moves to the ``scan_en`` net that
  feeds most of its own flops, before the chains' unloaded buffers are removed.
- ``flow/flow_constraints.tcl``: ``set_max_fanout 64``, which the repairs of global placement, placement and
  global route obey and sign-off does not read.
- ``flow/config.mk``: ``SLEW_MARGIN`` 40 instead of 25, so the repairs after placement and after global
  route aim at 192 ps. Against the global route's estimate the extracted slew has come out up to 1.57 times
  (``runs/eco_slew_64698e4.rst``), which takes 192 ps to 301 ps, and these nets at 1.47 times.
- ``flow/eco_fix.tcl``: the second ECO step splits data nets over its margin (below).

Trial on the tree stage's database
----------------------------------

We cannot route again in the time, so we took ``4_cts.odb`` of the build (after the tree's own repair) and
ran what the next repair does, ``repair_design`` with the chosen settings, then ``detailed_placement``, all
timed with the placement estimate at SS, TT and FF together (run ``slew_repair_9b624b1``). The global route's
repair uses the global route's estimate instead. In every trial but the one with the old settings the gate enables were first moved by the new part of
the restitch alone, since running the whole restitch again on this database drops 3,006 hold buffers of the
old shift paths.

.. list-table:: Placement estimate after the repair, SS, TT and FF together
   :header-rows: 1

   * - figure
     - ``5_1_grt.odb`` as built
     - old settings (25%, no fanout limit)
     - 25%, 32 loads
     - 25%, 64 loads
     - 36%, 64 loads
     - 40%, 64 loads (chosen)
   * - buffers inserted by the repair
     - 1,236 (global route's log)
     - 731
     - 2,417
     - 980
     - 1,406
     - 1,907
   * - nets of more than 64 loads
     - 98
     - 114
     - 0
     - 0
     - 0
     - 0
   * - pins of nets of more than 32 loads over 194 ps
     - 213
     - 610
     - no such nets
     - 3,240
     - 3,079
     - 0
   * - pins over 182 ps at SS / TT / FF
     - 6,450 / 526 / 431
     - 7,377 / 365 / 279
     - 20,341 / 279 / 211
     - 10,910 / 311 / 244
     - 10,417 / 87 / 81
     - 4,852 / 28 / 28
   * - pins over 240 ps at SS
     - 130
     - 9
     - 250
     - 60
     - 9
     - 9
   * - functional setup (``scan_en`` at 0)
     -
     - -23.9 ps
     - -130.4 ps
     - -29.3 ps
     - -22.4 ps
     - -23.6 ps
   * - setup with ``scan_en`` live, as the flow times it
     -
     - -23.9 ps
     - -186.5 ps
     - -59.2 ps
     - -58.6 ps
     - -59.2 ps

The tree stage's database itself reads -48.1 ps with ``scan_en`` live and -21.9 ps of hold. The nine pins
over 240 ps that every trial keeps are the net of ``test_mode``'s inverter ``_171116_`` (344.8 ps), which
is constant in both sign-off modes, and the output ports ``acc2_rsp_valid`` and ``fab_req_id[2:0]`` with
their 10 fF loads (280 ps at most). None of them was over the limit at sign-off. With the chosen settings no
other pin reads over 219 ps (``g_way[1].u_rmap.u_macro/addr_in[3]``) at SS, and no pin of a net of more
than 32 loads over 193.4 ps.

A limit of 32 loads split 797 nets, many of them on setup paths, and cost 106 ps of functional setup. A
limit of 64 at the old target left many nets of 33 to 64 loads just under 240 ps, which is where the
routed ratio still reaches 1.4 at the median. The chosen 40% with 64 loads costs 1,176 buffers more than
the old settings (about 1% of the cells) and no functional setup. Setup with ``scan_en`` live is 35 ps
worse in the trials of 64 loads while functional setup is not, so the loss lies on ``scan_en`` paths,
whose 1,599 moved gate enables now hang at the leaves of its tree. The tree stage's timing repair, which follows the restitch, sees those
paths, and in sign-off ``scan_en`` is a constant.

A setup repair after the chosen settings' repair (``repair_timing -setup -setup_margin 10``, worst path
only, both corners with the placement estimate) took the database to +10.2 ps with ``scan_en`` live, with
8 buffers and 231 resizes, 228 of them threshold swaps. The worst ``scan_en`` path then ends at the gate
enable ``_187251_/SE`` at +12.6 ps, and the worst ``clk_core`` path at the reverse-map macro input
``g_way[7].u_rmap.u_macro/wd_in[28]`` at +10.2 ps, where the tree stage of this build read +10.9 ps:

.. code-block:: text

   [INFO RSZ-0040] Inserted 8 buffers.
   [INFO RSZ-0051] Resized 231 instances: 3 up, 0 up match, 0 down, 228 VT
   RT flow setup 10.2 ps

The gate enables after the move, from the ``scan_en`` tree of each database:

.. code-block:: text

                                  branches with gate SE   widest half perimeter   most gate SE   over 60 um
   placement (3_place.odb)                 92                    77.7 um               58              1
   tree stage (4_cts.odb)                  92                   423.4 um              175             68
   global route (5_1_grt.odb)             165                   236.7 um               63            105
   tree stage, moved and repaired         437                    73.0 um               27             18

Second ECO step
---------------

``make eco_fix_trial ECO_FIX_CLOCKS=0`` on the ECO stage's database (run ``eco_fix_trial_9b624b1``) runs
the second ECO step without its clock part and stops ahead of the detailed route. The step times SS and FF
with the extracted parasitics, and at its 312 ps margin it takes 14 data nets:

.. code-block:: text

   [INFO FLW-0942] 0 clock nets to split, 14 data nets over the slew margin: _031523_ _084243_ acc2_rsp_valid net24301 net24337 net25036 net25136 net29947 net30452 net30859 net32747 net43035 net43076 net43093
   [INFO FLW-0948] net24301: 96 loads split over 13 buffers.
   [INFO FLW-0948] net43035: 23 loads split over 10 buffers.
   [INFO FLW-0948] net43076: 63 loads split over 7 buffers.
   [INFO FLW-0947] 0 clock nets split by 0 buffers, 11 data nets by 79 buffers (farthest 1.50 um from its group's centre), 3 data drivers resized.
   eco fix split: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps, TNS 0.0 ps
   [INFO FLW-0949] 0 nets over the slew margin after the split, new nets estimated.
   [INFO FLW-0945] 21 nets lose their wires.

The worst pin after the split is the ``test_mode`` net at 311.5 ps. The new nets are timed with the
placement estimate and the rest with their extracted values, setup and hold still meet, so no hold buffer
went in, and the incremental global route took the 21 nets. The first version stopped on the output port
``acc2_rsp_valid``, which the slew report lists by its own name (336.3 ps in this session, with the ECO
stage's constraints), and now reads ports from the database.

The detailed route of those 21 nets was not run. OpenROAD's detailed router works over the whole die even
for a few nets (47.6 GB and 1 h 6 min for 102 nets, ``runs/eco_fix_buffers_5165c0c.rst``), so the step
needs the 56 GB of memory and swap of a whole route, or a route of the changed nets alone in a session
whose other nets are held as special wires (``signoff help closing``, ECOs). After the route the step
extracts, times and reports the pins over its margin again, and the final stage and sign-off follow.

Not run
-------

- A new build from synthesis with these settings, and so the extracted slew that the trial predicts.
  The trial starts from the tree stage's database, after the fanout and slew limits would already have
  shaped placement, and it measures with the placement estimate.
- The hold repair after the trial's repair, and the setup repair of every failing endpoint (the trial's
  repaired the worst path only).
- The repair at the global route with its own estimate, which took 29 min on 14 threads at 25% on this
  build and has more to do at 40%.
- The detailed route of the second ECO step.
