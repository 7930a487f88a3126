// Partition-table entries of all 128 partitions in two SRAM halves with valid flops.
module atu_partition_cache (
  input  logic         clk,
  input  logic         reset,
  output logic         ready,                   // the sweep after reset is done
  // lookup
  input  logic         read_enable,
  input  logic [6:0]   read_partition,
  output logic         read_hit,                // valid bit, in the cycle of read_enable
  output logic [127:0] read_entry,              // the cycle after a hit
  // fill from a partition-table fetch
  input  logic         write_enable,
  input  logic [6:0]   write_partition,
  input  logic [127:0] write_entry,
  // invalidation
  input  logic         clear_one,
  input  logic         clear_all,
  input  logic [6:0]   clear_partition
);

  logic [127:0] valid;
  logic         sweeping;
  logic [6:0]   sweep_address;
  logic         chip_enable;
  logic         sram_write;
  logic [6:0]   address;
  logic [127:0] sram_write_data;

  // VALID BITS
  // A clear wins over a write of the same partition, so an entry fetched before
  // an invalidation never becomes valid after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int q = 0; q < 128; q++) begin
        if (clear_all || (clear_one && clear_partition == 7'(q))) begin
          valid[q] <= 1'b0;
        end else if (write_enable && write_partition == 7'(q)) begin
          valid[q] <= 1'b1;
        end
      end
    end
  end

  assign read_hit = valid[read_partition];

  // ZERO SWEEP
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      ready <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweeping <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // MACRO CONTROLS
  always_comb begin
    chip_enable = (sweeping && !reset) || write_enable || (read_enable && read_hit);
    sram_write = sweeping || write_enable;
    if (sweeping) begin
      address = sweep_address;
    end else if (write_enable) begin
      address = write_partition;
    end else begin
      address = read_partition;
    end
    sram_write_data = sweeping ? 128'h0 : write_entry;
  end

  atu_sram_ptc u_cache0 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (sram_write),
    .address      (address),
    .write_data   (sram_write_data[63:0]),
    .read_data    (read_entry[63:0])
  );

  atu_sram_ptc u_cache1 (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (sram_write),
    .address      (address),
    .write_data   (sram_write_data[127:64]),
    .read_data    (read_entry[127:64])
  );

endmodule
