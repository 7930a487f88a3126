// Resets the block with idle inputs, answers the reset shootdown and checks that no control output is unknown.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 0.625;
  localparam real FABRIC_HALF = 1.0;
  localparam int RESET_CYCLES = 16;             // core cycles with both resets low
  localparam int READY_LIMIT = 1000;            // core cycles from release to ready
  localparam int RUN_AFTER_READY = 200;
  localparam int DRAIN_LATENCY = 16;
  localparam real INPUT_DELAY = 0.3;

  logic clk_core = 0;
  logic clk_fab = 0;
  logic rst_core_n = 0;
  logic rst_fab_n = 0;

  logic [3:0] acc_drain_valid = '0;
  logic [4:0] acc_drain_data [4];
  wire  [3:0] acc_req_ready, acc_rsp_valid, acc_sd_valid;
  wire  [79:0] acc_sd_data [4];
  wire  fab_req_valid, fab_rsp_ready, inv_req_ready, inv_ack_valid;
  wire  ahb_hreadyout, ahb_hresp, ahb_err_irq;

  always #(CORE_HALF) clk_core = !clk_core;
  initial begin
    #0.3;
    forever #(FABRIC_HALF) clk_fab = !clk_fab;
  end

  // Inputs idle: valid low, ready high, AHB not selected
  fussen_atu dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_fab(clk_fab), .rst_fab_n(rst_fab_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'b0), .scan_out(),
    .acc0_req_valid(1'b0), .acc0_req_ready(acc_req_ready[0]), .acc0_req_data(96'b0), .acc0_rsp_valid(acc_rsp_valid[0]),
    .acc0_rsp_ready(1'b1), .acc0_rsp_data(), .acc0_sd_valid(acc_sd_valid[0]), .acc0_sd_ready(1'b1),
    .acc0_sd_data(acc_sd_data[0]), .acc0_drain_valid(acc_drain_valid[0]), .acc0_drain_data(acc_drain_data[0]),
    .acc1_req_valid(1'b0), .acc1_req_ready(acc_req_ready[1]), .acc1_req_data(96'b0), .acc1_rsp_valid(acc_rsp_valid[1]),
    .acc1_rsp_ready(1'b1), .acc1_rsp_data(), .acc1_sd_valid(acc_sd_valid[1]), .acc1_sd_ready(1'b1),
    .acc1_sd_data(acc_sd_data[1]), .acc1_drain_valid(acc_drain_valid[1]), .acc1_drain_data(acc_drain_data[1]),
    .acc2_req_valid(1'b0), .acc2_req_ready(acc_req_ready[2]), .acc2_req_data(96'b0), .acc2_rsp_valid(acc_rsp_valid[2]),
    .acc2_rsp_ready(1'b1), .acc2_rsp_data(), .acc2_sd_valid(acc_sd_valid[2]), .acc2_sd_ready(1'b1),
    .acc2_sd_data(acc_sd_data[2]), .acc2_drain_valid(acc_drain_valid[2]), .acc2_drain_data(acc_drain_data[2]),
    .acc3_req_valid(1'b0), .acc3_req_ready(acc_req_ready[3]), .acc3_req_data(96'b0), .acc3_rsp_valid(acc_rsp_valid[3]),
    .acc3_rsp_ready(1'b1), .acc3_rsp_data(), .acc3_sd_valid(acc_sd_valid[3]), .acc3_sd_ready(1'b1),
    .acc3_sd_data(acc_sd_data[3]), .acc3_drain_valid(acc_drain_valid[3]), .acc3_drain_data(acc_drain_data[3]),
    .fab_req_valid(fab_req_valid), .fab_req_ready(1'b1), .fab_req_addr(), .fab_req_id(), .fab_rsp_valid(1'b0),
    .fab_rsp_ready(fab_rsp_ready), .fab_rsp_data(256'b0), .fab_rsp_id(6'b0), .fab_rsp_last(1'b0), .fab_rsp_err(1'b0),
    .inv_req_valid(1'b0), .inv_req_ready(inv_req_ready), .inv_req_data(96'b0), .inv_ack_valid(inv_ack_valid),
    .inv_ack_ready(1'b1), .inv_ack_data(),
    .ahb_hsel(1'b0), .ahb_haddr(12'b0), .ahb_htrans(2'b0), .ahb_hwrite(1'b0), .ahb_hsize(3'b0), .ahb_hwdata(32'b0),
    .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(), .ahb_hresp(ahb_hresp), .ahb_err_irq(ahb_err_irq)
  );

  wire [15:0] core_controls = {acc_req_ready, acc_rsp_valid, acc_sd_valid, fab_req_valid, fab_rsp_ready, inv_req_ready, inv_ack_valid};
  wire [2:0]  fabric_controls = {ahb_hreadyout, ahb_hresp, ahb_err_irq};
  string core_names [16];
  string fabric_names [3];

  int check_from;                               // core cycles after release
  int core_cycle = -RESET_CYCLES;               // 0 at the release
  int released = 0;
  int errors = 0;
  int last_unknown_cycle = -RESET_CYCLES - 1;
  int shootdowns [4];
  int shootdown_cycle = -1;
  int acks_sent = 0;
  int ready_cycle = -1;
  int drain_due [8];
  bit drain_pending [8];

  function automatic void error(input string text);
    errors++;
    if (errors <= 20)
      $display("FAIL at core cycle %0d: %0s", core_cycle, text);
  endfunction

  // UNKNOWN CONTROL OUTPUTS
  always @(posedge clk_core) begin
    core_cycle++;
    for (int index = 0; index < 16; index++)
      if (core_controls[index] !== 1'b0 && core_controls[index] !== 1'b1) begin
        last_unknown_cycle = core_cycle;
        if (released && core_cycle >= check_from)
          error($sformatf("%0s is %b", core_names[index], core_controls[index]));
      end
  end

  always @(posedge clk_fab)
    for (int index = 0; index < 3; index++)
      if (fabric_controls[index] !== 1'b0 && fabric_controls[index] !== 1'b1) begin
        last_unknown_cycle = core_cycle;
        if (released && core_cycle >= check_from)
          error($sformatf("%0s is %b", fabric_names[index], fabric_controls[index]));
      end

  // RESET SHOOTDOWN
  // Each port must get one shootdown of kind all, number 15, for both units. Each unit then answers it
  // after DRAIN_LATENCY cycles, and a port sends one acknowledgment per cycle.
  always @(posedge clk_core) begin
    for (int port = 0; port < 4; port++) begin
      if (acc_sd_valid[port] === 1'b1) begin
        logic [79:0] data;
        data = acc_sd_data[port];
        shootdowns[port]++;
        if (shootdown_cycle < 0)
          shootdown_cycle = core_cycle;
        if (data[69:68] !== 2'd3 || data[73:72] !== 2'b11 || data[77:74] !== 4'd15 || data[79:78] !== 2'b00)
          error($sformatf("port %0d shootdown kind %b units %b number %0d flags %b, expected kind all, both units, number 15",
                          port, data[69:68], data[73:72], data[77:74], data[79:78]));
        if (shootdowns[port] > 1)
          error($sformatf("port %0d got %0d shootdowns", port, shootdowns[port]));
        else
          for (int unit = 0; unit < 2; unit++) begin
            drain_pending[2 * port + unit] = 1;
            drain_due[2 * port + unit] = core_cycle + DRAIN_LATENCY + unit;
          end
      end
    end
    #(INPUT_DELAY);
    for (int port = 0; port < 4; port++) begin
      acc_drain_valid[port] = 1'b0;
      acc_drain_data[port] = '0;
      for (int unit = 0; unit < 2; unit++)
        if (acc_drain_valid[port] === 1'b0 && drain_pending[2 * port + unit] && drain_due[2 * port + unit] <= core_cycle) begin
          acc_drain_valid[port] = 1'b1;
          acc_drain_data[port] = {unit[0], 4'd15};
          drain_pending[2 * port + unit] = 0;
          acks_sent++;
        end
    end
  end

  // READY
  always @(posedge clk_core)
    if (released && ready_cycle < 0 && acc_req_ready === 4'hf && inv_req_ready === 1'b1) begin
      ready_cycle = core_cycle;
      if (acks_sent < 8)
        error($sformatf("ready after only %0d of 8 reset acknowledgments", acks_sent));
    end
    else if (released && ready_cycle < 0 && (acc_req_ready !== 4'h0 || inv_req_ready !== 1'b0) && core_cycle >= check_from)
      error($sformatf("ports partly ready (acc %b, inv %b)", acc_req_ready, inv_req_ready));
    else if (ready_cycle >= 0 && (acc_req_ready !== 4'hf || inv_req_ready !== 1'b1))
      error($sformatf("ready dropped (acc %b, inv %b)", acc_req_ready, inv_req_ready));

  // SEQUENCE
  initial begin
    core_names = '{"inv_ack_valid", "inv_req_ready", "fab_rsp_ready", "fab_req_valid",
                   "acc0_sd_valid", "acc1_sd_valid", "acc2_sd_valid", "acc3_sd_valid",
                   "acc0_rsp_valid", "acc1_rsp_valid", "acc2_rsp_valid", "acc3_rsp_valid",
                   "acc0_req_ready", "acc1_req_ready", "acc2_req_ready", "acc3_req_ready"};
    fabric_names = '{"ahb_err_irq", "ahb_hresp", "ahb_hreadyout"};
    for (int port = 0; port < 4; port++) begin
      shootdowns[port] = 0;
      acc_drain_data[port] = '0;
    end
    for (int unit = 0; unit < 8; unit++)
      drain_pending[unit] = 0;
    if (!$value$plusargs("check_from=%d", check_from))
      check_from = 0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(INPUT_DELAY);
    rst_core_n = 1;
    rst_fab_n = 1;
    released = 1;
    while (ready_cycle < 0 && core_cycle < READY_LIMIT)
      @(posedge clk_core);
    if (ready_cycle < 0)
      error($sformatf("not ready %0d cycles after the release (%0d reset acknowledgments sent)", READY_LIMIT, acks_sent));
    else
      repeat (RUN_AFTER_READY) @(posedge clk_core);
    #(INPUT_DELAY);
    for (int port = 0; port < 4; port++)
      if (shootdowns[port] != 1)
        error($sformatf("port %0d got %0d reset shootdowns, expected 1", port, shootdowns[port]));
    $display("reset shootdowns at ports 0 to 3: %0d %0d %0d %0d, first at core cycle %0d, acknowledgments sent: %0d",
             shootdowns[0], shootdowns[1], shootdowns[2], shootdowns[3], shootdown_cycle, acks_sent);
    $display("ready at core cycle %0d after the release, run ended at cycle %0d", ready_cycle, core_cycle);
    $display("last core cycle with an unknown control output: %0d (checked from cycle %0d)", last_unknown_cycle, check_from);
    if (errors) begin
      $display("FAIL: reset X check, %0d errors", errors);
      $fatal(1);
    end
    $display("PASS: reset X check");
    $finish;
  end

endmodule
