Fussen-ATU plan
===============

.. This first version fixes the word layouts and the unit boundaries.
   The full specification text is added around them.

Word layouts
------------

.. list-table:: Way word (``fakeram_256x128``)
   :header-rows: 1

   * - bits
     - field
   * - [51:0]
     - vpage of the 4 KB fragment installed
   * - [67:52]
     - context
   * - [69:68]
     - page size code
   * - [70]
     - tag parity: the XOR of bits [70:0] is zero
   * - [110:71]
     - rpage of the 4 KB fragment installed
   * - [113:111]
     - permissions (execute, write, read)
   * - [120:114]
     - attributes
   * - [127:121]
     - SEC-DED check bits over the data field [120:71]

The valid bit of each way is kept in flops, not in the word.

.. list-table:: Reverse-map word (``fakeram7_256x32``)
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - holder mask, bit ``2p + u`` for unit ``u`` of port ``p``
   * - [25:8]
     - tag check: ``fold18({context, vpage})`` of the entry
   * - [31:26]
     - SEC-DED check bits over [25:0]

``fold18`` cuts the 68-bit value into 18-bit pieces from bit 0 up, the last one 14 bits wide, and XORs them.

.. list-table:: Partition-cache word (two ``fakeram7_128x64``, one per half)
   :header-rows: 1

   * - macro
     - bits of the partition-table entry
   * - partition cache 0
     - [63:0]
   * - partition cache 1
     - [127:64]

The partition cache is indexed by the partition number, so it holds every partition's entry once fetched.
Its valid bits are flops.

Unit boundaries
---------------

The RTL is split into three groups that meet at the signals below.
All of them are in the ``clk_core`` domain unless stated, and ``reset`` is the registered, active-high copy of the synchronized core reset.

Request record
~~~~~~~~~~~~~~

A request travels inside the block as a 98-bit record ``{port[1:0], request[95:0]}``, where ``request`` is the port's 96-bit request as received.

Walker (``atu_walker``)
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   module atu_walker #(parameter NUM_WALKS = 16) (
     input  logic         clk,
     input  logic         reset,
     // miss from stage E
     input  logic         miss_valid,
     output logic         miss_ready,          // a slot is free
     input  logic [97:0]  miss_record,
     // walk-in-flight match for stage E (combinational)
     input  logic [15:0]  probe_context,
     input  logic [51:0]  probe_vpage,
     output logic         probe_walk_match,    // a busy slot walks this context and vpage
     output logic [4:0]   probe_walk_slot,
     output logic         slots_full,
     // fill into stage A
     output logic         fill_valid,
     input  logic         fill_ready,          // the arbiter takes the fill this cycle
     output logic [2:0]   fill_status,         // 0 OK, 2 FAULT, 4 FABRIC (response codes)
     output logic [15:0]  fill_context,
     output logic [51:0]  fill_vpage,          // the 4 KB fragment that missed
     output logic [1:0]   fill_size,
     output logic [39:0]  fill_rpage,          // real page of that fragment
     output logic [2:0]   fill_perm,
     output logic [6:0]   fill_attr,
     output logic         fill_secondary,
     output logic [97:0]  fill_record,
     output logic [4:0]   fill_slot,
     // outcome of a fill, from the pipeline
     input  logic         fill_done_valid,     // written (or answered without install): the slot is freed
     input  logic         fill_restart_valid,  // covered by a pending invalidation at stage H: walk again
     input  logic [4:0]   fill_outcome_slot,
     // invalidation accepted into the pending table
     input  logic         inval_valid,
     input  logic [1:0]   inval_kind,
     input  logic [1:0]   inval_size,
     input  logic [15:0]  inval_context,
     input  logic [51:0]  inval_vpage,
     // configuration
     input  logic [44:0]  ptbase,
     // fabric read port
     output logic         fab_req_valid,
     input  logic         fab_req_ready,
     output logic [44:0]  fab_req_addr,
     output logic [5:0]   fab_req_id,
     input  logic         fab_rsp_valid,
     output logic         fab_rsp_ready,
     input  logic [255:0] fab_rsp_data,
     input  logic [5:0]   fab_rsp_id,
     input  logic         fab_rsp_last,
     input  logic         fab_rsp_err,
     // events and status
     output logic         event_walk_started,
     output logic         event_fabric_error,
     output logic [4:0]   walks_busy
   );

A slot whose fill has been taken by the arbiter ignores ``inval_valid``, because the fill's own stage H check sees the pending entry.
Every other busy slot that the invalidation covers restarts; if it has a read outstanding, it drops the remaining beats of that read first.
Partition and all kinds also clear the matching partition-cache valid bits in the same cycle, and restart slots that are fetching a partition-table entry of that partition.
``fill_done_valid`` and ``fill_restart_valid`` are never high together.
The generation bit sits in a flop without reset and flips on the first cycle of each core reset.

Configuration (``atu_config`` and the AHB side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: systemverilog

   module atu_config (
     input  logic         clk,
     input  logic         reset,
     // register access, one request at a time from atu_cdc_handshake
     input  logic         reg_request,         // one-cycle pulse
     input  logic         reg_write,
     input  logic [9:0]   reg_word,            // ahb_haddr[11:2]
     input  logic [31:0]  reg_wdata,
     output logic         reg_done,            // one-cycle pulse, a cycle or more after reg_request
     output logic         reg_error,           // with reg_done: unmapped address
     output logic [31:0]  reg_rdata,           // with reg_done
     // status
     input  logic         ports_open,
     input  logic [3:0]   pending_count,
     input  logic [4:0]   walks_busy,
     // error events, pulses; location and syndrome are taken with the first
     input  logic [5:0]   error_event,         // ERR_STATUS bit order
     input  logic [7:0]   error_set,
     input  logic [2:0]   error_way,
     input  logic [6:0]   error_syndrome,
     // counters
     input  logic         event_lookup,
     input  logic         event_hit,
     input  logic         event_walk,
     input  logic         event_inval,
     // outputs
     output logic [44:0]  ptbase,
     output logic         error_interrupt,     // core domain level, synchronized into clk_fab by the top
     output logic         inject_armed,
     output logic [6:0]   inject_bit_a,
     output logic         inject_flip_a,
     output logic [6:0]   inject_bit_b,
     output logic         inject_flip_b,
     output logic         inject_target,
     input  logic         inject_taken         // pulse: the injection was applied
   );

``atu_ahb_slave`` (``clk_fab``) and ``atu_cdc_handshake`` (both clocks) connect the AHB pins to these register signals.

.. code-block:: systemverilog

   module atu_ahb_slave (
     input  logic         clk,                 // clk_fab
     input  logic         reset,               // fabric reset, active high
     input  logic         core_in_reset,       // core reset state, synchronized into clk_fab
     input  logic         hsel,
     input  logic [11:0]  haddr,
     input  logic [1:0]   htrans,
     input  logic         hwrite,
     input  logic [2:0]   hsize,
     input  logic [31:0]  hwdata,
     input  logic         hready,
     output logic         hreadyout,
     output logic [31:0]  hrdata,
     output logic         hresp,
     output logic         access_request,      // held until access_done
     output logic         access_write,
     output logic [9:0]   access_word,
     output logic [31:0]  access_wdata,
     input  logic         access_done,         // one-cycle pulse
     input  logic         access_error,
     input  logic [31:0]  access_rdata
   );

   module atu_cdc_handshake (
     input  logic         fab_clk,
     input  logic         fab_reset,
     input  logic         core_clk,
     input  logic         core_reset,
     // clk_fab side
     input  logic         access_request,
     input  logic         access_write,
     input  logic [9:0]   access_word,
     input  logic [31:0]  access_wdata,
     output logic         access_done,
     output logic         access_error,        // also set when the core domain is in reset
     output logic [31:0]  access_rdata,
     output logic         core_in_reset,       // for atu_ahb_slave
     // clk_core side
     output logic         reg_request,
     output logic         reg_write,
     output logic [9:0]   reg_word,
     output logic [31:0]  reg_wdata,
     input  logic         reg_done,
     input  logic         reg_error,
     input  logic [31:0]  reg_rdata
   );

The error interrupt crosses into ``clk_fab`` through an ``atu_sync`` in the top, and ``ahb_err_irq`` is held low while the fabric domain is in reset.

.. code-block:: systemverilog

   module atu_sync #(parameter WIDTH = 1) (
     input  logic             clk,
     input  logic [WIDTH-1:0] data_in,
     output logic [WIDTH-1:0] data_out
   );

   module atu_reset_sync (
     input  logic clk,
     input  logic reset_n_in,                  // the pin, asynchronous
     input  logic test_mode,                   // 1: the output follows the pin, so scan controls it
     output logic reset_out                    // active high, synchronous to clk
   );

   module atu_sram_way (                       // atu_sram_rmap: 32-bit data; atu_sram_ptc: 7-bit address, 64-bit data
     input  logic         clk,
     input  logic         chip_enable,
     input  logic         write_enable,
     input  logic [7:0]   address,
     input  logic [127:0] write_data,
     output logic [127:0] read_data
   );

   module atu_secded_encode #(parameter DATA_WIDTH = 50, parameter CHECK_WIDTH = 7) (
     input  logic [DATA_WIDTH-1:0]  data,
     output logic [CHECK_WIDTH-1:0] check
   );

   module atu_secded_decode #(parameter DATA_WIDTH = 50, parameter CHECK_WIDTH = 7) (
     input  logic [DATA_WIDTH-1:0]  data,
     input  logic [CHECK_WIDTH-1:0] check,
     output logic [DATA_WIDTH-1:0]  corrected_data,
     output logic [6:0]             syndrome,     // zero-extended
     output logic                   single_error, // corrected
     output logic                   double_error  // uncorrectable
   );

The SRAM read data appears after the clock edge at which ``chip_enable`` is high and ``write_enable`` low, and holds until the next read.
The read data of a write cycle is undefined.
The configuration group also owns ``atu_sync``, ``atu_reset_sync``, ``atu_secded_encode``, ``atu_secded_decode`` and the SRAM wrappers ``atu_sram_way``, ``atu_sram_rmap`` and ``atu_sram_ptc``.

Lookup core
~~~~~~~~~~~

The lookup core is the rest: ports, arbiter, set hash, way match, hit select, stage E, PLRU, reverse-map controller, replay, pending-invalidation table, drain ordering and response queues, and the top ``fussen_atu``.
