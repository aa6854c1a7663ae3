// Reset synchronizer

module ec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  ec_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (released)
  );

  // Take reset from the pin in test mode so that scan controls it
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
