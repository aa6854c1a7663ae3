// Two-stage complex multiplier

module ec_complex_multiply (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               partial_enable,
  input  logic               product_enable,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [15:0] product_re,
  output logic signed [15:0] product_im
);

  localparam int WIDTH = 33;

  logic [8:0][WIDTH-1:0]    rows_re_re;
  logic [8:0][WIDTH-1:0]    rows_im_im;
  logic [8:0][WIDTH-1:0]    rows_re_im;
  logic [8:0][WIDTH-1:0]    rows_im_re;
  logic [WIDTH-1:0]         sum_re;
  logic [WIDTH-1:0]         carry_re;
  logic [WIDTH-1:0]         sum_im;
  logic [WIDTH-1:0]         carry_im;
  logic [1:0][WIDTH-1:0]    partial_re;
  logic [1:0][WIDTH-1:0]    partial_im;
  logic [WIDTH-1:0]         total_re;
  logic [WIDTH-1:0]         total_im;
  logic signed [WIDTH-15:0] scaled_re;
  logic signed [WIDTH-15:0] scaled_im;
  logic                     partial_clk;
  logic                     product_clk;

  // Form the Booth rows of the four products
  // The product subtracted from the real part takes negated digits, so both parts are plain sums of rows.
  ec_booth_rows #(.WIDTH (WIDTH)) u_re_re (.a (a_re), .b (b_re), .negate (1'b0), .rows (rows_re_re));
  ec_booth_rows #(.WIDTH (WIDTH)) u_im_im (.a (a_im), .b (b_im), .negate (1'b1), .rows (rows_im_im));
  ec_booth_rows #(.WIDTH (WIDTH)) u_re_im (.a (a_re), .b (b_im), .negate (1'b0), .rows (rows_re_im));
  ec_booth_rows #(.WIDTH (WIDTH)) u_im_re (.a (a_im), .b (b_re), .negate (1'b0), .rows (rows_im_re));

  // Reduce and register
  ec_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (18)
  ) u_reduce_re (
    .rows  ({rows_re_re, rows_im_im}),
    .sum   (sum_re),
    .carry (carry_re)
  );

  ec_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (18)
  ) u_reduce_im (
    .rows  ({rows_re_im, rows_im_re}),
    .sum   (sum_im),
    .carry (carry_im)
  );

  ec_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (test_mode),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_re <= {carry_re, sum_re};
    partial_im <= {carry_im, sum_im};
  end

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

  assign total_re = partial_re[0] + partial_re[1];
  assign total_im = partial_im[0] + partial_im[1];
  assign scaled_re = (WIDTH-14)'(total_re >> 14);
  assign scaled_im = (WIDTH-14)'(total_im >> 14);

  ec_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re <= scale(scaled_re);
    product_im <= scale(scaled_im);
  end

endmodule
