  // WALKS
  // R2: twelve misses to one set from walks in flight together, then every installed page is invalidated.
  task automatic walks_one_set();
    response_t responses [$];
    int        ports [$];
    int        tags [$];
    int        set_pages [$];
    int        evictions;
    longint    since;

    u_fabric.latency_min = 30;
    u_fabric.latency_max = 45;
    since = cycle;
    for (int i = 0; i < 12; i++) begin
      set_pages.push_back(member(GROUP_SAME_SET_B, i));
      ports.push_back(i % 4);
      tags.push_back(lookup_checkout(i % 4, (i / 4) % 2, set_pages[i], 0));
    end
    wait_all(ports, tags, responses);
    foreach (responses[i]) expect_response("one-set fill", responses[i], STATUS_OK, 0);
    wait_cycles(60);
    evictions = 0;
    for (int unit = 0; unit < 8; unit++) begin
      for (int i = sd_log_cycle[unit].size() - 1; i >= 0 && sd_log_cycle[unit][i] >= since; i--) begin
        if (sd_log_data[unit][i].eviction) evictions++;
      end
    end
    if (evictions < 4) fail($sformatf("twelve held pages in one set gave %0d eviction shootdowns", evictions));
    invalidate_lookups_wait(set_pages);
    wait_cycles(10);
  endtask

  // Every walk slot busy, with beats of different reads interleaved.
  task automatic walks_all_slots();
    response_t responses [$];
    int        ports [$];
    int        tags [$];
    logic [31:0] status;

    u_fabric.latency_min = 80;
    u_fabric.latency_max = 120;
    u_fabric.interleave = 1'b1;
    u_fabric.max_active = 0;
    for (int i = 0; i < 48; i++) begin
      ports.push_back(i % 4);
      tags.push_back(lookup_checkout(i % 4, (i / 4) % 2, member(GROUP_POOL, 40 + i), i % 3));
    end
    wait_cycles(60);
    ahb_read(REG_STATUS, status);
    $display("walks in flight read as %0d, fabric reads outstanding at most %0d", status[20:16], u_fabric.max_active);
    if (status[20:16] < 5'd8) fail($sformatf("STATUS shows %0d walks in flight with every slot wanted", status[20:16]));
    wait_all(ports, tags, responses);
    if (u_fabric.max_active < 8) fail($sformatf("at most %0d fabric reads outstanding with 48 misses", u_fabric.max_active));

    // NUM_WALKS keeps its default of 8
    if (status[20:16] != 5'd8 || u_fabric.max_active != 8 || u_fabric.max_slot != 7)
      fail($sformatf("%0d walks in flight, %0d reads outstanding at most and walk slots up to %0d, expected NUM_WALKS = 8",
                     status[20:16], u_fabric.max_active, u_fabric.max_slot));
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    wait_cycles(10);
  endtask

  // Secondary groups, faults, two matching entries and large pages, all against the page table.
  task automatic walks_page_table();
    response_t response;
    int        lookup;
    int        reads_before;
    for (int i = 0; i < group_members[GROUP_SECONDARY].size(); i++) begin
      lookup = member(GROUP_SECONDARY, i);
      reads_before = u_fabric.read_count.exists(lookups[lookup].secondary) ? u_fabric.read_count[lookups[lookup].secondary] : 0;
      checkout_wait(i % 4, i % 2, lookup, i % 3, response);
      if (response.status != STATUS_OK && response.status != STATUS_DENIED) fail($sformatf("secondary lookup %0d: status %0d", i, response.status));
      if (!u_fabric.read_count.exists(lookups[lookup].secondary) || u_fabric.read_count[lookups[lookup].secondary] == reads_before)
        fail($sformatf("secondary lookup %0d did not read its secondary group", i));
      checkout_wait((i + 1) % 4, i % 2, lookup, 0, response);
      if (response.status == STATUS_OK && !response.hit) fail($sformatf("secondary lookup %0d: second checkout missed", i));
    end
    for (int i = 0; i < group_members[GROUP_FAULT].size(); i++) begin
      checkout_wait(i % 4, 0, member(GROUP_FAULT, i), 0, response);
      expect_response("fault", response, STATUS_FAULT, 0);
    end
    for (int i = 0; i < group_members[GROUP_TWO_MATCHES].size(); i++) begin
      checkout_wait(i % 4, 1, member(GROUP_TWO_MATCHES, i), 0, response);
      expect_response("two matching entries", response, STATUS_OK, 0);
    end
    for (int i = 0; i < group_members[GROUP_LARGE].size(); i++) begin
      checkout_wait(i % 4, i % 2, member(GROUP_LARGE, i), i % 3, response);
    end
    invalidate_wait(KIND_CONTEXT, 2'd0, lookups[member(GROUP_LARGE, 0)].context_id, '0);
    invalidate_wait(KIND_CONTEXT, 2'd0, lookups[member(GROUP_LARGE, 13)].context_id, '0);
    wait_cycles(10);
  endtask

  // FABRIC errors on group reads and on a partition-table read, then the same walks succeed.
  task automatic walks_fabric_errors();
    response_t response;
    int        lookup;
    logic [31:0] count;
    logic [31:0] count_after;
    ahb_read(REG_ERR_COUNT2, count);
    for (int i = 0; i < group_members[GROUP_FABRIC_ERROR].size(); i++) begin
      lookup = member(GROUP_FABRIC_ERROR, i);
      u_fabric.error_mode[lookups[lookup].primary] = 2;
      checkout_wait(i % 4, 1, lookup, 0, response);
      expect_response("fabric error", response, STATUS_FABRIC, 0);
      checkout_wait(i % 4, 1, lookup, 0, response);
      expect_response("after a fabric error", response, STATUS_OK, 0);
    end
    lookup = member(GROUP_TABLE_ERROR, 0);
    u_fabric.error_mode[ptbase + 45'd1] = 2;
    checkout_wait(0, 0, lookup, 0, response);
    expect_response("partition-table read error", response, STATUS_FABRIC, 0);
    checkout_wait(0, 0, lookup, 0, response);
    expect_response("after a partition-table read error", response, STATUS_OK, 0);
    ahb_read(REG_ERR_COUNT2, count_after);
    if (count_after[15:0] - count[15:0] != 16'(group_members[GROUP_FABRIC_ERROR].size() + 1))
      fail($sformatf("fabric error count rose by %0d", count_after[15:0] - count[15:0]));
    ahb_expect(REG_ERR_STATUS, 32'h10, 32'h10);
    ahb_write(REG_ERR_STATUS, 32'h10);
    ahb_expect(REG_ERR_STATUS, 32'h0, 32'h10);
  endtask

  // A second miss to a page whose walk is in flight waits for its fill: one walk, one miss.
  task automatic walks_second_miss();
    response_t response;
    int        lookup;
    int        tags [3];
    int        misses;
    int        reads_before;
    u_fabric.latency_min = 50;
    u_fabric.latency_max = 50;
    for (int i = 0; i < 4; i++) begin
      lookup = member(GROUP_POOL, 100 + i);
      reads_before = u_fabric.read_count.exists(lookups[lookup].primary) ? u_fabric.read_count[lookups[lookup].primary] : 0;
      tags[0] = lookup_checkout(0, 0, lookup, 0);
      wait_cycles(i * 3);
      tags[1] = lookup_checkout(1, 1, lookup, 0);
      tags[2] = lookup_checkout(0, 1, lookup, 0);
      misses = 0;
      for (int t = 0; t < 3; t++) begin
        wait_response(tags[t], response);
        if (response.status == STATUS_OK && !response.hit) misses++;
      end
      if (misses != 1) fail($sformatf("three checkouts of a page being walked gave %0d misses", misses));
      if (u_fabric.read_count[lookups[lookup].primary] - reads_before != 1)
        fail($sformatf("a page being walked was read %0d times", u_fabric.read_count[lookups[lookup].primary] - reads_before));
    end
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
  endtask

  // Fragments of one 1 GB page that share a set are separate entries, each with its own real page, in
  // whichever way they land.
  task automatic walks_huge_set();
    response_t response;
    int        lookup;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < group_members[GROUP_HUGE_SET].size(); i++) begin
        lookup = member(GROUP_HUGE_SET, i);
        checkout_wait(i % 4, round, lookup, 0, response);
        expect_current("fragment of a 1 GB page in a shared set", lookup, response);
        checkout_wait((i + 1) % 4, round, lookup, 0, response);
        expect_current("second checkout of a fragment", lookup, response);
      end
    end
    invalidate_wait(KIND_CONTEXT, 2'd0, lookups[member(GROUP_HUGE_SET, 0)].context_id, '0);
    wait_cycles(10);
  endtask

  // The partition cache keeps each partition's own entry. Partitions whose numbers differ in one bit
  // are fetched for the first time in descending order, then again in ascending order.
  task automatic walks_neighbour_partitions();
    response_t response;
    int        partitions [$];
    int        first [int];
    int        lookup;
    int        index;

    foreach (group_members[GROUP_NEIGHBOURS][i]) begin
      lookup = group_members[GROUP_NEIGHBOURS][i];
      if (!first.exists(int'(lookups[lookup].aux))) begin
        first[int'(lookups[lookup].aux)] = i;
        partitions.push_back(int'(lookups[lookup].aux));
      end
    end
    if (partitions.size() < 2) fail("bench: no neighbour partitions in the vectors");
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < partitions.size(); n++) begin
        index = pass == 0 ? partitions.size() - 1 - n : n;
        for (int page = 0; page < 2; page++) begin
          lookup = member(GROUP_NEIGHBOURS, first[partitions[index]] + 2 * pass + page);
          checkout_wait(n % 4, page, lookup, 0, response);
          expect_current($sformatf("partition %0d", partitions[index]), lookup, response);
        end
      end
      invalidate_wait(KIND_ALL, 2'd0, '0, '0);
    end
  endtask

  // Tables of 2^20 and 2^24 groups, with pages in groups above 2^19.
  task automatic walks_large_tables();
    response_t response;
    int        lookup;
    for (int i = 0; i < group_members[GROUP_LARGE_TABLE].size(); i++) begin
      lookup = member(GROUP_LARGE_TABLE, i);
      checkout_wait(i % 4, i % 2, lookup, 0, response);
      expect_current($sformatf("page %0d of partition %0d", i, lookups[lookup].aux), lookup, response);
    end
    wait_cycles(10);
  endtask

  task automatic test_walks();
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 20;
    walks_one_set();
    walks_second_miss();
    walks_page_table();
    walks_fabric_errors();
    walks_all_slots();
    walks_neighbour_partitions();
    walks_large_tables();
    walks_huge_set();
  endtask
