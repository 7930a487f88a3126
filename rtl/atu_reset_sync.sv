// Reset synchronizer giving an active-high synchronous reset from an asynchronous pin.
module atu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic reset_n_synced;

  // The flops have no asynchronous reset, so assertion is also synchronized
  // and takes up to three edges. The pin is sampled uninverted so that the
  // first stage sees nothing but the foreign signal.
  atu_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (reset_n_synced)
  );

  // Scan bypass
  assign reset_out = test_mode ? !reset_n_in : !reset_n_synced;

endmodule
