// Lane clock mux check

module ec_lane_clock_check (
  input  logic   CLK_HI,
  input  logic   CLK_LO,
  input  logic   rst_n,
  input  logic   want_lo,
  input  longint hi_period_ps,
  output int     violations,
  output int     switches,
  output longint narrowest_ps
);

  logic select_lo = 0;
  logic clk_lane;
  logic lo_running;
  longint last_rise = -1;
  longint last_fall = -1;
  longint select_change = 0;
  longint now;
  longint expected;
  bit armed = 0;

  ec_clock_mux u_mux (
    .CLK_HI(CLK_HI),
    .CLK_LO(CLK_LO),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .select_lo(select_lo),
    .clk_lane(clk_lane),
    .lo_running(lo_running)
  );

  initial begin
    violations = 0;
    switches = 0;
    narrowest_ps = 1000000;
  end

  function automatic void fail(string text);
    violations++;
    if (violations <= 10) $display("ERROR %0.3f ns lane clock mux: %s", $realtime, text);
  endfunction

  function automatic longint now_ps();
    return ec_reference::time_ps();
  endfunction

  always @(posedge rst_n) armed = 1;

  // drive the select as a lane flop does, reset to CLK_HI
  always @(posedge clk_lane) begin
    #0.05;
    if (!rst_n && select_lo) begin
      select_lo = 0;
      select_change = now_ps();
    end else if (rst_n && select_lo != want_lo) begin
      select_lo = want_lo;
      select_change = now_ps();
      switches++;
    end
  end

  // check that every pulse lasts half a CLK_HI period, less the 1 ps time step
  initial begin
    forever begin
      @(clk_lane);
      now = now_ps();
      if (armed) begin
        if (clk_lane && last_fall >= 0) begin
          if (now - last_fall < narrowest_ps) narrowest_ps = now - last_fall;
          if (now - last_fall < hi_period_ps / 2 - 1) fail($sformatf("low pulse of %0d ps", now - last_fall));
        end
        if (!clk_lane && last_rise >= 0) begin
          if (now - last_rise < narrowest_ps) narrowest_ps = now - last_rise;
          if (now - last_rise < hi_period_ps / 2 - 1) fail($sformatf("high pulse of %0d ps", now - last_rise));
        end
      end
      if (clk_lane) begin

        // check that the period settles to the selected leg
        expected = select_lo ? 2 * hi_period_ps : hi_period_ps;
        if (armed && rst_n && last_rise >= 0 && now - select_change > 16 * hi_period_ps &&
            (now - last_rise < expected - 2 || now - last_rise > expected + 2)) begin
          fail($sformatf("period %0d ps with the select at %0d", now - last_rise, select_lo));
        end
        last_rise = now;
      end else begin
        last_fall = now;
      end
    end
  end

  // check that the lane clock never stops for long, in reset or in a switch
  initial begin
    forever begin
      @(posedge CLK_HI);
      if (armed && last_rise >= 0 && now_ps() - last_rise > 16 * hi_period_ps) begin
        fail("lane clock stopped");
        last_rise = now_ps();
      end
    end
  end

endmodule
