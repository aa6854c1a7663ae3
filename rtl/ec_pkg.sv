// Lepidolite-EC package

package ec_pkg;

  // head length, accepted range 8 to 16
  localparam int HEAD_TAPS = 8;

  localparam int LINES = 8;
  localparam int TONES = 4096;
  localparam int TONE_INDEX_WIDTH = 12;
  localparam int SAMPLE_WIDTH = 14;
  localparam int CLEAN_WIDTH = 16;
  localparam int TONE_WIDTH = 16;
  localparam int COEF_WIDTH = 16;
  localparam int COEF_ADDR_WIDTH = 11;
  localparam int COEF_WORD_WIDTH = 39;
  localparam int CHECK_WIDTH = 7;
  localparam int TWIDDLE_ADDR_WIDTH = 8;
  localparam int TWIDDLE_WORD_WIDTH = 64;
  localparam int TONE_FIFO_DEPTH = 8;

  // SEC-DED data columns, the 32 smallest seven-bit values of weight three
  // The list runs from data bit 31 down to bit 0, and ECC_COLUMNS[7*j +: 7] is the column of data bit j.
  localparam logic [223:0] ECC_COLUMNS = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
  };

  // host register map
  localparam logic [31:0] ID_VALUE = 32'h4C45_4301;
  localparam logic [17:0] ADDRESS_ID = 18'h00000;
  localparam logic [17:0] ADDRESS_HOST_STATUS = 18'h00004;
  localparam logic [17:0] ADDRESS_LINE_CTRL = 18'h00100;
  localparam logic [17:0] ADDRESS_LINE_STATUS = 18'h00104;
  localparam logic [17:0] ADDRESS_WINDOW_CTRL = 18'h00200;
  localparam logic [17:0] ADDRESS_WINDOW_STATUS = 18'h00204;
  localparam logic [17:0] ADDRESS_ECC_INJECT = 18'h00300;
  localparam logic [17:0] ADDRESS_ECC_CORRECTED = 18'h00304;
  localparam logic [17:0] ADDRESS_ECC_UNCORRECTABLE = 18'h00308;
  localparam logic [17:0] ADDRESS_TWIDDLE = 18'h10000;
  localparam logic [17:0] ADDRESS_COEF = 18'h20000;

endpackage
