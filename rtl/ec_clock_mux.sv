// Lane clock mux

module ec_clock_mux (
  input  logic CLK_HI,
  input  logic CLK_LO,
  input  logic rst_n,
  input  logic test_mode,
  input  logic select_lo,
  output logic clk_lane,
  output logic lo_running
);

  logic lo_rst_n;
  logic hi_request;
  logic lo_request;
  logic hi_on;
  logic lo_on;
  logic lo_enable;
  logic hi_clk;
  logic lo_clk;

  // Synchronize reset in the LO leg
  ec_reset_sync u_lo_reset (
    .clk        (CLK_LO),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lo_rst_n)
  );

  // Interlock the leg requests
  // Reset clears only the LO leg and forces the request to HI. The force waits for the LO leg's own reset, which also
  // clears a LO request still inside its enable synchronizer, so the HI leg comes on only after the LO leg has stopped.
  // The lane clock keeps running for the lane reset synchronizer, and the legs never overlap.
  assign hi_request = (!select_lo || !lo_rst_n) && !lo_on;
  assign lo_request = select_lo && !hi_on;

  // Enable each leg in its own clock
  ec_sync u_hi_enable (
    .clk   (CLK_HI),
    .rst_n (1'b1),
    .d     (hi_request),
    .q     (hi_on)
  );

  ec_sync u_lo_enable (
    .clk   (CLK_LO),
    .rst_n (lo_rst_n),
    .d     (lo_request),
    .q     (lo_on)
  );

  // Gate both legs
  // Test mode opens the HI gate and shuts the LO gate, so the shift clock on both pins passes once.
  assign lo_enable = lo_on && !test_mode;

  ec_clock_gate u_hi_gate (
    .clk         (CLK_HI),
    .enable      (hi_on),
    .test_enable (test_mode),
    .gated_clk   (hi_clk)
  );

  ec_clock_gate u_lo_gate (
    .clk         (CLK_LO),
    .enable      (lo_enable),
    .test_enable (1'b0),
    .gated_clk   (lo_clk)
  );

  // Combine the legs
  assign clk_lane = hi_clk | lo_clk;

  assign lo_running = lo_on;

endmodule
