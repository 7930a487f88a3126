// One walk slot: the request record, its group buffer and its walk state.
module atu_walk_slot (
  input  logic          clk,
  input  logic          reset,
  // allocation
  input  logic          allocate,
  input  logic [97:0]   allocate_record,
  // partition lookup
  input  logic          lookup_grant,
  input  logic          lookup_done,
  input  logic          lookup_hit,
  input  logic          lookup_entry_valid,
  input  logic [44:0]   lookup_block,           // group block on a hit, partition-table block on a miss
  // fabric read
  input  logic          read_grant,
  input  logic          beat_valid,             // a beat of this slot's current read
  input  logic          beat_last,
  input  logic          beat_error,
  input  logic [255:0]  beat_data,
  // group select
  input  logic          select_grant,
  input  logic          select_done,
  input  logic          select_match,
  input  logic [2:0]    select_index,
  input  logic [1:0]    select_size,            // page size of the matched entry
  input  logic          select_fill_loaded,     // the result went straight into the fill register
  // fill outcome
  input  logic          fill_taken,
  input  logic          fill_done,
  input  logic          fill_restart,
  // invalidation
  input  logic          partition_refetch,      // PTBASE changed: partition-table fetches restart
  input  logic          inval_valid,
  input  logic [1:0]    inval_kind,
  input  logic [1:0]    inval_size,
  input  logic [15:0]   inval_context,
  input  logic [51:0]   inval_vpage,
  // state
  output logic          busy,
  output logic          read_outstanding,       // granted, last beat not yet in
  output logic          restart,                // also high for a covered fill taken in this cycle
  output logic          lookup_request,
  output logic          read_request,
  output logic          select_request,         // group compare or partition entry
  output logic          fill_request,
  output logic [1:0]    select_operation,       // 0 compare, 1 partition entry, 2 fill
  output logic          secondary,
  output logic [2:0]    fill_status,
  output logic [2:0]    fill_index,
  output logic          fabric_error,
  output logic [97:0]   record,
  output logic [44:0]   read_block,
  output logic [1023:0] group
);

  typedef enum logic [3:0] {
    IDLE,
    LOOKUP_REQUEST,
    LOOKUP_WAIT,
    FETCH_REQUEST,
    FETCH_READ,
    ENTRY_REQUEST,
    ENTRY_WAIT,
    GROUP_REQUEST,
    GROUP_READ,
    COMPARE_REQUEST,
    COMPARE_WAIT,
    FILL_PENDING,
    FILL_WAIT,
    FILL_OFFERED,
    FILL_TAKEN,
    DRAIN
  } state_t;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_FAULT = 3'd2;
  localparam logic [2:0] STATUS_FABRIC = 3'd4;

  state_t      state;
  state_t      state_next;
  logic        secondary_next;
  logic [2:0]  status_next;
  logic [2:0]  index_next;
  logic        read_failed;
  logic [1:0]  beat_count;
  logic        collecting;
  logic        read_end;
  logic        failed_now;
  logic [3:0]  beat_write;

  // INVALIDATION COVERAGE
  // Until its group has matched, a walk may still find a page of any size,
  // so it is taken as a 1 GB page. Afterwards its matched size is used.
  logic [1:0]  match_size;                      // no reset
  logic        matched;
  logic [1:0]  walk_size;
  logic        context_equal;
  logic        page_equal;
  logic        partition_equal;
  logic        covered;
  logic        fetching;
  logic        restart_now;

  always_comb begin
    matched = (state == FILL_PENDING || state == FILL_WAIT || state == FILL_OFFERED) && fill_status == STATUS_OK;
    walk_size = matched ? match_size : 2'd3;
    context_equal = record[67:52] == inval_context;
    page_equal = atu_pkg::page_overlap(record[51:0], walk_size, inval_vpage, inval_size);
    partition_equal = record[67:61] == inval_context[15:9];
    case (inval_kind)
      2'd0:    covered = context_equal && page_equal;
      2'd1:    covered = context_equal;
      2'd2:    covered = partition_equal;
      default: covered = 1'b1;
    endcase
    fetching = (state == FETCH_REQUEST)
               || (state == FETCH_READ)
               || (state == ENTRY_REQUEST)
               || (state == ENTRY_WAIT);
    restart = (inval_valid && covered && busy && state != FILL_TAKEN)
              || (partition_refetch && fetching)
              || (fill_restart && state == FILL_TAKEN);
    restart_now = restart && !(state == FILL_OFFERED && fill_taken);
  end

  // READ BOOKKEEPING
  assign collecting = (state == FETCH_READ) || (state == GROUP_READ);
  assign read_end = beat_valid && beat_last && read_outstanding;
  assign failed_now = read_failed || beat_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_outstanding <= 1'b0;
    end else if (read_grant) begin
      read_outstanding <= 1'b1;
    end else if (read_end) begin
      read_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      beat_count <= 2'd0;
      read_failed <= 1'b0;
    end else if (beat_valid && read_outstanding) begin
      beat_count <= beat_count + 2'd1;
      read_failed <= failed_now;
    end
  end

  // GROUP BUFFER
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      beat_write[b] = beat_valid && collecting && beat_count == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (beat_write[b]) group[256*b +: 256] <= beat_data;
    end
  end

  // RECORD AND READ ADDRESS
  always_ff @(posedge clk) begin
    if (allocate) record <= allocate_record;
  end

  always_ff @(posedge clk) begin
    if (lookup_done) read_block <= lookup_block;
  end

  // WALK STATE
  always_comb begin
    state_next = state;
    secondary_next = secondary;
    status_next = fill_status;
    index_next = fill_index;
    fabric_error = 1'b0;

    if (restart_now) begin
      if ((read_outstanding && !read_end) || read_grant) begin
        state_next = DRAIN;
      end else begin
        state_next = LOOKUP_REQUEST;
      end
      secondary_next = 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (allocate) begin
            state_next = LOOKUP_REQUEST;
            secondary_next = 1'b0;
          end
        end
        LOOKUP_REQUEST: begin
          if (lookup_grant) state_next = LOOKUP_WAIT;
        end
        LOOKUP_WAIT: begin
          if (lookup_done) begin
            if (!lookup_hit) begin
              state_next = FETCH_REQUEST;
            end else if (!lookup_entry_valid) begin
              state_next = FILL_PENDING;
              status_next = STATUS_FAULT;
            end else begin
              state_next = GROUP_REQUEST;
            end
          end
        end
        FETCH_REQUEST: begin
          if (read_grant) state_next = FETCH_READ;
        end
        FETCH_READ: begin
          if (read_end) begin
            if (failed_now) begin
              state_next = FILL_PENDING;
              status_next = STATUS_FABRIC;
              fabric_error = 1'b1;
            end else begin
              state_next = ENTRY_REQUEST;
            end
          end
        end
        ENTRY_REQUEST: begin
          if (select_grant) state_next = ENTRY_WAIT;
        end
        ENTRY_WAIT: begin
          if (select_done) state_next = LOOKUP_REQUEST;
        end
        GROUP_REQUEST: begin
          if (read_grant) state_next = GROUP_READ;
        end
        GROUP_READ: begin
          if (read_end) begin
            if (failed_now) begin
              state_next = FILL_PENDING;
              status_next = STATUS_FABRIC;
              fabric_error = 1'b1;
            end else begin
              state_next = COMPARE_REQUEST;
            end
          end
        end
        COMPARE_REQUEST: begin
          if (select_grant) state_next = COMPARE_WAIT;
        end
        COMPARE_WAIT: begin
          if (select_done) begin
            if (select_match) begin
              state_next = FILL_PENDING;
              if (select_fill_loaded) state_next = FILL_OFFERED;
              status_next = STATUS_OK;
              index_next = select_index;
            end else if (!secondary) begin
              state_next = LOOKUP_REQUEST;
              secondary_next = 1'b1;
            end else begin
              state_next = FILL_PENDING;
              if (select_fill_loaded) state_next = FILL_OFFERED;
              status_next = STATUS_FAULT;
            end
          end
        end
        FILL_PENDING: begin
          if (select_grant) state_next = FILL_WAIT;
        end
        FILL_WAIT: begin
          if (select_done) state_next = FILL_OFFERED;
        end
        FILL_OFFERED: begin
          if (fill_taken) state_next = FILL_TAKEN;
        end
        FILL_TAKEN: begin
          if (fill_done) state_next = IDLE;
        end
        DRAIN: begin
          if (read_end) state_next = LOOKUP_REQUEST;
        end
        default: state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    secondary <= secondary_next;
    fill_status <= status_next;
    fill_index <= index_next;
    if (state == COMPARE_WAIT && select_done && select_match)
      match_size <= select_size;
  end

  // REQUESTS
  always_comb begin
    busy = state != IDLE;
    lookup_request = state == LOOKUP_REQUEST;
    read_request = (state == FETCH_REQUEST) || (state == GROUP_REQUEST);
    select_request = (state == COMPARE_REQUEST) || (state == ENTRY_REQUEST);
    fill_request = state == FILL_PENDING;
    case (state)
      ENTRY_REQUEST, ENTRY_WAIT: select_operation = 2'd1;
      FILL_PENDING, FILL_WAIT:   select_operation = 2'd2;
      default:                   select_operation = 2'd0;
    endcase
  end

endmodule
