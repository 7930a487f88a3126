module atu_tb_fabric (
  input  logic         clk,
  input  longint       cycle,
  output logic         fab_req_ready,
  input  logic         fab_req_valid,
  input  logic [44:0]  fab_req_addr,
  input  logic [5:0]   fab_req_id,
  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [255:0] fab_rsp_data,
  output logic [5:0]   fab_rsp_id,
  output logic         fab_rsp_last,
  output logic         fab_rsp_err
);

  localparam int MAX_OUTSTANDING = 32;
  localparam int SLOTS = 64;
  localparam int STALE_HOLD_CYCLES = 600;

  // SETTINGS
  bit     enabled;
  bit     accepting;
  int     latency_min;
  int     latency_max;
  int     ready_percent;
  bit     interleave;
  int     errors;
  logic [31:0] random_state;

  // MEMORY AND ERRORS
  logic [1023:0] memory [logic [44:0]];
  int            error_mode [logic [44:0]];    // 1 every read fails, 2 the next read fails
  longint        error_cycle [logic [44:0]];   // request edge of the last read that returned an error
  int            error_reads;

  // PAGE-TABLE REGIONS
  logic [44:0] table_block;                    // PTBASE
  logic [44:0] region_base [16];
  int          region_size [16];
  int          region_count;

  // READS IN FLIGHT
  bit           read_active [SLOTS];
  logic [5:0]   read_id [SLOTS];
  logic [44:0]  read_block [SLOTS];
  logic [1023:0] read_data [SLOTS];
  int           read_beat [SLOTS];
  int           read_error_beat [SLOTS];
  longint       read_due [SLOTS];
  longint       read_start [SLOTS];
  bit           read_stale [SLOTS];
  bit           read_held [SLOTS];
  int           presented;
  bit           hold_all;
  bit           keep_stale;                    // old-generation reads wait for release_read
  bit           hold_new;                      // reads taken now wait for release_read
  bit           hold_requests;                 // fab_req_ready low, beats still sent
  int           active_count;
  int           max_slot;
  int           max_active;
  int           max_fresh_slots;               // slot numbers of the current generation out at once
  longint       stale_since;

  // Outputs are computed at the rising edge and driven at the falling edge, so that no flop of the
  // design, on a gated clock or not, can see them change at the edge that samples them.
  logic         next_req_ready;
  logic         next_rsp_valid;
  logic [255:0] next_rsp_data;
  logic [5:0]   next_rsp_id;
  logic         next_rsp_last;
  logic         next_rsp_err;

  // LOG AND WATCH
  longint       log_cycle [$];
  logic [44:0]  log_block [$];
  int           read_count [logic [44:0]];
  logic [44:0]  watch_block;
  longint       watch_request_cycle;
  longint       watch_last_beat_cycle;
  int           watch_reads;

  initial begin
    enabled = 1'b0;
    accepting = 1'b0;
    latency_min = 20;
    latency_max = 20;
    ready_percent = 100;
    interleave = 1'b1;
    errors = 0;
    random_state = 32'h1234_5678;
    table_block = '0;
    region_count = 0;
    for (int i = 0; i < 16; i++) begin
      region_base[i] = '0;
      region_size[i] = 0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      read_active[i] = 1'b0;
      read_id[i] = '0;
      read_block[i] = '0;
      read_data[i] = '0;
      read_beat[i] = 0;
      read_error_beat[i] = -1;
      read_due[i] = 0;
      read_start[i] = 0;
      read_stale[i] = 1'b0;
      read_held[i] = 1'b0;
    end
    presented = -1;
    hold_all = 1'b0;
    keep_stale = 1'b0;
    hold_new = 1'b0;
    hold_requests = 1'b0;
    max_slot = -1;
    error_reads = 0;
    next_req_ready = 1'b0;
    next_rsp_valid = 1'b0;
    next_rsp_data = '0;
    next_rsp_id = '0;
    next_rsp_last = 1'b0;
    next_rsp_err = 1'b0;
    active_count = 0;
    max_active = 0;
    max_fresh_slots = 0;
    stale_since = 0;
    watch_block = '1;
    watch_request_cycle = -1;
    watch_last_beat_cycle = -1;
    watch_reads = 0;
    fab_req_ready = 1'b0;
    fab_rsp_valid = 1'b0;
    fab_rsp_data = '0;
    fab_rsp_id = '0;
    fab_rsp_last = 1'b0;
    fab_rsp_err = 1'b0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: fabric: %s (cycle %0d)", message, cycle);
  endfunction

  // MEMORY ACCESS
  function automatic void write_entry(input logic [44:0] block, input int index, input logic [127:0] entry);
    logic [1023:0] group;
    group = memory.exists(block) ? memory[block] : '0;
    group[128 * index +: 128] = entry;
    memory[block] = group;
  endfunction

  function automatic logic [127:0] read_entry(input logic [44:0] block, input int index);
    logic [1023:0] group;
    group = memory.exists(block) ? memory[block] : '0;
    return group[128 * index +: 128];
  endfunction

  function automatic bit in_tables(input logic [44:0] block);
    logic [44:0] offset;
    offset = block - table_block;
    if (offset < 45'd16) return 1'b1;
    for (int i = 0; i < region_count; i++) begin
      offset = block - region_base[i];
      if (offset < (45'd1 << region_size[i])) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int count_reads_since(input logic [44:0] block, input longint since);
    int count;
    count = 0;
    for (int i = log_cycle.size() - 1; i >= 0 && log_cycle[i] >= since; i--) begin
      if (log_block[i] == block) count++;
    end
    return count;
  endfunction

  function automatic int reads_in_region_since(input logic [44:0] base, input int size, input longint since);
    int count;
    logic [44:0] offset;
    count = 0;
    for (int i = log_cycle.size() - 1; i >= 0 && log_cycle[i] >= since; i--) begin
      offset = log_block[i] - base;
      if (offset < (45'd1 << size)) count++;
    end
    return count;
  endfunction

  // A core reset leaves reads of the old generation in flight. Their beats are held back and
  // then sent together with the first read of the new generation, so that both are interleaved.
  function automatic void core_reset();
    for (int i = 0; i < SLOTS; i++) begin
      if (read_active[i]) begin
        read_stale[i] = 1'b1;
        read_held[i] = 1'b1;
      end
    end
    stale_since = cycle;
  endfunction

  function automatic void release_stale();
    if (keep_stale) return;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_active[i] && read_held[i]) begin
        read_held[i] = 1'b0;
        read_due[i] = cycle + 1;
      end
    end
  endfunction

  function automatic void release_read(input int slot);
    read_held[slot] = 1'b0;
    read_due[slot] = cycle + 1;
  endfunction

  function automatic int fresh_slots();
    logic [31:0] seen;
    seen = '0;
    for (int i = 0; i < SLOTS; i++) if (read_active[i] && !read_stale[i]) seen[read_id[i][4:0]] = 1'b1;
    return $countones(seen);
  endfunction

  function automatic bit idle();
    return active_count == 0;
  endfunction

  // READ REQUESTS
  function automatic void take_request();
    int slot;
    slot = -1;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_active[i] && !read_stale[i] && read_id[i] == fab_req_id) fail($sformatf("read id %0h reused while outstanding", fab_req_id));
      if (read_active[i] && read_stale[i] && read_id[i][4:0] == fab_req_id[4:0])
        fail($sformatf("read id %0h issued while the read with id %0h from before a core reset is still owed", fab_req_id, read_id[i]));
      if (!read_active[i] && slot < 0) slot = i;
    end
    if (!in_tables(fab_req_addr)) fail($sformatf("read of block %0h outside the page tables", fab_req_addr));
    if (slot < 0) begin
      fail("more reads outstanding than the model holds");
      return;
    end
    release_stale();
    read_active[slot] = 1'b1;
    read_id[slot] = fab_req_id;
    read_block[slot] = fab_req_addr;
    read_data[slot] = memory.exists(fab_req_addr) ? memory[fab_req_addr] : '0;
    read_beat[slot] = 0;
    read_error_beat[slot] = -1;
    if (error_mode.exists(fab_req_addr)) begin
      read_error_beat[slot] = random_range(0, 3);
      error_cycle[fab_req_addr] = cycle;
      error_reads++;
      if (error_mode[fab_req_addr] == 2) error_mode.delete(fab_req_addr);
    end
    read_due[slot] = cycle + longint'(random_range(latency_min, latency_max));
    read_start[slot] = cycle;
    read_stale[slot] = 1'b0;
    read_held[slot] = hold_new;
    if (int'(fab_req_id[4:0]) > max_slot) max_slot = int'(fab_req_id[4:0]);
    active_count++;
    if (active_count > max_active) max_active = active_count;
    if (fresh_slots() > max_fresh_slots) max_fresh_slots = fresh_slots();
    log_cycle.push_back(cycle);
    log_block.push_back(fab_req_addr);
    if (read_count.exists(fab_req_addr)) read_count[fab_req_addr]++;
    else read_count[fab_req_addr] = 1;
    if (fab_req_addr == watch_block) begin
      watch_request_cycle = cycle;
      watch_reads++;
    end
  endfunction

  // BEATS
  function automatic int choose_beat();
    int chosen;
    int eligible;
    chosen = -1;
    eligible = 0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_active[i] && !read_held[i] && read_due[i] <= cycle) begin
        eligible++;
        if (interleave) begin
          if (random_range(1, eligible) == 1) chosen = i;
        end else if (chosen < 0 || read_start[i] < read_start[chosen] || read_beat[i] > read_beat[chosen]) begin
          chosen = i;
        end
      end
    end
    return chosen;
  endfunction

  function automatic bit error_since(input logic [44:0] block, input longint since);
    return error_cycle.exists(block) && error_cycle[block] >= since;
  endfunction

  always @(negedge clk) begin
    fab_req_ready <= next_req_ready;
    fab_rsp_valid <= next_rsp_valid;
    fab_rsp_data <= next_rsp_data;
    fab_rsp_id <= next_rsp_id;
    fab_rsp_last <= next_rsp_last;
    fab_rsp_err <= next_rsp_err;
  end

  // RISING EDGE
  // The bench's edge process calls this ahead of its agents. Two always blocks on one edge that share
  // hold_all, the tables or the latency settings run in an order the simulator picks, and a change
  // elsewhere in the build can turn that order around.
  function automatic void rising_edge();
    if (enabled) begin
      if (accepting && fab_req_valid && fab_req_ready) take_request();

      if (presented >= 0 && fab_rsp_valid && fab_rsp_ready) begin
        if (read_block[presented] == watch_block && read_beat[presented] == 3) watch_last_beat_cycle = cycle;
        read_beat[presented]++;
        if (read_beat[presented] == 4) begin
          read_active[presented] = 1'b0;
          active_count--;
        end
        presented = -1;
      end

      if (stale_since > 0 && !keep_stale && cycle - stale_since > STALE_HOLD_CYCLES) begin
        release_stale();
        stale_since = 0;
      end

      if (presented < 0 && !hold_all) presented = choose_beat();
      if (presented >= 0 && !hold_all) begin
        next_rsp_valid = 1'b1;
        next_rsp_data = read_data[presented][256 * read_beat[presented] +: 256];
        next_rsp_id = read_id[presented];
        next_rsp_last = read_beat[presented] == 3;
        next_rsp_err = read_beat[presented] == read_error_beat[presented];
      end else begin
        next_rsp_valid = 1'b0;
        next_rsp_last = 1'b0;
        next_rsp_err = 1'b0;
      end

      next_req_ready = !hold_all && !hold_requests && active_count < MAX_OUTSTANDING && random_range(1, 100) <= ready_percent;
    end else begin
      next_req_ready = 1'b0;
      next_rsp_valid = 1'b0;
    end
  endfunction

endmodule
