// Walk hash: the primary or secondary group number of a page, masked to the table size.
module atu_walk_hash (
  input  logic [15:0] walk_context,
  input  logic [51:0] vpage,
  input  logic [1:0]  base_size,
  input  logic [4:0]  table_size,
  input  logic [31:0] seed,
  input  logic        secondary,
  output logic [31:0] group
);

  logic [51:0] key;
  logic [67:0] hash_input;
  logic [31:0] hash;
  logic [31:0] group_mask;

  // KEY AT THE BASE SIZE
  always_comb begin
    case (base_size)
      2'd0:    key = vpage;
      2'd1:    key = {4'b0, vpage[51:4]};
      2'd2:    key = {9'b0, vpage[51:9]};
      default: key = {18'b0, vpage[51:18]};
    endcase
    hash_input = {walk_context, key};
  end

  // FOLD AND MASK
  always_comb begin
    hash = hash_input[31:0] ^ hash_input[63:32] ^ {28'b0, hash_input[67:64]} ^ seed;
    for (int i = 0; i < 32; i++) begin
      group_mask[i] = 5'(i) < table_size;
    end
    group = (secondary ? ~hash : hash) & group_mask;
  end

endmodule
