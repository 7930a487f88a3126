// Reverse-map controller: owns the eight reverse-map macros and applies holder updates in free cycles.
module atu_holder_update (
  input  logic         clk,
  input  logic         reset,
  // updates from stage E
  input  logic         update_valid,
  input  logic [2:0]   update_way,
  input  logic [7:0]   update_set,
  input  logic [7:0]   update_set_bits,
  input  logic [7:0]   update_clear_bits,
  input  logic         update_blind,             // the entry had no holders: write the word whole
  input  logic [17:0]  update_tag,
  output logic [3:0]   pool_free,
  // the same updates one cycle later, in stage W
  input  logic         w_update_valid,
  input  logic [2:0]   w_update_way,
  input  logic [7:0]   w_update_set,
  // access of the operation in R
  input  logic         pipe_claim,
  input  logic [7:0]   pipe_chip_enable,
  input  logic [7:0]   pipe_write_enable,
  input  logic [7:0]   pipe_address,
  input  logic         pipe_write_fill,
  input  logic [31:0]  fill_rmap_word,
  input  logic         cancel_valid,             // a fill overwrites this entry
  input  logic [7:0]   cancel_set,
  input  logic [2:0]   cancel_way,
  // macros
  output logic [7:0]   rmap_chip_enable,
  output logic [7:0]   rmap_write_enable,
  output logic [63:0]  rmap_address,
  output logic [255:0] rmap_write_data,
  input  logic [255:0] rmap_read_data,
  // updates of the probed set not yet written, per way
  input  logic [7:0]   forward_query_set,
  output logic [63:0]  forward_set,
  output logic [63:0]  forward_clear,
  // held clear, registered
  output logic         held_clear,
  output logic [7:0]   held_clear_set,
  output logic [2:0]   held_clear_way,
  // error injection into the next reverse-map write
  input  logic         inject_armed,
  input  logic         inject_target,
  input  logic [6:0]   inject_bit_a,
  input  logic         inject_flip_a,
  input  logic [6:0]   inject_bit_b,
  input  logic         inject_flip_b,
  output logic         inject_taken,
  // reverse-map errors found by a read, one cycle later
  output logic         error_valid,
  output logic [7:0]   error_set,
  output logic [2:0]   error_way,
  output logic [6:0]   error_syndrome
);

  import atu_pkg::*;

  localparam logic [1:0] ENGINE_IDLE = 2'd0;
  localparam logic [1:0] ENGINE_READ = 2'd1;     // read issued, data arrives this cycle
  localparam logic [1:0] ENGINE_WRITE = 2'd2;    // old mask held, merged word waits for a free cycle
  localparam logic [1:0] ENGINE_CLEAR = 2'd3;    // mask became zero, held bit to clear

  // POOL
  // Updates of one entry merge into its unlocked pool slot. A slot is locked
  // once its word has been read, and a later update of the same entry takes
  // a new slot, which the way's engine takes after the locked one. An
  // unlocked slot that is written whole in the cycle of a merge stays, and
  // is written again with the merged mask.
  logic [NUM_POOL-1:0] slot_valid;
  logic [NUM_POOL-1:0] slot_locked;
  logic [7:0]          slot_way [NUM_POOL];     // one-hot
  logic [7:0]          slot_set [NUM_POOL];
  logic [7:0]          slot_set_bits [NUM_POOL];
  logic [7:0]          slot_clear_bits [NUM_POOL];
  logic [NUM_POOL-1:0] slot_blind;
  logic [17:0]         slot_tag [NUM_POOL];

  // Lowest set bit over the pool
  function automatic logic [NUM_POOL-1:0] first_slot(input logic [NUM_POOL-1:0] vector);
    first_slot = vector & ~(vector - NUM_POOL'(1));
  endfunction

  logic [NUM_POOL-1:0] merge_slot;
  logic [NUM_POOL-1:0] allocate_slot;
  logic [NUM_POOL-1:0] cancel_slot;
  logic [NUM_POOL-1:0] retire_slot;
  logic [NUM_POOL-1:0] lock_slot;

  always_comb begin
    for (int i = 0; i < NUM_POOL; i++) begin
      merge_slot[i] = update_valid && slot_valid[i] && !slot_locked[i]
                      && slot_way[i][update_way] && slot_set[i] == update_set;
      cancel_slot[i] = cancel_valid && slot_valid[i] && slot_way[i][cancel_way] && slot_set[i] == cancel_set;
    end
    allocate_slot = update_valid && merge_slot == '0 ? first_slot(~slot_valid) : '0;
  end

  // Counted from the slots at the start of the cycle and registered, so it
  // lags by the update that W has just queued.
  logic [3:0] free_count;

  always_comb begin
    free_count = 4'(NUM_POOL);
    for (int i = 0; i < NUM_POOL; i++)
      free_count = free_count - 4'(slot_valid[i]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      pool_free <= 4'(NUM_POOL);
    else
      pool_free <= free_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_locked <= '0;
    end
    else begin
      slot_valid <= (slot_valid | allocate_slot) & ~(retire_slot & ~merge_slot) & ~cancel_slot;
      slot_locked <= (slot_locked | lock_slot) & ~allocate_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_POOL; i++) begin
      if (allocate_slot[i]) begin
        slot_way[i] <= 8'(1) << update_way;
        slot_set[i] <= update_set;
        slot_set_bits[i] <= update_set_bits;
        slot_clear_bits[i] <= update_clear_bits;
        slot_blind[i] <= update_blind;
        slot_tag[i] <= update_tag;
      end
      else if (merge_slot[i]) begin
        slot_set_bits[i] <= (slot_set_bits[i] & ~update_clear_bits) | update_set_bits;
        slot_clear_bits[i] <= slot_clear_bits[i] | update_clear_bits;
      end
    end
  end

  // INJECTION MASK
  logic [31:0] inject_mask;
  logic        inject_pending;

  assign inject_mask = (inject_flip_a && inject_bit_a < 7'd32 ? 32'(1) << inject_bit_a[4:0] : 32'b0)
                       | (inject_flip_b && inject_bit_b < 7'd32 ? 32'(1) << inject_bit_b[4:0] : 32'b0);
  assign inject_pending = inject_armed && inject_target;

  // ENGINES
  logic [1:0]  engine_state [NUM_WAYS];
  logic [NUM_POOL-1:0] engine_slot [NUM_WAYS]; // one-hot
  logic [7:0]  engine_mask [NUM_WAYS];          // no reset
  logic [7:0]  engine_set [NUM_WAYS];           // no reset

  logic [7:0]  engine_read;
  logic [7:0]  engine_write;
  logic [7:0]  engine_clear_request;
  logic [7:0]  engine_clear_grant;
  logic [7:0]  engine_error;
  logic [6:0]  engine_syndrome [NUM_WAYS];
  logic [31:0] write_word [NUM_WAYS];
  logic [7:0]  write_set [NUM_WAYS];
  logic [7:0]  pipe_fill_write;
  logic [7:0]  inject_way;
  logic [NUM_POOL-1:0] engine_pick [NUM_WAYS];

  assign engine_clear_grant = first_one(engine_clear_request);
  assign pipe_fill_write = pipe_claim && pipe_write_fill ? pipe_write_enable : 8'b0;
  assign inject_way = pipe_fill_write != 8'b0 ? pipe_fill_write : first_one(engine_write);
  assign inject_taken = inject_pending && inject_way != 8'b0;

  always_comb begin
    retire_slot = '0;
    lock_slot = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (engine_write[w])
        retire_slot = retire_slot | (engine_state[w] == ENGINE_IDLE ? engine_pick[w] : engine_slot[w]);
      if (engine_read[w])
        lock_slot = lock_slot | engine_pick[w];
    end
  end

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_engine
    logic [NUM_POOL-1:0] candidates;
    logic [NUM_POOL-1:0] pick;
    logic [NUM_POOL-1:0] index;
    logic                macro_free;
    logic                slot_alive;
    logic [7:0]          current_set;
    logic [7:0]          current_set_bits;
    logic [7:0]          current_clear_bits;
    logic [17:0]         current_tag;
    logic [17:0]         engine_tag;
    logic                pick_blind;
    logic [25:0]         read_corrected;
    logic [6:0]          read_syndrome;
    logic                read_single;
    logic                read_double;
    logic                read_stale;
    logic [7:0]          old_mask;
    logic [7:0]          new_mask;
    logic [5:0]          new_check;
    logic [25:0]         new_data;
    logic                clear_blocked;
    logic                clear_cancelled;

    assign macro_free = !pipe_claim;

    // A cancel comes only with a fill's claim of the macros, in which no
    // engine starts, so the pick need not skip a cancelled slot.
    always_comb begin
      for (int i = 0; i < NUM_POOL; i++)
        candidates[i] = slot_valid[i] && slot_way[i][w];
    end

    assign pick = first_slot(candidates);
    assign engine_pick[w] = pick;
    assign index = engine_state[w] == ENGINE_IDLE ? pick : engine_slot[w];
    // The engine's set is held from the start of its read, so a cancel is
    // compared with that register rather than through the slot select.
    assign slot_alive = (engine_slot[w] & slot_valid) != '0
                        && !(cancel_valid && cancel_way == 3'(w) && cancel_set == engine_set[w]);

    // The slots are selected one-hot, AND-OR, off any index decode.
    always_comb begin
      current_set = '0;
      current_set_bits = '0;
      current_clear_bits = '0;
      current_tag = '0;
      engine_tag = '0;
      pick_blind = 1'b0;
      for (int i = 0; i < NUM_POOL; i++) begin
        current_set = current_set | (slot_set[i] & {8{index[i]}});
        current_set_bits = current_set_bits | (slot_set_bits[i] & {8{index[i]}});
        current_clear_bits = current_clear_bits | (slot_clear_bits[i] & {8{index[i]}});
        current_tag = current_tag | (slot_tag[i] & {18{index[i]}});
        engine_tag = engine_tag | (slot_tag[i] & {18{engine_slot[w][i]}});
        pick_blind = pick_blind | (slot_blind[i] && pick[i]);
      end
    end

    atu_secded_decode #(.DATA_WIDTH(26), .CHECK_WIDTH(6)) u_decode (
      .data           (rmap_read_data[32*w +: 26]),
      .check          (rmap_read_data[32*w + 26 +: 6]),
      .corrected_data (read_corrected),
      .syndrome       (read_syndrome),
      .single_error   (read_single),
      .double_error   (read_double)
    );

    // A word whose tag check differs from the update's entry cannot be
    // trusted, so it is treated like an unreadable one: every unit holds it.
    // Read data arrives only in ENGINE_READ, so the tag is taken from the
    // engine's own slot, off the pick.
    assign read_stale = !read_double && read_corrected[25:8] != engine_tag;
    assign old_mask = read_double || read_stale ? 8'hff : read_corrected[7:0];
    // The read word is decoded in one cycle and merged and written in a later
    // one, which keeps the macro's read data off its own write data pins.
    assign new_mask = engine_state[w] == ENGINE_IDLE ? current_set_bits
                      : (engine_mask[w] & ~current_clear_bits) | current_set_bits;
    assign new_data = {current_tag, new_mask};

    atu_secded_encode #(.DATA_WIDTH(26), .CHECK_WIDTH(6)) u_encode (
      .data  (new_data),
      .check (new_check)
    );

    // A mask written as zero leads to CLEAR, where the held bit is cleared
    // only if no update of the entry is still queued. The check is made from
    // the registered set in CLEAR rather than at the write, which keeps a
    // second pool search off the write's pick.
    always_comb begin
      clear_blocked = 1'b0;
      for (int i = 0; i < NUM_POOL; i++) begin
        if (slot_valid[i] && slot_way[i][w] && slot_set[i] == engine_set[w])
          clear_blocked = 1'b1;
      end
    end

    // An update of the entry from E reaches the pool a cycle later, and W
    // holds it in that cycle, so a pending clear is cancelled from W. An
    // update in E now meets the registered clear in W, where it wins.
    assign clear_cancelled = (w_update_valid && w_update_way == 3'(w) && w_update_set == engine_set[w])
                             || (cancel_valid && cancel_way == 3'(w) && cancel_set == engine_set[w]);

    always_comb begin
      engine_read[w] = 1'b0;
      engine_write[w] = 1'b0;
      write_word[w] = {new_check, new_data};
      write_set[w] = current_set;
      case (engine_state[w])
        ENGINE_IDLE: begin
          engine_read[w] = pick != '0 && macro_free && !pick_blind;
          engine_write[w] = pick != '0 && macro_free && pick_blind;
        end
        ENGINE_WRITE:
          engine_write[w] = slot_alive && macro_free;
        default: ;
      endcase
      engine_clear_request[w] = engine_state[w] == ENGINE_CLEAR && !clear_cancelled && !clear_blocked;
      engine_error[w] = engine_state[w] == ENGINE_READ && slot_alive && (read_single || read_double || read_stale);
      engine_syndrome[w] = read_syndrome;
    end

    always_ff @(posedge clk) begin
      if (reset)
        engine_state[w] <= ENGINE_IDLE;
      else begin
        case (engine_state[w])
          ENGINE_IDLE:
            if (engine_read[w])
              engine_state[w] <= ENGINE_READ;
            else if (engine_write[w] && new_mask == 8'b0)
              engine_state[w] <= ENGINE_CLEAR;
          ENGINE_READ:
            engine_state[w] <= slot_alive ? ENGINE_WRITE : ENGINE_IDLE;
          ENGINE_WRITE:
            if (!slot_alive)
              engine_state[w] <= ENGINE_IDLE;
            else if (macro_free)
              engine_state[w] <= new_mask == 8'b0 ? ENGINE_CLEAR : ENGINE_IDLE;
          default:
            if (engine_clear_grant[w] || clear_cancelled || clear_blocked)
              engine_state[w] <= ENGINE_IDLE;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (engine_state[w] == ENGINE_IDLE && engine_read[w])
        engine_slot[w] <= pick;
      if (engine_state[w] == ENGINE_READ)
        engine_mask[w] <= old_mask;
      if (engine_read[w] || engine_write[w])
        engine_set[w] <= current_set;
    end

    // MACRO
    always_comb begin
      if (pipe_claim) begin
        rmap_chip_enable[w] = pipe_chip_enable[w];
        rmap_write_enable[w] = pipe_write_enable[w];
        rmap_address[8*w +: 8] = pipe_address;
        rmap_write_data[32*w +: 32] = pipe_write_fill ? fill_rmap_word : 32'b0;
      end
      else begin
        rmap_chip_enable[w] = engine_read[w] || engine_write[w];
        rmap_write_enable[w] = engine_write[w];
        rmap_address[8*w +: 8] = write_set[w];
        rmap_write_data[32*w +: 32] = write_word[w];
      end
      if (inject_pending && inject_way[w])
        rmap_write_data[32*w +: 32] = rmap_write_data[32*w +: 32] ^ inject_mask;
    end
  end

  // HELD CLEAR
  // Registered, so the clear reaches the 2,048 held flops from a flop.
  logic [7:0] grant_set;

  always_comb begin
    grant_set = '0;
    for (int w = 0; w < NUM_WAYS; w++)
      grant_set = grant_set | (engine_set[w] & {8{engine_clear_grant[w]}});
  end

  always_ff @(posedge clk) begin
    if (reset)
      held_clear <= 1'b0;
    else
      held_clear <= engine_clear_request != 8'b0;
    held_clear_way <= encode8(engine_clear_grant);
    held_clear_set <= grant_set;
  end

  // FORWARDING
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      logic [7:0] locked_set_bits;
      logic [7:0] locked_clear_bits;
      logic [7:0] open_set_bits;
      logic [7:0] open_clear_bits;
      locked_set_bits = '0;
      locked_clear_bits = '0;
      open_set_bits = '0;
      open_clear_bits = '0;
      for (int i = 0; i < NUM_POOL; i++) begin
        if (slot_valid[i] && slot_way[i][w] && slot_set[i] == forward_query_set) begin
          if (slot_locked[i]) begin
            locked_set_bits = locked_set_bits | slot_set_bits[i];
            locked_clear_bits = locked_clear_bits | (slot_blind[i] ? 8'hff : slot_clear_bits[i]);
          end
          else begin
            open_set_bits = open_set_bits | slot_set_bits[i];
            open_clear_bits = open_clear_bits | (slot_blind[i] ? 8'hff : slot_clear_bits[i]);
          end
        end
      end
      forward_set[8*w +: 8] = (locked_set_bits & ~open_clear_bits) | open_set_bits;
      forward_clear[8*w +: 8] = locked_clear_bits | open_clear_bits;
    end
  end

  // ERRORS
  // Each engine's error is registered before the first one is picked, which
  // keeps the pick off the decode of the macro's read data.
  logic [7:0] error_found;
  logic [7:0] error_found_set [NUM_WAYS];       // no reset
  logic [6:0] error_found_syndrome [NUM_WAYS];  // no reset
  logic [7:0] error_first;

  always_ff @(posedge clk) begin
    if (reset)
      error_found <= '0;
    else
      error_found <= engine_error;
  end

  // Set and syndrome are taken in every read cycle, so that the decode
  // drives only the flag and no clock-gate enable.
  always_ff @(posedge clk) begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (engine_state[w] == ENGINE_READ) begin
        error_found_set[w] <= engine_set[w];
        error_found_syndrome[w] <= engine_syndrome[w];
      end
    end
  end

  assign error_first = first_one(error_found);

  always_comb begin
    error_valid = error_found != 8'b0;
    error_way = encode8(error_first);
    error_set = '0;
    error_syndrome = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      error_set = error_set | (error_found_set[w] & {8{error_first[w]}});
      error_syndrome = error_syndrome | (error_found_syndrome[w] & {7{error_first[w]}});
    end
  end

endmodule
