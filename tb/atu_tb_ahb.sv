module atu_tb_ahb (
  input  logic        clk,
  input  logic        reset_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int TIMEOUT_CYCLES = 400;

  // RESULT CODES
  localparam int RESULT_OKAY = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_ABORTED = 2;

  int errors;
  int last_wait_states;
  int accesses;

  initial begin
    errors = 0;
    last_wait_states = 0;
    accesses = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: ahb: %s (time %0.3f ns)", message, $realtime);
  endfunction

  task automatic go_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // One transfer. The master drives at the falling edge and samples at the rising edge: the address
  // phase until HREADYOUT takes it, then the data phase until HREADYOUT completes it.
  // A fabric reset during the transfer abandons it. HTRANS is NONSEQ, or SEQ when seq is set.
  // An ERROR response takes two cycles: HRESP high with HREADYOUT low, then both high.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data, output int result,
                          input bit seq = 1'b0);
    int waits;
    bit error_first;
    read_data = '0;
    result = RESULT_ABORTED;
    @(negedge clk);
    if (!reset_n) return;
    hsel = 1'b1;
    htrans = seq ? 2'b11 : 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    waits = 0;
    do begin
      @(posedge clk);
      if (!reset_n) begin
        @(negedge clk);
        go_idle();
        return;
      end
      if (++waits > TIMEOUT_CYCLES) begin
        fail($sformatf("address phase at %03h never taken", address));
        @(negedge clk);
        go_idle();
        return;
      end
    end while (!hreadyout);

    @(negedge clk);
    go_idle();
    hwdata = write ? write_data : 32'h0;
    waits = 0;
    error_first = 1'b0;
    do begin
      @(posedge clk);
      if (!reset_n) return;
      if (!hreadyout) waits++;
      if (error_first && !(hreadyout && hresp))
        fail($sformatf("ERROR response at %03h: first cycle not followed by the second", address));
      if (hreadyout && hresp && !error_first)
        fail($sformatf("ERROR response at %03h without its first cycle", address));
      error_first = !hreadyout && hresp;
      if (waits > TIMEOUT_CYCLES) begin
        fail($sformatf("data phase at %03h never completed", address));
        return;
      end
    end while (!hreadyout);
    last_wait_states = waits;
    accesses++;
    read_data = hrdata;
    result = hresp ? RESULT_ERROR : RESULT_OKAY;
  endtask

  // ACCESS QUEUE
  // Accesses are queued and carried out by one process, so the transfer is written out only once.
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic        seq;
  } access_t;

  access_t     access_queue [$];
  int          submitted;
  int          finished;
  logic [31:0] finished_data;
  int          finished_result;
  logic [31:0] finished_log_data [64];         // by ticket modulo 64, for accesses queued together
  int          finished_log_result [64];

  initial begin
    submitted = 0;
    finished = 0;
    finished_data = '0;
    finished_result = RESULT_OKAY;
  end

  function automatic int submit(input bit write, input logic [11:0] address, input logic [2:0] size,
                                input logic [31:0] data, input bit seq = 1'b0);
    access_t access;
    access.write = write;
    access.address = address;
    access.size = size;
    access.data = data;
    access.seq = seq;
    access_queue.push_back(access);
    return submitted++;
  endfunction

  initial begin
    access_t     access;
    logic [31:0] read_data;
    int          result;
    forever begin
      @(posedge clk);
      while (access_queue.size() > 0) begin
        access = access_queue.pop_front();
        transfer(access.write, access.address, access.size, access.data, read_data, result, access.seq);
        finished_data = read_data;
        finished_result = result;
        finished_log_data[finished % 64] = read_data;
        finished_log_result[finished % 64] = result;
        finished++;
      end
    end
  end

endmodule
