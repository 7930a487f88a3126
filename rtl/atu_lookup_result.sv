// Stage E: corrects the data, checks permissions and decides each operation's outcome.
module atu_lookup_result (
  // operation in E
  input  logic          e_valid,
  input  logic [3:0]    e_op,
  input  logic [7:0]    e_set,
  input  logic [1:0]    e_port,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]   e_request,              // [95] is zero in a well-formed request
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]    e_entry,
  input  logic          e_replayed,
  input  logic [7:0]    e_row_valid,
  input  logic [7:0]    e_row_held,
  input  logic [6:0]    e_row_tree,
  // row write of stage W and held clear, landing at the end of this cycle
  input  logic          w_write,
  input  logic [7:0]    w_set,
  input  logic [7:0]    w_row_valid,
  input  logic [7:0]    w_row_held,
  input  logic [6:0]    w_row_tree,
  input  logic          held_clear,
  input  logic [7:0]    held_clear_set,
  input  logic [2:0]    held_clear_way,
  input  logic [1:0]    e_fill_pass,
  input  logic [2:0]    e_victim,
  input  logic          e_install,
  input  logic [9:0]    e_covered,
  input  logic          e_hit,
  input  logic [2:0]    e_hit_way,
  input  logic [1:0]    e_size,
  input  logic [127:71] e_word,
  input  logic [31:0]   e_rmap,
  input  logic [7:0]    e_forward_set,
  input  logic [7:0]    e_forward_clear,
  input  logic [7:0]    e_probe_match,
  input  logic          e_probe_multiple,
  input  logic          e_probe_parity,
  input  logic [7:0]    e_sweep_clear,
  input  logic          e_scan,
  input  logic          sweep_all,              // the running sweep is of kind all
  input  logic [7:0]    e_parity_ways,
  input  logic          e_evict_granted,
  // fill buffer
  input  logic [49:0]   fill_data,              // attributes, permissions, real page
  input  logic [1:0]    fill_size,
  input  logic          fill_permitted,
  input  logic [2:0]    fill_status,
  input  logic [4:0]    fill_slot,
  output logic          fill_victim_evicted,
  output logic          fill_victim_retry,
  output logic          fill_finished,
  // walker
  input  logic          walk_match,
  input  logic [4:0]    walk_slot,
  output logic          miss_valid,
  input  logic          miss_ready,
  output logic [97:0]   miss_record,
  output logic          fill_done_valid,
  output logic          fill_restart_valid,
  output logic [4:0]    fill_outcome_slot,
  // pending-invalidation table
  input  logic [9:0]    pending_valid,          // table entries, then the input buffer
  input  logic [9:0]    pending_freed,
  output logic          clear_request,          // uncorrectable entry or tag parity error with holders
  output logic          clear_parity,           // the clear is for held ways with a tag parity error
  output logic [15:0]   clear_context,
  output logic [51:0]   clear_vpage,
  output logic [1:0]    clear_size,
  input  logic          clear_granted,
  output logic          done_valid,
  output logic [2:0]    done_entry,
  output logic [7:0]    done_drain,
  output logic          done_cleared,
  output logic          done_widen,
  output logic          scan_valid,
  // response
  output logic          response_valid,
  output logic [1:0]    response_port,
  output logic [79:0]   response_data,
  // shootdowns
  output logic [3:0]    shootdown_valid,
  output logic [7:0]    shootdown_units,
  // holder update
  output logic          update_valid,
  output logic [2:0]    update_way,
  output logic [7:0]    update_set,
  output logic [7:0]    update_set_bits,
  output logic [7:0]    update_clear_bits,
  output logic          update_blind,
  output logic [17:0]   update_tag,
  // flop row
  output logic          row_write,
  output logic [7:0]    row_valid,
  output logic [7:0]    row_held,
  output logic [6:0]    row_tree,
  // parking
  output logic          park_valid,
  output logic [1:0]    park_reason,
  output logic [9:0]    park_entries,
  output logic [4:0]    park_slot,
  // events
  output logic [5:0]    error_event,
  output logic [2:0]    error_way,
  output logic [6:0]    error_syndrome,
  output logic          event_lookup,
  output logic          event_hit
);

  import atu_pkg::*;

  // DECODE
  logic [49:0] data_corrected;
  logic [6:0]  data_syndrome;
  logic        data_single;
  logic        data_double;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] rmap_corrected;                  // the tag check is used by the controller only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  rmap_syndrome;
  logic        rmap_single;
  logic        rmap_double;

  atu_secded_decode #(.DATA_WIDTH(50), .CHECK_WIDTH(7)) u_data_decode (
    .data           (e_word[120:71]),
    .check          (e_word[127:121]),
    .corrected_data (data_corrected),
    .syndrome       (data_syndrome),
    .single_error   (data_single),
    .double_error   (data_double)
  );

  atu_secded_decode #(.DATA_WIDTH(26), .CHECK_WIDTH(6)) u_rmap_decode (
    .data           (e_rmap[25:0]),
    .check          (e_rmap[31:26]),
    .corrected_data (rmap_corrected),
    .syndrome       (rmap_syndrome),
    .single_error   (rmap_single),
    .double_error   (rmap_double)
  );

  // ROW BYPASS
  // The row is written back through W, so the write that W makes now and
  // the held clear are taken in first.
  logic       row_same;
  logic [7:0] clear_mask;
  logic [7:0] row_valid_now;
  logic [7:0] row_held_now;
  logic [6:0] row_tree_now;

  assign row_same = w_write && w_set == e_set;
  assign clear_mask = held_clear && held_clear_set == e_set ? 8'(1) << held_clear_way : 8'b0;
  assign row_valid_now = row_same ? w_row_valid : e_row_valid;
  assign row_held_now = (row_same ? w_row_held : e_row_held) & ~clear_mask;
  assign row_tree_now = row_same ? w_row_tree : e_row_tree;

  // FIELDS
  logic [2:0]  unit;
  logic [7:0]  unit_bit;
  logic [1:0]  access;
  logic [39:0] hit_rpage;
  logic [2:0]  hit_perm;
  logic [6:0]  hit_attr;
  logic [1:0]  hit_size;
  logic        hit_permitted;
  logic        hit_held;
  logic [7:0]  hit_way_bit;
  logic [7:0]  victim_bit;
  logic [7:0]  holders;
  logic        rmap_used;
  logic        any_covered;

  assign unit = {e_port, e_request[70]};
  assign unit_bit = 8'(1) << unit;
  assign access = e_request[72:71];
  assign hit_rpage = data_corrected[39:0];
  assign hit_perm = data_corrected[42:40];
  assign hit_attr = data_corrected[49:43];
  assign hit_size = e_size;
  assign hit_permitted = access != 2'd3 && hit_perm[access];
  assign hit_held = row_held_now[e_hit_way];
  assign hit_way_bit = 8'(1) << e_hit_way;
  assign victim_bit = 8'(1) << e_victim;
  assign any_covered = e_covered != 10'b0;

  // An unreadable reverse-map word means that every unit holds the entry,
  // and so does a probe that matches more than one way.
  always_comb begin
    if (rmap_double || (e_op == OP_PROBE && e_probe_multiple))
      holders = 8'hff;
    else
      holders = (rmap_corrected[7:0] & ~e_forward_clear) | e_forward_set;
    if (e_op == OP_PROBE && e_probe_match == 8'b0)
      holders = 8'b0;
  end

  assign rmap_used = e_valid && ((e_op == OP_PROBE && e_probe_match != 8'b0) || (e_op == OP_FILL && e_fill_pass == FILL_VICTIM));

  // OUTCOME
  logic        checkout;
  logic        checkout_park_covered;
  logic        checkout_hit;
  logic        checkout_miss;
  logic        data_error_held;
  logic        respond;
  logic [2:0]  status;
  logic        respond_hit;
  logic        respond_translation;
  logic        respond_handle;
  logic [39:0] respond_rpage;
  logic [1:0]  respond_size;
  logic [2:0]  respond_perm;
  logic [6:0]  respond_attr;
  logic [2:0]  respond_way;
  logic        fill_op;
  logic        fill_restart;

  assign checkout = e_valid && e_op == OP_CHECKOUT;
  assign checkout_park_covered = checkout && any_covered;
  assign checkout_hit = checkout && !any_covered && e_hit;
  assign checkout_miss = checkout && !any_covered && !e_hit;
  assign data_error_held = checkout_hit && data_double && hit_held;
  assign fill_op = e_valid && e_op == OP_FILL;
  assign fill_restart = fill_op && e_fill_pass != FILL_VICTIM && !e_install;

  // A held way with a tag parity error may hold any page, so a sweep other
  // than kind all does not clear it under its own kind. An operation that
  // reads the set for the sweep, and sends no shootdowns of its own, clears
  // it through an error-clear entry that is widened to kind all. While the
  // table is full the way stays and later readers try again.
  logic [7:0] parity_held;
  logic       parity_clear;

  assign parity_held = e_parity_ways & row_valid_now & row_held_now;
  assign parity_clear = e_scan && !sweep_all && e_op != OP_PROBE && !(e_op == OP_FILL && e_fill_pass == FILL_VICTIM)
                        && parity_held != 8'b0 && !data_error_held;

  assign clear_request = data_error_held || parity_clear;
  assign clear_parity = !data_error_held;
  assign clear_context = e_request[67:52];
  assign clear_vpage = e_request[51:0];
  assign clear_size = hit_size;

  always_comb begin
    respond = 1'b0;
    status = STATUS_OK;
    respond_hit = 1'b0;
    respond_translation = 1'b0;
    respond_handle = 1'b0;
    respond_rpage = hit_rpage;
    respond_size = hit_size;
    respond_perm = hit_perm;
    respond_attr = hit_attr;
    respond_way = e_hit_way;
    if (checkout_hit) begin
      respond = !data_error_held || clear_granted;
      respond_hit = 1'b1;
      if (data_double)
        status = STATUS_DATA;
      else if (!hit_permitted)
        status = STATUS_DENIED;
      else begin
        respond_translation = 1'b1;
        respond_handle = 1'b1;
      end
    end
    if (e_valid && e_op == OP_RELEASE) begin
      respond = 1'b1;
      respond_handle = 1'b1;
      status = e_hit ? STATUS_RELEASED : STATUS_STALE;
    end
    if (e_valid && e_op == OP_PROTOCOL) begin
      respond = 1'b1;
      status = STATUS_PROTOCOL;
    end
    if (fill_op && e_fill_pass != FILL_VICTIM && e_install) begin
      respond = 1'b1;
      respond_rpage = fill_data[39:0];
      respond_size = fill_size;
      respond_perm = fill_data[42:40];
      respond_attr = fill_data[49:43];
      respond_way = e_victim;
      if (e_fill_pass == FILL_ANSWER)
        status = fill_status;
      else if (!fill_permitted)
        status = STATUS_DENIED;
      else begin
        respond_translation = 1'b1;
        respond_handle = 1'b1;
      end
    end
  end

  assign response_valid = respond;
  assign response_port = e_port;
  assign response_data = {e_replayed,
                          respond_hit && data_single && !data_double,
                          respond_hit,
                          status,
                          e_request[70],
                          e_request[82:73],
                          respond_handle ? (e_op == OP_RELEASE ? e_request[93:83] : {respond_way, e_set}) : 11'b0,
                          respond_translation ? {respond_attr, respond_perm, respond_size, respond_rpage} : 52'b0};

  // WALKS
  assign miss_valid = checkout_miss && !walk_match;
  assign miss_record = {e_port, e_replayed, e_request[94:0]};
  assign fill_done_valid = fill_op && e_fill_pass != FILL_VICTIM && e_install;
  assign fill_restart_valid = fill_restart;
  assign fill_outcome_slot = fill_slot;
  assign fill_victim_evicted = fill_op && e_fill_pass == FILL_VICTIM && e_evict_granted;
  assign fill_victim_retry = fill_op && e_fill_pass == FILL_VICTIM && !e_evict_granted;
  assign fill_finished = fill_op && e_fill_pass != FILL_VICTIM;

  // PARKING
  always_comb begin
    park_valid = 1'b0;
    park_reason = WAIT_ENTRIES;
    park_entries = e_covered & pending_valid & ~pending_freed;
    park_slot = walk_slot;
    if (checkout_park_covered)
      park_valid = 1'b1;
    if (data_error_held && !clear_granted) begin
      park_valid = 1'b1;
      park_reason = WAIT_ANY_ENTRY;
    end
    if (checkout_miss && walk_match) begin
      park_valid = 1'b1;
      park_reason = WAIT_SLOT;
    end
    if (miss_valid && !miss_ready) begin
      park_valid = 1'b1;
      park_reason = WAIT_ANY_SLOT;
    end
  end

  // HOLDER UPDATES
  // A checkout of an entry without holders writes its reverse-map word
  // whole, without reading it first.
  logic record_holder;
  logic release_holder;

  assign record_holder = checkout_hit && !data_double && hit_permitted;
  assign release_holder = e_valid && e_op == OP_RELEASE && e_hit;

  assign update_valid = record_holder || release_holder;
  assign update_way = e_hit_way;
  assign update_set = e_set;
  assign update_set_bits = record_holder ? unit_bit : 8'b0;
  assign update_clear_bits = release_holder ? unit_bit : 8'b0;
  assign update_blind = record_holder && !hit_held;
  assign update_tag = fold18(e_request[67:52], e_request[51:0]);

  // TABLE
  always_comb begin
    done_valid = 1'b0;
    done_drain = holders;
    done_cleared = 1'b1;
    done_widen = rmap_double || e_probe_parity;
    if (e_valid && e_op == OP_PROBE)
      done_valid = 1'b1;
    if (fill_op && e_fill_pass == FILL_VICTIM && e_evict_granted) begin
      done_valid = 1'b1;
      done_widen = rmap_double;
    end
    if (e_valid && e_op == OP_MARKER) begin
      done_valid = 1'b1;
      done_drain = 8'hff;
      done_cleared = 1'b0;
      done_widen = 1'b0;
    end
  end

  assign done_entry = e_entry;
  assign scan_valid = e_scan;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_shootdown
    assign shootdown_valid[p] = done_valid && done_drain[2*p +: 2] != 2'b00;
  end
  assign shootdown_units = done_drain;

  // FLOP ROW
  // Every operation that read the set writes its row back. Ways that the
  // active sweep matches are cleared, and so is a way with a tag parity
  // error that has no holders, since nothing can hit it.
  //
  // A sweep other than kind all leaves a held way with a tag parity error,
  // whatever its flipped tag reads as, because its entry would not cover
  // the page that the way really held. Only a widened entry clears it.
  logic [7:0] clear_ways;
  logic [7:0] set_ways;

  always_comb begin
    clear_ways = (e_scan ? e_sweep_clear & ~(sweep_all ? 8'b0 : parity_held) : 8'b0) | (e_parity_ways & ~row_held_now)
                 | (parity_clear && clear_granted ? parity_held : 8'b0);
    set_ways = 8'b0;
    row_tree = row_tree_now;
    row_held = row_held_now;
    if (e_valid && e_op == OP_PROBE)
      clear_ways = clear_ways | e_probe_match;
    if (checkout_hit && data_double && !hit_held)
      clear_ways = clear_ways | hit_way_bit;
    if (checkout_hit && !data_double) begin
      row_tree = plru_touch(row_tree_now, e_hit_way);
      if (hit_permitted)
        row_held = row_held | hit_way_bit;
    end
    if (fill_op && e_fill_pass == FILL_WRITE) begin
      if (e_install) begin
        set_ways = victim_bit;
        row_tree = plru_touch(row_tree_now, e_victim);
        row_held = (row_held & ~victim_bit) | (fill_permitted ? victim_bit : 8'b0);
      end
      else
        clear_ways = clear_ways | victim_bit;
    end
    if (fill_op && e_fill_pass == FILL_VICTIM && e_evict_granted) begin
      clear_ways = clear_ways | victim_bit;
      row_held = row_held & ~victim_bit;
    end
    row_valid = (row_valid_now & ~clear_ways) | set_ways;
    // The first fill of each set goes to way set[2:0], which spreads the
    // entries of a sparse cache over the eight reverse-map macros.
    if (e_op == OP_INIT) begin
      row_valid = 8'b0;
      row_held = 8'b0;
      row_tree = plru_point(e_set[2:0]);
    end
  end

  assign row_write = e_valid && e_op != OP_NONE && e_op != OP_MARKER;

  // EVENTS
  always_comb begin
    error_event = 6'b0;
    error_event[ERROR_CORRECTED] = checkout_hit && data_single;
    error_event[ERROR_UNCORRECTABLE] = checkout_hit && data_double;
    error_event[ERROR_TAG_PARITY] = e_valid && e_parity_ways != 8'b0;
    error_event[ERROR_REVERSE_MAP] = rmap_used && (rmap_single || rmap_double);
    error_event[ERROR_PROTOCOL] = e_valid && e_op == OP_PROTOCOL;
    error_way = e_hit_way;
    error_syndrome = data_syndrome;
    if (!checkout_hit) begin
      error_way = rmap_used ? e_hit_way : encode8(first_one(e_parity_ways));
      error_syndrome = rmap_used ? rmap_syndrome : 7'b0;
    end
  end

  assign event_lookup = checkout;
  assign event_hit = respond && respond_hit;

endmodule
