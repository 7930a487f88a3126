// Shootdown queue of one port, holding each shootdown behind the responses queued before it.
module atu_drain_order (
  input  logic         clk,
  input  logic         reset,
  input  logic         push_valid,
  input  logic [3:0]   push_number,
  input  logic [1:0]   push_units,
  input  logic         push_widen,               // widened in the cycle of the push, not yet in the table
  input  logic [2:0]   responses_held,           // responses queued before this edge's transfer
  input  logic         response_transfer,
  input  logic [591:0] entry_payload,            // PAYLOAD_WIDTH bits per table entry
  output logic         sd_valid,
  input  logic         sd_ready,
  output logic [79:0]  sd_data
);

  import atu_pkg::*;

  localparam int DEPTH = SHOOTDOWN_DEPTH;

  logic [3:0]  ticket_number [DEPTH];           // no reset
  logic [1:0]  ticket_units [DEPTH];
  logic [2:0]  ticket_ahead [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;

  logic        load_output;
  logic        head_ready;
  logic        from_fifo;
  logic        bypass;
  logic        fifo_push;
  logic [3:0]  load_number;
  logic [1:0]  load_units;
  logic [2:0]  head_ahead;
  logic [PAYLOAD_WIDTH-1:0] payload;

  assign load_output = !sd_valid || sd_ready;
  assign head_ahead = ticket_ahead[read_pointer];
  // The head and the bypass wait for a queue that is empty at the start of
  // the cycle, not for one that a transfer empties now. That costs a cycle
  // in that case and keeps acc{p}_rsp_ready, which arrives late, out of the
  // output register's load.
  assign head_ready = count != 4'd0 && head_ahead == 3'd0;
  assign from_fifo = load_output && head_ready;
  assign bypass = load_output && push_valid && count == 4'd0 && responses_held == 3'd0;
  assign fifo_push = push_valid && !bypass;

  // TICKETS
  // Every ticket counts the responses queued ahead of it when it was pushed,
  // and counts down as the port's responses leave.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (fifo_push)
        write_pointer <= write_pointer + 3'd1;
      if (from_fifo)
        read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(fifo_push) - 4'(from_fifo);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fifo_push && write_pointer == 3'(i)) begin
        ticket_number[i] <= push_number;
        ticket_units[i] <= push_units;
        ticket_ahead[i] <= responses_held - 3'(response_transfer);
      end
      else if (response_transfer && ticket_ahead[i] != 3'd0)
        ticket_ahead[i] <= ticket_ahead[i] - 3'd1;
    end
  end

  // OUTPUT REGISTER
  // The word is chosen without acc{p}_sd_ready, which only enables the load.
  assign load_number = head_ready ? ticket_number[read_pointer] : push_number;
  assign load_units = head_ready ? ticket_units[read_pointer] : push_units;

  always_comb begin
    payload = '0;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      if (load_number == 4'(i))
        payload = entry_payload[PAYLOAD_WIDTH*i +: PAYLOAD_WIDTH];
    end
    if (load_number == 4'd15)
      payload = {4'b0, KIND_ALL, 68'b0};
    if (!head_ready && push_widen) begin
      payload[73] = 1'b1;
      payload[69:68] = KIND_ALL;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      sd_valid <= 1'b0;
    else if (load_output)
      sd_valid <= from_fifo || bypass;
  end

  always_ff @(posedge clk) begin
    if (from_fifo || bypass)
      sd_data <= {payload[73:72], load_number, load_units, payload[71:0]};
  end

endmodule
