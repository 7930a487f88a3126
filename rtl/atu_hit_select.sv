// Stage H: combines the way matches, selects the hit way's words and registers the decision.
module atu_hit_select (
  input  logic          clk,
  input  logic          reset,
  // operation in H
  input  logic          h_valid,
  input  logic [3:0]    h_op,
  input  logic [7:0]    h_set,
  input  logic [1:0]    h_port,
  input  logic [95:0]   h_request,
  input  logic [2:0]    h_entry,
  input  logic          h_replayed,
  input  logic [7:0]    h_row_valid,
  input  logic [7:0]    h_row_held,
  input  logic [6:0]    h_row_tree,
  input  logic [1:0]    h_fill_pass,
  input  logic [2:0]    h_victim,
  // macro read data
  input  logic [1023:0] way_read_data,
  input  logic [255:0]  rmap_read_data,
  // way matches
  output logic [7:0]    entry_valid,
  output logic          compare_exact,
  output logic          compare_page,
  input  logic [7:0]    way_match,
  input  logic [7:0]    way_sweep_match,
  input  logic [7:0]    way_parity_error,
  // pending-invalidation match of the operation's page
  input  logic [9:0]    covered,                // table entries, then the input buffer
  input  logic          fill_stale,             // the fill was invalidated while it waited
  output logic          install,                // no pending entry covers the operation
  // queued holder updates of h_set, per way
  input  logic [63:0]   forward_set,
  input  logic [63:0]   forward_clear,
  // active sweep
  input  logic          sweep_active,
  input  logic          sweep_generation,
  // eviction entry for a held victim
  output logic          evict_request,
  output logic [15:0]   evict_context,
  output logic [51:0]   evict_vpage,
  output logic [1:0]    evict_size,
  output logic          evict_error,
  input  logic          evict_granted,
  input  logic [2:0]    evict_entry,
  // row write of stage W and held clear, landing at the end of this cycle
  input  logic          w_write,
  input  logic [7:0]    w_set,
  input  logic [7:0]    w_row_valid,
  input  logic [7:0]    w_row_held,
  input  logic [6:0]    w_row_tree,
  input  logic          held_clear,
  input  logic [7:0]    held_clear_set,
  input  logic [2:0]    held_clear_way,
  // operation in E
  output logic          e_valid,
  output logic [3:0]    e_op,
  output logic [7:0]    e_set,
  output logic [1:0]    e_port,
  output logic [95:0]   e_request,
  output logic [1:0]    e_size,
  output logic [2:0]    e_entry,
  output logic          e_replayed,
  output logic [7:0]    e_row_valid,
  output logic [7:0]    e_row_held,
  output logic [6:0]    e_row_tree,
  output logic [1:0]    e_fill_pass,
  output logic [2:0]    e_victim,
  output logic          e_install,
  output logic [9:0]    e_covered,
  output logic          e_hit,
  output logic [2:0]    e_hit_way,
  output logic [127:71] e_word,
  output logic [31:0]   e_rmap,
  output logic [7:0]    e_forward_set,
  output logic [7:0]    e_forward_clear,
  output logic [7:0]    e_probe_match,
  output logic          e_probe_multiple,
  output logic          e_probe_parity,
  output logic [7:0]    e_sweep_clear,
  output logic          e_scan,
  output logic          e_scan_generation,
  output logic [7:0]    e_parity_ways,
  output logic          e_evict_granted,
  output logic          e_large                 // the set keeps a valid entry above 4 KB
);

  import atu_pkg::*;

  // ROW BYPASS
  // The row that W writes at the end of this cycle is taken as written, and
  // the controller's held clear is applied on top, as in the flops.
  logic       row_same;
  logic [7:0] clear_mask;
  logic [7:0] row_valid_now;
  logic [7:0] row_held_now;
  logic [6:0] row_tree_now;

  assign row_same = w_write && w_set == h_set;
  assign clear_mask = held_clear && held_clear_set == h_set ? 8'(1) << held_clear_way : 8'b0;
  assign row_valid_now = row_same ? w_row_valid : h_row_valid;
  assign row_held_now = (row_same ? w_row_held : h_row_held) & ~clear_mask;
  assign row_tree_now = row_same ? w_row_tree : h_row_tree;

  // EFFECTIVE VALID BITS
  // The way a fill writes now reads nothing and is masked. A fill one stage
  // ahead is already in the row, from R.
  logic [7:0] fill_here;

  assign fill_here = h_valid && h_op == OP_FILL && h_fill_pass == FILL_WRITE ? 8'(1) << h_victim : 8'b0;
  assign entry_valid = row_valid_now & ~fill_here;
  assign install = covered == 10'b0 && !(h_op == OP_FILL && fill_stale);

  assign compare_exact = h_op == OP_CHECKOUT || h_op == OP_RELEASE;
  assign compare_page = h_op == OP_PROBE;

  // HIT DECISION
  logic [7:0] clean_match;
  logic [7:0] checkout_hit;
  logic [7:0] release_way;
  logic [7:0] probe_match;
  logic [7:0] victim_way;
  logic [7:0] select;
  logic       hit;

  assign clean_match = way_match & ~way_parity_error;
  assign checkout_hit = first_one(clean_match);
  assign release_way = 8'(1) << h_request[93:91];
  assign probe_match = way_match | way_parity_error;
  assign victim_way = 8'(1) << h_victim;

  always_comb begin
    case (h_op)
      OP_CHECKOUT: select = checkout_hit;
      OP_RELEASE:  select = release_way;
      OP_PROBE:    select = first_one(probe_match);
      OP_FILL:     select = victim_way;
      default:     select = 8'b0;
    endcase
    hit = h_op == OP_RELEASE ? (clean_match & release_way) != 8'b0 : clean_match != 8'b0;
  end

  // WORD SELECT
  logic [127:0] selected_word;
  logic [31:0]  selected_rmap;
  logic [7:0]   selected_forward_set;
  logic [7:0]   selected_forward_clear;
  logic [7:0]   ahead_holder;

  // A checkout one stage ahead records its holder only at the end of E, so
  // a probe here counts it in advance, even if that checkout ends otherwise.
  // Its way and unit are taken one-hot from registers of their own, so that
  // no gate is shared with stage E's decodes of e_hit_way and the unit.
  logic [7:0] e_select;
  logic [7:0] e_unit_bit;

  assign ahead_holder = e_unit_bit;

  always_comb begin
    selected_word = '0;
    selected_rmap = '0;
    selected_forward_set = '0;
    selected_forward_clear = '0;
    for (int way = 0; way < 8; way++) begin
      selected_word = selected_word | (way_read_data[128*way +: 128] & {128{select[way]}});
      selected_rmap = selected_rmap | (rmap_read_data[32*way +: 32] & {32{select[way]}});
      selected_forward_set = selected_forward_set | (forward_set[8*way +: 8] & {8{select[way]}});
      selected_forward_clear = selected_forward_clear | (forward_clear[8*way +: 8] & {8{select[way]}});
    end
    if (e_valid && e_op == OP_CHECKOUT && e_hit && e_set == h_set && (select & e_select) != 8'b0)
      selected_forward_set = selected_forward_set | ahead_holder;
  end

  // EVICTION ENTRY
  // The victim way is a register, so the old page is taken by its own
  // select, off the hit decision.
  logic [69:0] victim_tag;

  always_comb begin
    victim_tag = '0;
    for (int way = 0; way < 8; way++)
      victim_tag = victim_tag | (way_read_data[128*way +: 70] & {70{h_victim == 3'(way)}});
  end

  assign evict_request = h_valid && h_op == OP_FILL && h_fill_pass == FILL_VICTIM;
  assign evict_context = victim_tag[67:52];
  assign evict_vpage = victim_tag[51:0];
  assign evict_size = victim_tag[69:68];
  assign evict_error = way_parity_error[h_victim];

  // LARGE PAGES
  // Entries above 4 KB that the active sweep leaves in place. The sweep
  // leaves a held way with a tag parity error too, and its size bits cannot
  // be trusted, so it counts as large.
  logic [7:0] large_ways;
  logic [7:0] parity_held;

  always_comb begin
    for (int way = 0; way < 8; way++)
      large_ways[way] = way_read_data[128*way + 68 +: 2] != 2'd0;
  end

  assign parity_held = way_parity_error & row_held_now;

  // ROW CARRIED TO E
  logic reads_set;

  assign reads_set = h_valid && h_op != OP_NONE && h_op != OP_MARKER && h_op != OP_INIT;

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid <= 1'b0;
      e_op <= OP_NONE;
    end
    else begin
      e_valid <= h_valid;
      e_op <= h_op;
    end
  end

  always_ff @(posedge clk) begin
    e_set <= h_set;
    e_port <= h_port;
    e_request <= h_request;
    e_size <= selected_word[69:68];
    e_entry <= evict_request ? evict_entry : h_entry;
    e_replayed <= h_replayed;
    e_row_valid <= row_valid_now;
    e_row_held <= row_held_now;
    e_row_tree <= row_tree_now;
    e_fill_pass <= h_fill_pass;
    e_victim <= h_victim;
    e_install <= install;
    e_covered <= covered;
    e_hit <= hit;
    e_hit_way <= encode8(select);
    e_select <= select;
    e_unit_bit <= 8'(1) << {h_port, h_request[70]};
    e_word <= selected_word[127:71];
    e_rmap <= selected_rmap;
    e_forward_set <= selected_forward_set;
    e_forward_clear <= selected_forward_clear;
    e_probe_match <= probe_match;
    e_probe_multiple <= (probe_match & (probe_match - 8'd1)) != 8'b0;
    e_probe_parity <= (probe_match & way_parity_error) != 8'b0;
    e_sweep_clear <= way_sweep_match;
    e_scan <= sweep_active && reads_set;
    e_scan_generation <= sweep_generation;
    e_parity_ways <= reads_set ? way_parity_error : 8'b0;
    e_evict_granted <= evict_granted;
    e_large <= reads_set && (entry_valid & (large_ways | parity_held) & ~(way_sweep_match & ~parity_held)) != 8'b0;
  end

endmodule
