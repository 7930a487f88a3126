// Response queue of one port, ending in the register that drives acc{p}_rsp_*.
module atu_response_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        push_valid,
  input  logic [79:0] push_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [79:0] rsp_data,
  output logic [2:0]  free,                      // entries free, output register included
  output logic [2:0]  held                       // responses held, output register included
);

  import atu_pkg::*;

  localparam int FIFO_DEPTH = RESPONSE_DEPTH - 1;

  logic [79:0] fifo_data [FIFO_DEPTH];           // no reset
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        transfer;
  logic        load_output;
  logic        from_fifo;
  logic        fifo_push;
  logic        fifo_pop;

  assign transfer = rsp_valid && rsp_ready;
  assign load_output = !rsp_valid || transfer;
  assign from_fifo = fifo_count != 3'd0;
  assign fifo_pop = load_output && from_fifo;
  assign fifo_push = push_valid && !(load_output && !from_fifo);

  // FIFO
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end
    else begin
      if (fifo_push)
        write_pointer <= write_pointer + 2'd1;
      if (fifo_pop)
        read_pointer <= read_pointer + 2'd1;
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push)
      fifo_data[write_pointer] <= push_data;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      rsp_valid <= 1'b0;
    else if (load_output)
      rsp_valid <= from_fifo || push_valid;
  end

  always_ff @(posedge clk) begin
    if (load_output && (from_fifo || push_valid))
      rsp_data <= from_fifo ? fifo_data[read_pointer] : push_data;
  end

  // Kept as a count beside the queue, so the arbiter reads it from a flop.
  always_ff @(posedge clk) begin
    if (reset)
      free <= 3'(RESPONSE_DEPTH);
    else
      free <= free - 3'(push_valid) + 3'(transfer);
  end

  assign held = fifo_count + 3'(rsp_valid);

endmodule
