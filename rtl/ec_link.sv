// Top link

module ec_link
  import ec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic read_issue,
  input  logic [TONE_INDEX_WIDTH-1:0] read_index,
  output logic response_valid,
  output logic [COEF_WIDTH-1:0] response_re,
  output logic [COEF_WIDTH-1:0] response_im,
  output logic response_error,
  input  logic increment_send,
  input  logic [TONE_INDEX_WIDTH-1:0] increment_index,
  input  logic [COEF_WIDTH-1:0] increment_re,
  input  logic [COEF_WIDTH-1:0] increment_im,
  input  logic sample_drop,
  input  logic lo_running,
  output logic profile_lo,
  output logic freeze,
  output logic [3:0] head_shift,
  output logic [3:0] tone_shift,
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

  logic response_toggle;
  logic response_seen;
  logic increment_clk;

  // Send read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_rd_toggle <= 1'b0;
    end else if (read_issue) begin
      coef_rd_toggle <= !coef_rd_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      coef_rd_index <= read_index;
    end
  end

  // Send increments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_inc_toggle <= 1'b0;
    end else if (increment_send) begin
      coef_inc_toggle <= !coef_inc_toggle;
    end
  end

  ec_clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (increment_send),
    .test_enable (test_mode),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    coef_inc_index <= increment_index;
    coef_inc_re <= increment_re;
    coef_inc_im <= increment_im;
  end

  // Receive responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_toggle <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      response_toggle <= coef_rsp_toggle;
      response_seen <= response_toggle;
    end
  end

  always_ff @(posedge clk) begin
    response_re <= coef_rsp_re;
    response_im <= coef_rsp_im;
    response_error <= coef_rsp_error;
  end

  assign response_valid = response_toggle != response_seen;

  // Register the line settings
  always_ff @(posedge clk) begin
    profile_lo <= cfg_clk_lo;
    freeze <= cfg_freeze;
    head_shift <= cfg_head_shift;
    tone_shift <= cfg_tone_shift;
  end

  // Report status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_drop_toggle <= 1'b0;
      stat_clk_lo <= 1'b0;
    end else begin
      stat_drop_toggle <= stat_drop_toggle ^ sample_drop;
      stat_clk_lo <= lo_running;
    end
  end

endmodule
