// Carry-save adder tree

module ec_carry_save #(
  parameter int WIDTH = 32,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Count the rows left after each level of 3:2 compressors
  function automatic int rows_after(input int count, input int level);
    int left;
    left = count;
    for (int i = 0; i < level; i++) begin
      left = 2 * (left / 3) + left % 3;
    end
    return left;
  endfunction

  function automatic int levels_for(input int count);
    int level;
    level = 0;
    while (rows_after(count, level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_for(ROWS);

  // Compress three rows into two at each level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_first
      for (genvar k = 0; k < ROWS; k++) begin : g_row
        assign row[k] = rows[k];
      end
    end else begin : g_compress
      localparam int BEFORE = rows_after(ROWS, level - 1);
      localparam int GROUPS = BEFORE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[level-1].row[3*g];
        assign y = g_level[level-1].row[3*g+1];
        assign z = g_level[level-1].row[3*g+2];
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar k = 0; k < BEFORE % 3; k++) begin : g_pass
        assign row[2*GROUPS+k] = g_level[level-1].row[3*GROUPS+k];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];

  if (ROWS > 1) begin : g_carry
    assign carry = g_level[LEVELS].row[1];
  end else begin : g_single
    assign carry = '0;
  end

endmodule
