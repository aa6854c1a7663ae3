// Line partition

module ec_line
  import ec_pkg::*;
(
  input  logic CLK_HI,
  input  logic CLK_LO,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic line_phy_lo,
  input  logic line_sample_valid,
  input  logic [SAMPLE_WIDTH-1:0] line_tx_ref,
  input  logic [SAMPLE_WIDTH-1:0] line_rx_sample,
  output logic line_clean_valid,
  output logic [CLEAN_WIDTH-1:0] line_rx_clean,
  input  logic line_tone_valid,
  output logic line_tone_ready,
  input  logic [TONE_INDEX_WIDTH-1:0] line_tone_index,
  input  logic [TONE_WIDTH-1:0] line_tone_tx_re,
  input  logic [TONE_WIDTH-1:0] line_tone_tx_im,
  input  logic [TONE_WIDTH-1:0] line_tone_rx_re,
  input  logic [TONE_WIDTH-1:0] line_tone_rx_im,
  output logic line_err_valid,
  output logic [TONE_WIDTH-1:0] line_err_re,
  output logic [TONE_WIDTH-1:0] line_err_im,
  output logic line_clk_lo,
  output logic coef_rd_toggle,
  output logic [TONE_INDEX_WIDTH-1:0] coef_rd_index,
  output logic coef_inc_toggle,
  output logic [TONE_INDEX_WIDTH-1:0] coef_inc_index,
  output logic [COEF_WIDTH-1:0] coef_inc_re,
  output logic [COEF_WIDTH-1:0] coef_inc_im,
  input  logic coef_rsp_toggle,
  input  logic [COEF_WIDTH-1:0] coef_rsp_re,
  input  logic [COEF_WIDTH-1:0] coef_rsp_im,
  input  logic coef_rsp_error,
  input  logic cfg_clk_lo,
  input  logic cfg_freeze,
  input  logic [3:0] cfg_head_shift,
  input  logic [3:0] cfg_tone_shift,
  output logic stat_drop_toggle,
  output logic stat_clk_lo
);

  logic clk_lane;
  logic lane_rst_n;
  logic select_lo;
  logic lo_running;
  logic hold_ready;
  logic lane_idle;
  logic profile_lo;
  logic freeze;
  logic [3:0] head_shift;
  logic [3:0] tone_shift;
  logic sample_arrive;
  logic sample_valid;
  logic sample_drop;
  logic [SAMPLE_WIDTH-1:0] tx_ref;
  logic [SAMPLE_WIDTH-1:0] rx_sample;
  logic clean_valid;
  logic [CLEAN_WIDTH-1:0] clean_sample;
  logic head_idle;
  logic tone_idle;
  logic read_issue;
  logic [TONE_INDEX_WIDTH-1:0] read_index;
  logic response_valid;
  logic [COEF_WIDTH-1:0] response_re;
  logic [COEF_WIDTH-1:0] response_im;
  logic response_error;
  logic increment_send;
  logic [TONE_INDEX_WIDTH-1:0] increment_index;
  logic [COEF_WIDTH-1:0] increment_re;
  logic [COEF_WIDTH-1:0] increment_im;

  // Tie scan out low
  // The flow stitches the chains and drives scan_out itself.
  assign scan_out = '0;

  // Select the lane clock
  ec_clock_mux u_clock_mux (
    .CLK_HI     (CLK_HI),
    .CLK_LO     (CLK_LO),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select_lo  (select_lo),
    .clk_lane   (clk_lane),
    .lo_running (lo_running)
  );

  // Synchronize reset to the lane clock
  ec_reset_sync u_lane_reset (
    .clk        (clk_lane),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lane_rst_n)
  );

  // Switch the profile
  assign lane_idle = head_idle && !line_clean_valid && tone_idle;

  ec_profile_switch u_profile_switch (
    .clk         (clk_lane),
    .rst_n       (lane_rst_n),
    .line_phy_lo (line_phy_lo),
    .profile_lo  (profile_lo),
    .lo_running  (lo_running),
    .lane_idle   (lane_idle),
    .tone_ready  (line_tone_ready),
    .select_lo   (select_lo),
    .hold_ready  (hold_ready),
    .line_clk_lo (line_clk_lo)
  );

  // Cancel the first echo taps
  ec_sample_front u_sample_front (
    .clk               (clk_lane),
    .rst_n             (lane_rst_n),
    .line_sample_valid (line_sample_valid),
    .line_tx_ref       (line_tx_ref),
    .line_rx_sample    (line_rx_sample),
    .line_clean_valid  (line_clean_valid),
    .line_rx_clean     (line_rx_clean),
    .sample_arrive     (sample_arrive),
    .sample_valid      (sample_valid),
    .tx_ref            (tx_ref),
    .rx_sample         (rx_sample),
    .sample_drop       (sample_drop),
    .clean_valid       (clean_valid),
    .clean_sample      (clean_sample)
  );

  ec_head u_head (
    .clk             (clk_lane),
    .rst_n           (lane_rst_n),
    .test_mode       (test_mode),
    .sample_arrive   (sample_arrive),
    .sample_valid    (sample_valid),
    .tx_ref          (tx_ref),
    .rx_sample       (rx_sample),
    .freeze          (freeze),
    .head_shift      (head_shift),
    .error_valid     (clean_valid),
    .error           (clean_sample),
    .head_idle       (head_idle)
  );

  // Cancel the residual echo per tone
  ec_tone u_tone (
    .clk             (clk_lane),
    .rst_n           (lane_rst_n),
    .test_mode       (test_mode),
    .line_tone_valid (line_tone_valid),
    .line_tone_ready (line_tone_ready),
    .line_tone_index (line_tone_index),
    .line_tone_tx_re (line_tone_tx_re),
    .line_tone_tx_im (line_tone_tx_im),
    .line_tone_rx_re (line_tone_rx_re),
    .line_tone_rx_im (line_tone_rx_im),
    .line_err_valid  (line_err_valid),
    .line_err_re     (line_err_re),
    .line_err_im     (line_err_im),
    .read_issue      (read_issue),
    .read_index      (read_index),
    .response_valid  (response_valid),
    .response_re     (response_re),
    .response_im     (response_im),
    .response_error  (response_error),
    .increment_send  (increment_send),
    .increment_index (increment_index),
    .increment_re    (increment_re),
    .increment_im    (increment_im),
    .freeze          (freeze),
    .tone_shift      (tone_shift),
    .hold_ready      (hold_ready),
    .tone_idle       (tone_idle)
  );

  // Talk to the top
  ec_link u_link (
    .clk              (clk_lane),
    .rst_n            (lane_rst_n),
    .test_mode        (test_mode),
    .read_issue       (read_issue),
    .read_index       (read_index),
    .response_valid   (response_valid),
    .response_re      (response_re),
    .response_im      (response_im),
    .response_error   (response_error),
    .increment_send   (increment_send),
    .increment_index  (increment_index),
    .increment_re     (increment_re),
    .increment_im     (increment_im),
    .sample_drop      (sample_drop),
    .lo_running       (lo_running),
    .profile_lo       (profile_lo),
    .freeze           (freeze),
    .head_shift       (head_shift),
    .tone_shift       (tone_shift),
    .coef_rd_toggle   (coef_rd_toggle),
    .coef_rd_index    (coef_rd_index),
    .coef_inc_toggle  (coef_inc_toggle),
    .coef_inc_index   (coef_inc_index),
    .coef_inc_re      (coef_inc_re),
    .coef_inc_im      (coef_inc_im),
    .coef_rsp_toggle  (coef_rsp_toggle),
    .coef_rsp_re      (coef_rsp_re),
    .coef_rsp_im      (coef_rsp_im),
    .coef_rsp_error   (coef_rsp_error),
    .cfg_clk_lo       (cfg_clk_lo),
    .cfg_freeze       (cfg_freeze),
    .cfg_head_shift   (cfg_head_shift),
    .cfg_tone_shift   (cfg_tone_shift),
    .stat_drop_toggle (stat_drop_toggle),
    .stat_clk_lo      (stat_clk_lo)
  );

endmodule
