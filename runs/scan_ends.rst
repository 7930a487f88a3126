Scan chain ends beside their ports
==================================

The whole sign-off run on the first routed database missed the functional output setup of
``scan_out[6]`` by 310.9 ps (``runs/signoff_e79ba04.rst``). The budget is unchanged: 500 ps of output
delay on ``clk_core`` at the mean clock arrival.

Cause
-----

The stitch at global placement ordered the flops along one serpentine over the core's bands and cut it
into chains, so a chain could end anywhere on the die. It placed each scan-out buffer on its chain's
last flop. After the tree the restitch chose new last flops by clock arrival and connected them to the
old buffers without moving them. On the current tree database, chain 6's last flop is 62.9 um from its
port, but the path to the port went out to the buffer at (262.9, 197.6) um and back:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    1.3   29.5   65.9  493.6 v u_way_state.held_bits[17][5]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        4   22.7   21.0   31.6  525.2 v rebuffer32431/Y (BUFx10_ASAP7_75t_SL)
        1   20.3   28.6   71.8  597.0 v rebuffer32430/Y (BUFx6f_ASAP7_75t_SL)
        1   20.2   28.6   71.0  668.0 v rebuffer32429/Y (BUFx6f_ASAP7_75t_SL)
        1   77.2   54.8   85.2  753.2 v scan_out_buffer_6/Y (BUFx6f_ASAP7_75t_SL)
                 1240.3  411.0 1164.2 v scan_out[6] (out)
                                 29.7   slack (MET)

(``build/scan_ends/logs/asap7/fussen_atu/base/measure_cts_before.log``)

Fix
---

- ``flow/scan_stitch.tcl``: seen from the scan ports, the core is cut into seven sectors of equal flop
  count, dealt out to the chains from south to north in the order of their ports. Each chain runs out
  along one half of its sector and back along the other, in rings about the ports (ring pitch = core
  height / 32, the old band). The fabric chain is ordered the same way in one sector. A first stage with
  no second stage in its own domain, such as the handshake's held data, is kept off a chain's end.
- ``flow/scan_restitch.tcl``: each core chain's head is the flop nearest ``scan_in`` among those clocked
  no more than 5 ps before the chain's latest arrival, and its tail the flop nearest ``scan_out`` among
  those clocked no more than 5 ps after its earliest, from any chain. The leaf walk starts at the head.
  The scan-out buffer is moved onto the tail, and repair buffers between it and the port are removed.
  The fabric chain is ordered as in the stitch.

Runs
----

All runs are in ``build/scan_ends`` and were started from the repository root with that folder as
``WORK_HOME``. Logs are in ``build/scan_ends/logs/asap7/fussen_atu/base/`` unless a path is given.

- ``do-3_3_place_gp`` with ``POST_GLOBAL_PLACE_TCL`` on the new stitch. It gave the same chains as the
  script run on a copy of the current build's ``3_3_place_gp.odb``.
- ``do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts``, with the tree hook
  sourcing the new restitch (``4_1_cts.log``).
- The new and the current restitch on copies of the current build's ``4_cts.odb``, without the repair
  that follows it in the flow.

Figures are at placement parasitics in functional mode (``constraints/fussen_atu_func.sdc``), with ideal
clocks at placement and propagated ones after the tree. Distances are Manhattan, from pin to pin.

.. list-table:: Global placement, before and after (``measure_gp_before.log``, ``measure_gp_flow_after.log``)
   :header-rows: 1

   * - chain
     - flops
     - scan_in to first (um)
     - last to scan_out (um)
     - scan_out setup slack (ps)
   * - 0
     - 3,620 / 3,620
     - 132.3 / 4.5
     - 295.6 / 8.6
     - 246.5 / 569.2
   * - 1
     - 3,621 / 3,621
     - 295.6 / 9.5
     - 142.1 / 12.8
     - 463.3 / 568.7
   * - 2
     - 3,620 / 3,621
     - 143.4 / 5.0
     - 110.7 / 5.5
     - 476.2 / 565.8
   * - 3
     - 3,621 / 3,621
     - 109.6 / 6.9
     - 42.0 / 34.4
     - 547.2 / 558.4
   * - 4
     - 3,620 / 3,621
     - 42.2 / 6.2
     - 146.0 / 7.4
     - 465.0 / 565.0
   * - 5
     - 3,621 / 3,620
     - 145.7 / 3.9
     - 381.9 / 13.4
     - 77.4 / 560.1
   * - 6
     - 3,621 / 3,620
     - 386.4 / 7.5
     - 390.2 / 16.7
     - 62.1 / 571.4
   * - 7
     - 108 / 108
     - 96.2 / 97.3
     - 111.7 / 97.5
     - 1249.4 / 1271.5

Scan wire fell from 74.1 to 67.9 mm at global placement, and from 65.0 to 53.3 mm after detailed
placement (``geometry_3_place_main.log``, ``geometry_3_place.log``).

.. list-table:: After the tree, the current build and the tree stage with the new scripts (``measure_cts_before.log``, ``measure_cts_flow_after.log``)
   :header-rows: 1

   * - chain
     - scan_in to first (um)
     - last flop to scan_out (um)
     - last flop to buffer to scan_out (um)
     - scan_out setup slack (ps)
   * - 0
     - 110.6 / 226.7
     - 72.4 / 6.1
     - 516.8 / 6.6
     - 45.9 / 644.4
   * - 1
     - 47.9 / 39.7
     - 177.1 / 5.5
     - 313.1 / 5.5
     - 183.5 / 651.5
   * - 2
     - 56.4 / 40.1
     - 208.2 / 5.6
     - 250.3 / 5.6
     - 253.3 / 641.2
   * - 3
     - 172.6 / 40.4
     - 104.3 / 5.1
     - 151.5 / 5.1
     - 383.1 / 654.3
   * - 4
     - 170.7 / 40.3
     - 107.3 / 5.4
     - 186.5 / 5.9
     - 386.2 / 651.9
   * - 5
     - 11.9 / 32.0
     - 108.7 / 5.0
     - 660.0 / 5.6
     - -21.1 / 644.8
   * - 6
     - 63.1 / 4.7
     - 62.9 / 49.1
     - 719.5 / 49.6
     - 29.7 / 655.1
   * - 7
     - 96.1 / 97.8
     - 111.8 / 97.7
     - 111.8 / 97.7
     - 1256.9 / 1241.5

Both databases were measured after the tree stage's repair. The core chains hold 3,615 to 3,625 flops
(3,619 to 3,625 before), and ``flow/check_floorplan.tcl`` passes on the new ``3_place.odb`` and
``4_1_cts.odb``.
The tree stage's repair found 258 setup and 3,826 hold endpoints instead of 395 and 3,897, inserted
7,600 hold buffers instead of 7,769, and ended at a worst setup slack of 12.0 ps instead of 10.0 ps.

.. code-block:: text

   shift links with a capture clock > 5 ps later   524 of 25,444   ->   489 of 25,444
   scan wire after the tree                         163.9 mm       ->   168.3 mm
   end links, capture minus launch                                      -62.2 to +6.9 ps

On the same tree database the new restitch, without repair, left 240 late links against 241 for the
current one, and 166.6 mm of scan wire against 166.2 mm (``measure_cts_after.log``,
``measure_cts_restitch_before.log``).

``checks/scan_shift.sh`` passes all 8 chains on netlists written from the new global placement and
from the new tree stage (``build/scan_ends/logs/scan_shift_gp.log``,
``build/scan_ends/logs/scan_shift_cts_flow.log``).

Open
----

- Nothing was routed or extracted, and the sign-off command was not run on these databases.
- Chain 0's head is 226.7 um from ``scan_in[0]``, because only the latest-clocked flops may lead it.
  Chain 6's tail is 49.1 um from ``scan_out[6]`` for the same reason at the early end.
- The fabric flops sit above the macro row, so chain 7's ends stay about 98 um from its ports.
- Shift-mode timing of the scan ports was not read.
- After repair moved the clocks, chain 6's tail link captures 6.9 ps after its launch, beyond the 5 ps
  that the restitch held it to.
