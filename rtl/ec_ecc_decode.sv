// SEC-DED decoder

module ec_ecc_decode
  import ec_pkg::*;
(
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic [6:0]  syndrome
);

  logic [6:0]  check;
  logic [31:0] flip;

  ec_ecc_encode u_encode (
    .data  (word[31:0]),
    .check (check)
  );

  assign syndrome = word[38:32] ^ check;

  // Invert the data bit whose column matches the syndrome
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      flip[j] = syndrome == ECC_COLUMNS[7 * j +: 7];
    end
  end

  assign data = word[31:0] ^ flip;

endmodule
