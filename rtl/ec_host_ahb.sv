// AHB-Lite slave

module ec_host_ahb
  import ec_pkg::*;
(
  input  logic        HCLK,
  input  logic        HRESETn,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        HSEL,
  input  logic [17:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic        HREADYOUT,
  output logic        HRESP,
  output logic [31:0] HRDATA,

  output logic        request_toggle,
  output logic [17:2] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        far_ready
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_DATA,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  logic        rst_hclk_n;
  logic        crossing_rst_n;
  logic        ready_synced;
  logic        crossing_ready;
  logic        acknowledge_synced;
  logic        acknowledge_delayed;
  logic        acknowledge_seen;
  logic        acknowledge_new;

  logic        start;
  logic        accepting;
  logic        size_ok;
  logic        near_side;
  logic        line_register;
  logic        window_register;
  logic        ecc_register;
  logic        twiddle_word;
  logic        far_side;
  logic        refuse;
  logic        send_read;
  logic        send_write;

  // Reset this crossing half
  ec_reset_sync u_reset (
    .clk        (HCLK),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_hclk_n)
  );

  assign crossing_rst_n = HRESETn && rst_hclk_n;

  ec_sync u_ready_sync (
    .clk   (HCLK),
    .rst_n (crossing_rst_n),
    .d     (far_ready),
    .q     (ready_synced)
  );

  assign crossing_ready = crossing_rst_n && ready_synced;

  // Synchronize the acknowledge
  // One more flop after the synchronizer makes a toggle left by an rst_n of the far half arrive after this half's own
  // reset, so it is never taken as an answer.
  ec_sync u_acknowledge_sync (
    .clk   (HCLK),
    .rst_n (crossing_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge HCLK) begin
    if (!crossing_rst_n) begin
      acknowledge_delayed <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_delayed <= acknowledge_synced;
      acknowledge_seen <= acknowledge_delayed;
    end
  end

  assign acknowledge_new = acknowledge_delayed != acknowledge_seen;

  // Decode the address phase
  assign start = HSEL && HREADY && HTRANS[1];
  assign accepting = state == STATE_IDLE || state == STATE_ERROR_SECOND;
  assign size_ok = HSIZE == 3'b010 && HADDR[1:0] == 2'b00;
  assign near_side = HADDR == ADDRESS_ID || HADDR == ADDRESS_HOST_STATUS;
  assign line_register = HADDR[17:8] == ADDRESS_LINE_CTRL[17:8] && !HADDR[7] && !HADDR[3];
  assign window_register = HADDR == ADDRESS_WINDOW_CTRL || HADDR == ADDRESS_WINDOW_STATUS;
  assign ecc_register = HADDR == ADDRESS_ECC_INJECT || HADDR == ADDRESS_ECC_CORRECTED
                     || HADDR == ADDRESS_ECC_UNCORRECTABLE;
  assign twiddle_word = HADDR[17:11] == ADDRESS_TWIDDLE[17:11];
  assign far_side = line_register || window_register || ecc_register || twiddle_word || HADDR[17];
  assign refuse = !size_ok || !(near_side || far_side) || (far_side && !crossing_ready);

  assign send_read = accepting && start && !refuse && far_side && !HWRITE;
  assign send_write = state == STATE_WRITE_DATA && crossing_ready;

  // Run the transfer
  always_ff @(posedge HCLK) begin
    if (!HRESETn) begin
      state <= STATE_IDLE;
      HREADYOUT <= 1'b1;
      HRESP <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE,
        STATE_ERROR_SECOND: begin
          state <= STATE_IDLE;
          HREADYOUT <= 1'b1;
          HRESP <= 1'b0;
          if (start && refuse) begin
            state <= STATE_ERROR_FIRST;
            HREADYOUT <= 1'b0;
            HRESP <= 1'b1;
          end else if (start && far_side) begin
            if (HWRITE) begin
              state <= STATE_WRITE_DATA;
            end else begin
              state <= STATE_WAIT;
            end
            HREADYOUT <= 1'b0;
          end
        end
        STATE_WRITE_DATA: begin
          if (!crossing_ready) begin
            state <= STATE_ERROR_FIRST;
            HRESP <= 1'b1;
          end else begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!crossing_ready || (acknowledge_new && response_error)) begin
            state <= STATE_ERROR_FIRST;
            HRESP <= 1'b1;
          end else if (acknowledge_new) begin
            state <= STATE_IDLE;
            HREADYOUT <= 1'b1;
          end
        end
        default: begin
          state <= STATE_ERROR_SECOND;
          HREADYOUT <= 1'b1;
        end
      endcase
    end
  end

  // Hold the request
  always_ff @(posedge HCLK) begin
    if (accepting && start && far_side) begin
      request_address <= HADDR[17:2];
      request_write <= HWRITE;
    end
    if (state == STATE_WRITE_DATA) begin
      request_data <= HWDATA;
    end
  end

  always_ff @(posedge HCLK) begin
    if (!crossing_rst_n) begin
      request_toggle <= 1'b0;
    end else if (send_read || send_write) begin
      request_toggle <= !request_toggle;
    end
  end

  // Return read data
  always_ff @(posedge HCLK) begin
    if (!HRESETn) begin
      HRDATA <= 32'd0;
    end else if (accepting && start && near_side && !HWRITE) begin
      HRDATA <= HADDR == ADDRESS_ID ? ID_VALUE : {31'd0, crossing_ready};
    end else if (state == STATE_WAIT && acknowledge_new) begin
      HRDATA <= response_data;
    end
  end

endmodule
