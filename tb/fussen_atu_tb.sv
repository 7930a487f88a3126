module fussen_atu_tb;
  import atu_tb_pkg::*;

  // CLOCKS
  real    core_period;
  real    fab_period;
  logic   clk_core;
  logic   clk_fab;
  logic   rst_core_n;
  logic   rst_fab_n;
  longint cycle;

  initial begin
    core_period = 1.25;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    fab_period = core_period * 1.6;
    clk_core = 1'b0;
    clk_fab = 1'b0;
  end

  initial begin
    #(0.1);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // clk_fab starts at an odd offset, so its edges never line up with clk_core's.
  initial begin
    #(0.437);
    forever #(fab_period / 2.0) clk_fab = ~clk_fab;
  end

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // DESIGN PORTS
  logic         acc_req_valid [4];
  logic         acc_req_ready [4];
  logic [95:0]  acc_req_data [4];
  logic         acc_rsp_valid [4];
  logic         acc_rsp_ready [4];
  logic [79:0]  acc_rsp_data [4];
  logic         acc_sd_valid [4];
  logic         acc_sd_ready [4];
  logic [79:0]  acc_sd_data [4];
  logic         acc_drain_valid [4];
  logic [4:0]   acc_drain_data [4];
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [44:0]  fab_req_addr;
  logic [5:0]   fab_req_id;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [255:0] fab_rsp_data;
  logic [5:0]   fab_rsp_id;
  logic         fab_rsp_last;
  logic         fab_rsp_err;
  logic         inv_req_valid;
  logic         inv_req_ready;
  logic [95:0]  inv_req_data;
  logic         inv_ack_valid;
  logic         inv_ack_ready;
  logic [10:0]  inv_ack_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_err_irq;
  logic [7:0]   scan_out;

  fussen_atu dut (
    .acc0_req_valid   (acc_req_valid[0]),
    .acc0_req_ready   (acc_req_ready[0]),
    .acc0_req_data    (acc_req_data[0]),
    .acc0_rsp_valid   (acc_rsp_valid[0]),
    .acc0_rsp_ready   (acc_rsp_ready[0]),
    .acc0_rsp_data    (acc_rsp_data[0]),
    .acc0_sd_valid    (acc_sd_valid[0]),
    .acc0_sd_ready    (acc_sd_ready[0]),
    .acc0_sd_data     (acc_sd_data[0]),
    .acc0_drain_valid (acc_drain_valid[0]),
    .acc0_drain_data  (acc_drain_data[0]),
    .acc1_req_valid   (acc_req_valid[1]),
    .acc1_req_ready   (acc_req_ready[1]),
    .acc1_req_data    (acc_req_data[1]),
    .acc1_rsp_valid   (acc_rsp_valid[1]),
    .acc1_rsp_ready   (acc_rsp_ready[1]),
    .acc1_rsp_data    (acc_rsp_data[1]),
    .acc1_sd_valid    (acc_sd_valid[1]),
    .acc1_sd_ready    (acc_sd_ready[1]),
    .acc1_sd_data     (acc_sd_data[1]),
    .acc1_drain_valid (acc_drain_valid[1]),
    .acc1_drain_data  (acc_drain_data[1]),
    .acc2_req_valid   (acc_req_valid[2]),
    .acc2_req_ready   (acc_req_ready[2]),
    .acc2_req_data    (acc_req_data[2]),
    .acc2_rsp_valid   (acc_rsp_valid[2]),
    .acc2_rsp_ready   (acc_rsp_ready[2]),
    .acc2_rsp_data    (acc_rsp_data[2]),
    .acc2_sd_valid    (acc_sd_valid[2]),
    .acc2_sd_ready    (acc_sd_ready[2]),
    .acc2_sd_data     (acc_sd_data[2]),
    .acc2_drain_valid (acc_drain_valid[2]),
    .acc2_drain_data  (acc_drain_data[2]),
    .acc3_req_valid   (acc_req_valid[3]),
    .acc3_req_ready   (acc_req_ready[3]),
    .acc3_req_data    (acc_req_data[3]),
    .acc3_rsp_valid   (acc_rsp_valid[3]),
    .acc3_rsp_ready   (acc_rsp_ready[3]),
    .acc3_rsp_data    (acc_rsp_data[3]),
    .acc3_sd_valid    (acc_sd_valid[3]),
    .acc3_sd_ready    (acc_sd_ready[3]),
    .acc3_sd_data     (acc_sd_data[3]),
    .acc3_drain_valid (acc_drain_valid[3]),
    .acc3_drain_data  (acc_drain_data[3]),
    .fab_req_valid    (fab_req_valid),
    .fab_req_ready    (fab_req_ready),
    .fab_req_addr     (fab_req_addr),
    .fab_req_id       (fab_req_id),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_ready    (fab_rsp_ready),
    .fab_rsp_data     (fab_rsp_data),
    .fab_rsp_id       (fab_rsp_id),
    .fab_rsp_last     (fab_rsp_last),
    .fab_rsp_err      (fab_rsp_err),
    .inv_req_valid    (inv_req_valid),
    .inv_req_ready    (inv_req_ready),
    .inv_req_data     (inv_req_data),
    .inv_ack_valid    (inv_ack_valid),
    .inv_ack_ready    (inv_ack_ready),
    .inv_ack_data     (inv_ack_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .ahb_err_irq      (ahb_err_irq),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_fab          (clk_fab),
    .rst_fab_n        (rst_fab_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // FABRIC AND AHB MODELS
  atu_tb_fabric u_fabric (
    .clk           (clk_core),
    .cycle         (cycle),
    .fab_req_ready (fab_req_ready),
    .fab_req_valid (fab_req_valid),
    .fab_req_addr  (fab_req_addr),
    .fab_req_id    (fab_req_id),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_id    (fab_rsp_id),
    .fab_rsp_last  (fab_rsp_last),
    .fab_rsp_err   (fab_rsp_err)
  );

  atu_tb_ahb u_ahb (
    .clk       (clk_fab),
    .reset_n   (rst_fab_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  `include "atu_tb_state.svh"
  `include "atu_tb_scoreboard.svh"
  `include "atu_tb_agents.svh"
  `include "atu_tb_traffic.svh"
  `include "atu_tb_control.svh"
  `include "atu_tb_tests_latency.svh"
  `include "atu_tb_tests_holders.svh"
  `include "atu_tb_tests_races.svh"
  `include "atu_tb_tests_walks.svh"
  `include "atu_tb_tests_errors.svh"
  `include "atu_tb_tests_resets.svh"
  `include "atu_tb_tests_random.svh"
  `include "atu_tb_tests_protocol.svh"

  // RUN
  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) test = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == '0) random_state = 32'h1;
    u_fabric.random_state = random_state ^ 32'h5A5A_0F0F;
    reset_bench_state();
    watchdog_cycles = 60000;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    for (int port = 0; port < 4; port++) begin
      acc_req_valid[port] = 1'b0;
      acc_req_data[port] = '0;
      acc_rsp_ready[port] = 1'b0;
      acc_sd_ready[port] = 1'b0;
      acc_drain_valid[port] = 1'b0;
      acc_drain_data[port] = '0;
    end
    inv_req_valid = 1'b0;
    inv_req_data = '0;
    inv_ack_ready = 1'b0;

    load_vectors();
    check_vectors();
    register_all_keys();
    $display("test %s seed %0d: %0d lookups, %0d pages", test, seed, lookup_count, slot_count);

    if (test == "ahb") power_up_ports();
    else power_up();
    case (test)
      "latency":    test_latency();
      "workload":   test_workload();
      "holders":    test_holders();
      "races":      test_races();
      "walks":      test_walks();
      "errors":     test_errors();
      "reset_core": test_reset_core();
      "reset_fab":  test_reset_fab();
      "ahb":        test_ahb();
      "random":     test_random(seed);
      "protocol":   test_protocol();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    final_checks();
    finish_run();
  end

endmodule
