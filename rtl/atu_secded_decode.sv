// SEC-DED check and single-bit correction, matching atu_secded_encode.
module atu_secded_decode #(parameter DATA_WIDTH = 50, parameter CHECK_WIDTH = 7) (
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic [CHECK_WIDTH-1:0] check,
  output logic [DATA_WIDTH-1:0]  corrected_data,
  output logic [6:0]             syndrome,
  output logic                   single_error,
  output logic                   double_error
);

  localparam int HAMMING_WIDTH = CHECK_WIDTH - 1;
  localparam int LAST_POSITION = DATA_WIDTH + HAMMING_WIDTH;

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

  logic [HAMMING_WIDTH-1:0] position_syndrome;
  logic                     parity_syndrome;
  logic                     position_valid;

  // SYNDROME
  for (genvar check_index = 0; check_index < HAMMING_WIDTH; check_index++) begin : g_syndrome
    assign position_syndrome[check_index] = check[check_index] ^ (^(data & cover_mask(check_index)));
  end

  assign parity_syndrome = ^{data, check};
  assign syndrome = 7'({parity_syndrome, position_syndrome});

  // CLASSIFICATION
  // A zero position with odd parity is a flip of the parity bit itself. A
  // position beyond the codeword can only come from three or more flips.
  assign position_valid = 32'(position_syndrome) <= LAST_POSITION;
  assign single_error = parity_syndrome && position_valid;
  assign double_error = parity_syndrome ? !position_valid : position_syndrome != '0;

  // CORRECTION
  for (genvar data_index = 0; data_index < DATA_WIDTH; data_index++) begin : g_correct
    localparam logic [HAMMING_WIDTH-1:0] POSITION = HAMMING_WIDTH'(data_position(data_index));
    assign corrected_data[data_index] = data[data_index] ^ (parity_syndrome && position_syndrome == POSITION);
  end

endmodule
