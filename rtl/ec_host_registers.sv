// Host registers

module ec_host_registers
  import ec_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            HRESETn,
  input  logic            test_mode,

  input  logic            request_toggle,
  input  logic [17:2]     request_address,
  input  logic            request_write,
  input  logic [31:0]     request_data,
  output logic            acknowledge_toggle,
  output logic [31:0]     response_data,
  output logic            response_error,
  output logic            ready,

  output logic [7:0]      profile_lo,
  output logic [7:0]      freeze,
  output logic [7:0][3:0] head_shift,
  output logic [7:0][3:0] tone_shift,
  output logic            window_run,
  output logic [7:0]      window_lines,
  output logic            host_write_pending,

  input  logic            window_busy,
  input  logic [2:0]      window_line,
  input  logic [15:0]     window_visits,
  input  logic [7:0]      line_busy,
  input  logic [7:0]      sample_drop,
  input  logic [7:0]      clk_lo,
  input  logic [7:0]      corrected_event,
  input  logic [7:0]      uncorrectable_event,

  output logic            access_coef_valid,
  output logic            access_twiddle_valid,
  output logic            access_write,
  output logic [2:0]      access_line,
  output logic [11:0]     access_index,
  output logic [38:0]     access_word,
  input  logic            coef_done,
  input  logic [31:0]     coef_data,
  input  logic            coef_error,
  input  logic            twiddle_done,
  input  logic [31:0]     twiddle_data
);

  logic            rst_sync_n;
  logic            hreset_sync_n;
  logic            crossing_rst_n;
  logic            request_synced;
  logic            request_delayed;
  logic            request_seen;
  logic            command_new;
  logic            command_clk;
  logic [17:0]     command_address;
  logic            command_write;
  logic [31:0]     command_data;
  logic            command_valid;
  logic            command_issued;

  logic            is_coef;
  logic            is_twiddle;
  logic            is_register;
  logic [2:0]      register_line;
  logic            execute;
  logic            refuse_coef;
  logic            issue;
  logic            answer_register;
  logic            answer_access;
  logic            answer;
  logic            answer_error;
  logic [31:0]     answer_data;
  logic            response_clk;

  logic            store_busy;
  logic [7:0]      line_busy_seen;
  logic            twiddle_done_seen;
  logic [31:0]     twiddle_data_seen;
  logic            store_write;
  logic            access_done;

  logic [7:0]      line_write;
  logic [7:0]      line_clk;
  logic [7:0]      sticky_drop;
  logic            window_status_busy;
  logic [2:0]      window_status_line;
  logic [15:0]     window_status_visits;

  logic [5:0]      inject_bit_a;
  logic            inject_enable_a;
  logic [5:0]      inject_bit_b;
  logic            inject_enable_b;
  logic [38:0]     inject_mask;
  logic [6:0]      check;

  logic [7:0]      corrected_seen;
  logic [7:0]      uncorrectable_seen;
  logic [3:0]      corrected_count;
  logic [3:0]      uncorrectable_count;
  logic [15:0]     corrected_total;
  logic [15:0]     uncorrectable_total;
  logic            corrected_clear;
  logic            uncorrectable_clear;

  // Synchronize both resets
  // Registers follow rst_n alone, while the crossing is cleared by either reset.
  ec_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  ec_reset_sync u_hreset (
    .clk        (clk),
    .rst_n      (HRESETn),
    .test_mode  (test_mode),
    .rst_sync_n (hreset_sync_n)
  );

  assign crossing_rst_n = rst_sync_n && hreset_sync_n;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // Synchronize the request
  // One more flop after the synchronizer makes a toggle left by an HRESETn of the far half arrive after this half's
  // own reset, so a held request is never run twice.
  ec_sync u_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      request_delayed <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request_delayed <= request_synced;
      request_seen <= request_delayed;
    end
  end

  assign command_new = request_delayed != request_seen;

  // Capture the command
  ec_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_new),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_address <= {request_address, 2'b00};
    command_write <= request_write;
    command_data <= request_data;
  end

  // Stage what comes from the window engine
  // The engine sits mid band, so its busy flags and twiddle answers take a register beside the host.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      line_busy_seen <= 8'd0;
      twiddle_done_seen <= 1'b0;
    end else begin
      line_busy_seen <= line_busy;
      twiddle_done_seen <= twiddle_done;
    end
    twiddle_data_seen <= twiddle_data;
  end

  // Decode the command
  assign is_coef = command_address[17];
  assign is_twiddle = command_address[17:16] == ADDRESS_TWIDDLE[17:16];
  assign is_register = !is_coef && !is_twiddle;
  assign register_line = command_address[6:4];

  assign execute = command_valid && !command_issued;
  assign refuse_coef = is_coef && command_write && line_busy_seen[command_address[16:14]];
  assign issue = execute && !is_register && !refuse_coef && !store_busy;
  assign answer_register = execute && (is_register || refuse_coef);
  assign answer_access = command_issued && (coef_done || twiddle_done_seen);
  assign answer = answer_register || answer_access;

  // Run one command at a time
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      command_valid <= 1'b0;
      command_issued <= 1'b0;
    end else begin
      command_valid <= command_new || (command_valid && !answer);
      command_issued <= issue || (command_issued && !answer_access);
    end
  end

  // Track the store access
  // This follows rst_n only, so an access cut off by HRESETn still finishes before the next one starts and its late
  // answer is never taken for the next command's.
  assign access_done = coef_done || twiddle_done_seen;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      store_busy <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_busy <= issue || (store_busy && !access_done);
      store_write <= issue ? is_coef && command_write : store_write && !access_done;
    end
  end

  assign host_write_pending = store_busy && store_write;

  // Encode and inject errors
  ec_ecc_encode u_encode (
    .data  (command_data),
    .check (check)
  );

  assign inject_mask = (inject_enable_a ? 39'd1 << inject_bit_a : 39'd0)
                     ^ (inject_enable_b ? 39'd1 << inject_bit_b : 39'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_coef_valid <= 1'b0;
      access_twiddle_valid <= 1'b0;
    end else begin
      access_coef_valid <= issue && is_coef;
      access_twiddle_valid <= issue && is_twiddle;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      access_write <= command_write;
      access_line <= command_address[16:14];
      access_index <= is_coef ? command_address[13:2] : {3'd0, command_address[10:2]};
      access_word <= is_coef ? {check, command_data} ^ inject_mask : {7'd0, command_data};
    end
  end

  // Write the line registers
  for (genvar n = 0; n < 8; n++) begin : g_line
    assign line_write[n] = execute && command_write && command_address[17:8] == ADDRESS_LINE_CTRL[17:8]
                        && !command_address[7] && command_address[3:2] == 2'd0 && register_line == 3'(n);

    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_write[n] || !rst_sync_n),
      .test_enable (test_mode),
      .gated_clk   (line_clk[n])
    );

    logic [9:0] control;

    always_ff @(posedge line_clk[n]) begin
      if (!rst_sync_n) begin
        control <= 10'd0;
      end else begin
        control <= {command_data[15:8], command_data[1:0]};
      end
    end

    assign profile_lo[n] = control[0];
    assign freeze[n] = control[1];
    assign head_shift[n] = control[5:2];
    assign tone_shift[n] = control[9:6];
  end

  // Keep the sticky drop bits
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sticky_drop <= 8'd0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (execute && command_write && command_address[17:8] == ADDRESS_LINE_STATUS[17:8] && !command_address[7]
            && command_address[3:2] == 2'd1 && register_line == 3'(n) && command_data[0]) begin
          sticky_drop[n] <= sample_drop[n];
        end else begin
          sticky_drop[n] <= sticky_drop[n] || sample_drop[n];
        end
      end
    end
  end

  // Write window and injection
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_run <= 1'b0;
      window_lines <= 8'd0;
      inject_bit_a <= 6'd0;
      inject_enable_a <= 1'b0;
      inject_bit_b <= 6'd0;
      inject_enable_b <= 1'b0;
    end else begin
      if (execute && command_write && command_address == ADDRESS_WINDOW_CTRL) begin
        window_lines <= command_data[7:0];
        window_run <= command_data[8];
      end
      if (execute && command_write && command_address == ADDRESS_ECC_INJECT) begin
        inject_bit_a <= command_data[5:0];
        inject_enable_a <= command_data[6];
        inject_bit_b <= command_data[13:8];
        inject_enable_b <= command_data[14];
      end else if (issue && is_coef && command_write) begin
        inject_enable_a <= 1'b0;
        inject_enable_b <= 1'b0;
      end
    end
  end

  // Stage the window status
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_status_busy <= 1'b0;
      window_status_line <= 3'd0;
      window_status_visits <= 16'd0;
    end else begin
      window_status_busy <= window_busy;
      window_status_line <= window_line;
      window_status_visits <= window_visits;
    end
  end

  // Count ECC events
  // The events come from the line stores across the die, so they are registered here before they are counted: the
  // wire from the store's register took most of the cycle, and the count behind it missed setup by 51.5 ps at SS
  // (run lepidolite_ec-route-5). A write in the same cycle as a count clears the counter and the count is then added.
  function automatic logic [3:0] count_ones(logic [7:0] events);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(events[i]);
    end
    return total;
  endfunction

  function automatic logic [15:0] saturating_count(logic [15:0] total, logic [3:0] count);
    logic [16:0] sum;
    sum = 17'(total) + 17'(count);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  assign corrected_clear = execute && command_write && command_address == ADDRESS_ECC_CORRECTED;
  assign uncorrectable_clear = execute && command_write && command_address == ADDRESS_ECC_UNCORRECTABLE;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      corrected_seen <= 8'd0;
      uncorrectable_seen <= 8'd0;
      corrected_count <= 4'd0;
      uncorrectable_count <= 4'd0;
      corrected_total <= 16'd0;
      uncorrectable_total <= 16'd0;
    end else begin
      corrected_seen <= corrected_event;
      uncorrectable_seen <= uncorrectable_event;
      corrected_count <= count_ones(corrected_seen);
      uncorrectable_count <= count_ones(uncorrectable_seen);
      corrected_total <= saturating_count(corrected_clear ? 16'd0 : corrected_total, corrected_count);
      uncorrectable_total <= saturating_count(uncorrectable_clear ? 16'd0 : uncorrectable_total, uncorrectable_count);
    end
  end

  // Read a register
  always_comb begin
    answer_data = 32'd0;
    if (command_address[17:8] == ADDRESS_LINE_CTRL[17:8] && !command_address[7]) begin
      if (command_address[3:2] == 2'd0) begin
        answer_data = {16'd0, tone_shift[register_line], head_shift[register_line], 6'd0, freeze[register_line],
                       profile_lo[register_line]};
      end else if (command_address[3:2] == 2'd1) begin
        answer_data = {29'd0, clk_lo[register_line], line_busy_seen[register_line], sticky_drop[register_line]};
      end
    end
    case (command_address)
      ADDRESS_WINDOW_CTRL: answer_data = {23'd0, window_run, window_lines};
      ADDRESS_WINDOW_STATUS: answer_data = {window_status_visits, 9'd0, window_status_line, 3'd0, window_status_busy};
      ADDRESS_ECC_INJECT: answer_data = {17'd0, inject_enable_b, inject_bit_b, 1'b0, inject_enable_a, inject_bit_a};
      ADDRESS_ECC_CORRECTED: answer_data = {16'd0, corrected_total};
      ADDRESS_ECC_UNCORRECTABLE: answer_data = {16'd0, uncorrectable_total};
      default: ;
    endcase
    if (answer_access) begin
      answer_data = is_coef ? coef_data : twiddle_data_seen;
    end
  end

  // Answer the crossing
  assign answer_error = answer_register ? refuse_coef : is_coef && !command_write && coef_error;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (answer) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  ec_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= answer_data;
    response_error <= answer_error;
  end

endmodule
