  // PIN DRIVES, computed at the rising edge and applied at the falling edge
  logic        next_req_valid [4];
  logic [95:0] next_req_data [4];
  logic        next_rsp_ready [4];
  logic        next_sd_ready [4];
  logic        next_drain_valid [4];
  logic [4:0]  next_drain_data [4];
  logic        next_inv_valid;
  logic [95:0] next_inv_data;
  logic        next_ack_ready;

  // REQUESTS
  localparam int MAX_TICKETS = 16384;

  typedef struct packed {
    request_t    request;
    logic        expect_released;
    logic [31:0] ticket;                       // directed requests only, else all ones
  } queued_request_t;

  bit              offer_active [4];
  queued_request_t offer [4];
  queued_request_t send_queue [4][$];
  bit              tag_reserved [4][1024];
  bit              out_busy [4][1024];
  queued_request_t out_request [4][1024];
  longint          out_accept [4][1024];
  bit              rsp_seen [4][1024];
  response_t       rsp_log [4][1024];
  longint          rsp_cycle [4][1024];
  int              next_tag [4];
  int              next_ticket;
  bit              ticket_seen [MAX_TICKETS];
  response_t       ticket_response [MAX_TICKETS];
  longint          ticket_accept [MAX_TICKETS];
  longint          ticket_cycle [MAX_TICKETS];
  int              member_errors;
  int              outstanding_count [4];
  longint          accepted_requests [4];

  // READY CONTROL
  int rsp_ready_percent [4];
  int sd_ready_percent [4];
  int ack_ready_percent;
  bit rsp_hold [4];
  bit sd_hold [4];

  // UNITS
  holding_t   held [8][$];
  holding_t   draining [8][$];
  drain_t     drain_fifo [8][$];
  longint     sd_log_cycle [8][$];
  shootdown_t sd_log_data [8][$];
  longint     sd_log_drain [8][$];
  int         drain_latency [8];
  int         checkout_outstanding [8][logic [67:0]];
  int         release_outstanding [8][logic [67:0]];
  longint     shootdowns_taken [4];
  longint     last_sd_cycle [4];
  shootdown_t last_sd [4];

  // INVALIDATION SOURCE
  invalidation_t inv_queue [$];
  bit            inv_offer_active;
  invalidation_t inv_offer;
  int            next_inval_id;
  bit            inval_accepted_flag [1024];
  longint        inval_accept_cycle [1024];
  bit            ack_seen [1024];
  longint        ack_cycle [1024];
  int            ack_order [$];
  bit            context_stream;               // unused-context invalidations offered in every cycle
  int            context_stream_next;

  // Loop bounds are variables, so that the simulator keeps these loops as loops.
  int port_count;
  int unit_count;
  int group_entries;

  // RESETS AND RUN CONTROL
  bit     bench_running;
  bit     monitors_on;
  int     core_reset_edges;
  bit     reset_shootdown_expected;
  int     reset_shootdowns [8];
  longint reset_drain_cycle [8];
  longint ports_open_cycle;
  int     traffic_mode;
  longint watchdog_cycles;
  bit     errors_injected;                     // the run injects way or reverse-map errors

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;
