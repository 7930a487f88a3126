Clock gates of at most 12 flops
===============================

Run ``tree_gates_2dc5d7b`` built the tree of commit 2dc5d7b on a copy of the placed database of the build
of commit 9b624b1, with ``make cts NUM_CORES=3`` in a clone whose earlier stage keys matched that build's.
It took 24 min 22 s. The build itself ran the tree stage on 8 threads, so the two databases differ in the
repairs as well as in the leaves.

Every clock gate and gate copy is now an ICGx5 with at most 12 flops. Before, a gate of 13 to 24 flops was
an ICGx8DC. Free-flop leaves are unchanged (BUFx4f up to 12 flops, BUFx12f up to 24).

Clock slew at TT
----------------

The 185 clock pins over 60 ps at TT on the routed database all hang on 24 leaf nets, and each of these is
an ICGx8DC gate copy driving 23 or 24 flops. We timed the final database with its SPEF at TT alone, and
got the sign-off command's count and worst pin:

.. code-block:: text

   PROBE 25564 clock pins, 185 over 60 ps, worst 88.886513
   88.9 _187299__copy_174_clock  ICGx8DC  loads 24 hpwl 62.7  out 34.59
   76.5 _187287__copy_278_clock  ICGx8DC  loads 24 hpwl 61.8  out 38.72
   72.8 _187268__copy_443_clock  ICGx8DC  loads 24 hpwl 59.4  out 36.50

The gate puts out about 35 ps, and the wire doubles it. The flops of a leaf span up to 40 um, and the bin
rule moved many drivers off their flops, so the nets over the limit measure 51 to 67 um in half perimeter.
The ICGx5 leaves of up to 12 flops on the same database stay at or below 52.9 ps routed, whatever their
driver's displacement. Nothing in the flow times the 60 ps limit before the ECO stage, since the repairs
hold only Liberty's 320 ps at SS, far above any clock pin.

With placement wires the old tree stage had 141 pins over 60 ps at TT, worst 70.0 ps. The routed slew of a
pin was 1.03 times the estimate at the median for pins over 30 ps, 1.19 at the 90th percentile, 1.51 at
the 99th and 2.29 at most, so the estimate ranks the leaves but undercounts the routed misses.

Insertion at SS
---------------

The latest sink of the old tree stage sat behind an ICGx8DC copy (27.6 ps in the gate and 19.9 ps in its
leaf wire). With 12-flop leaves the latest sink is a way-state gate copy of 4 flops, which the bin rule
placed 46 um from one of its flops (34.2 ps in the gate and 9.5 ps in the wire). Lighter ICGx5 pins cut
the taps from 222 to 194 and the H-tree nodes from 51 to 46, so fewer parallel block nodes load the
quarter nodes' nets.
The stage budget's leaf row now takes 12 flops over about 45 um, and its total at SS on M6/M7 with the late
derate is 354.4 ps instead of 365.0 ps.

V1.S.2 markers
--------------

Both markers sit on the CLK pins of ICGx8DC gate copies, whose nets are the outputs of the tap buffers
``clk_core_tap_5_1_97`` and ``clk_core_tap_5_1_98``, and not on the tap buffers, whose input pins lie 4.6
and 7.3 um west of the markers. The CLK pin of every ``ICG*DC`` cell is an M2 strap with six V1 cuts inside the cell. The
router reached two pins through a V1 of its own on the pin's M1 end finger, 18 nm from the cell's cut in y
and 4 nm in x, which is 18.4 nm corner to corner against the deck's 23 nm. Both cuts are on the same net,
and the LEF holds no such rule, so the router sees no conflict. A scan of every clock gate pin on the final
database found six such vias, all on ICGx8DC end fingers (five of them on gates standing on a bin's west
edge, where the bin rule puts a driver that it moves), and none on the 988 ICGx5:

.. code-block:: text

   HIT _187312__copy_58 ICGx8DC_ASAP7_75t_SL R0 at 227178 34020 via 227457 34209 cut 227426 34164 227444 34182 net clk_core_tap_5_1_97
   HIT _187309__copy_92 ICGx8DC_ASAP7_75t_SL MX at 227178 37530 via 227457 37611 cut 227426 37638 227444 37656 net clk_core_tap_5_1_98
   TOTAL 1636 pins with built-in V1, 6 with a router V1 corner-to-corner under 23 nm

The sign-off command checks a sample of windows, so it found two of the six. The new tree has no
``ICG*DC`` cell.

Results
-------

Tree stage of the placed database of the build of commit 9b624b1, placement wires, clock wires on M5.

.. list-table::
   :header-rows: 1

   * - figure
     - ICGx8DC leaves (build of commit 9b624b1)
     - ICGx5 leaves (this run)
   * - clock pins over 60 ps at TT, worst
     - 141, 70.0 ps
     - 0, 55.7 ps
   * - clock pins over 50 ps at TT
     - 747
     - 8
   * - clock pins over 60 ps at SS, worst
     - 967, 78.6 ps
     - 16, 69.8 ps
   * - clk_core insertion at SS, spread of late arrivals
     - 421.9 ps, 62.2 ps
     - 411.1 ps, 52.4 ps
   * - skew with OCV at SS, bound without credit
     - 71.5 ps (not settled), 107.0 ps
     - 71.6 ps (settled), 96.8 ps
   * - clk_core insertion at FF, skew with OCV
     - 327.0 ps, 56.1 ps
     - 313.9 ps, 50.7 ps
   * - clk_fab skew with OCV at SS
     - 21.2 ps
     - 16.9 ps
   * - gate copies, taps, H-tree nodes
     - 1,201, 222, 51
     - 1,794, 194, 46
   * - clock tree cells and area
     - 2,781, 1,065.3 um2
     - 3,302, 988.7 um2
   * - hold buffers, share of cell area
     - 8,389, 2.99%
     - 7,484, 2.69%
   * - SLVT share of cells
     - 10.51%
     - 10.96%
   * - setup and hold after the stage's repair
     - +10.9 ps, +15.0 ps
     - +10.1 ps, +15.0 ps

The routed insertion at SS has so far come out 50 to 54 ps below the tree stage (421.9 to 367.7 ps on
the build of commit 9b624b1, 416.6 to 366.6 ps on the build of commit 38ef3a4), which puts this tree at
about 357 to 361 ps.

Not checked
-----------

- Nothing was routed. The routed slew at TT, the insertion and skew after extraction and the DRC of the new
  leaves are open until the next layout. The ratios above leave room for a few pins over 60 ps at TT.
- The ICGx5 CLK pin also has M1 fingers beside its cuts. None of its 988 pins on the final database was
  reached by a via closer than the rule, but no geometric proof excludes it.
- The copies add 593 pins to the enable nets and to ``scan_en``. At the tree stage, before the global
  route's repair, the SE pins over 240 ps at SS go from 1,180 to 1,655 and the ENA pins from 1,067 to 1,565.
  The routed slew misses on the ``scan_en`` branches to the SE pins may grow.
- The bin rule still puts a moved driver on the edge of the bin it chose, and 27% of the gates of the
  routed database stand on a bin's west edge. The latest sink of this run hangs on a moved driver.
- The run used 3 threads, and the layout's tree stage runs on 8.
