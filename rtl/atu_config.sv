// Configuration registers, error log, error injection and event counters.
module atu_config (
  input  logic         clk,
  input  logic         reset,
  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [9:0]   reg_word,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,
  input  logic         ports_open,
  input  logic [3:0]   pending_count,
  input  logic [4:0]   walks_busy,
  input  logic [5:0]   error_event,
  input  logic [7:0]   error_set,
  input  logic [2:0]   error_way,
  input  logic [6:0]   error_syndrome,
  input  logic         event_lookup,
  input  logic         event_hit,
  input  logic         event_walk,
  input  logic         event_inval,
  output logic [44:0]  ptbase,
  output logic         error_interrupt,
  output logic         inject_armed,
  output logic [6:0]   inject_bit_a,
  output logic         inject_flip_a,
  output logic [6:0]   inject_bit_b,
  output logic         inject_flip_b,
  output logic         inject_target,
  input  logic         inject_taken
);

  // WORD ADDRESSES
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_PTBASE_LO    = 10'h002;
  localparam logic [9:0] WORD_PTBASE_HI    = 10'h003;
  localparam logic [9:0] WORD_ERR_STATUS   = 10'h004;
  localparam logic [9:0] WORD_ERR_IRQ_EN   = 10'h005;
  localparam logic [9:0] WORD_ERR_FIRST    = 10'h006;
  localparam logic [9:0] WORD_ERR_COUNT0   = 10'h008;
  localparam logic [9:0] WORD_ERR_COUNT1   = 10'h009;
  localparam logic [9:0] WORD_ERR_COUNT2   = 10'h00a;
  localparam logic [9:0] WORD_ERR_INJECT   = 10'h00c;
  localparam logic [9:0] WORD_PERF_LOOKUPS = 10'h010;
  localparam logic [9:0] WORD_PERF_HITS    = 10'h011;
  localparam logic [9:0] WORD_PERF_WALKS   = 10'h012;
  localparam logic [9:0] WORD_PERF_INVALS  = 10'h013;

  localparam logic [31:0] BLOCK_ID = 32'h4154_5531;

  logic [31:0] ptbase_low;
  logic [12:0] ptbase_high;
  logic [5:0]  error_status;
  logic [5:0]  error_irq_enable;
  logic [31:0] error_first;
  logic [15:0] error_count [6];
  logic [16:0] error_inject;
  logic [31:0] perf_count [4];                 // lookups, hits, walks, invalidations
  logic [3:0]  perf_low_full;                   // low half of the count is all ones

  logic        write_request;
  logic [5:0]  status_clear;
  logic [5:0]  status_kept;
  logic [2:0]  first_class;
  logic        word_mapped;

  assign write_request = reg_request && reg_write;

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      ptbase_low <= '0;
      ptbase_high <= '0;
      error_irq_enable <= '0;
    end
    else if (write_request) begin
      if (reg_word == WORD_PTBASE_LO)
        ptbase_low <= reg_wdata;
      if (reg_word == WORD_PTBASE_HI)
        ptbase_high <= reg_wdata[12:0];
      if (reg_word == WORD_ERR_IRQ_EN)
        error_irq_enable <= reg_wdata[5:0];
    end
  end

  assign ptbase = {ptbase_high, ptbase_low};

  // Software arms a new injection in the cycle that the old one is taken,
  // so the write wins over the self-clear.
  always_ff @(posedge clk) begin
    if (reset)
      error_inject <= '0;
    else if (write_request && reg_word == WORD_ERR_INJECT)
      error_inject <= reg_wdata[16:0];
    else if (inject_taken)
      error_inject <= '0;
  end

  assign inject_bit_a = error_inject[6:0];
  assign inject_flip_a = error_inject[7];
  assign inject_bit_b = error_inject[14:8];
  assign inject_flip_b = error_inject[15];
  assign inject_target = error_inject[16];
  assign inject_armed = error_inject[7] || error_inject[15];

  // ERROR STATUS AND FIRST ERROR
  // A new event sets its bit even when a write clears it in the same cycle.
  // ERR_FIRST loads when an event finds the status clear after that write.
  assign status_clear = write_request && reg_word == WORD_ERR_STATUS ? reg_wdata[5:0] : '0;
  assign status_kept = error_status & ~status_clear;

  // Lowest event bit names the class
  always_comb begin
    first_class = '0;
    for (int index = 5; index >= 0; index--)
      if (error_event[index])
        first_class = 3'(index);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_status <= '0;
      error_first <= '0;
      error_interrupt <= 1'b0;
    end
    else begin
      error_status <= status_kept | error_event;
      if (error_event != '0 && status_kept == '0)
        error_first <= {1'b1, 8'b0, error_syndrome, 2'b0, first_class, error_way, error_set};
      error_interrupt <= (error_status & error_irq_enable) != '0;
    end
  end

  // ERROR COUNTERS
  for (genvar index = 0; index < 6; index++) begin : g_error_count
    always_ff @(posedge clk) begin
      if (reset)
        error_count[index] <= '0;
      else if (error_event[index] && error_count[index] != '1)
        error_count[index] <= error_count[index] + 16'd1;
    end
  end

  // PERFORMANCE COUNTERS
  // The carry into the high half comes from a flag registered one event
  // ahead, so each half is a 16-bit increment and the count stays exact.
  logic [3:0] perf_event;

  assign perf_event = {event_inval, event_walk, event_hit, event_lookup};

  for (genvar index = 0; index < 4; index++) begin : g_perf_count
    always_ff @(posedge clk) begin
      if (reset) begin
        perf_count[index] <= '0;
        perf_low_full[index] <= 1'b0;
      end
      else if (perf_event[index]) begin
        perf_count[index][15:0] <= perf_count[index][15:0] + 16'd1;
        if (perf_low_full[index])
          perf_count[index][31:16] <= perf_count[index][31:16] + 16'd1;
        perf_low_full[index] <= perf_count[index][15:0] == 16'hfffe;
      end
    end
  end

  // READ MULTIPLEXER
  // Not registered here, because the crossing holds reg_word until the next
  // request and takes the read data with reg_done.
  always_comb begin
    word_mapped = 1'b1;
    reg_rdata = '0;
    case (reg_word)
      WORD_ID:           reg_rdata = BLOCK_ID;
      WORD_STATUS:       reg_rdata = {11'b0, walks_busy, 4'b0, pending_count, 7'b0, ports_open};
      WORD_PTBASE_LO:    reg_rdata = ptbase_low;
      WORD_PTBASE_HI:    reg_rdata = {19'b0, ptbase_high};
      WORD_ERR_STATUS:   reg_rdata = {26'b0, error_status};
      WORD_ERR_IRQ_EN:   reg_rdata = {26'b0, error_irq_enable};
      WORD_ERR_FIRST:    reg_rdata = error_first;
      WORD_ERR_COUNT0:   reg_rdata = {error_count[1], error_count[0]};
      WORD_ERR_COUNT1:   reg_rdata = {error_count[3], error_count[2]};
      WORD_ERR_COUNT2:   reg_rdata = {error_count[5], error_count[4]};
      WORD_ERR_INJECT:   reg_rdata = {15'b0, error_inject};
      WORD_PERF_LOOKUPS: reg_rdata = perf_count[0];
      WORD_PERF_HITS:    reg_rdata = perf_count[1];
      WORD_PERF_WALKS:   reg_rdata = perf_count[2];
      WORD_PERF_INVALS:  reg_rdata = perf_count[3];
      default:           word_mapped = 1'b0;
    endcase
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
    end
    else begin
      reg_done <= reg_request;
      reg_error <= reg_request && !word_mapped;
    end
  end

endmodule
