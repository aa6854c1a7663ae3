// Clock pulse width monitor

module ec_pulse_monitor #(
  parameter string NAME = "clock"
) (
  input  logic   clock,
  input  logic   enable,
  input  longint minimum_ps,
  output int     violations,
  output longint narrowest_ps
);

  longint last_change = -1;
  longint now;

  initial begin
    violations = 0;
    narrowest_ps = 1000000;
  end

  initial begin
    forever begin
      @(clock);
      now = ec_reference::time_ps();
      if (enable && last_change >= 0) begin
        if (now - last_change < narrowest_ps) narrowest_ps = now - last_change;
        if (now - last_change < minimum_ps) begin
          violations++;
          if (violations <= 10) begin
            $display("ERROR %0.3f ns: %s pulse of %0d ps, shorter than %0d ps", $realtime, NAME, now - last_change, minimum_ps);
          end
        end
      end
      last_change = now;
    end
  end

endmodule
