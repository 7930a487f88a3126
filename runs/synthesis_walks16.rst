First synthesis at NUM_WALKS = 16
=================================

The first synthesis of the full RTL, with the default NUM_WALKS of 16, maps the block to 130,727 cells.
That is 2.6 times the planned 50,000 and 1.3 times the specification's ``cells`` figure of 100,000.
The flow ran with its own synthesis script (clock gates ahead of the flop mapping, no adder map,
``-noabc`` in the generic pass, Vt order LVT, RVT, SLVT) at the slow corner.

.. code-block:: text

   130727 3.48E+04 cells
   34538 1.01E+04 DFFHQNx1_ASAP7_75t_L
   465 122.035 ICGx1_ASAP7_75t_L
   Chip area for module '\fussen_atu': 34751.354780
   Elapsed time: 18:29.69[h:]min:sec. CPU time: user 1129.17 sys 4.15 (102%). Peak memory: 930564KB.

The chip area includes the 14,767 um2 of the 18 macros, so the standard cells take 19,984 um2.
SLVT cells are 20,073 of the 130,727 (15.4%), under the 28% limit.

Flops by unit, counted from the register names in the netlist:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - walker (16 slots)
     - 21,020
   * - valid and held bits
     - 4,096
   * - response and shootdown queues
     - 2,284
   * - PLRU bits
     - 1,792
   * - pending invalidations
     - 1,532
   * - replay queue
     - 944
   * - ports
     - 788
   * - reverse-map controller
     - 752
   * - the rest
     - 1,330

The walker holds 16 group buffers of 1,024 bits and about 4,600 flops of slot state, as planned.
The logic around them is larger than the plan's estimate: the NUM_WALKS:1 select of 1,024 bits maps to
about 15,000 AND-OR cells, and the compares, hashes and SEC-DED to about 9,400 XOR and XNOR cells.

Consequences
------------

- The outline in ``flow/config.mk`` is derived from this synthesis: 22,500 um2 of cells after the scan
  swap (0.073 um2 more for each of the 34,538 flops) and 14,767 um2 of macros fill 52% of a
  338.7 x 211.7 um core.
- NUM_WALKS = 8, the smallest accepted, comes nearest 50,000 cells. Changing the RTL default needs a new
  outline.
- ABC's speed script took 18 minutes of the synthesis, which is most of CI's 20-minute aim.
