// Page-table walker: walk slots, partition cache, group compare and the fabric read port.
module atu_walker #(parameter NUM_WALKS = 8) (
  input  logic         clk,
  input  logic         reset,
  input  logic         fabric_reset,        // fabric domain in reset, synchronized to clk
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
  // accepted invalidation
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

  localparam logic [1:0] OPERATION_COMPARE = 2'd0;
  localparam logic [1:0] OPERATION_ENTRY = 2'd1;
  localparam logic [1:0] OPERATION_FILL = 2'd2;
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_FAULT = 3'd2;

  // SLOT SIGNALS
  logic [NUM_WALKS-1:0] slot_allocate;
  logic [NUM_WALKS-1:0] slot_busy;
  logic [NUM_WALKS-1:0] slot_restart;
  logic [NUM_WALKS-1:0] slot_lookup_request;
  logic [NUM_WALKS-1:0] slot_read_request;
  logic [NUM_WALKS-1:0] slot_select_request;
  logic [NUM_WALKS-1:0] slot_fill_request;
  logic [NUM_WALKS-1:0] slot_secondary;
  logic [NUM_WALKS-1:0] slot_fabric_error;
  logic [NUM_WALKS-1:0] slot_lookup_done;
  logic [NUM_WALKS-1:0] slot_beat_valid;
  logic [NUM_WALKS-1:0] slot_select_done;
  logic [NUM_WALKS-1:0] slot_fill_taken;
  logic [NUM_WALKS-1:0] slot_fill_done;
  logic [NUM_WALKS-1:0] slot_fill_restart;
  logic [NUM_WALKS-1:0] slot_probe_hit;
  logic [NUM_WALKS-1:0] slot_read_outstanding;
  logic [31:0]   restart_by_number;             // slot_restart indexed by a 5-bit slot number
  logic [31:0]   secondary_by_number;
  logic [1:0]    slot_select_operation [NUM_WALKS];
  logic [2:0]    slot_fill_status [NUM_WALKS];
  logic [2:0]    slot_fill_index [NUM_WALKS];
  logic [97:0]   slot_record [NUM_WALKS];
  logic [44:0]   slot_read_block [NUM_WALKS];
  logic [1023:0] slot_group [NUM_WALKS];

  assign restart_by_number = 32'(slot_restart);
  assign secondary_by_number = 32'(slot_secondary);

  // GENERATION
  // Written as case statements so that a four-state simulation leaves the first
  // reset with a known generation. Synthesis gives an edge detect and an inverter.
  logic reset_seen;                             // no reset
  logic generation;                             // no reset
  logic reset_rise;
  logic generation_flipped;

  always_comb begin
    case (reset_seen)
      1'b1:    reset_rise = 1'b0;
      default: reset_rise = reset;
    endcase
    case (generation)
      1'b1:    generation_flipped = 1'b0;
      default: generation_flipped = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    reset_seen <= reset;
    if (reset_rise) generation <= generation_flipped;
  end

  // ALLOCATION
  logic       cache_ready;
  logic [NUM_WALKS-1:0] read_owed;
  logic [NUM_WALKS-1:0] slot_taken;              // busy, or still owed a read from before a reset
  logic [NUM_WALKS-1:0] free_lowest;

  always_comb begin
    slot_taken = slot_busy | read_owed;
    for (int s = 0; s < NUM_WALKS; s++) begin
      free_lowest[s] = !slot_taken[s];
      for (int t = 0; t < NUM_WALKS; t++) begin
        if (t < s) free_lowest[s] = free_lowest[s] & slot_taken[t];
      end
    end
    slots_full = &slot_taken;
    miss_ready = cache_ready && !slots_full;
    slot_allocate = (miss_valid && miss_ready) ? free_lowest : '0;
  end

  // WALK-IN-FLIGHT PROBE
  always_comb begin
    for (int s = 0; s < NUM_WALKS; s++) begin
      slot_probe_hit[s] = slot_busy[s]
                          && slot_record[s][67:52] == probe_context
                          && slot_record[s][51:0] == probe_vpage;
    end
    probe_walk_match = |slot_probe_hit;
    probe_walk_slot = '0;
    for (int s = NUM_WALKS - 1; s >= 0; s--) begin
      if (slot_probe_hit[s]) probe_walk_slot = 5'(s);
    end
  end

  // PARTITION LOOKUP, STAGE 0: ARBITRATION
  logic [NUM_WALKS-1:0] lookup_grant;
  logic [4:0]  lookup_grant_index;
  logic        lookup_granted;
  logic        lookup_enable;
  logic [6:0]  lookup_partition;

  logic        c2_valid;
  logic [1:0]  c2_operation;

  // The partition cache is written in the cycle after stage 2 of an entry
  // operation, so no lookup is granted that would read in that cycle.
  assign lookup_enable = cache_ready && !(c2_valid && c2_operation == OPERATION_ENTRY);

  atu_walk_arbiter #(.WIDTH(NUM_WALKS)) u_lookup_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (slot_lookup_request),
    .enable      (lookup_enable),
    .grant       (lookup_grant),
    .grant_index (lookup_grant_index),
    .granted     (lookup_granted)
  );

  always_comb begin
    lookup_partition = '0;
    for (int s = 0; s < NUM_WALKS; s++) begin
      lookup_partition = lookup_partition | (slot_record[s][67:61] & {7{lookup_grant[s]}});
    end
  end

  // PARTITION LOOKUP, STAGE 1: CACHE READ
  logic        p1_valid;
  logic [4:0]  p1_slot;
  logic [6:0]  p1_partition;
  logic        cache_hit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] cache_entry;                    // bits [127:85] are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= lookup_granted && !(|(lookup_grant & slot_restart));
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_granted) begin
      p1_slot <= lookup_grant_index;
      p1_partition <= lookup_partition;
    end
  end

  // PARTITION LOOKUP, STAGE 2: CACHE DATA AND GROUP HASH
  // The hash is folded and masked straight from the SRAM output, which leaves
  // stage 3 to the 45-bit add alone.
  logic        p2_valid;
  logic [4:0]  p2_slot;
  logic        p2_hit;
  logic [67:0] p2_walk;                         // context and vpage of the slot
  logic [31:0] hash_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid && !restart_by_number[p1_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_slot <= p1_slot;
      p2_hit <= cache_hit;
    end
  end

  always_comb begin
    p2_walk = '0;
    for (int s = 0; s < NUM_WALKS; s++) begin
      p2_walk = p2_walk | (slot_record[s][67:0] & {68{p2_slot == 5'(s)}});
    end
  end

  atu_walk_hash u_hash (
    .walk_context (p2_walk[67:52]),
    .vpage        (p2_walk[51:0]),
    .base_size    (cache_entry[2:1]),
    .table_size   (cache_entry[7:3]),
    .seed         (cache_entry[84:53]),
    .secondary    (secondary_by_number[p2_slot]),
    .group        (hash_group)
  );

  // PARTITION LOOKUP, STAGE 3: GROUP ADDRESS
  logic        p3_valid;
  logic [4:0]  p3_slot;
  logic        p3_hit;
  logic        p3_entry_valid;
  logic [44:0] p3_table_base;
  logic [31:0] p3_group;
  logic [3:0]  p3_partition_block;              // partition / 8
  logic [44:0] group_block;
  logic [44:0] partition_block;
  logic [44:0] lookup_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid && !restart_by_number[p2_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_slot <= p2_slot;
      p3_hit <= p2_hit;
      p3_partition_block <= p2_walk[67:64];
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid && p2_hit) begin
      p3_entry_valid <= cache_entry[0];
      p3_table_base <= cache_entry[52:8];
      p3_group <= hash_group;
    end
  end

  assign group_block = p3_table_base + {13'b0, p3_group};
  assign partition_block = ptbase + {41'b0, p3_partition_block};
  assign lookup_block = p3_hit ? group_block : partition_block;

  always_comb begin
    for (int s = 0; s < NUM_WALKS; s++) begin
      slot_lookup_done[s] = p3_valid && p3_slot == 5'(s);
    end
  end

  // FABRIC REQUEST
  logic [NUM_WALKS-1:0] read_grant;
  logic [4:0]  read_grant_index;
  logic        read_granted;
  logic        request_load;
  logic [44:0] read_block;
  logic [4:0]  request_slot;

  // The request register loads only when empty, so fab_req_ready drives one
  // flop. Each read takes four response beats, so no read rate is lost.
  assign request_load = !fab_req_valid;

  atu_walk_arbiter #(.WIDTH(NUM_WALKS)) u_read_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (slot_read_request),
    .enable      (request_load),
    .grant       (read_grant),
    .grant_index (read_grant_index),
    .granted     (read_granted)
  );

  always_comb begin
    read_block = '0;
    for (int s = 0; s < NUM_WALKS; s++) begin
      read_block = read_block | (slot_read_block[s] & {45{read_grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fab_req_valid <= 1'b0;
    end else if (request_load) begin
      fab_req_valid <= read_granted;
    end else if (fab_req_ready) begin
      fab_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      fab_req_addr <= read_block;
      request_slot <= read_grant_index;
    end
  end

  assign fab_req_id = {generation, request_slot};

  // FABRIC RESPONSE
  logic         response_valid;
  logic [255:0] response_data;
  logic [5:0]   response_id;
  logic         response_last;
  logic         response_error;

  assign fab_rsp_ready = !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fab_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fab_rsp_valid) begin
      response_data <= fab_rsp_data;
      response_id <= fab_rsp_id;
      response_last <= fab_rsp_last;
      response_error <= fab_rsp_err;
    end
  end

  logic [NUM_WALKS-1:0] slot_beat_seen;         // a beat of the slot's number, any generation

  always_comb begin
    for (int s = 0; s < NUM_WALKS; s++) begin
      slot_beat_seen[s] = response_valid && response_id[4:0] == 5'(s);
      slot_beat_valid[s] = slot_beat_seen[s] && response_id[5] == generation && !read_owed[s];
    end
  end

  // READS OWED ACROSS A CORE RESET
  // The generation bit repeats after two resets, so a slot whose read the
  // fabric took before a reset is marked owed. It drops every beat of its
  // number until that read's last beat and takes no walk meanwhile. A request
  // still waiting in the request register is withdrawn by the reset.
  logic [NUM_WALKS-1:0] owed_set;
  logic [NUM_WALKS-1:0] owed_end;
  logic                 request_waiting;

  assign request_waiting = fab_req_valid && !fab_req_ready;

  always_comb begin
    for (int s = 0; s < NUM_WALKS; s++) begin
      owed_set[s] = reset_rise && slot_read_outstanding[s] && !(request_waiting && request_slot == 5'(s));
      owed_end[s] = slot_beat_seen[s] && response_last;
    end
  end

  // No core reset on the flags. They are cleared only while the fabric domain
  // is in reset too, when the fabric holds no read of the block, and that
  // also gives them a known value at power-up.
  always_ff @(posedge clk) begin
    if (reset && fabric_reset) begin
      read_owed <= '0;
    end else begin
      read_owed <= (read_owed | owed_set) & ~owed_end;
    end
  end

  // GROUP SELECT, STAGE 0: ARBITRATION
  logic [NUM_WALKS-1:0] select_grant;
  logic [4:0]  select_grant_index;
  logic        select_granted;
  logic        fill_free;
  logic        c1_valid;
  logic        c1_may_fill;
  logic        c2_may_fill;
  logic [4:0]  c1_slot;
  logic [NUM_WALKS-1:0] c1_grant;
  logic        fill_valid_q;
  logic        grant_is_entry;

  // A walk result goes straight into the fill register only when the register
  // was reserved for it at arbitration, so at most one fill is in flight.
  assign fill_free = !fill_valid_q && !(c1_valid && c1_may_fill) && !(c2_valid && c2_may_fill);

  atu_walk_arbiter #(.WIDTH(NUM_WALKS)) u_select_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (slot_select_request | (slot_fill_request & {NUM_WALKS{fill_free}})),
    .enable      (1'b1),
    .grant       (select_grant),
    .grant_index (select_grant_index),
    .granted     (select_granted)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid <= 1'b0;
      c1_may_fill <= 1'b0;
    end else begin
      c1_valid <= select_granted && !(|(select_grant & slot_restart));
      c1_may_fill <= select_granted && fill_free && !grant_is_entry;
    end
  end

  always_comb begin
    grant_is_entry = 1'b0;
    for (int s = 0; s < NUM_WALKS; s++) begin
      grant_is_entry = grant_is_entry | (select_grant[s] && slot_select_operation[s] == OPERATION_ENTRY);
    end
  end

  always_ff @(posedge clk) begin
    if (select_granted) begin
      c1_slot <= select_grant_index;
      c1_grant <= select_grant;
    end
  end

  // GROUP SELECT, STAGE 1: SLOT MULTIPLEXER
  logic [1023:0] select_group;
  logic [97:0]   select_record;
  logic [1:0]    select_operation;
  logic          select_secondary;
  logic [2:0]    select_status;
  logic [2:0]    select_index;

  always_comb begin
    select_group = '0;
    select_record = '0;
    select_operation = '0;
    select_secondary = 1'b0;
    select_status = '0;
    select_index = '0;
    for (int s = 0; s < NUM_WALKS; s++) begin
      select_group = select_group | (slot_group[s] & {1024{c1_grant[s]}});
      select_record = select_record | (slot_record[s] & {98{c1_grant[s]}});
      select_operation = select_operation | (slot_select_operation[s] & {2{c1_grant[s]}});
      select_secondary = select_secondary | (slot_secondary[s] & c1_grant[s]);
      select_status = select_status | (slot_fill_status[s] & {3{c1_grant[s]}});
      select_index = select_index | (slot_fill_index[s] & {3{c1_grant[s]}});
    end
  end

  // GROUP SELECT, STAGE 2: COMPARE
  logic [4:0]    c2_slot;
  logic [1023:0] c2_group;
  logic [97:0]   c2_record;
  logic          c2_secondary;
  logic [2:0]    c2_status;
  logic [2:0]    c2_index;
  logic          c2_live;
  logic          match;
  logic [2:0]    match_index;
  logic [127:0]  match_entry;
  logic [39:0]   match_rpage;
  logic          fill_load;
  logic [2:0]    result_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      c2_valid <= 1'b0;
      c2_may_fill <= 1'b0;
    end else begin
      c2_valid <= c1_valid && !restart_by_number[c1_slot];
      c2_may_fill <= c1_valid && c1_may_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_slot <= c1_slot;
      c2_group <= select_group;
      c2_record <= select_record;
      c2_operation <= select_operation;
      c2_secondary <= select_secondary;
      c2_status <= select_status;
      c2_index <= select_index;
    end
  end

  atu_group_match u_group_match (
    .group          (c2_group),
    .walk_context   (c2_record[67:52]),
    .vpage          (c2_record[51:0]),
    .secondary      (c2_secondary),
    .force_select   (c2_operation != OPERATION_COMPARE),
    .force_index    (c2_operation == OPERATION_ENTRY ? c2_record[63:61] : c2_index),
    .match          (match),
    .match_index    (match_index),
    .entry          (match_entry),
    .fragment_rpage (match_rpage)
  );

  always_comb begin
    c2_live = c2_valid && !restart_by_number[c2_slot];
    if (c2_operation == OPERATION_FILL) begin
      result_status = c2_status;
    end else begin
      result_status = match ? STATUS_OK : STATUS_FAULT;
    end
    fill_load = c2_live && c2_may_fill
                && (c2_operation == OPERATION_FILL
                    || (c2_operation == OPERATION_COMPARE && (match || c2_secondary)));
    for (int s = 0; s < NUM_WALKS; s++) begin
      slot_select_done[s] = c2_valid && c2_slot == 5'(s);
    end
  end

  // PTBASE CHANGE
  // A new partition table makes every cached entry stale, and a fetch from the
  // old table must not fill the cache after the clear.
  logic [44:0] ptbase_previous;                 // no reset
  logic        ptbase_changed;

  always_ff @(posedge clk) begin
    ptbase_previous <= ptbase;
  end

  assign ptbase_changed = ptbase != ptbase_previous;

  // PARTITION CACHE WRITE
  logic         entry_write;
  logic [6:0]   entry_partition;
  logic [127:0] entry_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= c2_live && c2_operation == OPERATION_ENTRY;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_live && c2_operation == OPERATION_ENTRY) begin
      entry_partition <= c2_record[67:61];
      entry_data <= match_entry;
    end
  end

  atu_partition_cache u_partition_cache (
    .clk             (clk),
    .reset           (reset),
    .ready           (cache_ready),
    .read_enable     (p1_valid),
    .read_partition  (p1_partition),
    .read_hit        (cache_hit),
    .read_entry      (cache_entry),
    .write_enable    (entry_write),
    .write_partition (entry_partition),
    .write_entry     (entry_data),
    .clear_one       (inval_valid && inval_kind == 2'd2),
    .clear_all       ((inval_valid && inval_kind == 2'd3) || ptbase_changed),
    .clear_partition (inval_context[15:9])
  );

  // FILL REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid_q <= 1'b0;
    end else if (fill_load) begin
      fill_valid_q <= 1'b1;
    end else if (fill_valid_q && (fill_ready || restart_by_number[fill_slot])) begin
      fill_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_slot <= c2_slot;
      fill_record <= c2_record;
      fill_status <= result_status;
      if (result_status == STATUS_OK) begin
        fill_size <= match_entry[3:2];
        fill_rpage <= match_rpage;
        fill_perm <= match_entry[114:112];
        fill_attr <= match_entry[121:115];
        fill_secondary <= c2_secondary;
      end else begin
        fill_size <= '0;
        fill_rpage <= '0;
        fill_perm <= '0;
        fill_attr <= '0;
        fill_secondary <= 1'b0;
      end
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_context = fill_record[67:52];
  assign fill_vpage = fill_record[51:0];

  always_comb begin
    for (int s = 0; s < NUM_WALKS; s++) begin
      slot_fill_taken[s] = fill_valid_q && fill_ready && fill_slot == 5'(s);
      slot_fill_done[s] = fill_done_valid && fill_outcome_slot == 5'(s);
      slot_fill_restart[s] = fill_restart_valid && fill_outcome_slot == 5'(s);
    end
  end

  // WALK SLOTS
  for (genvar s = 0; s < NUM_WALKS; s++) begin : g_slot
    atu_walk_slot u_slot (
      .clk                (clk),
      .reset              (reset),
      .allocate           (slot_allocate[s]),
      .allocate_record    (miss_record),
      .lookup_grant       (lookup_grant[s]),
      .lookup_done        (slot_lookup_done[s]),
      .lookup_hit         (p3_hit),
      .lookup_entry_valid (p3_entry_valid),
      .lookup_block       (lookup_block),
      .read_grant         (read_grant[s]),
      .beat_valid         (slot_beat_valid[s]),
      .beat_last          (response_last),
      .beat_error         (response_error),
      .beat_data          (response_data),
      .select_grant       (select_grant[s]),
      .select_done        (slot_select_done[s]),
      .select_match       (match),
      .select_index       (match_index),
      .select_size        (match_entry[3:2]),
      .select_fill_loaded (fill_load),
      .fill_taken         (slot_fill_taken[s]),
      .fill_done          (slot_fill_done[s]),
      .fill_restart       (slot_fill_restart[s]),
      .partition_refetch  (ptbase_changed),
      .inval_valid        (inval_valid),
      .inval_kind         (inval_kind),
      .inval_size         (inval_size),
      .inval_context      (inval_context),
      .inval_vpage        (inval_vpage),
      .busy               (slot_busy[s]),
      .read_outstanding   (slot_read_outstanding[s]),
      .restart            (slot_restart[s]),
      .lookup_request     (slot_lookup_request[s]),
      .read_request       (slot_read_request[s]),
      .select_request     (slot_select_request[s]),
      .fill_request       (slot_fill_request[s]),
      .select_operation   (slot_select_operation[s]),
      .secondary          (slot_secondary[s]),
      .fill_status        (slot_fill_status[s]),
      .fill_index         (slot_fill_index[s]),
      .fabric_error       (slot_fabric_error[s]),
      .record             (slot_record[s]),
      .read_block         (slot_read_block[s]),
      .group              (slot_group[s])
    );
  end

  // EVENTS AND STATUS
  logic [4:0] busy_count;

  always_comb begin
    busy_count = '0;
    for (int s = 0; s < NUM_WALKS; s++) begin
      busy_count = busy_count + {4'b0, slot_busy[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_walk_started <= 1'b0;
      event_fabric_error <= 1'b0;
      walks_busy <= '0;
    end else begin
      event_walk_started <= miss_valid && miss_ready;
      event_fabric_error <= |slot_fabric_error;
      walks_busy <= busy_count;
    end
  end

endmodule
