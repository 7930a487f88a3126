// Parked requests, each waiting for the event that lets it pass stage H again.
module atu_replay (
  input  logic        clk,
  input  logic        reset,
  // park from stage E
  input  logic        park_valid,
  input  logic [95:0] park_request,
  input  logic [1:0]  park_port,
  input  logic [7:0]  park_set,
  input  logic [1:0]  park_reason,
  input  logic [9:0]  park_entries,           // table entries, then the invalidation input buffer
  input  logic [4:0]  park_slot,
  // wake events
  input  logic [9:0]  pending_freed,
  input  logic        walk_ended,               // fill done or restarted
  input  logic [4:0]  walk_ended_slot,
  input  logic        slots_full,
  input  logic        table_free,
  // offer to the arbiter
  output logic        replay_valid,
  output logic [1:0]  replay_port,
  output logic [95:0] replay_request,
  output logic [7:0]  replay_set,
  output logic        replay_needs_entry,
  input  logic        replay_taken,
  output logic [3:0]  replay_free,
  output logic        replay_waiting
);

  import atu_pkg::*;

  logic [NUM_REPLAY-1:0] entry_valid;
  logic [NUM_REPLAY-1:0] entry_ready;
  logic [1:0]            entry_reason [NUM_REPLAY];
  logic [9:0]            entry_wait [NUM_REPLAY];
  logic [4:0]            entry_slot [NUM_REPLAY];
  logic [95:0]           entry_request [NUM_REPLAY];   // no reset
  logic [1:0]            entry_port [NUM_REPLAY];
  logic [7:0]            entry_set [NUM_REPLAY];

  logic [NUM_REPLAY-1:0] allocate;
  logic [NUM_REPLAY-1:0] needs_entry;
  logic [NUM_REPLAY-1:0] offer;
  logic [NUM_REPLAY-1:0] wake;
  logic [9:0]            park_wait_left;
  logic                  park_woken;

  assign allocate = park_valid ? first_one(~entry_valid) : '0;
  // A checkout parked for an error clear is offered only while an entry is
  // free, so that it never holds up the replays behind it.
  always_comb begin
    for (int i = 0; i < NUM_REPLAY; i++)
      needs_entry[i] = entry_reason[i] == WAIT_ANY_ENTRY;
  end

  assign offer = first_one(entry_valid & entry_ready & ~(needs_entry & {NUM_REPLAY{!table_free}}));
  assign replay_needs_entry = (offer & needs_entry) != '0;

  // WAKE CONDITIONS
  function automatic logic woken(input logic [1:0] reason, input logic [9:0] wait_left, input logic [4:0] slot);
    case (reason)
      WAIT_ENTRIES:   woken = wait_left == 10'b0;
      WAIT_SLOT:      woken = walk_ended && walk_ended_slot == slot;
      WAIT_ANY_SLOT:  woken = !slots_full;
      default:        woken = pending_freed[7:0] != 8'b0;
    endcase
  endfunction

  assign park_wait_left = park_entries & ~pending_freed;
  assign park_woken = woken(park_reason, park_wait_left, park_slot);

  always_comb begin
    for (int i = 0; i < NUM_REPLAY; i++)
      wake[i] = woken(entry_reason[i], entry_wait[i] & ~pending_freed, entry_slot[i]);
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_ready <= '0;
    end
    else begin
      for (int i = 0; i < NUM_REPLAY; i++) begin
        if (allocate[i]) begin
          entry_valid[i] <= 1'b1;
          entry_ready[i] <= park_woken;
        end
        else if (replay_taken && offer[i]) begin
          entry_valid[i] <= 1'b0;
          entry_ready[i] <= 1'b0;
        end
        else if (entry_valid[i] && wake[i])
          entry_ready[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_REPLAY; i++) begin
      if (allocate[i]) begin
        entry_reason[i] <= park_reason;
        entry_wait[i] <= park_wait_left;
        entry_slot[i] <= park_slot;
        entry_request[i] <= park_request;
        entry_port[i] <= park_port;
        entry_set[i] <= park_set;
      end
      else
        entry_wait[i] <= entry_wait[i] & ~pending_freed;
    end
  end

  // OFFER
  always_comb begin
    replay_request = '0;
    replay_port = '0;
    replay_set = '0;
    for (int i = 0; i < NUM_REPLAY; i++) begin
      replay_request = replay_request | (entry_request[i] & {96{offer[i]}});
      replay_port = replay_port | (entry_port[i] & {2{offer[i]}});
      replay_set = replay_set | (entry_set[i] & {8{offer[i]}});
    end
  end

  assign replay_valid = offer != '0;
  assign replay_waiting = entry_valid != '0;

  // Kept as a count beside entry_valid, so the arbiter reads it from a flop.
  always_ff @(posedge clk) begin
    if (reset)
      replay_free <= 4'(NUM_REPLAY);
    else
      replay_free <= replay_free - 4'(allocate != '0) + 4'(replay_taken && offer != '0);
  end

endmodule
