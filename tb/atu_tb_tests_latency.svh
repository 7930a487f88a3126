  // LATENCY
  // Each port fills a page, hits it from its other unit, and then a 4 KB invalidation of the page, which
  // both units hold, is sent with every queue empty.
  task automatic test_latency();
    response_t response;
    int        lookup;
    int        tag;
    int        id;
    longint    earlier;
    int        waited;
    int        hit_latency [$];
    int        shootdown_latency [$];
    int        worst;

    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;

    for (int port = 0; port < 4; port++) begin
      lookup = member(GROUP_DIRECT, port);
      checkout_wait(port, 0, lookup, 0, response);
      expect_response("latency fill", response, STATUS_OK, 0);
      wait_cycles(20);

      // uncontended hit
      tag = lookup_checkout(port, 1, lookup, 1);
      wait_response(tag, response);
      expect_response("latency hit", response, STATUS_OK, 1);
      if (ticket_seen[tag]) hit_latency.push_back(int'(ticket_cycle[tag] - ticket_accept[tag]));
      wait_cycles(30);

      // page shootdown of the held page
      earlier = shootdowns_taken[port];
      id = send_invalidation(KIND_PAGE, 2'd0, lookups[lookup].context_id, lookups[lookup].vpage, '0);
      waited = 0;
      while (shootdowns_taken[port] == earlier && waited < 500) begin
        @(negedge clk_core);
        waited++;
      end
      if (shootdowns_taken[port] == earlier || !inval_accepted_flag[id]) begin
        fail($sformatf("port %0d: no shootdown for the invalidation of a held page", port));
      end else begin
        shootdown_latency.push_back(int'(last_sd_cycle[port] - inval_accept_cycle[id]));
        if (last_sd[port].kind != KIND_PAGE || last_sd[port].units != 2'b11 || last_sd[port].eviction
            || last_sd[port].vpage != lookups[lookup].vpage || last_sd[port].context_id != lookups[lookup].context_id)
          fail($sformatf("port %0d: shootdown kind %0d units %b page %013h", port, last_sd[port].kind, last_sd[port].units,
                         last_sd[port].vpage));
      end
      wait_ack(id);

      // the entry is gone
      checkout_wait(port, 0, lookup, 0, response);
      expect_response("latency refill", response, STATUS_OK, 0);
      wait_cycles(20);
    end

    foreach (hit_latency[i]) $display("hit latency, port %0d: %0d cycles", i, hit_latency[i]);
    foreach (shootdown_latency[i]) $display("shootdown latency, port %0d: %0d cycles", i, shootdown_latency[i]);
    if (hit_latency.size() == 4 && shootdown_latency.size() == 4) begin
      figure("hit_latency_cycles", hit_latency[0], 1'b1);
      worst = 0;
      foreach (hit_latency[i]) if (hit_latency[i] > worst) worst = hit_latency[i];
      figure("max_hit_latency_cycles", worst, 1'b1);
      if (worst > 7) fail($sformatf("hit latency %0d cycles, over 7", worst));
      figure("shootdown_latency_cycles", shootdown_latency[0], 1'b1);
      worst = 0;
      foreach (shootdown_latency[i]) if (shootdown_latency[i] > worst) worst = shootdown_latency[i];
      figure("max_shootdown_latency_cycles", worst, 1'b1);
      if (worst > 7) fail($sformatf("shootdown latency %0d cycles, over 7", worst));
    end else begin
      fail("latencies not measured");
    end

    latency_invalidation_stream();
  endtask

  // INVALIDATION STREAM
  // With a 64 KB page cached every 4 KB page invalidation sweeps. The source keeps invalidations of
  // unrelated, uncached 4 KB pages offered in every cycle, and each must be acknowledged within a bound
  // that counts only the entries ahead of it, so later invalidations cannot stretch it.
  task automatic latency_invalidation_stream();
    localparam int STREAM_CYCLES = 12000;
    localparam int ACK_BOUND = 5370;
    response_t response;
    int        first;
    int        next_page;
    int        pending;
    int        waited;
    longint    start;
    longint    latency;
    longint    worst;

    checkout_wait(1, 0, member(GROUP_LARGE, 8), 0, response);
    expect_response("64 KB page", response, STATUS_OK, 0);
    if (response.size != 2'd1) fail($sformatf("64 KB page answered with size %0d", response.size));
    wait_cycles(10);

    first = invals.size();
    next_page = 0;
    start = cycle;
    while (cycle < start + STREAM_CYCLES) begin
      while (inv_queue.size() < 2) begin
        int lookup;
        lookup = member(GROUP_POOL, next_page);
        void'(send_invalidation(KIND_PAGE, 2'd0, lookups[lookup].context_id, lookups[lookup].vpage, '0));
        next_page = (next_page + 1) % group_members[GROUP_POOL].size();
      end
      @(negedge clk_core);
    end
    inv_queue.delete();

    waited = 0;
    pending = 1;
    while (pending > 0 && waited < 20000) begin
      @(negedge clk_core);
      waited++;
      pending = 0;
      for (int i = first; i < invals.size(); i++) if (!invals[i].acked) pending++;
    end

    worst = 0;
    for (int i = first; i < invals.size(); i++) begin
      latency = invals[i].acked ? invals[i].ack_cycle - invals[i].accept_cycle : cycle - invals[i].accept_cycle;
      if (latency > worst) worst = latency;
    end
    $display("invalidation stream: %0d accepted in %0d cycles, %0d not acknowledged, worst acknowledgment %0d cycles",
             invals.size() - first, STREAM_CYCLES, pending, worst);
    figure("inval_ack_worst_cycles", real'(worst), 1'b1);
    if (pending > 0) fail($sformatf("%0d invalidations of the stream not acknowledged", pending));
    if (worst > ACK_BOUND) fail($sformatf("invalidation acknowledged %0d cycles after its acceptance, over %0d", worst, ACK_BOUND));
  endtask

  // WORKLOAD
  localparam int WARMUP_CYCLES = 16000;
  localparam int WINDOW_CYCLES = 20000;

  task automatic test_workload();
    longint start;
    real    lookups_per_cycle;
    real    hit_rate;
    real    release_share;
    longint cached;
    int     late_pages;
    int     fresh_used;

    build_working_sets();
    u_fabric.latency_min = 100;
    u_fabric.latency_max = 100;
    u_fabric.interleave = 1'b1;
    @(negedge clk_core);
    start = cycle;
    window_start = start + WARMUP_CYCLES;
    window_end = window_start + WINDOW_CYCLES;
    window_requests = 0;
    window_checkouts = 0;
    window_hits = 0;
    window_releases = 0;
    next_page_invalidation = start + 500;
    next_context_invalidation = start + 2000;
    watchdog_cycles = window_end + 20000;
    traffic_mode = TRAFFIC_WORKLOAD;
    while (cycle < window_end) @(negedge clk_core);
    traffic_mode = TRAFFIC_NONE;

    lookups_per_cycle = real'(window_requests) / real'(WINDOW_CYCLES);
    hit_rate = window_checkouts > 0 ? 100.0 * real'(window_hits) / real'(window_checkouts) : 0.0;
    release_share = window_requests > 0 ? 100.0 * real'(window_releases) / real'(window_requests) : 0.0;
    $display("workload window: %0d requests, %0d checkouts answered, %0d hits, %0d releases (%0.1f%%), %0d page and %0d context invalidations",
             window_requests, window_checkouts, window_hits, window_releases, release_share,
             workload_page_invalidations, workload_context_invalidations);
    cached = 0;
    late_pages = 0;
    foreach (working_keys[key]) begin
      if (!first_accept.exists(key) || first_accept[key] >= window_start) late_pages++;
      else if (first_answer.exists(key) && first_answer[key] > cached) cached = first_answer[key];
    end
    $display("workload warm-up: first pass answered by cycle %0d, working set by cycle %0d, window from cycle %0d, %0d working-set pages first used in the window",
             first_pass_end - start, cached - start, WARMUP_CYCLES, late_pages);
    $display("workload walks in the first pass: %0d group reads, %0.2f outstanding, %0.1f cycles per read, %0.1f cycles between reads of a slot, %0d slots",
             warmup_reads, real'(warmup_outstanding_sum) / real'(warmup_cycles), real'(warmup_read_cycles) / real'(warmup_reads),
             real'(slot_reuse_cycles) / real'(slot_reuses), $countones(slots_seen));
    fresh_used = 0;
    foreach (fresh_next[unit]) if (fresh_next[unit] > fresh_used) fresh_used = fresh_next[unit];
    $display("workload fresh pages: at most %0d of %0d used by one unit", fresh_used, fresh_list[0].size());
    if (first_pass_running() || first_pass_end >= window_start)
      fail($sformatf("first pass of the working set answered at cycle %0d, after the window opened", first_pass_end - start));
    figure("sustained_lookups_per_cycle", lookups_per_cycle, 1'b0);
    figure("workload_hit_rate_pct", hit_rate, 1'b0);
    if (lookups_per_cycle < 0.9) fail($sformatf("sustained lookups per cycle %0.4f, under 0.9", lookups_per_cycle));
  endtask
