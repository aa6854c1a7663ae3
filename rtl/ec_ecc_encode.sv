// SEC-DED encoder

module ec_ecc_encode
  import ec_pkg::*;
(
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // XOR each data bit's column into the check bits
  always_comb begin
    check = '0;
    for (int j = 0; j < 32; j++) begin
      check = check ^ ({7{data[j]}} & ECC_COLUMNS[7 * j +: 7]);
    end
  end

endmodule
