// AHB-Lite slave of the configuration registers, in the clk_fab domain.
module atu_ahb_slave (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_in_reset,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         access_request,
  output logic         access_write,
  output logic [9:0]   access_word,
  output logic [31:0]  access_wdata,
  input  logic         access_done,
  input  logic         access_error,
  input  logic [31:0]  access_rdata
);

  // The data phase is in one of four states, held directly in the output
  // flops: idle or done (hreadyout), waiting for the crossing
  // (access_request), and the two cycles of an ERROR response (hresp).

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  logic address_phase;
  logic address_rejected;

  // The registers take single transfers only. A SEQ transfer belongs to a burst and is answered
  // with ERROR, like a wrong size.
  assign address_phase = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
  assign address_rejected = htrans == TRANS_SEQ || hsize != 3'd2 || haddr[1:0] != 2'b00 || core_in_reset;

  // DATA PHASE STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      access_request <= 1'b0;
    end
    else if (access_request) begin
      if (access_done) begin
        access_request <= 1'b0;
        hreadyout <= !access_error;
        hresp <= access_error;
      end
    end
    else if (hresp && !hreadyout) begin
      hreadyout <= 1'b1;
    end
    else if (address_phase) begin
      access_request <= !address_rejected;
      hreadyout <= 1'b0;
      hresp <= address_rejected;
    end
    else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // ADDRESS CAPTURE
  always_ff @(posedge clk) begin
    if (address_phase && hreadyout) begin
      access_write <= hwrite;
      access_word <= haddr[11:2];
    end
  end

  // Write data is valid from the first data phase cycle and the master holds
  // it through the wait states, so the crossing takes it straight from the pins.
  assign access_wdata = hwdata;

  // Registered in the crossing
  assign hrdata = access_rdata;

endmodule
