// Phasor complex multiplier

module ec_complex_multiply (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               partial_enable,
  input  logic               product_enable,
  input  logic [1:0]         start_next,
  input  logic [5:0]         square_next,
  input  logic signed [15:0] start_re,
  input  logic signed [15:0] start_im,
  input  logic [23:0]        factor_next_re,
  input  logic [23:0]        factor_next_im,
  output logic signed [15:0] product_re,
  output logic signed [15:0] product_im
);

  localparam int WIDTH = 33;

  // Products in the order re*re, im*im, re*im, im*re. The im*im product is subtracted from the real part, so its
  // digits are negated and both parts are plain sums of rows.
  localparam logic [3:0] UNIT_NEGATE = 4'b0010;

  logic [3:0][8:0][WIDTH-1:0] rows;
  logic [3:0][15:0]           unit_a;
  logic [3:0][7:0]            unit_one;
  logic [3:0][7:0]            unit_two;
  logic [3:0][7:0]            unit_negated;
  logic [3:0][15:0]           a_next;
  logic [3:0][23:0]           b_next;
  logic [7:0]                 result_re_one;
  logic [7:0]                 result_re_two;
  logic [7:0]                 result_re_sign;
  logic [7:0]                 result_im_one;
  logic [7:0]                 result_im_two;
  logic [7:0]                 result_im_sign;
  logic [23:0]                b_square_re;
  logic [23:0]                b_square_im;
  logic [23:0]                b_next_re;
  logic [23:0]                b_next_im;
  logic [3:0][WIDTH-1:0]      reduced_re;
  logic [3:0][WIDTH-1:0]      reduced_im;
  logic [3:0][WIDTH-1:0]      partial_re;
  logic [3:0][WIDTH-1:0]      partial_im;
  logic [WIDTH-1:0]           sum_re;
  logic [WIDTH-1:0]           carry_re;
  logic [WIDTH-1:0]           sum_im;
  logic [WIDTH-1:0]           carry_im;
  logic [WIDTH-1:0]           total_re;
  logic [WIDTH-1:0]           total_im;
  logic signed [WIDTH-15:0]   scaled_re;
  logic signed [WIDTH-15:0]   scaled_im;
  logic signed [15:0]         result_re;
  logic signed [15:0]         result_im;
  logic                       partial_clk;
  logic                       product_clk;

  // Form the Booth rows of the four products from their own operand flops
  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    ec_booth_select #(
      .WIDTH (WIDTH)
    ) u_rows (
      .a       (unit_a[unit]),
      .one     (unit_one[unit]),
      .two     (unit_two[unit]),
      .negated (unit_negated[unit]),
      .rows    (rows[unit])
    );
  end

  // Reduce each product to two rows and register
  // Four rows per part are kept instead of two, which moves two compressor levels out of the phasor loop's first
  // cycle into its second, where the adder has room for them.
  ec_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (9)
  ) u_reduce_re_re (
    .rows  (rows[0]),
    .sum   (reduced_re[0]),
    .carry (reduced_re[1])
  );

  ec_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (9)
  ) u_reduce_im_im (
    .rows  (rows[1]),
    .sum   (reduced_re[2]),
    .carry (reduced_re[3])
  );

  ec_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (9)
  ) u_reduce_re_im (
    .rows  (rows[2]),
    .sum   (reduced_im[0]),
    .carry (reduced_im[1])
  );

  ec_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (9)
  ) u_reduce_im_re (
    .rows  (rows[3]),
    .sum   (reduced_im[2]),
    .carry (reduced_im[3])
  );

  ec_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (test_mode),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_re <= reduced_re;
    partial_im <= reduced_im;
  end

  // Merge the four rows of each part
  ec_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (4)
  ) u_merge_re (
    .rows  (partial_re),
    .sum   (sum_re),
    .carry (carry_re)
  );

  ec_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (4)
  ) u_merge_im (
    .rows  (partial_im),
    .sum   (sum_im),
    .carry (carry_im)
  );

  // Add, scale by 2^-14 and saturate
  function automatic logic signed [15:0] scale(logic signed [WIDTH-15:0] shifted);
    if (shifted > 19'sd32767) begin
      return 16'sh7FFF;
    end
    if (shifted < -19'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  assign total_re = sum_re + carry_re;
  assign total_im = sum_im + carry_im;
  assign scaled_re = (WIDTH-14)'(total_re >> 14);
  assign scaled_im = (WIDTH-14)'(total_im >> 14);
  assign result_re = scale(scaled_re);
  assign result_im = scale(scaled_im);

  ec_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re <= result_re;
    product_im <= result_im;
  end

  // Choose the next step's operands
  // The product enters the loop again here, in the adder's cycle, so the Booth rows of the next cycle start from
  // flops that hold the operand and the recoded digits. The first operand is the start value in step 0 and the
  // product after it, and the second is the product in step 1 (the square) and the given factor otherwise.
  assign b_square_re = {result_re_sign, result_re_two, result_re_one};
  assign b_square_im = {result_im_sign, result_im_two, result_im_one};

  ec_booth_recode u_recode_re (
    .b    (result_re),
    .one  (result_re_one),
    .two  (result_re_two),
    .sign (result_re_sign)
  );

  ec_booth_recode u_recode_im (
    .b    (result_im),
    .one  (result_im_one),
    .two  (result_im_two),
    .sign (result_im_sign)
  );

  // Take a select copy for each 8 bits of the second operand and for each part of the first
  for (genvar group = 0; group < 3; group++) begin : g_square
    assign b_next_re[8*group +: 8] = square_next[group] ? b_square_re[8*group +: 8] : factor_next_re[8*group +: 8];
    assign b_next_im[8*group +: 8] = square_next[3 + group] ? b_square_im[8*group +: 8] : factor_next_im[8*group +: 8];
  end

  assign a_next[0] = start_next[0] ? start_re : result_re;
  assign a_next[1] = start_next[1] ? start_im : result_im;
  assign a_next[2] = a_next[0];
  assign a_next[3] = a_next[1];
  assign b_next[0] = b_next_re;
  assign b_next[1] = b_next_im;
  assign b_next[2] = b_next_im;
  assign b_next[3] = b_next_re;

  // Keep one operand copy per product
  // Each flop then drives the rows of one product only, and the keep stops synthesis from merging the copies.
  for (genvar unit = 0; unit < 4; unit++) begin : g_operand
    (* keep *)
    always_ff @(posedge clk) begin
      unit_a[unit] <= a_next[unit];
      unit_one[unit] <= b_next[unit][7:0];
      unit_two[unit] <= b_next[unit][15:8];
      unit_negated[unit] <= (b_next[unit][7:0] | b_next[unit][15:8]) & (b_next[unit][23:16] ^ {8{UNIT_NEGATE[unit]}});
    end
  end

endmodule
