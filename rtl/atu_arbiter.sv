// Stage A: picks one operation per cycle and registers it with its set.
module atu_arbiter (
  input  logic         clk,
  input  logic         reset,
  // operations ahead in H and E
  input  logic         h_valid,
  input  logic [3:0]   h_op,
  input  logic [7:0]   h_set,
  input  logic         e_valid,
  input  logic [3:0]   e_op,
  input  logic [7:0]   e_set,
  input  logic         w_write,
  input  logic [7:0]   w_set,
  // space behind the pipeline
  input  logic [11:0]  response_free,           // three bits per port
  input  logic [3:0]   replay_free,
  input  logic [3:0]   pool_free,               // registered, before W's update
  input  logic         w_update,
  input  logic         table_free,
  // sources
  input  logic         init_valid,
  input  logic [7:0]   init_set,
  output logic         init_taken,
  input  logic         probe_valid,
  input  logic [2:0]   probe_entry,
  input  logic [15:0]  probe_context,
  input  logic [51:0]  probe_vpage,
  input  logic [1:0]   probe_size,
  input  logic [7:0]   probe_set,
  output logic         probe_taken,
  input  logic         marker_valid,
  input  logic [2:0]   marker_entry,
  output logic         marker_taken,
  input  logic         sweep_valid,
  input  logic         sweep_urgent,
  input  logic [7:0]   sweep_set,
  output logic         sweep_taken,
  input  logic         fill_valid,
  input  logic [7:0]   fill_set,
  input  logic [1:0]   fill_port,
  input  logic [95:0]  fill_request,
  input  logic [1:0]   fill_size,
  input  logic [1:0]   fill_pass,
  input  logic [2:0]   fill_victim,
  input  logic         fill_needs_entry,
  output logic         fill_taken,
  input  logic         replay_valid,
  input  logic [1:0]   replay_port,
  input  logic [95:0]  replay_request,
  input  logic [7:0]   replay_set,
  input  logic         replay_needs_entry,      // the replay is a checkout parked for an error clear
  output logic         replay_taken,
  output logic         entry_reserved,          // keeps the free table entry from the invalidation input
  input  logic [3:0]   port_valid,
  input  logic [383:0] port_request,
  input  logic [31:0]  port_set,
  input  logic [3:0]   port_malformed,
  output logic [3:0]   port_taken,
  // operation entering R
  output logic         r_valid,
  output logic [3:0]   r_op,
  output logic [7:0]   r_set,
  output logic [15:0]  r_set_low,               // one-hot of r_set[3:0]
  output logic [15:0]  r_set_high,              // one-hot of r_set[7:4]
  output logic [1:0]   r_port,
  output logic [95:0]  r_request,
  output logic [1:0]   r_size,
  output logic [2:0]   r_entry,
  output logic         r_replayed,
  output logic [1:0]   r_fill_pass,
  output logic [2:0]   r_victim
);

  import atu_pkg::*;

  // IN-FLIGHT COUNTS
  // An operation granted now reaches E three cycles later, so the space it
  // may need is counted against everything still in R, H and E. The
  // pipeline never stalls, so each stage's needs are kept here in flags that
  // move with it, and the counts start from flops.
  logic [NUM_PORTS-1:0] respond_r;              // operation in R answers on port p
  logic [NUM_PORTS-1:0] respond_h;
  logic [NUM_PORTS-1:0] respond_e;
  logic [2:0]           checkout_stages;        // R, H, E hold a checkout
  logic [2:0]           update_stages;          // R, H, E may queue a holder update
  logic [2:0] responding_count [NUM_PORTS];
  logic [1:0] parking_count;
  logic [1:0] updating_count;
  logic [2:0] response_room [NUM_PORTS];
  logic [NUM_PORTS-1:0] response_ok;
  logic       replay_ok;
  logic       pool_ok;

  function automatic logic reads_set(input logic valid, input logic [3:0] op, input logic [7:0] set, input logic [7:0] other);
    reads_set = valid && op != OP_MARKER && set == other;
  endfunction

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      responding_count[p] = 3'(respond_r[p]) + 3'(respond_h[p]) + 3'(respond_e[p]);
      response_room[p] = response_free[3*p +: 3];
      response_ok[p] = response_room[p] > responding_count[p];
    end
    parking_count = 2'(checkout_stages[0]) + 2'(checkout_stages[1]) + 2'(checkout_stages[2]);
    updating_count = 2'(update_stages[0]) + 2'(update_stages[1]) + 2'(update_stages[2]);
    replay_ok = replay_free > 4'(parking_count);
    pool_ok = pool_free > 4'(updating_count) + 4'(w_update);
  end

  // ELIGIBILITY
  logic       fill_hazard;
  logic       fill_ok;
  logic       replay_eligible;
  logic [NUM_PORTS-1:0] port_ok;
  logic       sweep_hold;

  // A fill waits while an older operation on its set has yet to write its
  // valid, held and PLRU bits, so its victim is picked in A from settled
  // flops. Only a held-victim read takes a table entry. While a fill waits
  // for its set alone, requests and replays of that set are held back, so
  // that traffic to one set cannot keep the fill out.
  logic fill_due;

  assign fill_hazard = reads_set(r_valid, r_op, r_set, fill_set) || reads_set(h_valid, h_op, h_set, fill_set)
                       || reads_set(e_valid, e_op, e_set, fill_set) || (w_write && w_set == fill_set);
  assign fill_due = fill_valid && response_ok[fill_port] && (table_free || !fill_needs_entry);
  assign fill_ok = fill_due && !fill_hazard;
  assign replay_eligible = replay_valid && response_ok[replay_port] && pool_ok && !(fill_due && replay_set == fill_set);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_ok
    assign port_ok[p] = port_valid[p] && response_ok[p] && replay_ok && pool_ok
                        && !(fill_due && port_set[8*p +: 8] == fill_set);
  end

  // ROUND ROBIN OVER THE PORTS
  logic [1:0] last_port;
  logic [NUM_PORTS-1:0] port_grant;
  logic [1:0] port_grant_index;

  always_comb begin
    port_grant = '0;
    for (int step = 1; step <= NUM_PORTS; step++) begin
      if (port_grant == '0 && port_ok[2'(last_port + 2'(step))])
        port_grant[2'(last_port + 2'(step))] = 1'b1;
    end
  end

  assign port_grant_index = {port_grant[3] || port_grant[2], port_grant[3] || port_grant[1]};

  // PRIORITY
  logic grant_init;
  logic grant_probe;
  logic grant_marker;
  logic grant_sweep_urgent;
  logic grant_fill;
  logic grant_replay;
  logic grant_port;
  logic grant_sweep_idle;

  assign grant_init = init_valid;
  assign grant_probe = !grant_init && probe_valid;
  assign grant_marker = !grant_init && !probe_valid && marker_valid;
  assign grant_sweep_urgent = !grant_init && !probe_valid && !marker_valid && sweep_valid && sweep_urgent && !sweep_hold;
  assign grant_fill = !grant_init && !probe_valid && !marker_valid && !grant_sweep_urgent && fill_ok;
  assign grant_replay = !grant_init && !probe_valid && !marker_valid && !grant_sweep_urgent && !fill_ok
                        && replay_eligible;
  assign grant_port = !grant_init && !probe_valid && !marker_valid && !grant_sweep_urgent && !fill_ok
                      && !replay_eligible && port_grant != '0;
  assign grant_sweep_idle = !grant_init && !probe_valid && !marker_valid && !grant_sweep_urgent && !fill_ok
                            && !replay_eligible && port_grant == '0 && sweep_valid;

  assign init_taken = grant_init;
  assign probe_taken = grant_probe;
  assign marker_taken = grant_marker;
  assign sweep_taken = grant_sweep_urgent || grant_sweep_idle;
  assign fill_taken = grant_fill;
  assign replay_taken = grant_replay;
  assign port_taken = grant_port ? port_grant : '0;

  // SELECT
  logic        next_valid;
  logic [3:0]  next_op;
  logic [7:0]  next_set;
  logic [1:0]  next_port;
  logic [95:0] next_request;
  logic [1:0]  next_size;
  logic [2:0]  next_entry;
  logic        next_replayed;
  logic [3:0]  selected_port_op;
  logic [95:0] selected_port_request;
  logic [7:0]  selected_port_set;
  logic        selected_port_malformed;

  always_comb begin
    selected_port_request = '0;
    selected_port_set = '0;
    selected_port_malformed = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      selected_port_request = selected_port_request | (port_request[96*p +: 96] & {96{port_grant[p]}});
      selected_port_set = selected_port_set | (port_set[8*p +: 8] & {8{port_grant[p]}});
      selected_port_malformed = selected_port_malformed | (port_malformed[p] && port_grant[p]);
    end
    if (selected_port_malformed)
      selected_port_op = OP_PROTOCOL;
    else if (selected_port_request[68])
      selected_port_op = OP_RELEASE;
    else
      selected_port_op = OP_CHECKOUT;
  end

  assign next_valid = grant_init || grant_probe || grant_marker || sweep_taken || grant_fill || grant_replay
                      || grant_port;

  assign next_op = ({4{grant_init}} & OP_INIT)
                   | ({4{grant_probe}} & OP_PROBE)
                   | ({4{grant_marker}} & OP_MARKER)
                   | ({4{sweep_taken}} & OP_SWEEP)
                   | ({4{grant_fill}} & OP_FILL)
                   | ({4{grant_replay}} & OP_CHECKOUT)
                   | ({4{grant_port}} & selected_port_op);

  assign next_set = ({8{grant_init}} & init_set)
                    | ({8{grant_probe}} & probe_set)
                    | ({8{sweep_taken}} & sweep_set)
                    | ({8{grant_fill}} & fill_set)
                    | ({8{grant_replay}} & replay_set)
                    | ({8{grant_port}} & selected_port_set);

  assign next_port = ({2{grant_fill}} & fill_port)
                     | ({2{grant_replay}} & replay_port)
                     | ({2{grant_port}} & port_grant_index);

  assign next_request = ({96{grant_probe}} & {28'b0, probe_context, probe_vpage})
                        | ({96{grant_fill}} & fill_request)
                        | ({96{grant_replay}} & replay_request)
                        | ({96{grant_port}} & selected_port_request);

  assign next_size = ({2{grant_probe}} & probe_size) | ({2{grant_fill}} & fill_size);
  assign next_entry = ({3{grant_probe}} & probe_entry) | ({3{grant_marker}} & marker_entry);
  assign next_replayed = grant_replay || (grant_fill && fill_request[95]);

  // ENTRY RESERVATION
  // A held-victim read allocates its eviction at H and an error-clear
  // replay its clear at E, while an invalidation request takes a free entry
  // at once. The entry is kept while such an operation waits with response
  // room for its port, and until it reaches H, where its own allocation
  // comes first.
  logic reserve_r;
  logic reserve_h;

  assign entry_reserved = (fill_due && fill_needs_entry) || (replay_valid && replay_needs_entry && response_ok[replay_port])
                          || reserve_r || reserve_h;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_r <= 1'b0;
      reserve_h <= 1'b0;
    end
    else begin
      reserve_r <= (grant_fill && fill_needs_entry) || (grant_replay && replay_needs_entry);
      reserve_h <= reserve_r;
    end
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_op <= OP_NONE;
      last_port <= '0;
      sweep_hold <= 1'b0;
    end
    else begin
      r_valid <= next_valid;
      r_op <= next_op;
      if (grant_port)
        last_port <= port_grant_index;
      sweep_hold <= grant_sweep_urgent;
    end
  end

  // Every port request answers, as do fills and replays.
  always_ff @(posedge clk) begin
    if (reset) begin
      respond_r <= '0;
      respond_h <= '0;
      respond_e <= '0;
      checkout_stages <= '0;
      update_stages <= '0;
    end
    else begin
      respond_r <= ({NUM_PORTS{grant_fill}} & (NUM_PORTS'(1) << fill_port))
                   | ({NUM_PORTS{grant_replay}} & (NUM_PORTS'(1) << replay_port))
                   | ({NUM_PORTS{grant_port}} & port_grant);
      respond_h <= respond_r;
      respond_e <= respond_h;
      checkout_stages <= {checkout_stages[1:0], grant_replay || (grant_port && selected_port_op == OP_CHECKOUT)};
      update_stages <= {update_stages[1:0], grant_replay
                        || (grant_port && (selected_port_op == OP_CHECKOUT || selected_port_op == OP_RELEASE))};
    end
  end

  always_ff @(posedge clk) begin
    r_set <= next_set;
    r_port <= next_port;
    r_request <= next_request;
    r_size <= next_size;
    r_entry <= next_entry;
    r_replayed <= next_replayed;
    r_set_low <= decode16(next_set[3:0]);
    r_set_high <= decode16(next_set[7:4]);
    r_fill_pass <= fill_pass;
    r_victim <= fill_victim;
  end

endmodule
