// Round-robin arbiter that grants the lowest request above the previous grant.
module atu_walk_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,              // a grant may be given this cycle
  output logic [WIDTH-1:0] grant,
  output logic [4:0]       grant_index,
  output logic             granted
);

  logic [WIDTH-1:0] above_previous;             // positions above the previous grant
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_pick;
  logic [WIDTH-1:0] plain_pick;
  logic [WIDTH-1:0] pick;
  logic [WIDTH-1:0] above_pick;

  // LOWEST REQUEST
  always_comb begin
    masked_request = request & above_previous;
    for (int i = 0; i < WIDTH; i++) begin
      masked_pick[i] = masked_request[i];
      plain_pick[i] = request[i];
      for (int j = 0; j < WIDTH; j++) begin
        if (j < i) begin
          masked_pick[i] = masked_pick[i] & !masked_request[j];
          plain_pick[i] = plain_pick[i] & !request[j];
        end
      end
    end
    pick = (|masked_request) ? masked_pick : plain_pick;
  end

  // GRANT
  always_comb begin
    granted = enable && (|request);
    grant = granted ? pick : '0;
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (pick[i]) grant_index = grant_index | 5'(i);
    end
  end

  // POINTER
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above_pick[i] = 1'b0;
      for (int j = 0; j < WIDTH; j++) begin
        if (j < i) above_pick[i] = above_pick[i] | pick[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_previous <= '0;
    end else if (granted) begin
      above_previous <= above_pick;
    end
  end

endmodule
