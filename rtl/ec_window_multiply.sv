// Two-stage window multiplier

module ec_window_multiply (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               partial_enable,
  input  logic               product_enable,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic        product_clk;

  // Form the product in carry-save form
  ec_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_partial (
    .clk           (clk),
    .test_mode     (test_mode),
    .enable        (partial_enable),
    .a             (a),
    .b             (b),
    .product_sum   (partial_sum),
    .product_carry (partial_carry)
  );

  // Add sum and carry
  ec_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= partial_sum + partial_carry;
  end

endmodule
