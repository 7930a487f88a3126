// Stage R: drives the way macros from the stage A registers and carries the set's flop row to H.
module atu_read_stage (
  input  logic         clk,
  input  logic         reset,
  // operation in R
  input  logic         r_valid,
  input  logic [3:0]   r_op,
  input  logic [7:0]   r_set,
  input  logic [1:0]   r_port,
  input  logic [95:0]  r_request,
  input  logic [1:0]   r_size,
  input  logic [2:0]   r_entry,
  input  logic         r_replayed,
  input  logic [1:0]   r_fill_pass,
  input  logic [2:0]   r_victim,
  // flop row of r_set
  input  logic [7:0]   read_valid,
  input  logic [7:0]   read_held,
  input  logic [6:0]   read_tree,
  // row write of stage W and held clear, landing at the end of this cycle
  input  logic         w_write,
  input  logic [7:0]   w_set,
  input  logic [7:0]   w_row_valid,
  input  logic [7:0]   w_row_held,
  input  logic [6:0]   w_row_tree,
  input  logic         held_clear,
  input  logic [7:0]   held_clear_set,
  input  logic [2:0]   held_clear_way,
  // fill one stage ahead, in H
  input  logic         h_install,
  // fill buffer
  input  logic [127:0] fill_way_word,
  // error injection into the next fill
  input  logic         inject_armed,
  input  logic         inject_target,
  input  logic [6:0]   inject_bit_a,
  input  logic         inject_flip_a,
  input  logic [6:0]   inject_bit_b,
  input  logic         inject_flip_b,
  output logic         inject_taken,
  // way macros
  output logic [7:0]   way_chip_enable,
  output logic [7:0]   way_write_enable,
  output logic [7:0]   way_address,
  output logic [127:0] way_write_data,
  // reverse-map macros claimed by this operation
  output logic         rmap_claim,
  output logic [7:0]   rmap_chip_enable,
  output logic [7:0]   rmap_write_enable,
  output logic         rmap_write_fill,          // write data is the fill's word, else zeros
  // queued holder updates of an overwritten entry
  output logic         cancel_valid,
  output logic [7:0]   cancel_set,
  output logic [2:0]   cancel_way,
  // operation in H
  output logic         h_valid,
  output logic [3:0]   h_op,
  output logic [7:0]   h_set,
  output logic [1:0]   h_port,
  output logic [95:0]  h_request,
  output logic [1:0]   h_size,
  output logic [2:0]   h_entry,
  output logic         h_replayed,
  output logic [7:0]   h_row_valid,
  output logic [7:0]   h_row_held,
  output logic [6:0]   h_row_tree,
  output logic [1:0]   h_fill_pass,
  output logic [2:0]   h_victim
);

  import atu_pkg::*;

  logic fill_op;
  logic writes_fill;

  assign fill_op = r_valid && r_op == OP_FILL;
  assign writes_fill = fill_op && r_fill_pass == FILL_WRITE;

  // WAY MACROS
  logic [127:0] inject_mask;

  assign inject_mask = (inject_flip_a ? 128'(1) << inject_bit_a : 128'b0) | (inject_flip_b ? 128'(1) << inject_bit_b : 128'b0);
  assign inject_taken = writes_fill && inject_armed && !inject_target;

  assign way_chip_enable = {8{r_valid && r_op != OP_NONE && r_op != OP_MARKER}};
  assign way_write_enable = {8{r_valid && r_op == OP_INIT}} | (writes_fill ? 8'(1) << r_victim : 8'b0);
  assign way_address = r_set;
  assign way_write_data = r_op == OP_INIT ? 128'b0 : fill_way_word ^ (inject_armed && !inject_target ? inject_mask : 128'b0);

  // REVERSE-MAP MACROS
  assign rmap_claim = r_valid && (r_op == OP_PROBE || r_op == OP_FILL || r_op == OP_INIT);
  assign rmap_chip_enable = {8{r_valid && (r_op == OP_PROBE || r_op == OP_INIT || (fill_op && r_fill_pass != FILL_ANSWER))}};
  assign rmap_write_enable = {8{r_valid && r_op == OP_INIT}} | (writes_fill ? 8'(1) << r_victim : 8'b0);
  assign rmap_write_fill = r_op == OP_FILL;

  assign cancel_valid = writes_fill;
  assign cancel_set = r_set;
  assign cancel_way = r_victim;

  // ROW BYPASS
  // A row that W writes at the end of this cycle is taken as written, and
  // the controller's held clear is applied on top, as in the flops. A fill
  // one stage ahead has written its way at the end of its R, but its valid
  // bit lands only from W, so its outcome at H is taken in here.
  logic       row_same;
  logic [7:0] clear_mask;
  logic [7:0] fill_ahead;

  assign row_same = w_write && w_set == r_set;
  assign clear_mask = held_clear && held_clear_set == r_set ? 8'(1) << held_clear_way : 8'b0;
  assign fill_ahead = h_valid && h_op == OP_FILL && h_fill_pass == FILL_WRITE && h_set == r_set ? 8'(1) << h_victim : 8'b0;

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      h_valid <= 1'b0;
      h_op <= OP_NONE;
    end
    else begin
      h_valid <= r_valid;
      h_op <= r_op;
    end
  end

  always_ff @(posedge clk) begin
    h_set <= r_set;
    h_port <= r_port;
    h_request <= r_request;
    h_size <= r_size;
    h_entry <= r_entry;
    h_replayed <= r_replayed;
    h_row_valid <= ((row_same ? w_row_valid : read_valid) & ~fill_ahead) | (fill_ahead & {8{h_install}});
    h_row_held <= (row_same ? w_row_held : read_held) & ~clear_mask;
    h_row_tree <= row_same ? w_row_tree : read_tree;
    h_fill_pass <= r_fill_pass;
    h_victim <= r_victim;
  end

endmodule
