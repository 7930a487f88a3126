// Request port: two-entry skid buffer with a registered ready and field checks.
module atu_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,              // reset copy one register ahead, for ready
  input  logic        ports_open,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [95:0] req_data,
  output logic        head_valid,
  output logic [95:0] head_request,
  output logic [7:0]  head_set,
  output logic        head_malformed,
  input  logic        head_taken
);

  import atu_pkg::*;

  logic [95:0] entry_request [2];               // no reset
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic [7:0]  hashed_set;

  assign push = req_valid && req_ready;
  assign count_next = count + 2'(push) - 2'(head_taken);

  // SKID BUFFER
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end
    else begin
      count <= count_next;
      if (push)
        write_pointer <= !write_pointer;
      if (head_taken)
        read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !write_pointer)
      entry_request[0] <= req_data;
    if (push && write_pointer)
      entry_request[1] <= req_data;
  end

  // The block never accepts while its logic is in reset, so ready is reset
  // one register earlier than the buffer behind it.
  always_ff @(posedge clk) begin
    if (reset_early)
      req_ready <= 1'b0;
    else
      req_ready <= ports_open && count_next != 2'd2;
  end

  // HEAD
  assign head_valid = count != 2'd0;
  assign head_request = entry_request[read_pointer];

  atu_set_hash u_hash (
    .lookup_context (head_request[67:52]),
    .lookup_vpage   (head_request[51:0]),
    .set_index      (hashed_set)
  );

  assign head_set = head_request[69:68] == 2'd1 ? head_request[90:83] : hashed_set;
  assign head_malformed = head_request[69] || head_request[72:71] == 2'd3 || head_request[95:94] != 2'b00;

endmodule
