RTL freeze
==========

The last RTL change before freeze, commit 38ef3a4: the AHB slave answers a SEQ transfer with the
two-cycle ERROR response and changes nothing, like a transfer of the wrong size. This reads
``ahb_htrans[0]``, which the sign-off command's structure check found unread on the first tree's
database (``runs/cts_first_pass.rst``). The ``+test=ahb`` run now sends SEQ writes and reads and checks
that the registers are unchanged, and the bench's AHB agent checks the shape of every ERROR response.

Checks of the frozen RTL, each a ``signoff run signoff/fussen_atu.toml --only CHECK`` of its own:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   bench_hit_latency_cycles 5.0, bench_shootdown_latency_cycles 6.0
   bench_sustained_lookups_per_cycle 0.9038, bench_workload_hit_rate_pct 94.4113
   PASS  coverage     lines_percent 99.64 (1641 of 1647), branches_percent 99.15 (703 of 709)
   PASS  mutants      2 of 2 items passed, 784 s
   mutants_percent 93.33, control_mutants_percent 100.0

The mutant survivors are 11 and 22, as before freeze (``runs/mutants.rst``). The new check was seen to
fail once: with its expectation turned to OKAY, ``+test=ahb`` failed on the four SEQ accesses.

On the second tree's database (``runs/cts_second_pass.rst``), with ``-D stage=4_cts``:

.. code-block:: text

   FAIL  structure    7 of 8 items passed, 47 s
         fail pending/*: nothing fails under the pending row fussen_atu:structure: remove the row
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  crossings    8 of 8 items passed, 107 s

The gate-level check on the synthesized netlist and on the tree's netlist
(``--only gatesim -D stage=4_cts``), every run from three random starts and from all ones:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 510 s
   FIGURE hit_latency_cycles 5
   FIGURE shootdown_latency_cycles 6
   FIGURE sustained_lookups_per_cycle 0.9038
   FIGURE workload_hit_rate_pct 94.4113

Our own checks on the tree's netlist (written from ``4_cts.odb`` with ``write_verilog``):

.. code-block:: text

   checks/scan_shift.sh   scan shift: 8 passed, 0 failed, ran in 173 s (chains of 3,623 to 3,629 flops and 108)
   checks/reset_x.sh      PASS: reset X check, no unknown control output from 0 core cycles after the release

The one structure item that failed was the pending row for ``ahb_htrans[0]``, under which nothing fails
any more, and the row was removed.
