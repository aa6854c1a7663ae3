// Window accumulate multiplier

module ec_window_multiply (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               operand_enable,
  input  logic               row_enable,
  input  logic               partial_enable,
  input  logic               product_enable,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic [7:0]         b_one;
  logic [7:0]         b_two;
  logic [7:0]         b_sign;
  logic [15:0]        a_operand;
  logic [7:0]         digit_one;
  logic [7:0]         digit_two;
  logic [7:0]         digit_negated;
  logic [8:0][31:0]   rows;
  logic [5:0][31:0]   compressed;
  logic [5:0][31:0]   compressed_rows;
  logic [5:0][31:0]   reduce_rows;
  logic [31:0]        reduced_sum;
  logic [31:0]        reduced_carry;
  logic [31:0]        partial_sum;
  logic [31:0]        partial_carry;
  logic               operand_clk;
  logic               row_clk;
  logic               partial_clk;
  logic               product_clk;

  // Register the operands at the multiplier
  // The engine selects them over the whole window region, so the Booth rows start from local flops. The second
  // operand is held as its radix-4 digits, so each digit flop drives its row directly.
  ec_booth_recode u_recode (
    .b    (b),
    .one  (b_one),
    .two  (b_two),
    .sign (b_sign)
  );

  ec_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_operand <= a;
    digit_one <= b_one;
    digit_two <= b_two;
    digit_negated <= (b_one | b_two) & b_sign;
  end

  // Form the Booth rows and compress them to six
  // The rows and the first compressor level take a cycle of their own, because the digit flops, the row select and
  // all four levels of the tree do not fit into one cycle.
  ec_booth_select #(
    .WIDTH (32)
  ) u_rows (
    .a       (a_operand),
    .one     (digit_one),
    .two     (digit_two),
    .negated (digit_negated),
    .rows    (rows)
  );

  for (genvar group = 0; group < 3; group++) begin : g_compress
    ec_carry_save #(
      .WIDTH (32),
      .ROWS  (3)
    ) u_level (
      .rows  (rows[3 * group +: 3]),
      .sum   (compressed[2 * group]),
      .carry (compressed[2 * group + 1])
    );
  end

  ec_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    compressed_rows <= compressed;
  end

  // Bit 31 of the third group's sum is a constant 1: rows 6 and 7 end below it, and the offset row holds a 1 there.
  // The reduction reads the constant, not its register, so that the netlist, where synthesis drops a register with
  // a constant input, computes the same next states as the RTL from any start state.
  always_comb begin
    reduce_rows = compressed_rows;
    reduce_rows[4][31] = 1'b1;
  end

  // Reduce the six rows to sum and carry
  ec_carry_save #(
    .WIDTH (32),
    .ROWS  (6)
  ) u_reduce (
    .rows  (reduce_rows),
    .sum   (reduced_sum),
    .carry (reduced_carry)
  );

  ec_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (test_mode),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= reduced_sum;
    partial_carry <= reduced_carry;
  end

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
