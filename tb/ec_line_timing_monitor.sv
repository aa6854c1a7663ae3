// Line output timing monitor

module ec_line_timing_monitor #(
  parameter int LINE = 0
) (
  input  logic        CLK_HI,
  input  logic        rst_n,
  input  longint      hi_edge_ps,
  input  longint      lo_edge_ps,
  input  logic        line_clean_valid,
  input  logic [15:0] line_rx_clean,
  input  logic        line_tone_ready,
  input  logic        line_err_valid,
  input  logic [15:0] line_err_re,
  input  logic [15:0] line_err_im,
  input  logic        line_clk_lo,
  output int          violations,
  output int          changes
);

  bit armed = 0;
  logic clk_lo_before = 0;
  logic busy_before = 0;
  longint now;

  initial begin
    violations = 0;
    changes = 0;
  end

  function automatic void fail(string text);
    violations++;
    if (violations <= 10) $display("ERROR %0.3f ns line %0d: %s", $realtime, LINE, text);
  endfunction

  always @(posedge rst_n) armed = 1;

  always @(negedge CLK_HI) begin
    clk_lo_before = line_clk_lo;
    busy_before = line_clean_valid || line_err_valid || line_tone_ready;
  end

  // check that outputs move only on edges of the clock the lane runs on
  initial begin
    forever begin
      @(line_clean_valid or line_rx_clean or line_tone_ready or line_err_valid or line_err_re or line_err_im);
      if (armed) begin
        now = ec_reference::time_ps();
        changes++;
        if (clk_lo_before && line_clk_lo && now != lo_edge_ps) fail("output changed off a CLK_LO edge in the 106 profile");
        if (now != hi_edge_ps) fail("output changed off a CLK_HI edge");
      end
    end
  end

  // check that line_clk_lo moves on the first edge of the new leg with every valid low
  initial begin
    forever begin
      @(line_clk_lo);
      if (armed) begin
        now = ec_reference::time_ps();
        if (line_clk_lo && now != lo_edge_ps) fail("line_clk_lo rose off a CLK_LO edge");
        if (!line_clk_lo && now != hi_edge_ps) fail("line_clk_lo fell off a CLK_HI edge");
        if (rst_n && (busy_before || line_clean_valid || line_err_valid)) begin
          fail("line_clk_lo changed with a valid or tone_ready high");
        end
      end
    end
  end

endmodule
