// Tone engine

module ec_tone
  import ec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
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
  output logic read_issue,
  output logic [TONE_INDEX_WIDTH-1:0] read_index,
  input  logic response_valid,
  input  logic [COEF_WIDTH-1:0] response_re,
  input  logic [COEF_WIDTH-1:0] response_im,
  input  logic response_error,
  output logic increment_send,
  output logic [TONE_INDEX_WIDTH-1:0] increment_index,
  output logic [COEF_WIDTH-1:0] increment_re,
  output logic [COEF_WIDTH-1:0] increment_im,
  input  logic freeze,
  input  logic [3:0] tone_shift,
  input  logic hold_ready,
  output logic tone_idle
);

  localparam int SUM_WIDTH = COEF_WIDTH + TONE_WIDTH + 1;
  localparam logic [SUM_WIDTH-1:0] TWO = SUM_WIDTH'(2);
  localparam int WIDE = SUM_WIDTH + 1;
  localparam int COEF_FRACTION = 14;
  localparam int INCREMENT_SHIFT = 16;
  localparam int ISSUE_SPACING = 4;
  localparam int COUNT_WIDTH = $clog2(TONE_FIFO_DEPTH + 1);
  localparam logic signed [WIDE-1:0] MAXIMUM = WIDE'(32767);
  localparam logic signed [WIDE-1:0] MINIMUM = -WIDE'(32768);

  typedef struct packed {
    logic [TONE_INDEX_WIDTH-1:0] index;
    logic signed [TONE_WIDTH-1:0] tx_re;
    logic signed [TONE_WIDTH-1:0] tx_im;
    logic signed [TONE_WIDTH-1:0] rx_re;
    logic signed [TONE_WIDTH-1:0] rx_im;
  } tone_t;

  tone_t input_tone;
  logic input_valid;
  logic arriving;
  tone_t fifo_head;
  logic [COUNT_WIDTH-1:0] fifo_count;
  logic [COUNT_WIDTH-1:0] fifo_count_next;
  logic fifo_write;
  logic fifo_read;
  logic fifo_loaded;
  logic [1:0] issue_wait;
  logic issue_open;
  logic bypass;
  tone_t issue_tone;
  tone_t queue_oldest;
  tone_t queue_newest;
  logic [1:0] queue_count;
  logic [1:0] queue_load;
  logic take;
  logic signed [COEF_WIDTH-1:0] coef_re;
  logic signed [COEF_WIDTH-1:0] coef_im;
  logic [11:7] stage_valid;
  logic [11:7] stage_keep;
  tone_t tone_stage7;
  tone_t tone_stage8;
  logic [SUM_WIDTH-1:0] estimate_sum [4];
  logic [SUM_WIDTH-1:0] estimate_carry [4];
  logic [SUM_WIDTH-1:0] estimate_re_sum;
  logic [SUM_WIDTH-1:0] estimate_re_carry;
  logic [SUM_WIDTH-1:0] estimate_im_sum;
  logic [SUM_WIDTH-1:0] estimate_im_carry;
  logic signed [SUM_WIDTH-1:0] estimate_re;
  logic signed [SUM_WIDTH-1:0] estimate_im;
  logic signed [WIDE-1:0] error_re_full;
  logic signed [WIDE-1:0] error_im_full;
  logic signed [TONE_WIDTH-1:0] error_re;
  logic signed [TONE_WIDTH-1:0] error_im;
  logic signed [TONE_WIDTH-1:0] tx_re_stage9;
  logic signed [TONE_WIDTH-1:0] tx_im_stage9;
  logic [TONE_INDEX_WIDTH-1:0] index_stage9;
  logic [TONE_INDEX_WIDTH-1:0] index_stage10;
  logic [TONE_INDEX_WIDTH-1:0] index_stage11;
  logic [SUM_WIDTH-1:0] increment_sum [4];
  logic [SUM_WIDTH-1:0] increment_carry [4];
  logic [SUM_WIDTH-1:0] correlation_re_sum;
  logic [SUM_WIDTH-1:0] correlation_re_carry;
  logic [SUM_WIDTH-1:0] correlation_im_sum;
  logic [SUM_WIDTH-1:0] correlation_im_carry;
  logic [SUM_WIDTH-1:INCREMENT_SHIFT] correlation_re_high_sum;
  logic [SUM_WIDTH-1:INCREMENT_SHIFT] correlation_re_high_carry;
  logic correlation_re_low_carry;
  logic [SUM_WIDTH-1:INCREMENT_SHIFT] correlation_im_high_sum;
  logic [SUM_WIDTH-1:INCREMENT_SHIFT] correlation_im_high_carry;
  logic correlation_im_low_carry;
  logic signed [SUM_WIDTH-INCREMENT_SHIFT-1:0] correlation_re;
  logic signed [SUM_WIDTH-INCREMENT_SHIFT-1:0] correlation_im;
  logic [INCREMENT_SHIFT:0] re_low_sum;
  logic [INCREMENT_SHIFT:0] im_low_sum;
  logic signed [WIDE-1:0] increment_re_full;
  logic signed [WIDE-1:0] increment_im_full;
  logic oldest_clk;
  logic newest_clk;
  logic stage7_clk;
  logic stage8_clk;
  logic stage9_clk;

  function automatic logic [TONE_WIDTH-1:0] saturate(input logic signed [WIDE-1:0] value);
    if (value > MAXIMUM) begin
      return TONE_WIDTH'(MAXIMUM);
    end else if (value < MINIMUM) begin
      return TONE_WIDTH'(MINIMUM);
    end
    return TONE_WIDTH'(value);
  endfunction

  // Register the tone inputs
  assign arriving = line_tone_valid && line_tone_ready;

  always_ff @(posedge clk) begin
    input_tone.index <= line_tone_index;
    input_tone.tx_re <= line_tone_tx_re;
    input_tone.tx_im <= line_tone_tx_im;
    input_tone.rx_re <= line_tone_rx_re;
    input_tone.rx_im <= line_tone_rx_im;
    input_valid <= rst_n && arriving;
  end

  // Buffer tones that cannot issue at once
  ec_tone_fifo #(
    .WIDTH ($bits(tone_t)),
    .DEPTH (TONE_FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .write      (fifo_write),
    .write_data (input_tone),
    .read       (fifo_read),
    .read_data  (fifo_head),
    .count      (fifo_count)
  );

  // Issue one read every four cycles
  // At most two reads are in flight, which covers the fixed round trip through the store.
  assign fifo_loaded = fifo_count != '0;
  assign issue_open = issue_wait == '0 && queue_count != 2'd2;
  assign read_issue = issue_open && (fifo_loaded || input_valid);
  assign bypass = read_issue && !fifo_loaded;
  assign fifo_write = input_valid && !bypass;
  assign fifo_read = read_issue && fifo_loaded;
  assign issue_tone = fifo_loaded ? fifo_head : input_tone;
  assign read_index = issue_tone.index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_wait <= '0;
    end else if (read_issue) begin
      issue_wait <= 2'(ISSUE_SPACING - 1);
    end else if (issue_wait != '0) begin
      issue_wait <= issue_wait - 2'd1;
    end
  end

  // Offer space for the next tone
  // A tone accepted now takes its FIFO place one cycle later, so it counts against the space already.
  assign fifo_count_next = fifo_count + COUNT_WIDTH'(fifo_write) - COUNT_WIDTH'(fifo_read);

  always_ff @(posedge clk) begin
    line_tone_ready <= rst_n && !hold_ready && (fifo_count_next + COUNT_WIDTH'(arriving)) < COUNT_WIDTH'(TONE_FIFO_DEPTH);
  end

  // Hold issued tones until their coefficient returns
  assign take = response_valid && queue_count != '0;
  assign queue_load[0] = (read_issue && (queue_count == '0 || (take && queue_count == 2'd1))) || (take && queue_count == 2'd2);
  assign queue_load[1] = read_issue && queue_count == 2'd1 && !take;

  ec_clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (queue_load[0]),
    .test_enable (test_mode),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    queue_oldest <= (queue_count == 2'd2) ? queue_newest : issue_tone;
  end

  ec_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (queue_load[1]),
    .test_enable (test_mode),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    queue_newest <= issue_tone;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, read_issue} - {1'b0, take};
    end
  end

  // Follow the tone down the pipeline
  // A tone whose coefficient was uncorrectable runs with a zero coefficient and sends no increment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:7], take};
    end
  end

  always_ff @(posedge clk) begin
    stage_keep <= {stage_keep[10:7], !response_error};
  end

  // Estimate the echo
  assign coef_re = response_error ? '0 : response_re;
  assign coef_im = response_error ? '0 : response_im;

  ec_multiply #(
    .WIDTH (SUM_WIDTH)
  ) u_estimate_0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (take),
    .a             (coef_re),
    .b             (queue_oldest.tx_re),
    .product_sum   (estimate_sum[0]),
    .product_carry (estimate_carry[0])
  );

  ec_multiply #(
    .WIDTH (SUM_WIDTH)
  ) u_estimate_1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (take),
    .a             (coef_im),
    .b             (queue_oldest.tx_im),
    .product_sum   (estimate_sum[1]),
    .product_carry (estimate_carry[1])
  );

  ec_multiply #(
    .WIDTH (SUM_WIDTH)
  ) u_estimate_2 (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (take),
    .a             (coef_re),
    .b             (queue_oldest.tx_im),
    .product_sum   (estimate_sum[2]),
    .product_carry (estimate_carry[2])
  );

  ec_multiply #(
    .WIDTH (SUM_WIDTH)
  ) u_estimate_3 (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (take),
    .a             (coef_im),
    .b             (queue_oldest.tx_re),
    .product_sum   (estimate_sum[3]),
    .product_carry (estimate_carry[3])
  );

  // Add the products in carry-save form
  // A subtracted product enters as the ones' complement of its two rows, and the constant two completes the negation.
  ec_carry_save #(
    .WIDTH (SUM_WIDTH),
    .ROWS  (5)
  ) u_estimate_re (
    .rows  ({estimate_sum[0], estimate_carry[0], ~estimate_sum[1], ~estimate_carry[1], TWO}),
    .sum   (estimate_re_sum),
    .carry (estimate_re_carry)
  );

  ec_carry_save #(
    .WIDTH (SUM_WIDTH),
    .ROWS  (4)
  ) u_estimate_im (
    .rows  ({estimate_sum[2], estimate_carry[2], estimate_sum[3], estimate_carry[3]}),
    .sum   (estimate_im_sum),
    .carry (estimate_im_carry)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      estimate_re <= estimate_re_sum + estimate_re_carry;
      estimate_im <= estimate_im_sum + estimate_im_carry;
    end
  end

  // Carry the tone beside the multipliers
  ec_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    tone_stage7 <= queue_oldest;
  end

  ec_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (stage_valid[7]),
    .test_enable (test_mode),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    tone_stage8 <= tone_stage7;
  end

  // Subtract the estimate
  assign error_re_full = WIDE'(tone_stage8.rx_re) - (WIDE'(estimate_re) >>> COEF_FRACTION);
  assign error_im_full = WIDE'(tone_stage8.rx_im) - (WIDE'(estimate_im) >>> COEF_FRACTION);

  // Drive the error tone from the saturating register
  ec_clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (stage_valid[8]),
    .test_enable (test_mode),
    .gated_clk   (stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    line_err_re <= saturate(error_re_full);
    line_err_im <= saturate(error_im_full);
    tx_re_stage9 <= tone_stage8.tx_re;
    tx_im_stage9 <= tone_stage8.tx_im;
    index_stage9 <= tone_stage8.index;
  end

  always_ff @(posedge clk) begin
    line_err_valid <= rst_n && stage_valid[8];
  end

  assign error_re = line_err_re;
  assign error_im = line_err_im;

  // Correlate the error with the transmit tone
  ec_multiply #(
    .WIDTH (SUM_WIDTH)
  ) u_increment_0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (stage_valid[9]),
    .a             (error_re),
    .b             (tx_re_stage9),
    .product_sum   (increment_sum[0]),
    .product_carry (increment_carry[0])
  );

  ec_multiply #(
    .WIDTH (SUM_WIDTH)
  ) u_increment_1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (stage_valid[9]),
    .a             (error_im),
    .b             (tx_im_stage9),
    .product_sum   (increment_sum[1]),
    .product_carry (increment_carry[1])
  );

  ec_multiply #(
    .WIDTH (SUM_WIDTH)
  ) u_increment_2 (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (stage_valid[9]),
    .a             (error_im),
    .b             (tx_re_stage9),
    .product_sum   (increment_sum[2]),
    .product_carry (increment_carry[2])
  );

  ec_multiply #(
    .WIDTH (SUM_WIDTH)
  ) u_increment_3 (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (stage_valid[9]),
    .a             (error_re),
    .b             (tx_im_stage9),
    .product_sum   (increment_sum[3]),
    .product_carry (increment_carry[3])
  );

  ec_carry_save #(
    .WIDTH (SUM_WIDTH),
    .ROWS  (4)
  ) u_correlation_re (
    .rows  ({increment_sum[0], increment_carry[0], increment_sum[1], increment_carry[1]}),
    .sum   (correlation_re_sum),
    .carry (correlation_re_carry)
  );

  ec_carry_save #(
    .WIDTH (SUM_WIDTH),
    .ROWS  (5)
  ) u_correlation_im (
    .rows  ({increment_sum[2], increment_carry[2], ~increment_sum[3], ~increment_carry[3], TWO}),
    .sum   (correlation_im_sum),
    .carry (correlation_im_carry)
  );

  // Keep only the carry out of the bits that the scaling drops
  // The low 16 bits never reach the increment, so their addition is reduced to its carry and the upper halves are
  // added in the next cycle.
  assign re_low_sum = (INCREMENT_SHIFT+1)'(correlation_re_sum[INCREMENT_SHIFT-1:0])
                    + (INCREMENT_SHIFT+1)'(correlation_re_carry[INCREMENT_SHIFT-1:0]);
  assign im_low_sum = (INCREMENT_SHIFT+1)'(correlation_im_sum[INCREMENT_SHIFT-1:0])
                    + (INCREMENT_SHIFT+1)'(correlation_im_carry[INCREMENT_SHIFT-1:0]);

  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      correlation_re_high_sum <= correlation_re_sum[SUM_WIDTH-1:INCREMENT_SHIFT];
      correlation_re_high_carry <= correlation_re_carry[SUM_WIDTH-1:INCREMENT_SHIFT];
      correlation_re_low_carry <= re_low_sum[INCREMENT_SHIFT];
      correlation_im_high_sum <= correlation_im_sum[SUM_WIDTH-1:INCREMENT_SHIFT];
      correlation_im_high_carry <= correlation_im_carry[SUM_WIDTH-1:INCREMENT_SHIFT];
      correlation_im_low_carry <= im_low_sum[INCREMENT_SHIFT];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      index_stage10 <= index_stage9;
    end
    if (stage_valid[10]) begin
      index_stage11 <= index_stage10;
    end
  end

  // Scale and send the increment
  assign correlation_re = correlation_re_high_sum + correlation_re_high_carry
                        + (SUM_WIDTH-INCREMENT_SHIFT)'(correlation_re_low_carry);
  assign correlation_im = correlation_im_high_sum + correlation_im_high_carry
                        + (SUM_WIDTH-INCREMENT_SHIFT)'(correlation_im_low_carry);
  assign increment_re_full = WIDE'(correlation_re) >>> tone_shift;
  assign increment_im_full = WIDE'(correlation_im) >>> tone_shift;
  assign increment_re = saturate(increment_re_full);
  assign increment_im = saturate(increment_im_full);
  assign increment_index = index_stage11;
  assign increment_send = stage_valid[11] && stage_keep[11] && !freeze;

  assign tone_idle = !input_valid && !fifo_loaded && queue_count == '0 && stage_valid == '0 && !line_err_valid;

endmodule
