// Tree PLRU bits of every set, in flops written per row.
module atu_plru (
  input  logic        clk,
  input  logic [15:0] read_low,
  input  logic [15:0] read_high,
  output logic [6:0]  read_tree,
  input  logic [15:0] fill_low,
  input  logic [15:0] fill_high,
  output logic [6:0]  fill_tree,
  input  logic        row_write,
  input  logic [7:0]  row_set,
  input  logic [6:0]  row_tree
);

  // No reset: the initialization sweep writes every row before the ports open.
  logic [6:0] tree_bits [256];

  // STORAGE
  for (genvar group = 0; group < 16; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (row_write && row_set[7:4] == 4'(group)) begin
        for (int index = 0; index < 16; index++) begin
          if (row_set[3:0] == 4'(index))
            tree_bits[16*group + index] <= row_tree;
        end
      end
    end
  end

  // READ PORTS
  always_comb begin
    read_tree = '0;
    fill_tree = '0;
    for (int row = 0; row < 256; row++) begin
      read_tree = read_tree | (tree_bits[row] & {7{read_low[row % 16] && read_high[row / 16]}});
      fill_tree = fill_tree | (tree_bits[row] & {7{fill_low[row % 16] && fill_high[row / 16]}});
    end
  end

endmodule
