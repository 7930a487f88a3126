  // CORE RESET
  // Transfers in the first four edges after the pin falls are still checked, because the reset reaches
  // the last flop only then. After that everything in flight in the block is lost.
  function automatic void core_reset_acted();
    for (int port = 0; port < port_count; port++) begin
      offer_active[port] = 1'b0;
      send_queue[port].delete();
      outstanding_count[port] = 0;
      for (int tag = 0; tag < 1024; tag++) begin
        out_busy[port][tag] = 1'b0;
        tag_reserved[port][tag] = 1'b0;
      end
    end
    for (int unit = 0; unit < unit_count; unit++) begin
      checkout_outstanding[unit].delete();
      release_outstanding[unit].delete();
      reset_shootdowns[unit] = 0;
      reset_drain_cycle[unit] = -1;
    end
    for (int id = 0; id < 1024; id++) pending_inval[id] = -1;
    pending_inval_count = 0;
    inv_queue.delete();
    inv_offer_active = 1'b0;
    stale_deadline.delete();
    stale_unit.delete();
    stale_key.delete();
    u_fabric.core_reset();
    u_fabric.hold_all = 1'b1;
  endfunction

  task automatic assert_core_reset();
    #(core_period * 0.31);
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    reset_shootdown_expected = 1'b1;
    u_fabric.hold_all = 1'b0;
    #(core_period * 0.13);
    rst_core_n = 1'b1;
  endtask

  // A core reset returns PTBASE to zero. The crossing answers ERROR until it
  // has recovered, so the write is tried again until it lands.
  task automatic restore_ptbase();
    logic [31:0] unused;
    int          result;
    int          tries;
    result = 1;
    for (tries = 0; tries < 40 && result != 0; tries++) begin
      ahb_access(1'b1, REG_PTBASE_LO, 3'd2, ptbase[31:0], unused, result);
      if (result != 0) wait_cycles(4);
    end
    if (result != 0) fail("PTBASE_LO could not be written after the core reset");
    ahb_write(REG_PTBASE_HI, {19'd0, ptbase[44:32]});
  endtask

  // Ready rises only once every unit has acknowledged the reset shootdown.
  task automatic wait_ports_open(input int limit);
    int     waited;
    bit     open;
    longint last_drain;
    waited = 0;
    open = 1'b0;
    while (!open && waited < limit) begin
      @(negedge clk_core);
      waited++;
      open = inv_req_ready === 1'b1;
      for (int port = 0; port < port_count; port++) open &= acc_req_ready[port] === 1'b1;
    end
    if (!open) begin
      fail($sformatf("ports not open %0d cycles after the core reset", limit));
      return;
    end
    ports_open_cycle = cycle;
    last_drain = -1;
    for (int unit = 0; unit < unit_count; unit++) begin
      if (reset_shootdowns[unit] != 1) fail($sformatf("unit %0d got %0d reset shootdowns", unit, reset_shootdowns[unit]));
      if (reset_drain_cycle[unit] > last_drain) last_drain = reset_drain_cycle[unit];
      if (reset_drain_cycle[unit] < 0) last_drain = FOREVER;
    end
    if (last_drain >= ports_open_cycle)
      fail($sformatf("ports open at edge %0d before the last reset acknowledgment at edge %0d", ports_open_cycle, last_drain));
    reset_shootdown_expected = 1'b0;
  endtask

  // AHB ACCESS
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data,
                            output logic [31:0] read_data, output int result, input bit seq = 1'b0);
    int ticket;
    ticket = u_ahb.submit(write, address, size, data, seq);
    while (u_ahb.finished <= ticket) @(posedge clk_fab);
    read_data = u_ahb.finished_data;
    result = u_ahb.finished_result;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          result;
    ahb_access(1'b1, address, 3'd2, data, unused, result);
    if (result != 0) fail($sformatf("AHB write of %03h: result %0d", address, result));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int result;
    ahb_access(1'b0, address, 3'd2, 32'h0, data, result);
    if (result != 0) fail($sformatf("AHB read of %03h: result %0d", address, result));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // seq drives HTRANS = SEQ instead of NONSEQ.
  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                                  input bit seq = 1'b0);
    logic [31:0] data;
    int          result;
    ahb_access(write, address, size, 32'hFFFF_FFFF, data, result, seq);
    if (result != 1)
      fail($sformatf("%s%s of %03h size %0d: result %0d, expected ERROR", seq ? "SEQ " : "", write ? "write" : "read",
                     address, size, result));
  endtask

  task automatic set_ptbase(input logic [44:0] value);
    ahb_write(REG_PTBASE_LO, value[31:0]);
    ahb_write(REG_PTBASE_HI, {19'd0, value[44:32]});
    ptbase = value;
    u_fabric.table_block = value;
    refresh_requested = 1'b1;
  endtask

  // POWER-UP
  task automatic power_up_ports();
    u_fabric.enabled = 1'b1;
    bench_running = 1'b1;
    wait_cycles(12);
    // The fabric takes no read before the core reset has acted, because a netlist's flops start with
    // any value and fab_req_valid is undefined until then.
    u_fabric.accepting = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    wait_cycles(4);
    release_core_reset();
    wait_ports_open(4000);
    if (ports_open_cycle < 0) finish_run();
  endtask

  task automatic power_up();
    power_up_ports();
    ahb_expect(REG_ID, BLOCK_ID, '1);
    ahb_expect(REG_STATUS, 32'h1, 32'h1);
    set_ptbase(config_words[0][44:0]);
    ahb_expect(REG_PTBASE_LO, ptbase[31:0], '1);
    ahb_expect(REG_PTBASE_HI, {19'd0, ptbase[44:32]}, '1);
  endtask

  // END OF RUN
  task automatic final_checks();
    traffic_mode = TRAFFIC_NONE;
    quiesce(20000);
    wait_cycles(40);
    if (!bench_idle()) fail("activity after the run's end");
    for (int port = 0; port < port_count; port++) rsp_hold[port] = 1'b0;
    if (!errors_injected) check_no_memory_errors();
  endtask

  // Without injection no way or reverse-map word may read back with an error.
  task automatic check_no_memory_errors();
    logic [31:0] status;
    logic [31:0] data_counts;
    logic [31:0] tag_counts;
    ahb_read(REG_ERR_STATUS, status);
    ahb_read(REG_ERR_COUNT0, data_counts);
    ahb_read(REG_ERR_COUNT1, tag_counts);
    if (status[3:0] != 4'h0 || data_counts != 32'h0 || tag_counts != 32'h0)
      fail($sformatf("memory errors without injection: ERR_STATUS %08h, ERR_COUNT0 %08h, ERR_COUNT1 %08h", status,
                     data_counts, tag_counts));
  endtask

  function automatic void finish_run();
    int total;
    if (member_errors > 0) fail($sformatf("%0d lookups asked for beyond their group", member_errors));
    total = failures + u_fabric.errors + u_ahb.errors;
    $display("edges %0d, checkouts answered %0d (hits %0d, faults %0d, denied %0d, fabric %0d), releases %0d (stale %0d), protocol %0d, invalidations acknowledged %0d, fabric reads %0d",
             cycle, checkout_responses, hit_responses, fault_responses, denied_responses, fabric_responses,
             release_responses, stale_responses, protocol_responses, acks_received, u_fabric.log_cycle.size());
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", total);
    $finish;
  endfunction

  // FIGURES
  function automatic void figure(input string name, input real value, input bit integer_value);
    if (integer_value) $display("FIGURE %s %0d", name, int'(value));
    else $display("FIGURE %s %0.4f", name, value);
  endfunction

  // SMALL HELPERS
  function automatic bit unit_holds(input int unit, input int lookup);
    return find_holding(unit, lookups[lookup].context_id, lookups[lookup].vpage) >= 0;
  endfunction

  function automatic int shootdowns_since(input int unit, input longint since);
    int count;
    count = 0;
    for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= since; i--) count++;
    return count;
  endfunction

  // Coverage is judged at the size of the translation that the lookup returns, since a shootdown of kind
  // page covers every translation that overlaps its page.
  function automatic bit covered_shootdown_since(input int unit, input int lookup, input longint since);
    for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= since; i--) begin
      if (shootdown_covers(sd_log_data[unit][i], lookups[lookup].context_id, lookups[lookup].vpage,
                           lookups[lookup].size))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void expect_response(input string name, input response_t response, input logic [2:0] status,
                                          input int hit);
    if (response.status !== status || (hit >= 0 && response.hit != hit[0]))
      fail($sformatf("%s: status %0d hit %0b, expected status %0d hit %0d", name, response.status, response.hit, status, hit));
  endfunction
