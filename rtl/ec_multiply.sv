// Multiplier first stage

module ec_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic clk,
  input  logic test_mode,
  input  logic enable,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0] product_sum,
  output logic [WIDTH-1:0] product_carry
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam logic [WIDTH-1:0] CORRECTION = correction();

  // Add up the row sign corrections, each -2^(A_WIDTH + 2i)
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
    end
    return total;
  endfunction

  logic [2*DIGITS:0] b_padded;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0] negate_row;
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic partial_clk;

  // Recode b in radix 4
  // Each row is kept in ones' complement and its +1 goes into the last row, so no row needs an adder.
  assign b_padded = (2 * DIGITS + 1)'(signed'({b, 1'b0}));

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] bits;
    logic one;
    logic two;
    logic negate;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] value;

    assign bits = b_padded[2*i+2:2*i];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b100) || (bits == 3'b011);
    assign negate = bits[2];

    assign magnitude = one ? {a[A_WIDTH-1], a} : (two ? {a, 1'b0} : '0);

    // Invert the sign bit instead of extending it
    // The row then counts 2^(A_WIDTH + 2i) too much, which the correction takes back.
    assign value = negate ? ~magnitude : magnitude;
    assign rows[i] = WIDTH'({~value[A_WIDTH], value[A_WIDTH-1:0]}) << (2 * i);
    assign negate_row[2*i] = negate;
    assign negate_row[2*i+1] = 1'b0;
  end

  // Merge the +1 bits with the correction
  // The correction starts at bit A_WIDTH, above the last +1 bit, as long as B_WIDTH is at most A_WIDTH + 1.
  if (2 * DIGITS < WIDTH) begin : g_negate_top
    assign negate_row[WIDTH-1:2*DIGITS] = '0;
  end

  assign rows[DIGITS] = negate_row | CORRECTION;

  // Reduce the rows to sum and carry
  ec_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS)
  ) u_reduce (
    .rows  (rows),
    .sum   (sum_row),
    .carry (carry_row)
  );

  // Register the partial product
  // The product stays in carry-save form so that the next stage adds it with other products in one tree.
  ec_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    product_sum <= sum_row;
    product_carry <= carry_row;
  end

endmodule
