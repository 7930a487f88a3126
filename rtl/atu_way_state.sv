// Valid and held bits of every entry, in flops written per row.
module atu_way_state (
  input  logic        clk,
  // row read for the operation in R
  input  logic [7:0]  read_set,
  output logic [7:0]  read_valid,
  output logic [7:0]  read_held,
  // row write from stage E
  input  logic        row_write,
  input  logic [7:0]  row_set,
  input  logic [7:0]  row_valid,
  input  logic [7:0]  row_held,
  // held clear from the reverse-map controller
  input  logic        held_clear,
  input  logic [7:0]  held_clear_set,
  input  logic [2:0]  held_clear_way
);

  // No reset: the initialization sweep writes every row before the ports open.
  logic [7:0] valid_bits [256];
  logic [7:0] held_bits [256];

  // STORAGE
  // Rows are written in groups of 16 sets, so that synthesis gates each
  // group's clock on one enable.
  for (genvar group = 0; group < 16; group++) begin : g_group
    logic group_enable;

    assign group_enable = (row_write && row_set[7:4] == 4'(group)) || (held_clear && held_clear_set[7:4] == 4'(group));

    always_ff @(posedge clk) begin
      if (group_enable) begin
        for (int index = 0; index < 16; index++) begin
          if (row_write && row_set[3:0] == 4'(index) && row_set[7:4] == 4'(group)) begin
            valid_bits[16*group + index] <= row_valid;
            held_bits[16*group + index] <= row_held & ~(held_clear && held_clear_set == row_set ? 8'(1) << held_clear_way : 8'b0);
          end
          else if (held_clear && held_clear_set[3:0] == 4'(index) && held_clear_set[7:4] == 4'(group)) begin
            held_bits[16*group + index][held_clear_way] <= 1'b0;
          end
        end
      end
    end
  end

  // READ
  assign read_valid = valid_bits[read_set];
  assign read_held = held_bits[read_set];

endmodule
