// Sample front

module ec_sample_front
  import ec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic line_sample_valid,
  input  logic [SAMPLE_WIDTH-1:0] line_tx_ref,
  input  logic [SAMPLE_WIDTH-1:0] line_rx_sample,
  output logic line_clean_valid,
  output logic [CLEAN_WIDTH-1:0] line_rx_clean,
  output logic sample_arrive,
  output logic sample_valid,
  output logic [SAMPLE_WIDTH-1:0] tx_ref,
  output logic [SAMPLE_WIDTH-1:0] rx_sample,
  output logic sample_drop,
  input  logic clean_valid,
  input  logic [CLEAN_WIDTH-1:0] clean_sample
);

  logic accept;

  // Accept samples one cycle after the lane reset
  // line_tone_ready is a register on the same reset and is still low in the first cycle after the release, and
  // samples must not be taken before it rises.
  always_ff @(posedge clk) begin
    accept <= rst_n;
  end

  // Drop a valid that directly follows an accepted one
  assign sample_arrive = accept && line_sample_valid && !sample_valid;

  // Register the line inputs
  always_ff @(posedge clk) begin
    tx_ref <= line_tx_ref;
    rx_sample <= line_rx_sample;
    sample_valid <= sample_arrive;
    sample_drop <= accept && line_sample_valid && sample_valid;
  end

  // Drive the cancelled sample
  always_ff @(posedge clk) begin
    line_clean_valid <= rst_n && clean_valid;
  end

  always_ff @(posedge clk) begin
    if (clean_valid) begin
      line_rx_clean <= clean_sample;
    end
  end

endmodule
