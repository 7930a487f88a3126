// Shifts a pattern through every scan chain of the netlist and measures where it comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 160;                 // bits compared per chain
  localparam int MAX_LENGTH = 8000;
  localparam int CYCLES = MAX_LENGTH + PATTERN + 16;

  logic clk = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs held idle
  fussen_atu dut (
    .clk_core(clk), .rst_core_n(1'b1), .clk_fab(clk), .rst_fab_n(1'b1),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .acc0_req_valid(1'b0), .acc0_req_ready(), .acc0_req_data('0), .acc0_rsp_valid(), .acc0_rsp_ready(1'b1),
    .acc0_rsp_data(), .acc0_sd_valid(), .acc0_sd_ready(1'b1), .acc0_sd_data(), .acc0_drain_valid(1'b0), .acc0_drain_data('0),
    .acc1_req_valid(1'b0), .acc1_req_ready(), .acc1_req_data('0), .acc1_rsp_valid(), .acc1_rsp_ready(1'b1),
    .acc1_rsp_data(), .acc1_sd_valid(), .acc1_sd_ready(1'b1), .acc1_sd_data(), .acc1_drain_valid(1'b0), .acc1_drain_data('0),
    .acc2_req_valid(1'b0), .acc2_req_ready(), .acc2_req_data('0), .acc2_rsp_valid(), .acc2_rsp_ready(1'b1),
    .acc2_rsp_data(), .acc2_sd_valid(), .acc2_sd_ready(1'b1), .acc2_sd_data(), .acc2_drain_valid(1'b0), .acc2_drain_data('0),
    .acc3_req_valid(1'b0), .acc3_req_ready(), .acc3_req_data('0), .acc3_rsp_valid(), .acc3_rsp_ready(1'b1),
    .acc3_rsp_data(), .acc3_sd_valid(), .acc3_sd_ready(1'b1), .acc3_sd_data(), .acc3_drain_valid(1'b0), .acc3_drain_data('0),
    .fab_req_valid(), .fab_req_ready(1'b1), .fab_req_addr(), .fab_req_id(), .fab_rsp_valid(1'b0), .fab_rsp_ready(),
    .fab_rsp_data('0), .fab_rsp_id('0), .fab_rsp_last(1'b0), .fab_rsp_err(1'b0),
    .inv_req_valid(1'b0), .inv_req_ready(), .inv_req_data('0), .inv_ack_valid(), .inv_ack_ready(1'b1), .inv_ack_data(),
    .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0), .ahb_hsize('0), .ahb_hwdata('0),
    .ahb_hready(1'b1), .ahb_hreadyout(), .ahb_hrdata(), .ahb_hresp(), .ahb_err_irq()
  );

  int length [CHAINS];
  int inverts [CHAINS];
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  // STIMULUS
  // Each chain gets walking ones, walking zeros, then random bits to the end of the run.
  initial begin
    int unsigned seed;
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverts=%%d", chain), inverts[chain])) begin
        $fatal(1, "FAIL: chain %0d has no traced length or parity", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "FAIL: chain %0d has a traced length of %0d, outside 1 to %0d", chain, length[chain], MAX_LENGTH);
      end
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = seed * 32'h9e3779b9 + chain + 1;
      for (int cycle = 0; cycle < CYCLES; cycle++)
        if (cycle < 32)
          sent[chain][cycle] = cycle % 8 == cycle / 8 + chain % 4;
        else if (cycle < 64)
          sent[chain][cycle] = cycle % 8 != (cycle - 32) / 8;
        else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          sent[chain][cycle] = state[31];
        end
    end

    // SHIFT
    // Both clocks run together at 10 ns, and each chain lies within one domain.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      #5 clk = 1;
      #5 clk = 0;
    end

    // MEASURE AND COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int found_inverts;
      int hits;
      found = -1;
      found_inverts = -1;
      hits = 0;
      for (int delay = 0; delay + PATTERN <= CYCLES; delay++)
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit equal;
          equal = 1;
          for (int bit_index = 0; bit_index < PATTERN && equal; bit_index++)
            equal = seen[chain][delay + bit_index] == (sent[chain][bit_index] ^ polarity[0]);
          if (equal) begin
            hits++;
            found = delay;
            found_inverts = polarity;
          end
        end
      if (hits == 1 && found == length[chain] && found_inverts == inverts[chain])
        $display("PASS chain %0d: pattern out after %0d shifts, %0s", chain, found, found_inverts ? "inverted" : "not inverted");
      else begin
        failures++;
        if (hits == 0)
          $display("FAIL chain %0d: pattern never came out (expected after %0d shifts)", chain, length[chain]);
        else
          $display("FAIL chain %0d: pattern out after %0d shifts, %0s, %0d matching windows (expected %0d shifts, %0s)",
                   chain, found, found_inverts ? "inverted" : "not inverted", hits, length[chain],
                   inverts[chain] ? "inverted" : "not inverted");
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures)
      $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
