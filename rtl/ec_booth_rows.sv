// Booth partial product rows

module ec_booth_rows #(
  parameter int WIDTH = 33
) (
  input  logic [15:0]           a,
  input  logic [15:0]           b,
  input  logic                  negate,
  output logic [8:0][WIDTH-1:0] rows
);

  // Each row carries its inverted sign bit instead of a sign extension. The constant below takes back the 2^16 that
  // every row then adds too much, and the last row also collects the +1 of each negated row.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(0) - (WIDTH'(21845) << 16);

  logic [7:0]       row_negated;
  logic [WIDTH-1:0] offset_row;

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [16:0] value;

    // Recode two bits of b into a digit of -2 to +2
    if (i == 0) begin : g_first
      assign triple = {b[1], b[0], 1'b0};
    end else begin : g_next
      assign triple = b[2 * i + 1:2 * i - 1];
    end

    assign one = triple[1] ^ triple[0];
    assign two = triple == 3'b011 || triple == 3'b100;
    assign row_negated[i] = (one || two) && (triple[2] ^ negate);

    // Select the multiple and invert it for a negative digit
    assign magnitude = one ? {a[15], a} : two ? {a, 1'b0} : 17'd0;
    assign value = row_negated[i] ? ~magnitude : magnitude;

    assign rows[i] = WIDTH'({!value[16], value[15:0]}) << (2 * i);
  end

  // Add the sign offset and the +1 of every negated row
  always_comb begin
    offset_row = OFFSET;
    for (int i = 0; i < 8; i++) begin
      offset_row[2 * i] = row_negated[i];
    end
  end

  assign rows[8] = offset_row;

endmodule
