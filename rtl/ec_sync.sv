// Two-flop synchronizer

module ec_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic stable;

  // Keep both flops so synthesis neither merges nor retimes them
  (* keep = "true" *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
