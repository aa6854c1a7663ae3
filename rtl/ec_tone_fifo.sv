// Tone input FIFO

module ec_tone_fifo #(
  parameter int WIDTH = 76,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic write,
  input  logic [WIDTH-1:0] write_data,
  input  logic read,
  output logic [WIDTH-1:0] read_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  // Gate each entry on its own write
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(read);
    end
  end

  assign read_data = entries[read_pointer];

endmodule
