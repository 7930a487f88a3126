// SEC-DED check bits: a Hamming code extended by an overall parity bit.
module atu_secded_encode #(parameter DATA_WIDTH = 50, parameter CHECK_WIDTH = 7) (
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  localparam int HAMMING_WIDTH = CHECK_WIDTH - 1;

  // Data bit i sits at the i-th codeword position, counting from 3, that is
  // not a power of two. Hamming bit j sits at position 2^j.
  function automatic int data_position(input int data_index);
    int position;
    position = 2;
    for (int index = 0; index <= data_index; index++) begin
      position++;
      if ((position & (position - 1)) == 0)
        position++;
    end
    return position;
  endfunction

  function automatic logic [DATA_WIDTH-1:0] cover_mask(input int check_index);
    for (int index = 0; index < DATA_WIDTH; index++)
      cover_mask[index] = 1'(data_position(index) >> check_index);
  endfunction

  // The overall parity bit covers data and Hamming bits alike. Folding the
  // Hamming bits into their data bits leaves the data bits whose position
  // has an even number of ones, which keeps the tree shallow.
  function automatic logic [DATA_WIDTH-1:0] parity_mask();
    parity_mask = '1;
    for (int check_index = 0; check_index < HAMMING_WIDTH; check_index++)
      parity_mask = parity_mask ^ cover_mask(check_index);
  endfunction

  for (genvar check_index = 0; check_index < HAMMING_WIDTH; check_index++) begin : g_hamming
    assign check[check_index] = ^(data & cover_mask(check_index));
  end

  assign check[CHECK_WIDTH-1] = ^(data & parity_mask());

endmodule
