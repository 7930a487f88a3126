// Valid and held bits of every entry, in flops written per row.
module atu_way_state (
  input  logic        clk,
  // row read for the operation in R, by pre-decoded set
  input  logic [15:0] read_low,
  input  logic [15:0] read_high,
  output logic [7:0]  read_valid,
  output logic [7:0]  read_held,
  // row read for the fill waiting in A
  input  logic [15:0] fill_low,
  input  logic [15:0] fill_high,
  output logic [7:0]  fill_valid,
  output logic [7:0]  fill_held,
  // row write from stage W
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

  // READ PORTS
  // Each port selects its row by two one-hot registers, so every select
  // drives only a 16-row share of the AND-OR tree.
  always_comb begin
    read_valid = '0;
    read_held = '0;
    fill_valid = '0;
    fill_held = '0;
    for (int row = 0; row < 256; row++) begin
      read_valid = read_valid | (valid_bits[row] & {8{read_low[row % 16] && read_high[row / 16]}});
      read_held = read_held | (held_bits[row] & {8{read_low[row % 16] && read_high[row / 16]}});
      fill_valid = fill_valid | (valid_bits[row] & {8{fill_low[row % 16] && fill_high[row / 16]}});
      fill_held = fill_held | (held_bits[row] & {8{fill_low[row % 16] && fill_high[row / 16]}});
    end
  end

endmodule
