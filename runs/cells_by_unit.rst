Cells by unit
=============

The flat netlist names its flops by unit but not its logic cells, so the cell count cannot be split by
unit there. We ran the synthesis script once more with its flattening taken out and read the counts of
each module with ``stat -top``. The run was made on commit 5549fb4's RTL and scripts, on 2026-12-23:

.. code-block:: sh

   sed -e 's/synth -flatten -top/synth -top/g' -e '/^flatten$/d' \
       -e 's#tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {\*}$lib_args#tee -o build/synth_hier/stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args#' \
       -e 's#^write_verilog.*#exit#' flow/synth.tcl > build/synth_hier.tcl
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/synth_hier \
       DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" SYNTH_SCRIPT=build/synth_hier.tcl \
       do-yosys-canonicalize do-yosys

It took 8 min 12 s and 11.0 GB. Each module's own cells were summed up the hierarchy by unit, and the
flops are the DFF and SDF cells of each module.

.. code-block:: text

   122692 3.18E+04 fussen_atu
    18889 2.92E+03 atu_way_state$fussen_atu.u_way_state
    10609 1.36E+03 atu_plru$fussen_atu.u_plru
    11482 1.47E+03 atu_inval$fussen_atu.u_inval
     2611  426.305   atu_walk_slot$fussen_atu.u_walker.g_slot[0].u_slot

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_walker``
     - 37,580
     - 11,549
   * - ``u_way_state``
     - 18,889
     - 4,096
   * - ``u_holder_update``
     - 17,230
     - 1,020
   * - ``u_inval``
     - 11,541
     - 1,558
   * - ``u_plru``
     - 10,609
     - 1,792
   * - ``g_output`` (response queue and drain ordering, 4 copies)
     - 10,336
     - 2,296
   * - ``u_replay``, ``g_port``, ``g_way`` (way match and 16 macros), ``u_hit_select``, ``u_config``
     - 10,406
     - 2,412
   * - ``u_lookup_result``, ``u_fill_buffer``, ``u_read_stage``, ``u_arbiter``, ``u_cdc_handshake``, top, ``u_ahb_slave``, synchronizers
     - 6,002
     - 928
   * - total
     - 122,593
     - 25,651

The hierarchy's own total line reads 122,692; the 99 cells between the two totals were not traced. The
flat synthesis of the same RTL gives 107,678 cells, because it optimizes across unit boundaries, so the
table gives each unit's share and not its cells in the final netlist.
