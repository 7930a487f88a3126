// Four-phase register access crossing between clk_fab and clk_core.
module atu_cdc_handshake (
  input  logic         fab_clk,
  input  logic         fab_reset,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [9:0]   access_word,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,
  output logic         core_in_reset,
  output logic         reg_request,
  output logic         reg_write,
  output logic [9:0]   reg_word,
  output logic [31:0]  reg_wdata,
  input  logic         reg_done,
  input  logic         reg_error,
  input  logic [31:0]  reg_rdata
);

  // A reset of one side alone must not let the other side act on a request
  // or acknowledge that the reset cut short. After its reset each side stays
  // recovering, and blocks accesses, until it has completed a second
  // four-phase handshake (reset request and reset acknowledge). The other
  // side acknowledges only while it is idle and sees the access request low,
  // so no part of an older access is left in the synchronizers. A reset
  // request rises only while its acknowledge is low, so that an acknowledge
  // left over from an earlier reset is never taken for a new one.

  logic        fab_request;                // access request line
  logic        fab_recovering;             // from reset until its reset handshake is done
  logic        fab_reset_request;
  logic        fab_reset_acknowledge;      // answer to the core side's reset request
  logic        fab_held_write;
  logic [9:0]  fab_held_word;
  logic [31:0] fab_held_wdata;
  logic        fab_start;
  logic        fab_complete;
  logic        fab_abort;

  logic        core_acknowledge_synced;
  logic        core_recovering_synced;
  logic        core_reset_request_synced;
  logic        core_reset_acknowledge_synced;

  logic        core_busy;                  // reg_request issued, reg_done not yet seen
  logic        core_acknowledge;           // access acknowledge line
  logic        core_recovering;            // from reset until its reset handshake is done
  logic        core_reset_request;
  logic        core_reset_acknowledge;     // answer to the fabric side's reset request
  logic        core_held_error;
  logic [31:0] core_held_rdata;
  logic        core_start;

  logic        fab_request_synced;
  logic        fab_recovering_synced;
  logic        fab_reset_request_synced;
  logic        fab_reset_acknowledge_synced;

  // FABRIC SIDE
  atu_sync #(.WIDTH(4)) u_sync_fab (
    .clk      (fab_clk),
    .data_in  ({core_acknowledge, core_recovering, core_reset_request, core_reset_acknowledge}),
    .data_out ({core_acknowledge_synced, core_recovering_synced, core_reset_request_synced, core_reset_acknowledge_synced})
  );

  assign core_in_reset = core_recovering_synced;

  assign fab_start = access_request && !access_done && !fab_request && !core_acknowledge_synced
                     && !fab_recovering && !core_recovering_synced;
  assign fab_complete = fab_request && core_acknowledge_synced && !core_recovering_synced;
  assign fab_abort = access_request && !access_done && core_recovering_synced;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      fab_request <= 1'b0;
      access_done <= 1'b0;
      fab_recovering <= 1'b1;
      fab_reset_request <= 1'b0;
      fab_reset_acknowledge <= 1'b0;
    end
    else begin
      if (fab_start)
        fab_request <= 1'b1;
      else if (fab_complete || fab_abort)
        fab_request <= 1'b0;

      access_done <= fab_complete || fab_abort;

      if (fab_recovering && !fab_reset_request && !core_reset_acknowledge_synced) begin
        fab_reset_request <= 1'b1;
      end
      else if (fab_reset_request && core_reset_acknowledge_synced && !core_acknowledge_synced) begin
        fab_reset_request <= 1'b0;
        fab_recovering <= 1'b0;
      end

      fab_reset_acknowledge <= core_reset_request_synced && !fab_request;
    end
  end

  // Held while crossing, no reset
  always_ff @(posedge fab_clk) begin
    if (fab_start) begin
      fab_held_write <= access_write;
      fab_held_word <= access_word;
      fab_held_wdata <= access_wdata;
    end
    if (fab_complete || fab_abort)
      access_error <= fab_abort || core_held_error;
    if (fab_complete && !fab_held_write)
      access_rdata <= core_held_rdata;
  end

  // CORE SIDE
  atu_sync #(.WIDTH(4)) u_sync_core (
    .clk      (core_clk),
    .data_in  ({fab_request, fab_recovering, fab_reset_request, fab_reset_acknowledge}),
    .data_out ({fab_request_synced, fab_recovering_synced, fab_reset_request_synced, fab_reset_acknowledge_synced})
  );

  assign core_start = fab_request_synced && !core_busy && !core_acknowledge && !core_recovering
                      && !fab_recovering_synced;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reg_request <= 1'b0;
      core_busy <= 1'b0;
      core_acknowledge <= 1'b0;
      core_recovering <= 1'b1;
      core_reset_request <= 1'b0;
      core_reset_acknowledge <= 1'b0;
    end
    else begin
      reg_request <= core_start;

      if (core_start)
        core_busy <= 1'b1;
      else if (reg_done)
        core_busy <= 1'b0;

      if (reg_done)
        core_acknowledge <= 1'b1;
      else if (!fab_request_synced)
        core_acknowledge <= 1'b0;

      if (core_recovering && !core_reset_request && !fab_reset_acknowledge_synced) begin
        core_reset_request <= 1'b1;
      end
      else if (core_reset_request && fab_reset_acknowledge_synced && !fab_request_synced) begin
        core_reset_request <= 1'b0;
        core_recovering <= 1'b0;
      end

      core_reset_acknowledge <= fab_reset_request_synced && !fab_request_synced && !core_busy && !core_acknowledge;
    end
  end

  // Held while crossing, no reset
  always_ff @(posedge core_clk) begin
    if (core_start) begin
      reg_write <= fab_held_write;
      reg_word <= fab_held_word;
      reg_wdata <= fab_held_wdata;
    end
    if (reg_done)
      core_held_error <= reg_error;
    if (reg_done && !reg_write)
      core_held_rdata <= reg_rdata;
  end

endmodule
