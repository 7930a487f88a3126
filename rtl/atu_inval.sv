// Pending-invalidation table: accepts invalidations, drives probes, markers and sweeps, tracks drains and acknowledges.
module atu_inval (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_early,             // reset copy one register ahead, for ready
  // fills of pages above 4 KB
  input  logic          large_fill_taken,        // the arbiter takes such a fill
  input  logic          large_fill_held,         // the fill buffer holds one
  // invalidation port
  input  logic          inv_req_valid,
  output logic          inv_req_ready,
  input  logic [95:0]   inv_req_data,
  output logic          inv_ack_valid,
  input  logic          inv_ack_ready,
  output logic [10:0]   inv_ack_data,
  // drain acknowledgments
  input  logic [3:0]    drain_valid,
  input  logic [19:0]   drain_data,
  // accepted invalidation, to the walker
  output logic          inval_valid,
  output logic [1:0]    inval_kind,
  output logic [1:0]    inval_size,
  output logic [15:0]   inval_context,
  output logic [51:0]   inval_vpage,
  // bring-up after reset
  output logic          ports_open,
  output logic          init_valid,
  output logic [7:0]    init_set,
  input  logic          init_taken,
  output logic          reset_shootdown,
  // operations for stage A
  output logic          probe_valid,
  output logic [2:0]    probe_entry,
  output logic [15:0]   probe_context,
  output logic [51:0]   probe_vpage,
  output logic [1:0]    probe_size,
  output logic [7:0]    probe_set,
  input  logic          probe_taken,
  output logic          marker_valid,
  output logic [2:0]    marker_entry,
  input  logic          marker_taken,
  output logic          sweep_valid,
  output logic          sweep_urgent,
  output logic [7:0]    sweep_set,
  input  logic          sweep_taken,
  input  logic          replay_waiting,
  // active sweep, compared in stage H
  output logic          sweep_active,
  output logic          sweep_generation,
  output logic [1:0]    sweep_kind,
  output logic [1:0]    sweep_size,
  output logic [15:0]   sweep_context,
  output logic [51:0]   sweep_vpage,
  // pending match of the page in stage H
  input  logic [15:0]   query_context,
  input  logic [51:0]   query_vpage,
  input  logic [1:0]    query_size,
  output logic [9:0]    covered,                 // table entries, then the two input buffer slots
  // eviction entry from stage H
  input  logic          evict_request,
  input  logic [15:0]   evict_context,
  input  logic [51:0]   evict_vpage,
  input  logic [1:0]    evict_size,
  input  logic          evict_error,
  output logic          evict_granted,
  output logic [2:0]    evict_entry,
  input  logic          entry_reserved,          // an eviction or error clear is eligible in A or on its way
  // error clear entry from stage E
  input  logic          clear_request,
  input  logic [15:0]   clear_context,
  input  logic [51:0]   clear_vpage,
  input  logic [1:0]    clear_size,
  input  logic          clear_parity,            // held ways with a tag parity error, cleared at E already
  output logic          clear_granted,
  // completions from stage E
  input  logic          done_valid,
  input  logic [2:0]    done_entry,
  input  logic [7:0]    done_drain,
  input  logic          done_cleared,
  input  logic          done_widen,
  input  logic          scan_valid,
  input  logic [7:0]    scan_set,
  input  logic          scan_generation,
  input  logic          scan_large,              // the scanned set keeps a valid entry above 4 KB
  // state
  output logic [9:0]    pending_valid,           // bit order of covered
  output logic [9:0]    pending_freed,
  output logic          table_free,
  output logic [591:0]  entry_payload,
  output logic [3:0]    pending_count,
  output logic          event_inval,
  output logic          event_protocol
);

  import atu_pkg::*;

  // ENTRIES
  logic [NUM_ENTRIES-1:0] entry_valid;
  logic [NUM_ENTRIES-1:0] entry_request;        // acknowledged, not an eviction or error clear
  logic [NUM_ENTRIES-1:0] entry_widened;        // shootdowns carry kind all and the error bit
  logic [NUM_ENTRIES-1:0] entry_need_probe;
  logic [NUM_ENTRIES-1:0] entry_need_marker;
  logic [NUM_ENTRIES-1:0] entry_need_sweep;
  logic [NUM_ENTRIES-1:0] entry_busy;           // probe or marker between A and E
  logic [NUM_ENTRIES-1:0] entry_cleared;
  logic [7:0]             entry_drain [NUM_ENTRIES];
  logic [7:0]             entry_depend [NUM_ENTRIES];
  logic [1:0]             entry_kind [NUM_ENTRIES];   // no reset from here on
  logic [1:0]             entry_size [NUM_ENTRIES];
  logic [15:0]            entry_context [NUM_ENTRIES];
  logic [51:0]            entry_vpage [NUM_ENTRIES];
  logic [9:0]             entry_id [NUM_ENTRIES];
  logic [NUM_ENTRIES-1:0][NUM_ENTRIES-1:0] entry_older;  // valid entries allocated before this one
  logic                   large_pages_cached;
  logic                   large_seen;
  logic [NUM_ENTRIES-1:0] table_freed;

  // AGE ORDER
  // Exactly one entry is allocated per cycle, so the candidates that have
  // no older candidate are a single entry.
  function automatic logic [NUM_ENTRIES-1:0] oldest(input logic [NUM_ENTRIES-1:0] candidates,
                                                    input logic [NUM_ENTRIES-1:0][NUM_ENTRIES-1:0] older);
    for (int i = 0; i < NUM_ENTRIES; i++)
      oldest[i] = candidates[i] && (older[i] & candidates) == '0;
  endfunction

  // WIDENING
  // A widened entry covers every page until it retires. A widening at E
  // reaches entry_widened only at the end of its cycle, so the dependencies
  // taken in that cycle count it from done_widen.
  logic [1:0]             entry_kind_now [NUM_ENTRIES];
  logic [NUM_ENTRIES-1:0] widening;
  logic [NUM_ENTRIES-1:0] widened_next;

  always_comb begin
    for (int i = 0; i < NUM_ENTRIES; i++)
      entry_kind_now[i] = entry_widened[i] ? KIND_ALL : entry_kind[i];
  end

  assign widening = done_valid && done_widen ? NUM_ENTRIES'(1) << done_entry : '0;
  assign widened_next = entry_widened | widening;

  assign table_free = entry_valid != '1;

  // INVALIDATION INPUT
  // A two-entry skid buffer at the south pins; the table is the register
  // on the way north. An invalidation that waits here for a free entry
  // still takes effect from the edge after its acceptance: the walker is
  // told from the pins, and the pending match at H covers the buffer.
  logic [95:0] skid_data [2];                   // no reset
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_full;
  logic [1:0]  skid_left;
  logic [1:0]  skid_armed;                      // well-formed, held since the edge after acceptance
  logic [95:0] head;
  logic        head_valid;
  logic        head_malformed;

  assign skid_push = inv_req_valid && inv_req_ready;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign head = skid_data[skid_read_pointer];
  assign head_valid = skid_count != 2'd0;
  assign head_malformed = head[95:82] != 14'b0;

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid_slot
    assign skid_full[slot] = skid_count == 2'd2 || (skid_count == 2'd1 && skid_read_pointer == 1'(slot));
    assign skid_left[slot] = skid_pop && skid_read_pointer == 1'(slot);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_armed <= '0;
    end
    else begin
      skid_count <= skid_count_next;
      if (skid_push)
        skid_write_pointer <= !skid_write_pointer;
      if (skid_pop)
        skid_read_pointer <= !skid_read_pointer;
      for (int slot = 0; slot < 2; slot++)
        skid_armed[slot] <= skid_full[slot] && !skid_left[slot] && skid_data[slot][95:82] == 14'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push && !skid_write_pointer)
      skid_data[0] <= inv_req_data;
    if (skid_push && skid_write_pointer)
      skid_data[1] <= inv_req_data;
  end

  always_ff @(posedge clk) begin
    if (reset_early)
      inv_req_ready <= 1'b0;
    else
      inv_req_ready <= ports_open && skid_count_next != 2'd2;
  end

  // ALLOCATION
  // One entry per cycle: an error clear from E first, then an eviction from
  // H, then the invalidation at the head of the skid buffer. The last free
  // entry is kept while the arbiter reserves it for a held-victim read or an
  // error-clear replay, or with the table full the skid buffer would take
  // every entry that frees before that operation reaches its allocation.
  logic [NUM_ENTRIES-1:0] free_entry;
  logic                   last_free;
  logic [NUM_ENTRIES-1:0] allocate;
  logic [2:0]             free_index;
  logic                   allocate_clear;
  logic                   allocate_evict;
  logic                   allocate_request;
  logic [1:0]             new_kind;
  logic [1:0]             new_size;
  logic [15:0]            new_context;
  logic [51:0]            new_vpage;
  logic [7:0]             new_depend;
  logic                   new_probe;
  logic                   new_sweep;
  logic                   new_marker;
  logic                   ack_load_error;

  assign free_entry = first_one(~entry_valid);
  assign last_free = free_entry == ~entry_valid;
  assign free_index = encode8(free_entry);
  assign allocate_clear = clear_request && table_free;
  assign allocate_evict = evict_request && !clear_request && table_free;
  assign allocate_request = head_valid && !head_malformed && !clear_request && !evict_request
                            && !(entry_reserved && last_free) && table_free;
  assign allocate = allocate_clear || allocate_evict || allocate_request ? free_entry : '0;
  assign clear_granted = allocate_clear;
  assign evict_granted = allocate_evict;
  assign evict_entry = free_index;
  assign skid_pop = allocate_request || ack_load_error;

  always_comb begin
    if (allocate_clear) begin
      new_kind = KIND_PAGE;
      new_size = clear_size;
      new_context = clear_context;
      new_vpage = clear_vpage;
    end
    else if (allocate_evict) begin
      new_kind = KIND_PAGE;
      new_size = evict_size;
      new_context = evict_context;
      new_vpage = evict_vpage;
    end
    else begin
      new_kind = head[69:68];
      new_size = head[71:70];
      new_context = head[67:52];
      new_vpage = head[51:0];
    end
    new_probe = (allocate_clear && !clear_parity)
                || (allocate_request && head[69:68] == KIND_PAGE && head[71:70] == 2'd0 && !large_pages_cached);
    new_sweep = allocate_request && !new_probe;
    new_marker = new_sweep || (allocate_clear && clear_parity);
  end

  // Only an invalidation request waits for older entries, so the overlap is
  // taken from the skid buffer alone and stays off the paths from H. The
  // widening from E joins it last.
  always_comb begin
    for (int i = 0; i < NUM_ENTRIES; i++)
      new_depend[i] = entry_valid[i] && !table_freed[i]
                      && (widened_next[i]
                          || entries_overlap(entry_kind[i], entry_size[i], entry_context[i], entry_vpage[i],
                                             head[69:68], head[71:70], head[67:52], head[51:0]));
  end

  // EVICTIONS AHEAD OF A CLEAR
  // An eviction can take the holders of a page that an invalidation has yet
  // to clear, and the invalidation then finds nothing. Every invalidation
  // not cleared when the eviction is allocated therefore waits for it if the
  // pages overlap. The overlap is taken a cycle later from the new entry,
  // and every acknowledgment waits in that cycle.
  logic                   evicted;
  logic [2:0]             evicted_index;
  logic [NUM_ENTRIES-1:0] evicted_before_clear;
  logic [NUM_ENTRIES-1:0] evict_depend;

  always_ff @(posedge clk) begin
    if (reset)
      evicted <= 1'b0;
    else
      evicted <= allocate_clear || allocate_evict;
    evicted_index <= free_index;
    evicted_before_clear <= entry_valid & entry_request & ~entry_cleared;
  end

  // An eviction whose reverse-map word is unreadable widens at its E, which
  // is this cycle.
  always_comb begin
    for (int i = 0; i < NUM_ENTRIES; i++)
      evict_depend[i] = evicted && evicted_before_clear[i]
                        && (widened_next[i] || widened_next[evicted_index]
                            || entries_overlap(entry_kind[i], entry_size[i], entry_context[i], entry_vpage[i],
                                               entry_kind[evicted_index], entry_size[evicted_index],
                                               entry_context[evicted_index], entry_vpage[evicted_index]));
  end

  // PENDING MATCH
  // Table entries first, then the well-formed invalidations that wait in
  // the skid buffer. Both come from flops, since H has one cycle.
  always_comb begin
    for (int i = 0; i < NUM_ENTRIES; i++)
      covered[i] = entry_valid[i] && entry_covers(entry_kind_now[i], entry_size[i], entry_context[i], entry_vpage[i],
                                                  query_context, query_vpage, query_size);
    for (int slot = 0; slot < 2; slot++)
      covered[NUM_ENTRIES + slot] = skid_armed[slot]
                                    && entry_covers(skid_data[slot][69:68], skid_data[slot][71:70],
                                                    skid_data[slot][67:52], skid_data[slot][51:0],
                                                    query_context, query_vpage, query_size);
  end

  assign pending_valid = {skid_armed, entry_valid};
  assign pending_freed = {skid_left, table_freed};

  // PROBES AND MARKERS
  // Probes, markers, sweeps and acknowledgments are served oldest first, so
  // that no entry waits for one allocated after it.
  logic [NUM_ENTRIES-1:0] probe_pick;
  logic [NUM_ENTRIES-1:0] marker_pick;

  assign probe_pick = oldest(entry_need_probe, entry_older);
  assign marker_pick = oldest(entry_need_marker, entry_older);
  assign probe_valid = entry_need_probe != '0;
  assign probe_entry = encode8(probe_pick);
  assign probe_context = entry_context[probe_entry];
  assign probe_vpage = entry_vpage[probe_entry];
  assign probe_size = entry_size[probe_entry];
  assign marker_valid = entry_need_marker != '0;
  assign marker_entry = encode8(marker_pick);

  atu_set_hash u_probe_hash (
    .lookup_context (probe_context),
    .lookup_vpage   (probe_vpage),
    .set_index      (probe_set)
  );

  // SWEEP
  // Every operation that reads a set while a sweep is active also compares
  // its ways with the sweep and marks the set as scanned. The sweep's own
  // operations visit only the sets that traffic has left, taking idle slots
  // until the sweep is old, and then every other slot.
  logic [2:0]   sweep_entry;
  logic [8:0]   sweep_pointer;
  logic [255:0] sweep_scanned;
  logic [10:0]  sweep_age;
  logic [2:0]   sweep_finish;
  logic         sweep_start;
  logic         sweep_done;
  logic [NUM_ENTRIES-1:0] sweep_pick;
  logic [2:0]   sweep_pick_index;
  logic         pointer_scanned;

  assign sweep_pick = oldest(entry_need_sweep, entry_older);
  assign sweep_pick_index = encode8(sweep_pick);
  assign sweep_start = !sweep_active && entry_need_sweep != '0;
  assign pointer_scanned = sweep_scanned[sweep_pointer[7:0]];
  assign sweep_valid = sweep_active && !sweep_pointer[8] && !pointer_scanned;
  assign sweep_set = sweep_pointer[7:0];
  assign sweep_urgent = sweep_age[10] || sweep_kind == KIND_ALL || replay_waiting;
  assign sweep_done = sweep_active && sweep_pointer[8] && sweep_finish == 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      sweep_generation <= 1'b0;
    end
    else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_generation <= !sweep_generation;
    end
    else if (sweep_done)
      sweep_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_entry <= sweep_pick_index;
      sweep_kind <= entry_kind[sweep_pick_index];
      sweep_size <= entry_size[sweep_pick_index];
      sweep_context <= entry_context[sweep_pick_index];
      sweep_vpage <= entry_vpage[sweep_pick_index];
      sweep_pointer <= '0;
      sweep_scanned <= '0;
      sweep_age <= '0;
      sweep_finish <= '0;
    end
    else begin
      if (!sweep_age[10])
        sweep_age <= sweep_age + 11'd1;
      if (!sweep_pointer[8] && (pointer_scanned || sweep_taken))
        sweep_pointer <= sweep_pointer + 9'd1;
      if (sweep_pointer[8] && sweep_finish != 3'd4)
        sweep_finish <= sweep_finish + 3'd1;
      if (scan_valid && scan_generation == sweep_generation)
        sweep_scanned[scan_set] <= 1'b1;
    end
  end

  // LARGE PAGES CACHED
  // A 4 KB invalidation must also remove the other fragments of a cached
  // larger page, which sit in other sets, so it sweeps while such a page may
  // be cached. The flag is set by every large-page fill and cleared by a
  // sweep that leaves no large page in any set and saw no large-page fill
  // in flight.
  always_ff @(posedge clk) begin
    if (reset)
      large_pages_cached <= 1'b0;
    else if (large_fill_taken)
      large_pages_cached <= 1'b1;
    else if (sweep_done && !large_seen)
      large_pages_cached <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (sweep_start)
      large_seen <= large_fill_held;
    else if (large_fill_held || (scan_valid && scan_generation == sweep_generation && scan_large))
      large_seen <= 1'b1;
  end

  // DRAIN ACKNOWLEDGMENTS
  logic [3:0]  drain_valid_q;
  logic [19:0] drain_data_q;
  logic [7:0]  drained [NUM_ENTRIES];
  logic [7:0]  reset_drained;
  logic [7:0]  reset_acknowledged;

  always_ff @(posedge clk) begin
    if (reset)
      drain_valid_q <= '0;
    else
      drain_valid_q <= drain_valid;
    drain_data_q <= drain_data;
  end

  always_comb begin
    reset_drained = '0;
    for (int i = 0; i < NUM_ENTRIES; i++)
      drained[i] = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (drain_valid_q[p]) begin
        for (int i = 0; i < NUM_ENTRIES; i++) begin
          if (ports_open && drain_data_q[5*p +: 4] == 4'(i))
            drained[i][2*p + 32'(drain_data_q[5*p + 4])] = 1'b1;
        end
        if (!ports_open && drain_data_q[5*p +: 4] == 4'd15)
          reset_drained[2*p + 32'(drain_data_q[5*p + 4])] = 1'b1;
      end
    end
  end

  // BRING-UP
  localparam logic [2:0] BRING_SWEEP = 3'd0;
  localparam logic [2:0] BRING_SETTLE = 3'd1;
  localparam logic [2:0] BRING_SHOOT = 3'd2;
  localparam logic [2:0] BRING_WAIT = 3'd3;
  localparam logic [2:0] BRING_OPEN = 3'd4;

  logic [2:0] bring_state;
  logic [8:0] bring_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      bring_state <= BRING_SWEEP;
      bring_count <= '0;
      reset_acknowledged <= '0;
      ports_open <= 1'b0;
    end
    else begin
      case (bring_state)
        BRING_SWEEP:
          if (init_taken) begin
            bring_count <= bring_count + 9'd1;
            if (bring_count == 9'd255) begin
              bring_state <= BRING_SETTLE;
              bring_count <= '0;
            end
          end
        BRING_SETTLE: begin
          bring_count <= bring_count + 9'd1;
          if (bring_count == 9'd4)
            bring_state <= BRING_SHOOT;
        end
        BRING_SHOOT:
          bring_state <= BRING_WAIT;
        BRING_WAIT: begin
          reset_acknowledged <= reset_acknowledged | reset_drained;
          if ((reset_acknowledged | reset_drained) == 8'hff) begin
            bring_state <= BRING_OPEN;
            ports_open <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  assign init_valid = bring_state == BRING_SWEEP;
  assign init_set = bring_count[7:0];
  assign reset_shootdown = bring_state == BRING_SHOOT;

  // RETIREMENT AND ACKNOWLEDGMENT
  logic [NUM_ENTRIES-1:0] finished;
  logic [NUM_ENTRIES-1:0] ack_ready;
  logic [NUM_ENTRIES-1:0] ack_pick;
  logic                   ack_load;
  logic                   ack_load_entry;
  logic                   ack_push;
  logic [10:0]            ack_push_data;
  logic                   ack_output_load;
  logic                   ack_spare_valid;
  logic [10:0]            ack_spare_data;

  always_comb begin
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      finished[i] = entry_valid[i] && entry_cleared[i] && (entry_drain[i] & ~drained[i]) == 8'b0
                    && !entry_need_probe[i] && !entry_need_marker[i] && !entry_need_sweep[i] && !entry_busy[i];
      ack_ready[i] = finished[i] && entry_request[i] && entry_depend[i] == 8'b0 && !evicted;
    end
  end

  assign ack_pick = oldest(ack_ready, entry_older);
  assign ack_load = !ack_spare_valid;
  assign ack_load_entry = ack_load && ack_pick != '0;
  assign ack_load_error = ack_load && ack_pick == '0 && head_valid && head_malformed;
  assign table_freed = (finished & ~entry_request) | (ack_load_entry ? ack_pick : '0);
  assign ack_push = ack_load_entry || ack_load_error;
  assign ack_push_data = ack_load_entry ? {1'b0, entry_id[encode8(ack_pick)]} : {1'b1, head[81:72]};

  // ACKNOWLEDGMENT OUTPUT
  // A spare register behind the output register takes an acknowledgment
  // while the output waits, so the table retires entries from flops alone
  // and inv_ack_ready, which arrives late, only moves the two registers.
  assign ack_output_load = !inv_ack_valid || inv_ack_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      inv_ack_valid <= 1'b0;
      ack_spare_valid <= 1'b0;
    end
    else if (ack_output_load) begin
      inv_ack_valid <= ack_spare_valid || ack_push;
      ack_spare_valid <= 1'b0;
    end
    else if (ack_push)
      ack_spare_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (ack_output_load && (ack_spare_valid || ack_push))
      inv_ack_data <= ack_spare_valid ? ack_spare_data : ack_push_data;
    if (ack_push && !ack_output_load)
      ack_spare_data <= ack_push_data;
  end

  assign event_inval = ack_load_entry;
  assign event_protocol = ack_load_error;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_need_probe <= '0;
      entry_need_marker <= '0;
      entry_need_sweep <= '0;
      entry_busy <= '0;
    end
    else begin
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        if (allocate[i]) begin
          entry_valid[i] <= 1'b1;
          entry_need_probe[i] <= new_probe;
          entry_need_marker[i] <= new_marker;
          entry_need_sweep[i] <= new_sweep;
          entry_busy[i] <= 1'b0;
        end
        else begin
          if (table_freed[i])
            entry_valid[i] <= 1'b0;
          if (probe_taken && probe_pick[i])
            entry_need_probe[i] <= 1'b0;
          if (marker_taken && marker_pick[i])
            entry_need_marker[i] <= 1'b0;
          if (sweep_done && sweep_entry == 3'(i))
            entry_need_sweep[i] <= 1'b0;
          if ((probe_taken && probe_pick[i]) || (marker_taken && marker_pick[i]))
            entry_busy[i] <= 1'b1;
          else if (done_valid && done_entry == 3'(i))
            entry_busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      if (allocate[i]) begin
        entry_request[i] <= allocate_request;
        // A clear of a parity error shoots every unit down through a marker,
        // with its way cleared already and its page unknown.
        entry_widened[i] <= (allocate_evict && evict_error) || (allocate_clear && clear_parity);
        entry_cleared[i] <= allocate_clear && clear_parity;
        entry_drain[i] <= '0;
        entry_depend[i] <= allocate_request ? new_depend : 8'b0;
        entry_older[i] <= entry_valid & ~table_freed;
        entry_kind[i] <= new_kind;
        entry_size[i] <= new_size;
        entry_context[i] <= new_context;
        entry_vpage[i] <= new_vpage;
        entry_id[i] <= head[81:72];
      end
      else begin
        entry_drain[i] <= (entry_drain[i] & ~drained[i]) | (done_valid && done_entry == 3'(i) ? done_drain : 8'b0);
        entry_depend[i] <= (entry_depend[i] | (evict_depend[i] ? 8'(1) << evicted_index : 8'b0)
                            | (entry_request[i] ? entry_older[i] & widening : 8'b0)) & ~table_freed;
        entry_older[i] <= entry_older[i] & ~table_freed;
        if (done_valid && done_entry == 3'(i)) begin
          entry_cleared[i] <= entry_cleared[i] || done_cleared;
          entry_widened[i] <= entry_widened[i] || done_widen;
        end
        if (sweep_done && sweep_entry == 3'(i))
          entry_cleared[i] <= 1'b1;
      end
    end
  end

  // WALKER BROADCAST
  // Registered from the pins at acceptance, so that walks restart whether
  // or not a table entry is free.
  always_ff @(posedge clk) begin
    if (reset)
      inval_valid <= 1'b0;
    else
      inval_valid <= skid_push && inv_req_data[95:82] == 14'b0;
    if (skid_push) begin
      inval_kind <= inv_req_data[69:68];
      inval_size <= inv_req_data[71:70];
      inval_context <= inv_req_data[67:52];
      inval_vpage <= inv_req_data[51:0];
    end
  end

  // SHOOTDOWN PAYLOADS
  for (genvar i = 0; i < NUM_ENTRIES; i++) begin : g_payload
    assign entry_payload[PAYLOAD_WIDTH*i +: PAYLOAD_WIDTH] = {entry_widened[i], !entry_request[i], entry_size[i],
                                                              entry_widened[i] ? KIND_ALL : entry_kind[i],
                                                              entry_context[i], entry_vpage[i]};
  end

  always_comb begin
    pending_count = '0;
    for (int i = 0; i < NUM_ENTRIES; i++)
      pending_count = pending_count + 4'(entry_valid[i]);
  end

endmodule
