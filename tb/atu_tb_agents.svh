  // INITIAL STATE
  function automatic void reset_bench_state();
    port_count = 4;
    unit_count = 8;
    group_entries = 8;
    for (int port = 0; port < port_count; port++) begin
      next_req_valid[port] = 1'b0;
      next_req_data[port] = '0;
      next_rsp_ready[port] = 1'b0;
      next_sd_ready[port] = 1'b0;
      next_drain_valid[port] = 1'b0;
      next_drain_data[port] = '0;
      offer_active[port] = 1'b0;
      offer[port] = '0;
      next_tag[port] = 0;
      outstanding_count[port] = 0;
      accepted_requests[port] = 0;
      rsp_ready_percent[port] = 100;
      sd_ready_percent[port] = 100;
      rsp_hold[port] = 1'b0;
      sd_hold[port] = 1'b0;
      shootdowns_taken[port] = 0;
      last_sd_cycle[port] = -1;
      last_sd[port] = '0;
      for (int tag = 0; tag < 1024; tag++) begin
        tag_reserved[port][tag] = 1'b0;
        out_busy[port][tag] = 1'b0;
        rsp_seen[port][tag] = 1'b0;
        out_accept[port][tag] = -1;
        rsp_cycle[port][tag] = -1;
      end
    end
    for (int unit = 0; unit < unit_count; unit++) begin
      drain_latency[unit] = 16;
      reset_shootdowns[unit] = 0;
      reset_drain_cycle[unit] = -1;
    end
    for (int id = 0; id < 1024; id++) begin
      pending_inval[id] = -1;
      inval_accepted_flag[id] = 1'b0;
      ack_seen[id] = 1'b0;
      inval_accept_cycle[id] = -1;
      ack_cycle[id] = -1;
    end
    next_inv_valid = 1'b0;
    next_inv_data = '0;
    next_ack_ready = 1'b0;
    inv_offer_active = 1'b0;
    inv_offer = '0;
    next_inval_id = 0;
    next_ticket = 0;
    member_errors = 0;
    pending_inval_count = 0;
    acks_received = 0;
    ack_ready_percent = 100;
    bench_running = 1'b0;
    monitors_on = 1'b0;
    core_reset_edges = 0;
    reset_shootdown_expected = 1'b0;
    ports_open_cycle = -1;
    traffic_mode = TRAFFIC_NONE;
    errors_injected = 1'b0;
    context_stream = 1'b0;
    context_stream_next = 0;
    slot_count = 0;
    refresh_requested = 1'b0;
    failures = 0;
    allow_corrected = 1'b0;
    allow_data_error = 1'b0;
    checkout_responses = 0;
    hit_responses = 0;
    release_responses = 0;
    stale_responses = 0;
    fault_responses = 0;
    fabric_responses = 0;
    denied_responses = 0;
    protocol_responses = 0;
    corrected_responses = 0;
    data_error_responses = 0;
  endfunction

  // TAGS AND REQUESTS
  function automatic int allocate_tag(input int port);
    int tag;
    for (int i = 0; i < 1024; i++) begin
      tag = (next_tag[port] + i) % 1024;
      if (!tag_reserved[port][tag]) begin
        tag_reserved[port][tag] = 1'b1;
        rsp_seen[port][tag] = 1'b0;
        next_tag[port] = (tag + 1) % 1024;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic request_t make_checkout(input int unit, input logic [15:0] context_id, input logic [51:0] vpage,
                                             input int access);
    request_t request;
    request = '0;
    request.op = OP_CHECKOUT;
    request.unit = unit[0];
    request.access = access[1:0];
    request.context_id = context_id;
    request.vpage = vpage;
    return request;
  endfunction

  function automatic request_t make_release(input int unit, input logic [15:0] context_id, input logic [51:0] vpage,
                                            input logic [10:0] handle);
    request_t request;
    request = make_checkout(unit, context_id, vpage, 0);
    request.op = OP_RELEASE;
    request.handle = handle;
    return request;
  endfunction

  // Directed requests are queued with a ticket. The tag is taken when the request is offered.
  function automatic int send_request(input int port, input request_t request, input bit expect_released);
    queued_request_t entry;
    entry.request = request;
    entry.expect_released = expect_released;
    entry.ticket = next_ticket;
    ticket_seen[next_ticket % MAX_TICKETS] = 1'b0;
    send_queue[port].push_back(entry);
    next_ticket++;
    return entry.ticket;
  endfunction

  function automatic int lookup_checkout(input int port, input int unit, input int lookup, input int access);
    return send_request(port, make_checkout(unit, lookups[lookup].context_id, lookups[lookup].vpage, access), 1'b0);
  endfunction

  // The unit gives up its holding when it sends the release.
  function automatic int release_holding(input int port, input int unit, input logic [15:0] context_id, input logic [51:0] vpage);
    int global_unit;
    global_unit = 2 * port + unit;
    foreach (held[global_unit][i]) begin
      if (held[global_unit][i].context_id == context_id && held[global_unit][i].vpage == vpage) begin
        request_t request;
        request = make_release(unit, context_id, vpage, held[global_unit][i].handle);
        held[global_unit].delete(i);
        return send_request(port, request, 1'b1);
      end
    end
    fail($sformatf("bench: unit %0d releases %04h:%013h, which it does not hold", global_unit, context_id, vpage));
    return 0;
  endfunction

  function automatic int find_holding(input int unit, input logic [15:0] context_id, input logic [51:0] vpage);
    foreach (held[unit][i]) begin
      if (held[unit][i].context_id == context_id && held[unit][i].vpage == vpage) return i;
    end
    return -1;
  endfunction

  function automatic void add_holding(input int unit, input request_t request, input longint accept_cycle,
                                      input response_t response);
    holding_t holding;
    int       index;
    holding = '0;
    holding.context_id = request.context_id;
    holding.vpage = request.vpage;
    holding.size = response.size;
    holding.handle = response.handle;
    holding.accept_cycle = accept_cycle;
    holding.response_cycle = cycle;
    holding.replayed = response.replayed;
    holding.hit = response.hit;
    index = find_holding(unit, request.context_id, request.vpage);
    if (index >= 0) begin
      holding.working = held[unit][index].working;
      held[unit][index] = holding;
    end else begin
      holding.working = working_page({request.context_id, request.vpage});
      held[unit].push_back(holding);
    end
  endfunction

  function automatic int send_invalidation(input logic [1:0] kind, input logic [1:0] size, input logic [15:0] context_id,
                                           input logic [51:0] vpage, input logic [13:0] reserved);
    invalidation_t request;
    int id;
    id = next_inval_id;
    for (int i = 0; i < 1024 && (pending_inval[id] >= 0 || inval_queued(id)); i++) id = (id + 1) % 1024;
    next_inval_id = (id + 1) % 1024;
    request = '0;
    request.kind = kind;
    request.size = size;
    request.context_id = context_id;
    request.vpage = vpage;
    request.id = id[9:0];
    request.reserved = reserved;
    inval_accepted_flag[id] = 1'b0;
    ack_seen[id] = 1'b0;
    inv_queue.push_back(request);
    return id;
  endfunction

  function automatic bit inval_queued(input int id);
    foreach (inv_queue[i]) if (inv_queue[i].id == id[9:0]) return 1'b1;
    return inv_offer_active && inv_offer.id == id[9:0];
  endfunction

  // PORT EVENTS
  function automatic void request_accepted(input int port);
    queued_request_t entry;
    int              unit;
    logic [67:0]     key;
    entry = offer[port];
    unit = 2 * port + int'(entry.request.unit);
    key = {entry.request.context_id, entry.request.vpage};
    out_busy[port][entry.request.tag] = 1'b1;
    out_request[port][entry.request.tag] = entry;
    out_accept[port][entry.request.tag] = cycle;
    outstanding_count[port]++;
    accepted_requests[port]++;
    if (entry.ticket != '1) ticket_accept[entry.ticket % MAX_TICKETS] = cycle;
    offer_active[port] = 1'b0;
    if (!malformed(entry.request)) begin
      if (entry.request.op == OP_CHECKOUT) begin
        if (release_outstanding[unit].exists(key) && release_outstanding[unit][key] > 0)
          fail($sformatf("bench: unit %0d sent a checkout with a release of the page outstanding", unit));
        if (checkout_outstanding[unit].exists(key)) checkout_outstanding[unit][key]++;
        else checkout_outstanding[unit][key] = 1;
      end else begin
        if (release_outstanding[unit].exists(key)) release_outstanding[unit][key]++;
        else release_outstanding[unit][key] = 1;
      end
    end
    traffic_request_accepted(port, entry.request);
  endfunction

  function automatic void response_taken(input int port, input response_t response);
    queued_request_t entry;
    int              unit;
    logic [67:0]     key;
    if (!out_busy[port][response.tag]) begin
      fail($sformatf("port %0d: response with tag %0d, which is not outstanding", port, response.tag));
      return;
    end
    entry = out_request[port][response.tag];
    unit = 2 * port + int'(entry.request.unit);
    key = {entry.request.context_id, entry.request.vpage};
    if (response.unit != entry.request.unit)
      fail($sformatf("port %0d tag %0d: response for unit %0d, request from unit %0d", port, response.tag, response.unit,
                     entry.request.unit));
    if (malformed(entry.request)) begin
      protocol_responses++;
      if (response.status != STATUS_PROTOCOL || response.rpage != '0 || response.size != '0 || response.perm != '0
          || response.attr != '0 || response.handle != '0)
        fail($sformatf("port %0d tag %0d: malformed request answered status %0d", port, response.tag, response.status));
    end else if (entry.request.op == OP_CHECKOUT) begin
      checkout_outstanding[unit][key]--;
      check_checkout(port, entry.request, out_accept[port][response.tag], response);
    end else begin
      release_outstanding[unit][key]--;
      check_release(port, entry.request, out_accept[port][response.tag], response, entry.expect_released);
    end
    out_busy[port][response.tag] = 1'b0;
    tag_reserved[port][response.tag] = 1'b0;
    rsp_seen[port][response.tag] = 1'b1;
    rsp_log[port][response.tag] = response;
    rsp_cycle[port][response.tag] = cycle;
    if (entry.ticket != '1) begin
      ticket_seen[entry.ticket % MAX_TICKETS] = 1'b1;
      ticket_response[entry.ticket % MAX_TICKETS] = response;
      ticket_cycle[entry.ticket % MAX_TICKETS] = cycle;
    end
    outstanding_count[port]--;
    traffic_response_taken(port, entry.request, response);
  endfunction

  function automatic void shootdown_taken(input int port, input shootdown_t shootdown);
    shootdowns_taken[port]++;
    last_sd_cycle[port] = cycle;
    last_sd[port] = shootdown;
    if (shootdown.units == 2'b00) fail($sformatf("port %0d: shootdown %0d names no unit", port, shootdown.number));
    if (shootdown.error && shootdown.kind != KIND_ALL)
      fail($sformatf("port %0d: shootdown %0d with the error bit is of kind %0d", port, shootdown.number, shootdown.kind));
    if (shootdown.error && !errors_injected)
      fail($sformatf("port %0d: shootdown %0d with the error bit in a run without injected errors", port, shootdown.number));
    if (shootdown.number == 4'd15) begin
      if (!reset_shootdown_expected) fail($sformatf("port %0d: shootdown number 15 outside a reset", port));
      if (shootdown.kind != KIND_ALL || shootdown.units != 2'b11 || shootdown.eviction || shootdown.error)
        fail($sformatf("port %0d: reset shootdown of kind %0d units %b", port, shootdown.kind, shootdown.units));
    end else if (reset_shootdown_expected) begin
      fail($sformatf("port %0d: shootdown %0d before the ports opened", port, shootdown.number));
    end
    for (int unit = 0; unit < 2; unit++) begin
      if (shootdown.units[unit]) unit_take_shootdown(2 * port + unit, shootdown);
    end
  endfunction

  function automatic void unit_take_shootdown(input int unit, input shootdown_t shootdown);
    int     index;
    drain_t drain;
    index = sd_log_cycle[unit].size();
    sd_log_cycle[unit].push_back(cycle);
    sd_log_data[unit].push_back(shootdown);
    sd_log_drain[unit].push_back(FOREVER);
    for (int i = held[unit].size() - 1; i >= 0; i--) begin
      if (shootdown_covers(shootdown, held[unit][i].context_id, held[unit][i].vpage, held[unit][i].size)) begin
        holding_t holding;
        holding = held[unit][i];
        holding.drain_sequence = index;
        draining[unit].push_back(holding);
        held[unit].delete(i);
      end
    end
    if (shootdown.number == 4'd15) reset_shootdowns[unit]++;
    drain.due = cycle + drain_latency[unit];
    drain.number = shootdown.number;
    drain.sequence_number = index;
    drain_fifo[unit].push_back(drain);
    justify_stale(unit, shootdown);
  endfunction

  // Each unit acknowledges its shootdowns in order, and a port carries one acknowledgment per cycle.
  function automatic void drive_drain(input int port);
    int     chosen;
    int     unit;
    drain_t drain;
    next_drain_valid[port] = 1'b0;
    next_drain_data[port] = '0;
    if (!rst_core_n) return;
    chosen = -1;
    for (int local_unit = 0; local_unit < 2; local_unit++) begin
      unit = 2 * port + local_unit;
      if (drain_fifo[unit].size() > 0 && drain_fifo[unit][0].due <= cycle + 1) begin
        if (chosen < 0 || drain_fifo[unit][0].due < drain_fifo[2 * port + chosen][0].due) chosen = local_unit;
      end
    end
    if (chosen < 0) return;
    unit = 2 * port + chosen;
    drain = drain_fifo[unit].pop_front();
    next_drain_valid[port] = 1'b1;
    next_drain_data[port] = {chosen[0], drain.number};
    sd_log_drain[unit][drain.sequence_number] = cycle + 1;
    if (drain.number == 4'd15) reset_drain_cycle[unit] = cycle + 1;
    for (int i = draining[unit].size() - 1; i >= 0; i--) begin
      if (draining[unit][i].drain_sequence == drain.sequence_number) draining[unit].delete(i);
    end
  endfunction

  function automatic void drive_offer(input int port);
    if (!offer_active[port] && rst_core_n) begin
      if (send_queue[port].size() > 0) begin
        int tag;
        tag = allocate_tag(port);
        if (tag >= 0) begin
          offer[port] = send_queue[port].pop_front();
          offer[port].request.tag = tag[9:0];
          offer_active[port] = 1'b1;
        end
      end else if (traffic_mode != TRAFFIC_NONE) begin
        offer_active[port] = traffic_next_request(port, offer[port]);
      end
    end
    next_req_valid[port] = offer_active[port] && rst_core_n;
    next_req_data[port] = offer[port].request;
  endfunction

  function automatic void drive_invalidation();
    if (!inv_offer_active && rst_core_n && inv_queue.size() > 0) begin
      inv_offer = inv_queue.pop_front();
      inv_offer_active = 1'b1;
    end
    next_inv_valid = inv_offer_active && rst_core_n;
    next_inv_data = inv_offer;
  endfunction

  // CORE-DOMAIN MONITOR
  function automatic void check_quiet_in_reset();
    for (int port = 0; port < port_count; port++) begin
      if (acc_req_ready[port] !== 1'b0 || acc_rsp_valid[port] !== 1'b0 || acc_sd_valid[port] !== 1'b0)
        fail($sformatf("port %0d not quiet in core reset", port));
    end
    if (inv_req_ready !== 1'b0 || inv_ack_valid !== 1'b0 || fab_req_valid !== 1'b0)
      fail("invalidation or fabric port not quiet in core reset");
  endfunction

  function automatic void step();
    if (refresh_requested) begin
      refresh_candidates();
      refresh_requested = 1'b0;
    end
    if (!rst_core_n) core_reset_edges++;
    else core_reset_edges = 0;
    if (core_reset_edges == 5) core_reset_acted();
    if (core_reset_edges >= 5) begin
      monitors_on = 1'b1;
      check_quiet_in_reset();
    end

    if (monitors_on && core_reset_edges < 5) begin
      for (int port = 0; port < port_count; port++) begin
        if (acc_req_valid[port] && acc_req_ready[port] === 1'b1) request_accepted(port);
        if (acc_rsp_valid[port] === 1'b1 && acc_rsp_ready[port]) response_taken(port, acc_rsp_data[port]);
        if (acc_sd_valid[port] === 1'b1 && acc_sd_ready[port]) shootdown_taken(port, acc_sd_data[port]);
      end
      if (inv_req_valid && inv_req_ready === 1'b1) begin
        invalidation_accepted(inv_offer);
        inval_accepted_flag[inv_offer.id] = 1'b1;
        inval_accept_cycle[inv_offer.id] = cycle;
        inv_offer_active = 1'b0;
      end
      if (inv_ack_valid === 1'b1 && inv_ack_ready) begin
        ack_received(inv_ack_data);
        ack_seen[inv_ack_data[9:0]] = 1'b1;
        ack_cycle[inv_ack_data[9:0]] = cycle;
        ack_order.push_back(int'(inv_ack_data[9:0]));
      end
      check_stale_deadlines();
    end

    traffic_step();

    for (int port = 0; port < port_count; port++) begin
      drive_offer(port);
      next_rsp_ready[port] = !rsp_hold[port] && (rsp_ready_percent[port] >= 100 || random_range(1, 100) <= rsp_ready_percent[port]);
      next_sd_ready[port] = !sd_hold[port] && (sd_ready_percent[port] >= 100 || random_range(1, 100) <= sd_ready_percent[port]);
      drive_drain(port);
    end
    drive_invalidation();
    next_ack_ready = ack_ready_percent >= 100 || random_range(1, 100) <= ack_ready_percent;

    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  endfunction

  // The fabric steps first, so that what the agents change in it at an edge counts from the next edge.
  always @(posedge clk_core) begin
    u_fabric.rising_edge();
    if (bench_running) step();
  end

  always @(negedge clk_core) begin
    for (int port = 0; port < port_count; port++) begin
      acc_req_valid[port] <= next_req_valid[port];
      acc_req_data[port] <= next_req_data[port];
      acc_rsp_ready[port] <= next_rsp_ready[port];
      acc_sd_ready[port] <= next_sd_ready[port];
      acc_drain_valid[port] <= next_drain_valid[port];
      acc_drain_data[port] <= next_drain_data[port];
    end
    inv_req_valid <= next_inv_valid;
    inv_req_data <= next_inv_data;
    inv_ack_ready <= next_ack_ready;
  end

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_response(input int ticket, output response_t response);
    int waited;
    waited = 0;
    while (!ticket_seen[ticket % MAX_TICKETS] && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    response = ticket_response[ticket % MAX_TICKETS];
    if (!ticket_seen[ticket % MAX_TICKETS]) begin
      fail($sformatf("request %0d has no response", ticket));
      response.status = 3'bxxx;
    end
  endtask

  task automatic wait_ack(input int id);
    int waited;
    waited = 0;
    while (!ack_seen[id] && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!ack_seen[id]) fail($sformatf("invalidation %0d never acknowledged", id));
  endtask

  task automatic checkout_wait(input int port, input int unit, input int lookup, input int access, output response_t response);
    int tag;
    tag = lookup_checkout(port, unit, lookup, access);
    wait_response(tag, response);
  endtask

  task automatic invalidate_wait(input logic [1:0] kind, input logic [1:0] size, input logic [15:0] context_id,
                                 input logic [51:0] vpage);
    int id;
    id = send_invalidation(kind, size, context_id, vpage, '0);
    wait_ack(id);
  endtask

  function automatic bit bench_idle();
    for (int port = 0; port < port_count; port++) begin
      if (offer_active[port] || send_queue[port].size() > 0 || outstanding_count[port] > 0) return 1'b0;
    end
    for (int unit = 0; unit < unit_count; unit++) if (drain_fifo[unit].size() > 0) return 1'b0;
    return !inv_offer_active && inv_queue.size() == 0 && pending_inval_count == 0 && u_fabric.idle();
  endfunction

  task automatic quiesce(input int limit);
    int waited;
    waited = 0;
    while (!bench_idle() && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!bench_idle()) begin
      fail($sformatf("not idle after %0d cycles: %0d %0d %0d %0d requests and %0d invalidations outstanding, %0d fabric reads",
                     limit, outstanding_count[0], outstanding_count[1], outstanding_count[2], outstanding_count[3],
                     pending_inval_count, u_fabric.active_count));
      for (int port = 0; port < port_count; port++) begin
        for (int tag = 0; tag < 1024; tag++) begin
          if (out_busy[port][tag])
            $display("  port %0d tag %0d: %04h:%013h op %0d accepted at edge %0d", port, tag,
                     out_request[port][tag].request.context_id, out_request[port][tag].request.vpage,
                     out_request[port][tag].request.op, out_accept[port][tag]);
        end
      end
    end
  endtask
