Fourth clock tree: trials at the tree stage and at global route
================================================================

The fourth tree replaces the trunk with the tree builder below it by a distribution that
``flow/cts_trunk.tcl`` builds alone: leaf drivers for groups of up to 24 flops, tap buffers in 8 x 8
regions, four H-tree levels, a root under the macro row and a two-stage trunk from the corner port (plan,
sections Clocking and Clock). We ran it on a copy of the release build's ``3_place.odb`` (commit 64698e4,
``runs/release_64698e4.rst``) on 3 threads, in two trials:

- ``tree4_36970f8``: the first script, with ICGx5 and BUFx4f leaf drivers and ``clk_fab``'s gates left as
  synthesis sized them. Tree stage and global route.
- ``tree4_348da4b``: leaf drivers of more than 12 flops sized up to ICGx8DC or BUFx12f, and ``clk_fab``'s
  three gates sized and copied like ``clk_core``'s. Tree stage only.

``checks/clock_report.sh -jobs 1`` measured each ``4_cts.odb`` with the clock wires estimated on M5, and the
first trial's ``5_1_grt.odb`` with a SPEF written from the global route's guides in the database.

Results
-------

.. list-table:: clk_core, derated late arrivals in ps (limits 350 ps insertion and 80 ps skew)
   :header-rows: 1

   * - run
     - corner
     - all sinks
     - skew
     - 128x64
     - 256x32
     - 256x128
   * - third tree, tree stage (``cts_64698e4``)
     - SS / FF
     - up to 530.5 / 377.1
     - 170.0 / 129.6
     -
     -
     -
   * - ``tree4_36970f8``, tree stage
     - SS
     - 345.7 to 418.3
     - 72.6
     - 390.2 to 392.8
     - 372.0 to 398.4
     - 368.7 to 398.0
   * - ``tree4_36970f8``, tree stage
     - FF
     - 259.5 to 312.7
     - 53.2
     - 287.0 to 290.1
     - 271.0 to 293.8
     - 269.7 to 293.6
   * - ``tree4_36970f8``, global route
     - SS
     - 303.0 to 373.2
     - 70.2
     - 344.9 to 348.1
     - 332.8 to 351.5
     - 332.3 to 349.8
   * - ``tree4_36970f8``, global route
     - FF
     - 220.0 to 273.0
     - 53.0
     - 245.2 to 248.4
     - 234.5 to 251.0
     - 235.7 to 249.6
   * - ``tree4_348da4b``, tree stage
     - SS
     - 345.7 to 415.3
     - 69.6
     - 386.4 to 390.1
     - 354.8 to 387.7
     - 348.9 to 384.8
   * - ``tree4_348da4b``, tree stage
     - FF
     - 259.5 to 316.9
     - 57.4
     - 290.7 to 292.2
     - 263.9 to 291.8
     - 260.5 to 288.2

The clock report of ``tree4_36970f8`` after global route, at SS:

.. code-block:: text

   clk_core  u_walker gated                11147    315.1    349.4    373.2     58.1
   clk_core  u_way_state gated              2048    323.3    351.0    366.1     42.8
   clk_core  all flops                     25344    303.0    342.6    373.2     70.2
   clk_core  all macros                       18    332.3    342.8    351.5     19.1
   clk_core       2363    311.3    340.0    364.3     53.0    293.9    317.0    319.4
   CLOCK FAIL clk_core insertion 373.2 ps at slow is above 350 ps
   CLOCK FAIL clk_fab skew 116.1 ps at slow is above 80 ps

The latest path of ``tree4_36970f8`` at the tree stage spends 99.6 ps in the trunk, 63.4 from the root to
a half, 46.3 to a quarter, 55.7 to a block, 50.1 to a tap, 39.8 to a leaf driver and 63.4 in the leaf,
against 114, 68, 43, 46, 39, 38 and 47 ps in the budget with the derate. The leaf and the last two
branching levels lose most against the budget, because a leaf driver's flops span up to 40 um and parallel
nodes load the quarter's net. The port registers' late arrivals span 53.0 ps at SS, inside the sign-off
command's 62.5 ps about their mean.

``clk_fab``'s skew of 116.1 ps in the first trial came from its three clock gates, which the script no
longer sized once the tree builder left ``clk_core``. The second trial sizes and copies them, and its
``clk_fab`` skew is 11.2 ps at SS and 6.2 ps at FF at the tree stage.

.. list-table:: Timing after each stage (worst slack over both corners, from the repair logs)
   :header-rows: 1

   * - run
     - stage
     - setup
     - hold
     - hold buffers
   * - third tree (``cts_64698e4``)
     - tree
     - +10.1 ps
     - +15.0 ps
     - 7,893
   * - ``tree4_36970f8``
     - tree
     - +10.7 ps
     - +15.0 ps
     - 6,327
   * - ``tree4_36970f8``
     - global route, before its repair
     - -52.2 ps
     - -4.5 ps
     -
   * - ``tree4_36970f8``
     - global route, after its repair
     - +10.2 ps
     - +15.0 ps
     - 207 more
   * - ``tree4_348da4b``
     - tree
     - +10.1 ps
     - +15.0 ps
     - 6,390

The first trial's global route ended without overflow. Each trial has 317 leaf buffers, about 164 tap
buffers, 38 H-tree nodes, two trunk stages and the root, and 1,245 to 1,247 clock gate copies. The
balancing step delayed none of the 1,975 leaf nets.

Third trial: taps limited by load
---------------------------------

The review of the fourth tree (``doc/design_review.rst``, T1 and T2) found that a tap of 16 ICGx8DC leaf
drivers carries about 107 fF, and that the earliest sinks set the skew once the early derate is applied.
Commit e7b72fe limits each tap to 48 fF of leaf pin load (eight ICGx8DC, about 60 fF with its wire) as well
as 16 leaves, and delays every leaf net whose latest flop arrives 20 ps or more before nine tenths of the
flops, where the threshold was 60 ps. The clock report gained the skew with OCV, the latest late arrival
less the earliest early one, with no common-path credit (commit 88deeb1). Its converter to
``doc/clock_report.rst`` now needs those lines, and on the release build's report of commit 64698e4, which
has none, it stops as it should (the path shortened to the release build's checkout):

.. code-block:: text

   clock_report_rst: build/own/clock_report.txt: slow gives no skew with OCV for clk_core; /tmp/cr_old.rst is not written

``tree4_e7b72fe`` ran ``make cts`` and ``make global_route`` on 4 threads in a clean clone whose placed
stages were copied from the release build (their keys unchanged), and the clock report read a SPEF written
from the global route's guides.

.. code-block:: text

   cts: 224 tap buffers in 60 of 64 tap regions
   cts: trunk of 2 stages over 230.2 um to the root at (160.7, 74.3), 49 H-tree nodes
   cts: nine tenths of the flops arrive by 401.7 ps, 604 of 1975 leaf nets delayed
   tree: tap inputs     224 pins, arrival  297.0 to  332.3 ps

.. list-table:: ``tree4_e7b72fe``, clk_core after global route, derated late arrivals in ps
   :header-rows: 1

   * - corner
     - all sinks
     - skew
     - skew with OCV
     - 128x64
     - 256x32
     - 256x128
     - port-register spread
   * - SS
     - 315.1 to 366.8
     - 51.7
     - 89.9
     - 336.8 to 343.7
     - 315.1 to 341.0
     - 316.3 to 342.8
     - 36.1
   * - FF
     - 227.9 to 268.2
     - 40.2
     - 68.0
     - 246.9 to 253.2
     - 227.9 to 248.9
     - 229.5 to 250.3
     - 31.0

At SS the latest flop groups are ``u_way_state`` gated (366.8), ``u_walker`` gated (363.6) and ``g_output``
gated (363.3). ``clk_fab`` reads 75.9 to 87.5 ps (skew 11.6) at SS. The global route ended without overflow,
its repair started from setup -27.2 ps and hold -3.5 ps and ended at +10.1 ps and +15.0 ps with 180 hold
buffers, and the tree stage had inserted 7,230.

Against the second trial at the tree stage, the latest sink moved from 415.3 to 418.9 ps with the
placement's estimate, and the global route's figure fell from 373.2 to 366.8 ps. The tap stage is lighter,
but the 61 extra taps need 11 more parallel block nodes, and these load the quarter nodes' nets (17 pins,
107 ps of slew at a block node's input on the tree stage's latest path). The skew of late arrivals fell
from 70.2 to 51.7 ps, and the bound with OCV is 89.9 ps, against the review's estimate of 86.

The third trial's detailed route was started from that global route on 14 threads, beside the whole
sign-off run of the release build. Its first iteration took 53 min 35 s, peaked at 44,532 MB and ended with
86,460 violations (the release build's route had 74,885). At that pace the route would have ended after the
session's landing time, so it was stopped 13 minutes into its second iteration. The global route's database
stays in the build's work folder, and the route starts again from it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 86460.
   [INFO DRT-0267] cpu time = 10:28:22, elapsed time = 00:53:35, memory = 3719.66 (MB), peak = 44532.21 (MB)

Verdict
-------

The fourth tree meets skew at both corners and insertion at FF at global route, and misses insertion at SS
by 23.2 ps in the first trial and by 16.8 ps in the third, as its budget predicted (365.0 ps derated on
M6/M7). It is the flow's tree from commit 3e8053a on, with the third trial's rules from commit e7b72fe.

Not run
-------

- The second trial's global route, and the third trial's detailed route, which was stopped.
- The layers that the global router gave the trunk and H-tree nets were not read.
- The deck's width and bend rules on the tree's nets, since nothing was routed in detail.
- The five-times-width trunk and the port at the middle of the south edge exist only in the budget.
- The fast corner's report after global route read the same guide SPEF as the slow one, since ASAP7 has one
  extraction rule set.
