// Fussen-ATU accelerator translation unit: cache, reverse map, walker and invalidation shootdown.
module fussen_atu #(parameter NUM_WALKS = 8) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,                 // read by the scan chains stitched after synthesis
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  // accelerator port 0
  input  logic         acc0_req_valid,
  output logic         acc0_req_ready,
  input  logic [95:0]  acc0_req_data,
  output logic         acc0_rsp_valid,
  input  logic         acc0_rsp_ready,
  output logic [79:0]  acc0_rsp_data,
  output logic         acc0_sd_valid,
  input  logic         acc0_sd_ready,
  output logic [79:0]  acc0_sd_data,
  input  logic         acc0_drain_valid,
  input  logic [4:0]   acc0_drain_data,
  // accelerator port 1
  input  logic         acc1_req_valid,
  output logic         acc1_req_ready,
  input  logic [95:0]  acc1_req_data,
  output logic         acc1_rsp_valid,
  input  logic         acc1_rsp_ready,
  output logic [79:0]  acc1_rsp_data,
  output logic         acc1_sd_valid,
  input  logic         acc1_sd_ready,
  output logic [79:0]  acc1_sd_data,
  input  logic         acc1_drain_valid,
  input  logic [4:0]   acc1_drain_data,
  // accelerator port 2
  input  logic         acc2_req_valid,
  output logic         acc2_req_ready,
  input  logic [95:0]  acc2_req_data,
  output logic         acc2_rsp_valid,
  input  logic         acc2_rsp_ready,
  output logic [79:0]  acc2_rsp_data,
  output logic         acc2_sd_valid,
  input  logic         acc2_sd_ready,
  output logic [79:0]  acc2_sd_data,
  input  logic         acc2_drain_valid,
  input  logic [4:0]   acc2_drain_data,
  // accelerator port 3
  input  logic         acc3_req_valid,
  output logic         acc3_req_ready,
  input  logic [95:0]  acc3_req_data,
  output logic         acc3_rsp_valid,
  input  logic         acc3_rsp_ready,
  output logic [79:0]  acc3_rsp_data,
  output logic         acc3_sd_valid,
  input  logic         acc3_sd_ready,
  output logic [79:0]  acc3_sd_data,
  input  logic         acc3_drain_valid,
  input  logic [4:0]   acc3_drain_data,
  // fabric read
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
  // invalidation
  input  logic         inv_req_valid,
  output logic         inv_req_ready,
  input  logic [95:0]  inv_req_data,
  output logic         inv_ack_valid,
  input  logic         inv_ack_ready,
  output logic [10:0]  inv_ack_data,
  // configuration
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_err_irq
);

  import atu_pkg::*;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'b0;

  // RESETS
  // The synchronized core reset is copied once more per region, so that it
  // reaches its flops like data. Ready flops take the synchronizer output
  // directly, one register ahead of the logic behind them.
  logic       core_reset_synced;
  logic       fab_reset;
  logic [4:0] core_reset;                       // pipeline, tables, walker, ports, configuration

  atu_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset_synced)
  );

  atu_reset_sync u_fab_reset_sync (
    .clk        (clk_fab),
    .reset_n_in (rst_fab_n),
    .test_mode  (test_mode),
    .reset_out  (fab_reset)
  );

  always_ff @(posedge clk_core)
    core_reset <= {5{core_reset_synced}};

  // Fabric reset as seen by the walker
  logic fab_reset_core;

  atu_sync #(.WIDTH(1)) u_fab_reset_core_sync (
    .clk      (clk_core),
    .data_in  (fab_reset),
    .data_out (fab_reset_core)
  );

  // PORT BUNDLES
  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [383:0] req_data;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready;
  logic [319:0] rsp_data;
  logic [3:0]   sd_valid;
  logic [3:0]   sd_ready;
  logic [319:0] sd_data;
  logic [3:0]   drain_valid;
  logic [19:0]  drain_data;

  assign req_valid = {acc3_req_valid, acc2_req_valid, acc1_req_valid, acc0_req_valid};
  assign req_data = {acc3_req_data, acc2_req_data, acc1_req_data, acc0_req_data};
  assign {acc3_req_ready, acc2_req_ready, acc1_req_ready, acc0_req_ready} = req_ready;
  assign {acc3_rsp_valid, acc2_rsp_valid, acc1_rsp_valid, acc0_rsp_valid} = rsp_valid;
  assign rsp_ready = {acc3_rsp_ready, acc2_rsp_ready, acc1_rsp_ready, acc0_rsp_ready};
  assign {acc3_rsp_data, acc2_rsp_data, acc1_rsp_data, acc0_rsp_data} = rsp_data;
  assign {acc3_sd_valid, acc2_sd_valid, acc1_sd_valid, acc0_sd_valid} = sd_valid;
  assign sd_ready = {acc3_sd_ready, acc2_sd_ready, acc1_sd_ready, acc0_sd_ready};
  assign {acc3_sd_data, acc2_sd_data, acc1_sd_data, acc0_sd_data} = sd_data;
  assign drain_valid = {acc3_drain_valid, acc2_drain_valid, acc1_drain_valid, acc0_drain_valid};
  assign drain_data = {acc3_drain_data, acc2_drain_data, acc1_drain_data, acc0_drain_data};

  // SIGNALS
  logic         ports_open;
  logic [3:0]   port_valid;
  logic [383:0] port_request;
  logic [31:0]  port_set;
  logic [3:0]   port_malformed;
  logic [3:0]   port_taken;

  logic         r_valid;
  logic [3:0]   r_op;
  logic [7:0]   r_set;
  logic [15:0]  r_set_low;
  logic [15:0]  r_set_high;
  logic [1:0]   r_fill_pass;
  logic [2:0]   r_victim;
  logic [1:0]   r_port;
  logic [95:0]  r_request;
  logic [1:0]   r_size;
  logic [2:0]   r_entry;
  logic         r_replayed;

  logic         h_valid;
  logic [3:0]   h_op;
  logic [7:0]   h_set;
  logic [1:0]   h_port;
  logic [95:0]  h_request;
  logic [1:0]   h_size;
  logic [2:0]   h_entry;
  logic         h_replayed;
  logic [7:0]   h_row_valid;
  logic [7:0]   h_row_held;
  logic [6:0]   h_row_tree;
  logic [1:0]   h_fill_pass;
  logic [2:0]   h_victim;

  logic         e_valid;
  logic [3:0]   e_op;
  logic [7:0]   e_set;
  logic [1:0]   e_port;
  logic [95:0]  e_request;
  logic [1:0]   e_size;
  logic [2:0]   e_entry;
  logic         e_replayed;
  logic [7:0]   e_row_valid;
  logic [7:0]   e_row_held;
  logic [6:0]   e_row_tree;
  logic [1:0]   e_fill_pass;
  logic [2:0]   e_victim;
  logic         e_install;
  logic [9:0]   e_covered;
  logic         e_hit;
  logic [2:0]   e_hit_way;
  logic [127:71] e_word;
  logic [31:0]  e_rmap;
  logic [7:0]   e_forward_set;
  logic [7:0]   e_forward_clear;
  logic [7:0]   e_probe_match;
  logic         e_probe_multiple;
  logic         e_probe_parity;
  logic [7:0]   e_sweep_clear;
  logic         e_scan;
  logic         e_scan_generation;
  logic [7:0]   e_parity_ways;
  logic         e_evict_granted;
  logic         e_large;

  logic [7:0]   read_valid;
  logic [7:0]   read_held;
  logic [6:0]   read_tree;
  logic [7:0]   fill_row_valid;
  logic [7:0]   fill_row_held;
  logic [6:0]   fill_row_tree;
  logic         row_write;
  logic [7:0]   row_valid;
  logic [7:0]   row_held;
  logic [6:0]   row_tree;
  logic         held_clear;
  logic [7:0]   held_clear_set;
  logic [2:0]   held_clear_way;
  logic         held_clear_live;

  logic         w_write;
  logic [7:0]   w_set;
  logic [7:0]   w_row_valid;
  logic [7:0]   w_row_held;
  logic [6:0]   w_row_tree;
  logic         w_update_valid;
  logic [2:0]   w_update_way;
  logic [7:0]   w_update_set;
  logic         w_record;

  logic [7:0]    way_chip_enable;
  logic [7:0]    way_write_enable;
  logic [7:0]    way_address;
  logic [127:0]  way_write_data;
  logic [1023:0] way_read_data;
  logic          pipe_rmap_claim;
  logic [7:0]    pipe_rmap_chip_enable;
  logic [7:0]    pipe_rmap_write_enable;
  logic          pipe_rmap_write_fill;
  logic [7:0]    rmap_chip_enable;
  logic [7:0]    rmap_write_enable;
  logic [63:0]   rmap_address;
  logic [255:0]  rmap_write_data;
  logic [255:0]  rmap_read_data;

  logic         cancel_valid;
  logic [7:0]   cancel_set;
  logic [2:0]   cancel_way;

  logic [7:0]   entry_valid;
  logic         compare_exact;
  logic         compare_page;
  logic [7:0]   way_match;
  logic [7:0]   way_sweep_match;
  logic [7:0]   way_parity_error;
  logic [9:0]   covered;
  logic         install;
  logic [63:0]  forward_set;
  logic [63:0]  forward_clear;

  logic         walker_fill_valid;
  logic         walker_fill_ready;
  logic [2:0]   walker_fill_status;
  logic [15:0]  walker_fill_context;
  logic [51:0]  walker_fill_vpage;
  logic [1:0]   walker_fill_size;
  logic [39:0]  walker_fill_rpage;
  logic [2:0]   walker_fill_perm;
  logic [6:0]   walker_fill_attr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         walker_fill_secondary;          // the cache keeps no hash of origin
  /* verilator lint_on UNUSEDSIGNAL */
  logic [97:0]  walker_fill_record;
  logic [4:0]   walker_fill_slot;

  logic         fill_offer_valid;
  logic [7:0]   fill_offer_set;
  logic [1:0]   fill_offer_port;
  logic [95:0]  fill_offer_request;
  logic [1:0]   fill_offer_size;
  logic [15:0]  fill_offer_set_low;
  logic [15:0]  fill_offer_set_high;
  logic [1:0]   fill_offer_pass;
  logic [2:0]   fill_offer_victim;
  logic         fill_offer_needs_entry;
  logic         fill_taken;
  logic [127:0] fill_way_word;
  logic [31:0]  fill_rmap_word;
  logic         fill_permitted;
  logic [2:0]   fill_status;
  logic [4:0]   fill_slot;
  logic         fill_held_large;
  logic         fill_victim_evicted;
  logic         fill_stale;
  logic         fill_victim_retry;
  logic         fill_finished;

  logic         miss_valid;
  logic         miss_ready;
  logic [97:0]  miss_record;
  logic         walk_match;
  logic [4:0]   walk_slot;
  logic         slots_full;
  logic         fill_done_valid;
  logic         fill_restart_valid;
  logic [4:0]   fill_outcome_slot;
  logic         inval_valid;
  logic [1:0]   inval_kind;
  logic [1:0]   inval_size;
  logic [15:0]  inval_context;
  logic [51:0]  inval_vpage;
  logic [4:0]   walks_busy;
  logic         event_walk;
  logic         event_fabric_error;

  logic         init_valid;
  logic [7:0]   init_set;
  logic         init_taken;
  logic         reset_shootdown;
  logic         probe_valid;
  logic [2:0]   probe_entry;
  logic [15:0]  probe_context;
  logic [51:0]  probe_vpage;
  logic [1:0]   probe_size;
  logic [7:0]   probe_set;
  logic         probe_taken;
  logic         marker_valid;
  logic [2:0]   marker_entry;
  logic         marker_taken;
  logic         sweep_valid;
  logic         sweep_urgent;
  logic [7:0]   sweep_set;
  logic         sweep_taken;
  logic         sweep_active;
  logic         sweep_generation;
  logic         entry_reserved;
  logic         clear_parity;
  logic         replay_needs_entry;
  logic [1:0]   sweep_kind;
  logic [1:0]   sweep_size;
  logic [15:0]  sweep_context;
  logic [51:0]  sweep_vpage;
  logic         evict_request;
  logic [15:0]  evict_context;
  logic [51:0]  evict_vpage;
  logic [1:0]   evict_size;
  logic         evict_error;
  logic         evict_granted;
  logic [2:0]   evict_entry;
  logic         clear_request;
  logic [15:0]  clear_context;
  logic [51:0]  clear_vpage;
  logic [1:0]   clear_size;
  logic         clear_granted;
  logic         done_valid;
  logic [2:0]   done_entry;
  logic [7:0]   done_drain;
  logic         done_cleared;
  logic         done_widen;
  logic         scan_valid;
  logic [9:0]   pending_valid;
  logic [9:0]   pending_freed;
  logic         table_free;
  logic [591:0] entry_payload;
  logic [3:0]   pending_count;
  logic         event_inval;
  logic         event_inval_protocol;

  logic         replay_valid;
  logic [1:0]   replay_port;
  logic [95:0]  replay_request;
  logic [7:0]   replay_set;
  logic         replay_taken;
  logic [3:0]   replay_free;
  logic         replay_waiting;
  logic         park_valid;
  logic [1:0]   park_reason;
  logic [9:0]   park_entries;
  logic [4:0]   park_slot;

  logic         update_valid;
  logic [2:0]   update_way;
  logic [7:0]   update_set;
  logic [7:0]   update_set_bits;
  logic [7:0]   update_clear_bits;
  logic         update_blind;
  logic [17:0]  update_tag;
  logic [3:0]   pool_free;

  logic         response_valid;
  logic [1:0]   response_port;
  logic [79:0]  response_data;
  logic [11:0]  response_free;
  logic [11:0]  responses_held;
  logic [3:0]   shootdown_valid;
  logic [7:0]   shootdown_units;

  logic [5:0]   stage_error_event;
  logic [2:0]   stage_error_way;
  logic [6:0]   stage_error_syndrome;
  logic         rmap_error_valid;
  logic [7:0]   rmap_error_set;
  logic [2:0]   rmap_error_way;
  logic [6:0]   rmap_error_syndrome;
  logic         event_lookup;
  logic         event_hit;

  logic [44:0]  ptbase;
  logic         error_interrupt;
  logic         inject_armed;
  logic [6:0]   inject_bit_a;
  logic         inject_flip_a;
  logic [6:0]   inject_bit_b;
  logic         inject_flip_b;
  logic         inject_target;
  logic         inject_taken_way;
  logic         inject_taken_rmap;

  // PORTS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    atu_port u_port (
      .clk            (clk_core),
      .reset          (core_reset[3]),
      .reset_early    (core_reset_synced),
      .ports_open     (ports_open),
      .req_valid      (req_valid[p]),
      .req_ready      (req_ready[p]),
      .req_data       (req_data[96*p +: 96]),
      .head_valid     (port_valid[p]),
      .head_request   (port_request[96*p +: 96]),
      .head_set       (port_set[8*p +: 8]),
      .head_malformed (port_malformed[p]),
      .head_taken     (port_taken[p])
    );
  end

  // STAGE A
  atu_arbiter u_arbiter (
    .clk            (clk_core),
    .reset          (core_reset[0]),
    .h_valid        (h_valid),
    .h_op           (h_op),
    .h_set          (h_set),
    .e_valid        (e_valid),
    .e_op           (e_op),
    .e_set          (e_set),
    .w_write        (w_write),
    .w_set          (w_set),
    .response_free  (response_free),
    .replay_free    (replay_free),
    .pool_free      (pool_free),
    .w_update       (w_update_valid),
    .table_free     (table_free),
    .init_valid     (init_valid),
    .init_set       (init_set),
    .init_taken     (init_taken),
    .probe_valid    (probe_valid),
    .probe_entry    (probe_entry),
    .probe_context  (probe_context),
    .probe_vpage    (probe_vpage),
    .probe_size     (probe_size),
    .probe_set      (probe_set),
    .probe_taken    (probe_taken),
    .marker_valid   (marker_valid),
    .marker_entry   (marker_entry),
    .marker_taken   (marker_taken),
    .sweep_valid    (sweep_valid),
    .sweep_urgent   (sweep_urgent),
    .sweep_set      (sweep_set),
    .sweep_taken    (sweep_taken),
    .fill_valid     (fill_offer_valid),
    .fill_set       (fill_offer_set),
    .fill_port      (fill_offer_port),
    .fill_request   (fill_offer_request),
    .fill_size      (fill_offer_size),
    .fill_pass      (fill_offer_pass),
    .fill_victim    (fill_offer_victim),
    .fill_needs_entry (fill_offer_needs_entry),
    .fill_taken     (fill_taken),
    .replay_valid   (replay_valid),
    .replay_port    (replay_port),
    .replay_request (replay_request),
    .replay_set     (replay_set),
    .replay_needs_entry (replay_needs_entry),
    .replay_taken   (replay_taken),
    .entry_reserved (entry_reserved),
    .port_valid     (port_valid),
    .port_request   (port_request),
    .port_set       (port_set),
    .port_malformed (port_malformed),
    .port_taken     (port_taken),
    .r_valid        (r_valid),
    .r_op           (r_op),
    .r_set          (r_set),
    .r_set_low      (r_set_low),
    .r_set_high     (r_set_high),
    .r_port         (r_port),
    .r_request      (r_request),
    .r_size         (r_size),
    .r_entry        (r_entry),
    .r_replayed     (r_replayed),
    .r_fill_pass    (r_fill_pass),
    .r_victim       (r_victim)
  );

  // FLOP STATE OF THE SETS
  atu_way_state u_way_state (
    .clk            (clk_core),
    .read_low       (r_set_low),
    .read_high      (r_set_high),
    .read_valid     (read_valid),
    .read_held      (read_held),
    .fill_low       (fill_offer_set_low),
    .fill_high      (fill_offer_set_high),
    .fill_valid     (fill_row_valid),
    .fill_held      (fill_row_held),
    .row_write      (w_write),
    .row_set        (w_set),
    .row_valid      (w_row_valid),
    .row_held       (w_row_held),
    .held_clear     (held_clear_live),
    .held_clear_set (held_clear_set),
    .held_clear_way (held_clear_way)
  );

  atu_plru u_plru (
    .clk       (clk_core),
    .read_low  (r_set_low),
    .read_high (r_set_high),
    .read_tree (read_tree),
    .fill_low  (fill_offer_set_low),
    .fill_high (fill_offer_set_high),
    .fill_tree (fill_row_tree),
    .row_write (w_write),
    .row_set   (w_set),
    .row_tree  (w_row_tree)
  );

  // STAGE R
  atu_read_stage u_read_stage (
    .clk               (clk_core),
    .reset             (core_reset[0]),
    .r_valid           (r_valid),
    .r_op              (r_op),
    .r_set             (r_set),
    .r_port            (r_port),
    .r_request         (r_request),
    .r_size            (r_size),
    .r_entry           (r_entry),
    .r_replayed        (r_replayed),
    .r_fill_pass       (r_fill_pass),
    .r_victim          (r_victim),
    .read_valid        (read_valid),
    .read_held         (read_held),
    .read_tree         (read_tree),
    .w_write           (w_write),
    .w_set             (w_set),
    .w_row_valid       (w_row_valid),
    .w_row_held        (w_row_held),
    .w_row_tree        (w_row_tree),
    .held_clear        (held_clear_live),
    .held_clear_set    (held_clear_set),
    .held_clear_way    (held_clear_way),
    .h_install         (install),
    .fill_way_word     (fill_way_word),
    .inject_armed      (inject_armed),
    .inject_target     (inject_target),
    .inject_bit_a      (inject_bit_a),
    .inject_flip_a     (inject_flip_a),
    .inject_bit_b      (inject_bit_b),
    .inject_flip_b     (inject_flip_b),
    .inject_taken      (inject_taken_way),
    .way_chip_enable   (way_chip_enable),
    .way_write_enable  (way_write_enable),
    .way_address       (way_address),
    .way_write_data    (way_write_data),
    .rmap_claim        (pipe_rmap_claim),
    .rmap_chip_enable  (pipe_rmap_chip_enable),
    .rmap_write_enable (pipe_rmap_write_enable),
    .rmap_write_fill   (pipe_rmap_write_fill),
    .cancel_valid      (cancel_valid),
    .cancel_set        (cancel_set),
    .cancel_way        (cancel_way),
    .h_valid           (h_valid),
    .h_op              (h_op),
    .h_set             (h_set),
    .h_port            (h_port),
    .h_request         (h_request),
    .h_size            (h_size),
    .h_entry           (h_entry),
    .h_replayed        (h_replayed),
    .h_row_valid       (h_row_valid),
    .h_row_held        (h_row_held),
    .h_row_tree        (h_row_tree),
    .h_fill_pass       (h_fill_pass),
    .h_victim          (h_victim)
  );

  // WAY AND REVERSE-MAP MACROS
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    atu_sram_way u_way (
      .clk          (clk_core),
      .chip_enable  (way_chip_enable[w]),
      .write_enable (way_write_enable[w]),
      .address      (way_address),
      .write_data   (way_write_data),
      .read_data    (way_read_data[128*w +: 128])
    );

    atu_sram_rmap u_rmap (
      .clk          (clk_core),
      .chip_enable  (rmap_chip_enable[w]),
      .write_enable (rmap_write_enable[w]),
      .address      (rmap_address[8*w +: 8]),
      .write_data   (rmap_write_data[32*w +: 32]),
      .read_data    (rmap_read_data[32*w +: 32])
    );

    atu_way_match u_way_match (
      .tag_word        (way_read_data[128*w +: 71]),
      .entry_valid     (entry_valid[w]),
      .compare_exact   (compare_exact),
      .compare_page    (compare_page),
      .compare_context (h_request[67:52]),
      .compare_vpage   (h_request[51:0]),
      .compare_size    (h_size),
      .sweep_active    (sweep_active),
      .sweep_kind      (sweep_kind),
      .sweep_size      (sweep_size),
      .sweep_context   (sweep_context),
      .sweep_vpage     (sweep_vpage),
      .match           (way_match[w]),
      .sweep_match     (way_sweep_match[w]),
      .parity_error    (way_parity_error[w])
    );
  end

  // STAGE H
  atu_hit_select u_hit_select (
    .clk               (clk_core),
    .reset             (core_reset[0]),
    .h_valid           (h_valid),
    .h_op              (h_op),
    .h_set             (h_set),
    .h_port            (h_port),
    .h_request         (h_request),
    .h_entry           (h_entry),
    .h_replayed        (h_replayed),
    .h_row_valid       (h_row_valid),
    .h_row_held        (h_row_held),
    .h_row_tree        (h_row_tree),
    .h_fill_pass       (h_fill_pass),
    .h_victim          (h_victim),
    .way_read_data     (way_read_data),
    .rmap_read_data    (rmap_read_data),
    .entry_valid       (entry_valid),
    .compare_exact     (compare_exact),
    .compare_page      (compare_page),
    .way_match         (way_match),
    .way_sweep_match   (way_sweep_match),
    .way_parity_error  (way_parity_error),
    .covered           (covered),
    .fill_stale        (fill_stale),
    .install           (install),
    .forward_set       (forward_set),
    .forward_clear     (forward_clear),
    .sweep_active      (sweep_active),
    .sweep_generation  (sweep_generation),
    .evict_request     (evict_request),
    .evict_context     (evict_context),
    .evict_vpage       (evict_vpage),
    .evict_size        (evict_size),
    .evict_error       (evict_error),
    .evict_granted     (evict_granted),
    .evict_entry       (evict_entry),
    .w_write           (w_write),
    .w_set             (w_set),
    .w_row_valid       (w_row_valid),
    .w_row_held        (w_row_held),
    .w_row_tree        (w_row_tree),
    .held_clear        (held_clear_live),
    .held_clear_set    (held_clear_set),
    .held_clear_way    (held_clear_way),
    .e_valid           (e_valid),
    .e_op              (e_op),
    .e_set             (e_set),
    .e_port            (e_port),
    .e_request         (e_request),
    .e_size            (e_size),
    .e_entry           (e_entry),
    .e_replayed        (e_replayed),
    .e_row_valid       (e_row_valid),
    .e_row_held        (e_row_held),
    .e_row_tree        (e_row_tree),
    .e_fill_pass       (e_fill_pass),
    .e_victim          (e_victim),
    .e_install         (e_install),
    .e_covered         (e_covered),
    .e_hit             (e_hit),
    .e_hit_way         (e_hit_way),
    .e_word            (e_word),
    .e_rmap            (e_rmap),
    .e_forward_set     (e_forward_set),
    .e_forward_clear   (e_forward_clear),
    .e_probe_match     (e_probe_match),
    .e_probe_multiple  (e_probe_multiple),
    .e_probe_parity    (e_probe_parity),
    .e_sweep_clear     (e_sweep_clear),
    .e_scan            (e_scan),
    .e_scan_generation (e_scan_generation),
    .e_parity_ways     (e_parity_ways),
    .e_evict_granted   (e_evict_granted),
    .e_large           (e_large)
  );

  // STAGE E
  atu_lookup_result u_lookup_result (
    .e_valid             (e_valid),
    .e_op                (e_op),
    .e_set               (e_set),
    .e_port              (e_port),
    .e_request           (e_request),
    .e_entry             (e_entry),
    .e_size              (e_size),
    .e_replayed          (e_replayed),
    .e_row_valid         (e_row_valid),
    .e_row_held          (e_row_held),
    .e_row_tree          (e_row_tree),
    .w_write             (w_write),
    .w_set               (w_set),
    .w_row_valid         (w_row_valid),
    .w_row_held          (w_row_held),
    .w_row_tree          (w_row_tree),
    .held_clear          (held_clear_live),
    .held_clear_set      (held_clear_set),
    .held_clear_way      (held_clear_way),
    .e_fill_pass         (e_fill_pass),
    .e_victim            (e_victim),
    .e_install           (e_install),
    .e_covered           (e_covered),
    .e_hit               (e_hit),
    .e_hit_way           (e_hit_way),
    .e_word              (e_word),
    .e_rmap              (e_rmap),
    .e_forward_set       (e_forward_set),
    .e_forward_clear     (e_forward_clear),
    .e_probe_match       (e_probe_match),
    .e_probe_multiple    (e_probe_multiple),
    .e_probe_parity      (e_probe_parity),
    .e_sweep_clear       (e_sweep_clear),
    .e_scan              (e_scan),
    .sweep_all           (sweep_kind == KIND_ALL),
    .e_parity_ways       (e_parity_ways),
    .e_evict_granted     (e_evict_granted),
    .fill_data           (fill_way_word[120:71]),
    .fill_size           (fill_way_word[69:68]),
    .fill_permitted      (fill_permitted),
    .fill_status         (fill_status),
    .fill_slot           (fill_slot),
    .fill_victim_evicted (fill_victim_evicted),
    .fill_victim_retry   (fill_victim_retry),
    .fill_finished       (fill_finished),
    .walk_match          (walk_match),
    .walk_slot           (walk_slot),
    .miss_valid          (miss_valid),
    .miss_ready          (miss_ready),
    .miss_record         (miss_record),
    .fill_done_valid     (fill_done_valid),
    .fill_restart_valid  (fill_restart_valid),
    .fill_outcome_slot   (fill_outcome_slot),
    .pending_valid       (pending_valid),
    .pending_freed       (pending_freed),
    .clear_request       (clear_request),
    .clear_context       (clear_context),
    .clear_vpage         (clear_vpage),
    .clear_size          (clear_size),
    .clear_parity        (clear_parity),
    .clear_granted       (clear_granted),
    .done_valid          (done_valid),
    .done_entry          (done_entry),
    .done_drain          (done_drain),
    .done_cleared        (done_cleared),
    .done_widen          (done_widen),
    .scan_valid          (scan_valid),
    .response_valid      (response_valid),
    .response_port       (response_port),
    .response_data       (response_data),
    .shootdown_valid     (shootdown_valid),
    .shootdown_units     (shootdown_units),
    .update_valid        (update_valid),
    .update_way          (update_way),
    .update_set          (update_set),
    .update_set_bits     (update_set_bits),
    .update_clear_bits   (update_clear_bits),
    .update_blind        (update_blind),
    .update_tag          (update_tag),
    .row_write           (row_write),
    .row_valid           (row_valid),
    .row_held            (row_held),
    .row_tree            (row_tree),
    .park_valid          (park_valid),
    .park_reason         (park_reason),
    .park_entries        (park_entries),
    .park_slot           (park_slot),
    .error_event         (stage_error_event),
    .error_way           (stage_error_way),
    .error_syndrome      (stage_error_syndrome),
    .event_lookup        (event_lookup),
    .event_hit           (event_hit)
  );

  // REVERSE-MAP CONTROLLER
  atu_holder_update u_holder_update (
    .clk               (clk_core),
    .reset             (core_reset[1]),
    .update_valid      (update_valid),
    .update_way        (update_way),
    .update_set        (update_set),
    .update_set_bits   (update_set_bits),
    .update_clear_bits (update_clear_bits),
    .update_blind      (update_blind),
    .update_tag        (update_tag),
    .pool_free         (pool_free),
    .w_update_valid    (w_update_valid),
    .w_update_way      (w_update_way),
    .w_update_set      (w_update_set),
    .pipe_claim        (pipe_rmap_claim),
    .pipe_chip_enable  (pipe_rmap_chip_enable),
    .pipe_write_enable (pipe_rmap_write_enable),
    .pipe_address      (r_set),
    .pipe_write_fill   (pipe_rmap_write_fill),
    .fill_rmap_word    (fill_rmap_word),
    .cancel_valid      (cancel_valid),
    .cancel_set        (cancel_set),
    .cancel_way        (cancel_way),
    .rmap_chip_enable  (rmap_chip_enable),
    .rmap_write_enable (rmap_write_enable),
    .rmap_address      (rmap_address),
    .rmap_write_data   (rmap_write_data),
    .rmap_read_data    (rmap_read_data),
    .forward_query_set (h_set),
    .forward_set       (forward_set),
    .forward_clear     (forward_clear),
    .held_clear        (held_clear),
    .held_clear_set    (held_clear_set),
    .held_clear_way    (held_clear_way),
    .inject_armed      (inject_armed),
    .inject_target     (inject_target),
    .inject_bit_a      (inject_bit_a),
    .inject_flip_a     (inject_flip_a),
    .inject_bit_b      (inject_bit_b),
    .inject_flip_b     (inject_flip_b),
    .inject_taken      (inject_taken_rmap),
    .error_valid       (rmap_error_valid),
    .error_set         (rmap_error_set),
    .error_way         (rmap_error_way),
    .error_syndrome    (rmap_error_syndrome)
  );

  // STAGE W
  // E's row write and holder update are registered once more, so that the
  // flop rows and the controller's clear logic are loaded from flops. Every
  // stage takes W's row in as written.
  always_ff @(posedge clk_core) begin
    if (core_reset[1]) begin
      w_write <= 1'b0;
      w_update_valid <= 1'b0;
    end
    else begin
      w_write <= row_write;
      w_update_valid <= update_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    w_set <= e_set;
    w_row_valid <= row_valid;
    w_row_held <= row_held;
    w_row_tree <= row_tree;
    w_update_way <= update_way;
    w_update_set <= update_set;
    w_record <= update_set_bits != 8'b0;
  end

  // A holder recorded in E in the cycle of the clear's grant lands with
  // the clear, and keeps the held bit.
  assign held_clear_live = held_clear && !(w_update_valid && w_record && w_update_set == held_clear_set
                                           && w_update_way == held_clear_way);

  // PENDING-INVALIDATION TABLE
  atu_inval u_inval (
    .clk              (clk_core),
    .reset            (core_reset[1]),
    .reset_early      (core_reset_synced),
    .large_fill_taken (fill_taken && fill_offer_size != 2'd0),
    .large_fill_held  (fill_held_large),
    .inv_req_valid    (inv_req_valid),
    .inv_req_ready    (inv_req_ready),
    .inv_req_data     (inv_req_data),
    .inv_ack_valid    (inv_ack_valid),
    .inv_ack_ready    (inv_ack_ready),
    .inv_ack_data     (inv_ack_data),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .inval_valid      (inval_valid),
    .inval_kind       (inval_kind),
    .inval_size       (inval_size),
    .inval_context    (inval_context),
    .inval_vpage      (inval_vpage),
    .ports_open       (ports_open),
    .init_valid       (init_valid),
    .init_set         (init_set),
    .init_taken       (init_taken),
    .reset_shootdown  (reset_shootdown),
    .probe_valid      (probe_valid),
    .probe_entry      (probe_entry),
    .probe_context    (probe_context),
    .probe_vpage      (probe_vpage),
    .probe_size       (probe_size),
    .probe_set        (probe_set),
    .probe_taken      (probe_taken),
    .marker_valid     (marker_valid),
    .marker_entry     (marker_entry),
    .marker_taken     (marker_taken),
    .sweep_valid      (sweep_valid),
    .sweep_urgent     (sweep_urgent),
    .sweep_set        (sweep_set),
    .sweep_taken      (sweep_taken),
    .replay_waiting   (replay_waiting),
    .sweep_active     (sweep_active),
    .sweep_generation (sweep_generation),
    .sweep_kind       (sweep_kind),
    .sweep_size       (sweep_size),
    .sweep_context    (sweep_context),
    .sweep_vpage      (sweep_vpage),
    .query_context    (h_request[67:52]),
    .query_vpage      (h_request[51:0]),
    // A checkout may hit a fragment of a larger page whose size is known only from the way word, so it is
    // compared at 1 GB. This can park a checkout of another page of the same 1 GB region until the entry
    // retires, which costs nothing measurable and keeps the way data out of the pending match.
    .query_size       (h_op == OP_FILL ? h_size : 2'd3),
    .covered          (covered),
    .evict_request    (evict_request),
    .evict_context    (evict_context),
    .evict_vpage      (evict_vpage),
    .evict_size       (evict_size),
    .evict_error      (evict_error),
    .evict_granted    (evict_granted),
    .evict_entry      (evict_entry),
    .entry_reserved   (entry_reserved),
    .clear_request    (clear_request),
    .clear_context    (clear_context),
    .clear_vpage      (clear_vpage),
    .clear_size       (clear_size),
    .clear_parity     (clear_parity),
    .clear_granted    (clear_granted),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .done_drain       (done_drain),
    .done_cleared     (done_cleared),
    .done_widen       (done_widen),
    .scan_valid       (scan_valid),
    .scan_set         (e_set),
    .scan_generation  (e_scan_generation),
    .scan_large       (e_large),
    .pending_valid    (pending_valid),
    .pending_freed    (pending_freed),
    .table_free       (table_free),
    .entry_payload    (entry_payload),
    .pending_count    (pending_count),
    .event_inval      (event_inval),
    .event_protocol   (event_inval_protocol)
  );

  // PARKED REQUESTS
  atu_replay u_replay (
    .clk             (clk_core),
    .reset           (core_reset[1]),
    .park_valid      (park_valid),
    .park_request    (e_request),
    .park_port       (e_port),
    .park_set        (e_set),
    .park_reason     (park_reason),
    .park_entries    (park_entries),
    .park_slot       (park_slot),
    .pending_freed   (pending_freed),
    .walk_ended      (fill_done_valid || fill_restart_valid),
    .walk_ended_slot (fill_outcome_slot),
    .slots_full      (slots_full),
    .table_free      (table_free),
    .replay_needs_entry (replay_needs_entry),
    .replay_valid    (replay_valid),
    .replay_port     (replay_port),
    .replay_request  (replay_request),
    .replay_set      (replay_set),
    .replay_taken    (replay_taken),
    .replay_free     (replay_free),
    .replay_waiting  (replay_waiting)
  );

  // RESPONSES AND SHOOTDOWNS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_output
    atu_response_queue u_response_queue (
      .clk        (clk_core),
      .reset      (core_reset[3]),
      .push_valid (response_valid && response_port == 2'(p)),
      .push_data  (response_data),
      .rsp_valid  (rsp_valid[p]),
      .rsp_ready  (rsp_ready[p]),
      .rsp_data   (rsp_data[80*p +: 80]),
      .free       (response_free[3*p +: 3]),
      .held       (responses_held[3*p +: 3])
    );

    atu_drain_order u_drain_order (
      .clk               (clk_core),
      .reset             (core_reset[3]),
      .push_valid        (shootdown_valid[p] || reset_shootdown),
      .push_number       (reset_shootdown ? 4'd15 : {1'b0, done_entry}),
      .push_units        (reset_shootdown ? 2'b11 : shootdown_units[2*p +: 2]),
      .push_widen        (done_widen && !reset_shootdown),
      .responses_held    (responses_held[3*p +: 3]),
      .response_transfer (rsp_valid[p] && rsp_ready[p]),
      .entry_payload     (entry_payload),
      .sd_valid          (sd_valid[p]),
      .sd_ready          (sd_ready[p]),
      .sd_data           (sd_data[80*p +: 80])
    );
  end

  // FILL BUFFER
  atu_fill_buffer u_fill_buffer (
    .clk            (clk_core),
    .reset          (core_reset[0]),
    .fill_valid     (walker_fill_valid),
    .fill_ready     (walker_fill_ready),
    .fill_status    (walker_fill_status),
    .fill_context   (walker_fill_context),
    .fill_vpage     (walker_fill_vpage),
    .fill_size      (walker_fill_size),
    .fill_rpage     (walker_fill_rpage),
    .fill_perm      (walker_fill_perm),
    .fill_attr      (walker_fill_attr),
    .fill_record    (walker_fill_record),
    .fill_slot      (walker_fill_slot),
    .inval_valid    (inval_valid),
    .inval_kind     (inval_kind),
    .inval_size     (inval_size),
    .inval_context  (inval_context),
    .inval_vpage    (inval_vpage),
    .offer_valid    (fill_offer_valid),
    .offer_set      (fill_offer_set),
    .offer_port     (fill_offer_port),
    .offer_request  (fill_offer_request),
    .offer_size     (fill_offer_size),
    .offer_set_low  (fill_offer_set_low),
    .offer_set_high (fill_offer_set_high),
    .offer_pass     (fill_offer_pass),
    .offer_victim   (fill_offer_victim),
    .offer_needs_entry (fill_offer_needs_entry),
    .offer_taken    (fill_taken),
    .row_valid      (fill_row_valid),
    .row_held       (fill_row_held),
    .row_tree       (fill_row_tree),
    .way_word       (fill_way_word),
    .rmap_word      (fill_rmap_word),
    .permitted      (fill_permitted),
    .status         (fill_status),
    .slot           (fill_slot),
    .stale          (fill_stale),
    .holds_large    (fill_held_large),
    .victim_evicted (fill_victim_evicted),
    .victim_way     (e_victim),
    .victim_retry   (fill_victim_retry),
    .finished       (fill_finished)
  );

  // WALKER
  atu_walker #(.NUM_WALKS(NUM_WALKS)) u_walker (
    .clk                (clk_core),
    .reset              (core_reset[2]),
    .fabric_reset       (fab_reset_core),
    .miss_valid         (miss_valid),
    .miss_ready         (miss_ready),
    .miss_record        (miss_record),
    .probe_context      (e_request[67:52]),
    .probe_vpage        (e_request[51:0]),
    .probe_walk_match   (walk_match),
    .probe_walk_slot    (walk_slot),
    .slots_full         (slots_full),
    .fill_valid         (walker_fill_valid),
    .fill_ready         (walker_fill_ready),
    .fill_status        (walker_fill_status),
    .fill_context       (walker_fill_context),
    .fill_vpage         (walker_fill_vpage),
    .fill_size          (walker_fill_size),
    .fill_rpage         (walker_fill_rpage),
    .fill_perm          (walker_fill_perm),
    .fill_attr          (walker_fill_attr),
    .fill_secondary     (walker_fill_secondary),
    .fill_record        (walker_fill_record),
    .fill_slot          (walker_fill_slot),
    .fill_done_valid    (fill_done_valid),
    .fill_restart_valid (fill_restart_valid),
    .fill_outcome_slot  (fill_outcome_slot),
    .inval_valid        (inval_valid),
    .inval_kind         (inval_kind),
    .inval_size         (inval_size),
    .inval_context      (inval_context),
    .inval_vpage        (inval_vpage),
    .ptbase             (ptbase),
    .fab_req_valid      (fab_req_valid),
    .fab_req_ready      (fab_req_ready),
    .fab_req_addr       (fab_req_addr),
    .fab_req_id         (fab_req_id),
    .fab_rsp_valid      (fab_rsp_valid),
    .fab_rsp_ready      (fab_rsp_ready),
    .fab_rsp_data       (fab_rsp_data),
    .fab_rsp_id         (fab_rsp_id),
    .fab_rsp_last       (fab_rsp_last),
    .fab_rsp_err        (fab_rsp_err),
    .event_walk_started (event_walk),
    .event_fabric_error (event_fabric_error),
    .walks_busy         (walks_busy)
  );

  // EVENTS
  // Errors are registered twice, once as they leave stage E and the
  // controller and once merged, so that the configuration block sits away
  // from both. A register read crosses from clk_fab in more cycles than
  // the log lags.
  logic [5:0] stage_error_event_q;
  logic [7:0] stage_error_set_q;
  logic [2:0] stage_error_way_q;
  logic [6:0] stage_error_syndrome_q;
  logic       fabric_error_q;
  logic       inval_protocol_q;
  logic [5:0] error_event_q;
  logic [7:0] error_set_q;
  logic [2:0] error_way_q;
  logic [6:0] error_syndrome_q;
  logic       event_lookup_q;
  logic       event_hit_q;
  logic       event_walk_q;
  logic       event_inval_q;

  always_ff @(posedge clk_core) begin
    if (core_reset[4]) begin
      stage_error_event_q <= '0;
      fabric_error_q <= 1'b0;
      inval_protocol_q <= 1'b0;
      error_event_q <= '0;
      event_lookup_q <= 1'b0;
      event_hit_q <= 1'b0;
      event_walk_q <= 1'b0;
      event_inval_q <= 1'b0;
    end
    else begin
      stage_error_event_q <= stage_error_event;
      fabric_error_q <= event_fabric_error;
      inval_protocol_q <= event_inval_protocol;
      error_event_q <= stage_error_event_q;
      error_event_q[ERROR_REVERSE_MAP] <= stage_error_event_q[ERROR_REVERSE_MAP] || rmap_error_valid;
      error_event_q[ERROR_FABRIC] <= fabric_error_q;
      error_event_q[ERROR_PROTOCOL] <= stage_error_event_q[ERROR_PROTOCOL] || inval_protocol_q;
      event_lookup_q <= event_lookup;
      event_hit_q <= event_hit;
      event_walk_q <= event_walk;
      event_inval_q <= event_inval;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_error_set_q <= e_set;
    stage_error_way_q <= stage_error_way;
    stage_error_syndrome_q <= stage_error_syndrome;
    if (stage_error_event_q != 6'b0) begin
      error_set_q <= stage_error_set_q;
      error_way_q <= stage_error_way_q;
      error_syndrome_q <= stage_error_syndrome_q;
    end
    else begin
      error_set_q <= rmap_error_set;
      error_way_q <= rmap_error_way;
      error_syndrome_q <= rmap_error_syndrome;
    end
  end

  // CONFIGURATION
  logic        access_request;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        core_in_reset;
  logic        reg_request;
  logic        reg_write;
  logic [9:0]  reg_word;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        error_interrupt_synced;

  atu_ahb_slave u_ahb_slave (
    .clk            (clk_fab),
    .reset          (fab_reset),
    .core_in_reset  (core_in_reset),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .access_request (access_request),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  atu_cdc_handshake u_cdc_handshake (
    .fab_clk        (clk_fab),
    .fab_reset      (fab_reset),
    .core_clk       (clk_core),
    .core_reset     (core_reset[4]),
    .access_request (access_request),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .core_in_reset  (core_in_reset),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_word       (reg_word),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata)
  );

  atu_config u_config (
    .clk             (clk_core),
    .reset           (core_reset[4]),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_word        (reg_word),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .ports_open      (ports_open),
    .pending_count   (pending_count),
    .walks_busy      (walks_busy),
    .error_event     (error_event_q),
    .error_set       (error_set_q),
    .error_way       (error_way_q),
    .error_syndrome  (error_syndrome_q),
    .event_lookup    (event_lookup_q),
    .event_hit       (event_hit_q),
    .event_walk      (event_walk_q),
    .event_inval     (event_inval_q),
    .ptbase          (ptbase),
    .error_interrupt (error_interrupt),
    .inject_armed    (inject_armed),
    .inject_bit_a    (inject_bit_a),
    .inject_flip_a   (inject_flip_a),
    .inject_bit_b    (inject_bit_b),
    .inject_flip_b   (inject_flip_b),
    .inject_target   (inject_target),
    .inject_taken    (inject_taken_way || inject_taken_rmap)
  );

  // ERROR INTERRUPT
  atu_sync #(.WIDTH(1)) u_interrupt_sync (
    .clk      (clk_fab),
    .data_in  (error_interrupt),
    .data_out (error_interrupt_synced)
  );

  always_ff @(posedge clk_fab) begin
    if (fab_reset)
      ahb_err_irq <= 1'b0;
    else
      ahb_err_irq <= error_interrupt_synced;
  end

endmodule
