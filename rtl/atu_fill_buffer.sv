// Holds the walker's fill, with its way and reverse-map words, until the pipeline ends it.
module atu_fill_buffer (
  input  logic         clk,
  input  logic         reset,
  // fill from the walker
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [2:0]   fill_status,
  input  logic [15:0]  fill_context,
  input  logic [51:0]  fill_vpage,
  input  logic [1:0]   fill_size,
  input  logic [39:0]  fill_rpage,
  input  logic [2:0]   fill_perm,
  input  logic [6:0]   fill_attr,
  input  logic [97:0]  fill_record,
  input  logic [4:0]   fill_slot,
  // accepted invalidation
  input  logic         inval_valid,
  input  logic [1:0]   inval_kind,
  input  logic [1:0]   inval_size,
  input  logic [15:0]  inval_context,
  input  logic [51:0]  inval_vpage,
  // offer to the arbiter
  output logic         offer_valid,
  output logic [7:0]   offer_set,
  output logic [1:0]   offer_port,
  output logic [95:0]  offer_request,
  output logic [1:0]   offer_size,
  output logic [15:0]  offer_set_low,           // one-hot of offer_set[3:0], for the row read
  output logic [15:0]  offer_set_high,          // one-hot of offer_set[7:4]
  output logic [1:0]   offer_pass,
  output logic [2:0]   offer_victim,
  output logic         offer_needs_entry,       // the pass is a held-victim read
  input  logic         offer_taken,
  // flop row of offer_set
  input  logic [7:0]   row_valid,
  input  logic [7:0]   row_held,
  input  logic [6:0]   row_tree,
  // held for R and E
  output logic [127:0] way_word,
  output logic [31:0]  rmap_word,
  output logic         permitted,
  output logic [2:0]   status,
  output logic [4:0]   slot,
  output logic         stale,                   // an invalidation covered the fill after the walk handed it over
  output logic         holds_large,             // the fill is of a page above 4 KB
  // outcome
  input  logic         victim_evicted,          // victim read done, its way is now reserved
  input  logic [2:0]   victim_way,
  input  logic         victim_retry,            // victim read could not take a table entry
  input  logic         finished                 // fill done or restarted
);

  import atu_pkg::*;

  logic         held;
  logic         installs;
  logic         reserved;                       // a held victim has been evicted for this fill
  logic [2:0]   reserved_way;
  logic         in_pipeline;
  logic         settled;                        // held a cycle, so the row read had the fill's set
  logic [97:0]  record;                         // no reset from here on
  logic [1:0]   size;
  logic [7:0]   set_index;
  logic [15:0]  set_low;
  logic [15:0]  set_high;
  logic         victim_read;

  logic [6:0]   data_check;
  logic [5:0]   rmap_check;
  logic         access_permitted;
  logic [2:0]   holder_unit;
  logic [7:0]   holder_mask;
  logic         tag_parity;
  logic [17:0]  tag_check;
  logic [7:0]   hashed_set;

  // A fill is not taken over in the cycle of an invalidation, so that the
  // walk slot checks that invalidation itself and restarts.
  assign fill_ready = !held && !inval_valid;

  // WORDS
  // The tag parity bit makes the XOR of bits [70:0] zero.
  assign tag_parity = ^{fill_size, fill_context, fill_vpage};
  assign tag_check = fold18(fill_context, fill_vpage);
  assign access_permitted = fill_record[72:71] != 2'd3 && fill_perm[fill_record[72:71]];
  assign holder_unit = {fill_record[97:96], fill_record[70]};
  assign holder_mask = access_permitted && fill_status == STATUS_OK ? 8'(1) << holder_unit : 8'b0;

  atu_secded_encode #(.DATA_WIDTH(50), .CHECK_WIDTH(7)) u_data_check (
    .data  ({fill_attr, fill_perm, fill_rpage}),
    .check (data_check)
  );

  atu_secded_encode #(.DATA_WIDTH(26), .CHECK_WIDTH(6)) u_rmap_check (
    .data  ({tag_check, holder_mask}),
    .check (rmap_check)
  );

  atu_set_hash u_hash (
    .lookup_context (fill_context),
    .lookup_vpage   (fill_vpage),
    .set_index      (hashed_set)
  );

  // INVALIDATION CHECK
  // The walk slot has left the fill to the buffer, so an invalidation that
  // arrives before the fill's last pass reaches H is kept here and restarts
  // the walk at that H. A pass that reaches H later meets the invalidation
  // there, in the table or in its input buffer.
  logic inval_covers;

  assign inval_covers = entry_covers(inval_kind, inval_size, inval_context, inval_vpage,
                                     record[67:52], record[51:0], size);

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      settled <= 1'b0;
      in_pipeline <= 1'b0;
      reserved <= 1'b0;
      stale <= 1'b0;
    end
    else begin
      if (fill_valid && fill_ready)
        held <= 1'b1;
      else if (finished)
        held <= 1'b0;
      settled <= held && !finished;
      if (offer_taken)
        in_pipeline <= 1'b1;
      else if (finished || victim_evicted || victim_retry)
        in_pipeline <= 1'b0;
      if (victim_evicted)
        reserved <= 1'b1;
      else if (finished)
        reserved <= 1'b0;
      if (fill_valid && fill_ready)
        stale <= 1'b0;
      else if (held && inval_valid && inval_covers)
        stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      record <= fill_record;
      size <= fill_size;
      set_index <= hashed_set;
      set_low <= decode16(hashed_set[3:0]);
      set_high <= decode16(hashed_set[7:4]);
      status <= fill_status;
      slot <= fill_slot;
      permitted <= access_permitted;
      way_word <= {data_check, fill_attr, fill_perm, fill_rpage, tag_parity, fill_size, fill_context, fill_vpage};
      rmap_word <= {rmap_check, tag_check, holder_mask};
    end
    if (victim_evicted)
      reserved_way <= victim_way;
  end

  // VICTIM
  // Picked in A from the row as it stands, since no older operation on the
  // set is left in R, H, E or W when the arbiter takes the fill. Invalid
  // ways come first, then ways without holders, then any way, the PLRU way
  // when it is a candidate and the lowest candidate otherwise.
  logic [7:0] candidates;
  logic [2:0] plru_way;
  logic [2:0] picked_way;

  assign plru_way = plru_victim(row_tree);

  always_comb begin
    if (row_valid != 8'hff)
      candidates = ~row_valid;
    else if (row_held != 8'hff)
      candidates = ~row_held;
    else
      candidates = 8'hff;
    picked_way = candidates[plru_way] ? plru_way : encode8(first_one(candidates));
  end

  always_comb begin
    if (!installs)
      offer_pass = FILL_ANSWER;
    else if (reserved || row_valid != 8'hff || row_held != 8'hff)
      offer_pass = FILL_WRITE;
    else
      offer_pass = FILL_VICTIM;
  end

  assign offer_victim = reserved ? reserved_way : picked_way;

  // The arbiter asks for a free table entry only for a held-victim read. The
  // flag is registered from the previous cycle's row, so it can be late by
  // a held clear, and the eviction entry is then retried at H. In the first
  // cycle of a fill the row was not yet its own, so the entry is asked for.
  always_ff @(posedge clk)
    victim_read <= installs && !reserved && row_valid == 8'hff && row_held == 8'hff;

  assign offer_needs_entry = victim_read || !settled;

  // OFFER
  assign offer_valid = held && !in_pipeline;
  assign offer_set = set_index;
  assign offer_port = record[97:96];
  assign offer_request = record[95:0];
  assign offer_size = size;
  assign offer_set_low = set_low;
  assign offer_set_high = set_high;
  assign installs = status == STATUS_OK;
  assign holds_large = held && size != 2'd0;

endmodule
