// SEC-DED syndrome check

module ec_ecc_classify
  import ec_pkg::*;
(
  input  logic [6:0] syndrome,
  output logic       corrected,
  output logic       uncorrectable
);

  logic data_error;
  logic check_error;

  // Find a data column or a single check bit
  always_comb begin
    data_error = 1'b0;
    for (int j = 0; j < 32; j++) begin
      data_error = data_error || syndrome == ECC_COLUMNS[7 * j +: 7];
    end
  end

  assign check_error = syndrome != 7'd0 && (syndrome & (syndrome - 7'd1)) == 7'd0;

  assign corrected = data_error || check_error;
  assign uncorrectable = syndrome != 7'd0 && !corrected;

endmodule
