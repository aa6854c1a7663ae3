// Window engine

module ec_window
  import ec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             run,
  input  logic [7:0]       lines,
  input  logic [7:0]       profile_lo,
  input  logic             host_write_pending,
  output logic [7:0]       cfg_clk_lo,
  output logic [7:0]       line_busy,
  output logic             busy,
  output logic [2:0]       line,
  output logic [15:0]      visits,

  input  logic             host_valid,
  input  logic             host_write,
  input  logic [8:0]       host_index,
  input  logic [31:0]      host_data,
  output logic             host_done,
  output logic [31:0]      host_read_data,

  output logic [1:0]       request_valid,
  output logic [1:0]       request_increment,
  output logic [1:0][10:0] request_address,
  output logic [1:0][31:0] request_delta,
  input  logic [1:0]       read_done,
  input  logic [1:0]       increment_done,
  input  logic [31:0]      read_data,
  input  logic             read_error
);

  localparam int TAPS = HEAD_TAPS;
  // Sized for up to 16 taps
  localparam int CYCLE_WIDTH = 5;
  localparam int STEP_WIDTH = 4;
  localparam logic [CYCLE_WIDTH-1:0] LAST_CYCLE = CYCLE_WIDTH'(2 * TAPS - 1);
  localparam logic [STEP_WIDTH-1:0] LAST_STEP = STEP_WIDTH'(TAPS - 1);
  localparam logic signed [15:0] ONE = 16'sd16384;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_PASS,
    STATE_FINISH
  } state_t;

  typedef enum logic [2:0] {
    TWIDDLE_NONE,
    TWIDDLE_COARSE,
    TWIDDLE_FINE_A,
    TWIDDLE_FINE_B,
    TWIDDLE_HOST_READ
  } twiddle_kind_t;

  logic                    rst_sync_n;

  logic                    run_stage;
  logic [7:0]              lines_stage;

  state_t                  state;
  logic                    pass_b;
  logic                    pass_b_next;
  logic [4:0]              pass_b_copy;
  logic [1:0]              pass_b_operand;
  logic                    pass_b_stage;
  logic [1:0]              pass_b_request;
  logic                    continuing;
  logic                    settle_first;
  logic                    visit_lo;
  logic [2:0]              next_line;
  logic                    visit_start;
  logic [7:0]              line_busy_next;

  logic [11:0]             rounds;
  logic [11:0]             round_next;
  logic                    rounds_left;
  logic                    round_running;
  logic [CYCLE_WIDTH-1:0]  cycle;
  logic                    last_cycle;
  logic [10:0]             round_current;
  logic [10:0]             result_round;
  logic                    start_round;
  logic                    inputs_ready;
  logic                    credits_ready;
  logic                    pass_done;
  logic                    tone;
  logic                    tone_next;
  logic [1:0]              tone_copy;
  logic [STEP_WIDTH-1:0]   step;
  logic                    step_first;
  logic                    step_second;
  logic [1:0]              start_next;
  logic [5:0]              start_select;
  logic [5:0]              square_next;
  logic [5:0]              tone_select;

  logic                    host_valid_stage;
  logic                    host_write_stage;
  logic [8:0]              host_index_stage;
  logic [31:0]             host_data_stage;
  logic                    host_pending;
  logic                    host_low_write;
  logic [31:0]             staging;
  logic                    staging_clk;

  logic [1:0]              fetch_count;
  logic                    fetch_wanted;
  logic [12:0]             angle_a;
  logic [4:0]              angle_b;
  logic                    twiddle_ce;
  logic                    twiddle_we;
  logic [7:0]              twiddle_address;
  twiddle_kind_t           twiddle_kind;
  twiddle_kind_t           twiddle_kind_read;
  logic                    twiddle_high_read;
  logic                    twiddle_high;
  logic [63:0]             twiddle_word;
  logic                    coarse_valid;
  logic [1:0]              fine_valid;
  logic [31:0]             coarse;
  logic [1:0][47:0]        fine;
  logic [47:0]             fine_digits;
  logic                    coarse_clk;
  logic [1:0]              fine_clk;
  logic [1:0]              fine_load;

  logic [1:0]              c_next_valid;
  logic [1:0][31:0]        c_next;
  logic [1:0][31:0]        c_current;
  logic [1:0]              c_next_clk;
  logic                    c_current_clk;

  logic signed [15:0]      phasor_re;
  logic signed [15:0]      phasor_im;
  logic [47:0]             start_factor;
  logic [47:0]             step_factor_next;
  logic [1:0][47:0]        step_factor;
  logic [47:0]             phasor_digits;
  logic [1:0]              step_clk;
  logic signed [15:0]      p_re;
  logic signed [15:0]      p_im;
  logic signed [15:0]      left_re;
  logic signed [15:0]      left_im;
  logic signed [31:0]      product_re;
  logic signed [31:0]      product_im;

  logic                    stage1_valid;
  logic                    stage1_tone;
  logic [STEP_WIDTH-1:0]   stage1_step;
  logic                    stage2_valid;
  logic                    stage2_tone;
  logic [STEP_WIDTH-1:0]   stage2_step;
  logic                    stage3_valid;
  logic                    stage3_tone;
  logic [STEP_WIDTH-1:0]   stage3_step;
  logic                    stage4_valid;
  logic                    stage4_tone;
  logic [STEP_WIDTH-1:0]   stage4_step;
  logic                    stage5_valid;

  logic                    stage1_first;
  logic                    stage2_first;
  logic                    stage3_first;
  logic                    stage4_first;

  logic signed [47:0]      ring [TAPS];
  logic signed [47:0]      ring_head;
  logic signed [47:0]      ring_body [1:TAPS-1];
  logic                    accumulate_next;
  logic                    ring_turn_next;
  logic                    ring_load_next;
  logic                    ring_clear_next;
  logic                    ring_turn;
  logic                    ring_load;
  logic [2:0]              turn_select;
  logic [2:0]              clear_select;
  logic                    head_clk;
  logic                    ring_clk;
  logic signed [47:0]      ring_base;
  logic signed [32:0]      addend_next;
  logic signed [32:0]      addend;
  logic [1:0]              addend_extension;
  logic signed [47:0]      ring_sum;
  logic signed [47:25]     tap_source;
  logic signed [15:0]      tap;

  logic                    negated_clk;
  logic signed [35:0]      negated_head_re;
  logic signed [35:0]      negated_head_im;
  logic signed [35:0]      negated_tail_re;
  logic signed [35:0]      negated_tail_im;
  logic signed [35:0]      negated_sum_re;
  logic signed [35:0]      negated_sum_im;

  logic [1:0]              outstanding;
  logic [1:0]              queued;
  logic [1:0][1:0]         pipeline_count;
  logic [1:0]              result_last;
  logic [1:0]              result_ready;
  logic [1:0]              bank_ready;
  logic [1:0]              slot_free;
  logic [1:0]              move;
  logic [1:0]              direct;
  logic [1:0]              send_read;
  logic [31:0]             result_delta;

  ec_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Register the window controls at the engine
  // The host registers sit at the west end of the band, so the line search starts from local flops. A control
  // write then takes effect one cycle later, which the host cannot see through the crossing.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      run_stage <= 1'b0;
      lines_stage <= 8'd0;
    end else begin
      run_stage <= run;
      lines_stage <= lines;
    end
  end

  // Find the next line
  always_comb begin
    logic [2:0] base;
    logic [2:0] candidate;
    base = continuing ? line : 3'd7;
    next_line = base;
    for (int i = 8; i >= 1; i--) begin
      candidate = base + 3'(i);
      if (lines_stage[candidate]) begin
        next_line = candidate;
      end
    end
  end

  assign visit_start = state == STATE_IDLE && run_stage && (|lines_stage);

  // Step through a visit
  always_comb begin
    pass_b_next = pass_b;
    if (state == STATE_SETTLE) begin
      pass_b_next = 1'b0;
    end else if (state == STATE_PASS && pass_done) begin
      pass_b_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= STATE_IDLE;
      pass_b <= 1'b0;
      continuing <= 1'b0;
      visit_lo <= 1'b0;
      line <= 3'd0;
      visits <= 16'd0;
      settle_first <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          settle_first <= 1'b1;
          if (visit_start) begin
            state <= STATE_SETTLE;
            line <= next_line;
            visit_lo <= cfg_clk_lo[next_line];
          end else begin
            continuing <= 1'b0;
          end
        end

        // Wait out a host write to the line
        // The host sees the line busy a cycle late, so a write that it starts in the first cycle here shows as
        // pending only in the second.
        STATE_SETTLE: begin
          settle_first <= 1'b0;
          if (!settle_first && !host_write_pending) begin
            state <= STATE_PASS;
          end
        end
        STATE_PASS: begin
          if (pass_done) begin
            if (pass_b) begin
              state <= STATE_FINISH;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
          continuing <= 1'b1;
          visits <= visits + 16'd1;
        end
      endcase
      pass_b <= pass_b_next;
    end
  end

  // Copy the pass flag for each group of its loads
  // Each copy is a flop of its own with a keep, because synthesis merges flops with equal inputs.
  for (genvar copy = 0; copy < 5; copy++) begin : g_pass_b
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        pass_b_copy[copy] <= 1'b0;
      end else begin
        pass_b_copy[copy] <= pass_b_next;
      end
    end
  end

  assign pass_b_operand = pass_b_copy[1:0];
  assign pass_b_stage = pass_b_copy[2];
  assign pass_b_request = pass_b_copy[4:3];

  assign busy = state != STATE_IDLE;

  // Hold the visited line's profile
  // The profile of a visited line is held from the edge that starts the visit, which is also the edge that latches
  // the visit's own profile, so the two always agree.
  always_comb begin
    line_busy_next = line_busy;
    if (visit_start) begin
      line_busy_next = 8'd1 << next_line;
    end else if (state == STATE_FINISH) begin
      line_busy_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      line_busy <= 8'd0;
      cfg_clk_lo <= 8'd0;
    end else begin
      line_busy <= line_busy_next;
      cfg_clk_lo <= (cfg_clk_lo & line_busy_next) | (profile_lo & ~line_busy_next);
    end
  end

  // Count rounds of two tones
  assign rounds = visit_lo ? 12'd1024 : 12'd2048;
  assign credits_ready = &bank_ready;
  assign inputs_ready = coarse_valid && (&fine_valid) && (pass_b ? credits_ready : (&c_next_valid));
  assign start_round = state == STATE_PASS && rounds_left && (!round_running || last_cycle) && inputs_ready;
  assign pass_done = state == STATE_PASS && !rounds_left && !round_running && !stage1_valid && !stage2_valid
                  && !stage3_valid && !stage4_valid && !stage5_valid && outstanding == 2'b00 && queued == 2'b00
                  && pipeline_count == '0;

  // Keep the round count and the last cycle in flops
  // Both feed the round start, which fans out over the whole engine, so they are decoded a cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      round_running <= 1'b0;
      cycle <= '0;
      last_cycle <= 1'b0;
      round_next <= 12'd0;
      rounds_left <= 1'b1;
    end else begin
      if (state != STATE_PASS || pass_done) begin
        round_next <= 12'd0;
        rounds_left <= 1'b1;
      end else if (start_round) begin
        round_next <= round_next + 12'd1;
        rounds_left <= round_next != rounds - 12'd1;
      end
      last_cycle <= round_running && !last_cycle && cycle == LAST_CYCLE - 1'b1;
      if (start_round) begin
        round_running <= 1'b1;
        cycle <= '0;
      end else if (last_cycle) begin
        round_running <= 1'b0;
      end else if (round_running) begin
        cycle <= cycle + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_round) begin
      round_current <= round_next[10:0];
    end
    if (last_cycle) begin
      result_round <= round_current;
    end
  end

  assign tone = cycle[0];
  assign step = STEP_WIDTH'(cycle >> 1);

  // Decode the first steps early
  // These select the multiplier operands over 16 and 32 bits, so they come straight from flops.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      step_first <= 1'b0;
      step_second <= 1'b0;
    end else begin
      step_first <= start_round || (round_running && !last_cycle && cycle == '0);
      step_second <= !start_round && round_running && !last_cycle
                  && (cycle == CYCLE_WIDTH'(1) || cycle == CYCLE_WIDTH'(2));
    end
  end

  // Decode the next cycle for the multiplier operands
  // An idle next cycle is free, since no multiplier takes operands then, so none of these waits for the round
  // start. A round always starts on tone A in step 0.
  assign tone_next = round_running && !cycle[0];

  // Decode the phasor operand selects a cycle earlier still
  // Together they drive more than 200 mux inputs, so each is kept in a flop for every 8 bits of the operand. Each flop
  // holds the value that the decode above would give in the following cycle. Only the tone depends on whether a
  // round starts, because an idle cycle selects tone A for the start and the first cycle of a round selects tone B.
  for (genvar group = 0; group < 6; group++) begin : g_phasor_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        start_select[group] <= 1'b1;
        square_next[group] <= 1'b0;
        tone_select[group] <= 1'b0;
      end else begin
        start_select[group] <= !round_running || last_cycle || cycle == LAST_CYCLE - 1'b1;
        square_next[group] <= round_running && !last_cycle && (cycle == '0 || cycle == CYCLE_WIDTH'(1));
        tone_select[group] <= round_running && !last_cycle ? cycle[0] : start_round;
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_phasor_start
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        start_next[part] <= 1'b1;
      end else begin
        start_next[part] <= !round_running || last_cycle || cycle == LAST_CYCLE - 1'b1;
      end
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_tone
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        tone_copy[copy] <= 1'b0;
      end else begin
        tone_copy[copy] <= tone_next;
      end
    end
  end

  // Take host twiddle requests
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      host_valid_stage <= 1'b0;
    end else begin
      host_valid_stage <= host_valid;
    end
  end

  always_ff @(posedge clk) begin
    host_write_stage <= host_write;
    host_index_stage <= host_index;
    host_data_stage <= host_data;
  end

  assign host_low_write = host_valid_stage && host_write_stage && !host_index_stage[0];

  ec_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (host_low_write),
    .test_enable (test_mode),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= host_data_stage;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      host_pending <= 1'b0;
    end else begin
      host_pending <= host_valid_stage && !host_low_write;
    end
  end

  // Fetch the next round's twiddles
  // A round uses its twiddles only in its first two cycles, and a fetch started at the round's first edge lands two
  // cycles later, so one set of twiddle registers serves both.
  assign angle_a = visit_lo ? {round_next[10:0], 2'b00} : {1'b0, round_next[10:0], 1'b0};
  assign angle_b = visit_lo ? angle_a[4:0] + 5'd2 : angle_a[4:0] + 5'd1;
  assign fetch_wanted = state == STATE_PASS && rounds_left && fetch_count != 2'd3 && !start_round;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      twiddle_ce <= 1'b0;
      twiddle_we <= 1'b0;
      twiddle_kind <= TWIDDLE_NONE;
      fetch_count <= 2'd0;
    end else begin
      twiddle_ce <= host_pending || fetch_wanted;
      twiddle_we <= host_pending && host_write_stage;
      if (host_pending && !host_write_stage) begin
        twiddle_kind <= TWIDDLE_HOST_READ;
      end else if (host_pending || !fetch_wanted) begin
        twiddle_kind <= TWIDDLE_NONE;
      end else if (fetch_count == 2'd0) begin
        twiddle_kind <= TWIDDLE_COARSE;
      end else if (fetch_count == 2'd1) begin
        twiddle_kind <= TWIDDLE_FINE_A;
      end else begin
        twiddle_kind <= TWIDDLE_FINE_B;
      end
      if (state != STATE_PASS || start_round || pass_done) begin
        fetch_count <= 2'd0;
      end else if (fetch_wanted && !host_pending) begin
        fetch_count <= fetch_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_pending) begin
      twiddle_address <= host_index_stage[8:1];
    end else if (fetch_count == 2'd0) begin
      twiddle_address <= angle_a[12:5];
    end else if (fetch_count == 2'd1) begin
      twiddle_address <= {3'd0, angle_a[4:0]};
    end else begin
      twiddle_address <= {3'd0, angle_b};
    end
    twiddle_high <= host_index_stage[0];
  end

  ec_sram_twiddle u_twiddle (
    .clk     (clk),
    .ce_in   (twiddle_ce),
    .we_in   (twiddle_we),
    .addr_in (twiddle_address),
    .wd_in   ({host_data_stage, staging}),
    .rd_out  (twiddle_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      twiddle_kind_read <= TWIDDLE_NONE;
    end else begin
      twiddle_kind_read <= twiddle_kind;
    end
    twiddle_high_read <= twiddle_high;
  end

  // Register the twiddle read
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      coarse_valid <= 1'b0;
      fine_valid <= 2'b00;
    end else if (start_round || state != STATE_PASS || pass_done) begin
      coarse_valid <= 1'b0;
      fine_valid <= 2'b00;
    end else begin
      coarse_valid <= coarse_valid || twiddle_kind_read == TWIDDLE_COARSE;
      fine_valid[0] <= fine_valid[0] || twiddle_kind_read == TWIDDLE_FINE_A;
      fine_valid[1] <= fine_valid[1] || twiddle_kind_read == TWIDDLE_FINE_B;
    end
  end

  ec_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (twiddle_kind_read == TWIDDLE_COARSE),
    .test_enable (test_mode),
    .gated_clk   (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse <= twiddle_word[31:0];
  end

  assign fine_load[0] = twiddle_kind_read == TWIDDLE_FINE_A;
  assign fine_load[1] = twiddle_kind_read == TWIDDLE_FINE_B;

  // Keep the fine factors as radix-4 digits
  // They only ever enter the phasor multiplier as its second operand, so they are recoded once as they are read.
  ec_booth_recode u_fine_re (
    .b    (twiddle_word[47:32]),
    .one  (fine_digits[7:0]),
    .two  (fine_digits[15:8]),
    .sign (fine_digits[23:16])
  );

  ec_booth_recode u_fine_im (
    .b    (twiddle_word[63:48]),
    .one  (fine_digits[31:24]),
    .two  (fine_digits[39:32]),
    .sign (fine_digits[47:40])
  );

  for (genvar part = 0; part < 2; part++) begin : g_fine
    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (fine_load[part]),
      .test_enable (test_mode),
      .gated_clk   (fine_clk[part])
    );

    logic [47:0] factor;

    always_ff @(posedge fine_clk[part]) begin
      factor <= fine_digits;
    end

    assign fine[part] = factor;
  end

  // Answer the host
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      host_done <= 1'b0;
    end else begin
      host_done <= host_low_write || (host_pending && host_write_stage) || twiddle_kind_read == TWIDDLE_HOST_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_kind_read == TWIDDLE_HOST_READ) begin
      host_read_data <= twiddle_high_read ? twiddle_word[63:32] : twiddle_word[31:0];
    end
  end

  // Hold next and current coefficients
  for (genvar b = 0; b < 2; b++) begin : g_coefficient
    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_done[b]),
      .test_enable (test_mode),
      .gated_clk   (c_next_clk[b])
    );

    logic [31:0] coefficient;

    // Zero an uncorrectable tone
    always_ff @(posedge c_next_clk[b]) begin
      coefficient <= read_error ? 32'd0 : read_data;
    end

    assign c_next[b] = coefficient;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      c_next_valid <= 2'b00;
    end else if (start_round || state != STATE_PASS || pass_done) begin
      c_next_valid <= 2'b00;
    end else begin
      c_next_valid <= c_next_valid | read_done;
    end
  end

  ec_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (start_round && !pass_b),
    .test_enable (test_mode),
    .gated_clk   (c_current_clk)
  );

  always_ff @(posedge c_current_clk) begin
    c_current <= c_next;
  end

  // Choose the phasor operands
  // Step 0 forms w from the two factors, step 1 squares it, and later steps multiply by the tone's own copy of w.
  // The factor of the next cycle is chosen here, and the multiplier keeps it in a register of its own.
  for (genvar group = 0; group < 6; group++) begin : g_factor
    assign start_factor[8*group +: 8] = tone_select[group] ? fine[1][8*group +: 8] : fine[0][8*group +: 8];
    assign step_factor_next[8*group +: 8] = start_select[group] ? start_factor[8*group +: 8]
                                          : tone_select[group] ? step_factor[1][8*group +: 8]
                                                               : step_factor[0][8*group +: 8];
  end

  ec_complex_multiply u_phasor (
    .clk            (clk),
    .test_mode      (test_mode),
    .partial_enable (round_running),
    .product_enable (stage1_valid),
    .start_next     (start_next),
    .square_next    (square_next),
    .start_re       (coarse[15:0]),
    .start_im       (coarse[31:16]),
    .factor_next_re (step_factor_next[23:0]),
    .factor_next_im (step_factor_next[47:24]),
    .product_re     (phasor_re),
    .product_im     (phasor_im)
  );

  // Keep each tone's copy of w as digits
  ec_booth_recode u_step_re (
    .b    (phasor_re),
    .one  (phasor_digits[7:0]),
    .two  (phasor_digits[15:8]),
    .sign (phasor_digits[23:16])
  );

  ec_booth_recode u_step_im (
    .b    (phasor_im),
    .one  (phasor_digits[31:24]),
    .two  (phasor_digits[39:32]),
    .sign (phasor_digits[47:40])
  );

  for (genvar part = 0; part < 2; part++) begin : g_step
    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (round_running && tone == 1'(part) && step_second),
      .test_enable (test_mode),
      .gated_clk   (step_clk[part])
    );

    logic [47:0] factor;

    always_ff @(posedge step_clk[part]) begin
      factor <= phasor_digits;
    end

    assign step_factor[part] = factor;
  end

  // Multiply for the accumulate
  // These multipliers register their operands and then their compressed rows, so their products arrive two cycles
  // after the phasor's.
  assign p_re = step_first ? ONE : phasor_re;
  assign p_im = step_first ? 16'sd0 : phasor_im;
  assign left_re = pass_b_operand[0] ? tap : tone_copy[0] ? c_current[1][15:0] : c_current[0][15:0];
  assign left_im = pass_b_operand[1] ? tap : tone_copy[1] ? c_current[1][31:16] : c_current[0][31:16];

  ec_window_multiply u_product_re (
    .clk            (clk),
    .test_mode      (test_mode),
    .operand_enable (round_running),
    .row_enable     (stage1_valid),
    .partial_enable (stage2_valid),
    .product_enable (stage3_valid),
    .a              (left_re),
    .b              (p_re),
    .product        (product_re)
  );

  ec_window_multiply u_product_im (
    .clk            (clk),
    .test_mode      (test_mode),
    .operand_enable (round_running),
    .row_enable     (stage1_valid),
    .partial_enable (stage2_valid),
    .product_enable (stage3_valid),
    .a              (left_im),
    .b              (p_im),
    .product        (product_im)
  );

  // Track the multiplier stages
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= round_running;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tone <= tone;
    stage1_step <= step;
    stage1_first <= round_current == 11'd0;
    stage2_tone <= stage1_tone;
    stage2_step <= stage1_step;
    stage2_first <= stage1_first;
    stage3_tone <= stage2_tone;
    stage3_step <= stage2_step;
    stage3_first <= stage2_first;
    stage4_tone <= stage3_tone;
    stage4_step <= stage3_step;
    stage4_first <= stage3_first;
  end

  // Accumulate the window
  // The taps form a ring that turns one place per step, so the tap of the step is always at the head. Tone A adds
  // to the head and tone B adds and moves the head to the tail. The first round starts from zero instead of a clear.
  // The two products are summed a stage ahead, and the sum is zero outside pass A, so pass B turns the ring as is.
  assign addend_next = stage4_valid && !pass_b_stage ? 33'(product_re) + 33'(product_im) : 33'sd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      addend <= 33'sd0;
    end else begin
      addend <= addend_next;
    end
  end

  // Copy the addend's sign for its extension
  // The 48-bit head add takes the sign in 16 places, so each copy drives about eight of them.
  for (genvar part = 0; part < 2; part++) begin : g_addend_sign
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        addend_extension[part] <= 1'b0;
      end else begin
        addend_extension[part] <= addend_next[32];
      end
    end
  end

  // Decode the ring controls a cycle ahead
  // A pass B round turns the ring on its odd cycles, the cycles after the even ones of a running round.
  assign accumulate_next = stage4_valid && !pass_b_stage;
  assign ring_turn_next = (accumulate_next && stage4_tone) || (pass_b_stage && round_running && !cycle[0]);
  assign ring_load_next = ring_turn_next || (accumulate_next && !stage4_tone);
  assign ring_clear_next = accumulate_next && stage4_first && !stage4_tone;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ring_turn <= 1'b0;
      ring_load <= 1'b0;
    end else begin
      ring_turn <= ring_turn_next;
      ring_load <= ring_load_next;
    end
  end

  // Copy the ring selects, one for each 16 bits of the ring head
  for (genvar part = 0; part < 3; part++) begin : g_ring_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        turn_select[part] <= 1'b0;
        clear_select[part] <= 1'b0;
      end else begin
        turn_select[part] <= ring_turn_next;
        clear_select[part] <= ring_clear_next;
      end
    end
  end

  for (genvar part = 0; part < 3; part++) begin : g_ring_base
    assign ring_base[16*part +: 16] = clear_select[part] ? 16'd0 : ring[0][16*part +: 16];
  end

  assign ring_sum = ring_base + {{8{addend_extension[1]}}, {7{addend_extension[0]}}, addend};

  ec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (ring_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  ec_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_turn),
    .test_enable (test_mode),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge head_clk) begin
    for (int part = 0; part < 3; part++) begin
      ring_head[16*part +: 16] <= turn_select[part] ? ring[1][16*part +: 16] : ring_sum[16*part +: 16];
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int m = 1; m < TAPS - 1; m++) begin
      ring_body[m] <= ring[m + 1];
    end
    ring_body[TAPS-1] <= ring_sum;
  end

  always_comb begin
    ring[0] = ring_head;
    for (int m = 1; m < TAPS; m++) begin
      ring[m] = ring_body[m];
    end
  end

  // Form the pass B tap
  function automatic logic signed [15:0] saturate(logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -23'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  assign tap_source[47:32] = turn_select[2] ? ring[1][47:32] : ring[0][47:32];
  assign tap_source[31:25] = turn_select[1] ? ring[1][31:25] : ring[0][31:25];

  always_ff @(posedge clk) begin
    if (ring_turn || !round_running) begin
      tap <= saturate(visit_lo ? tap_source : 23'(signed'(tap_source[47:26])));
    end
  end

  // Accumulate the correction
  // Subtracting each product gives -S directly. The tones alternate, so the value two stages back is always the
  // same tone's running sum.
  assign negated_sum_re = (stage4_step == '0 ? 36'sd0 : negated_tail_re) - 36'(product_re);
  assign negated_sum_im = (stage4_step == '0 ? 36'sd0 : negated_tail_im) - 36'(product_im);

  ec_clock_gate u_negated_gate (
    .clk         (clk),
    .enable      (stage4_valid && pass_b_stage),
    .test_enable (test_mode),
    .gated_clk   (negated_clk)
  );

  always_ff @(posedge negated_clk) begin
    negated_head_re <= negated_sum_re;
    negated_head_im <= negated_sum_im;
    negated_tail_re <= negated_head_re;
    negated_tail_im <= negated_head_im;
  end

  function automatic logic signed [15:0] scale(logic signed [21:0] shifted);
    if (shifted > 22'sd32767) begin
      return 16'sh7FFF;
    end
    if (shifted < -22'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  // Send bank requests
  // Pass B starts a round only while each bank has room for every result still owed to it, so the queue register
  // is always free when a result arrives. A result that finds the bank free goes out at once and skips the queue,
  // which keeps the increment round trip within the two rounds that pass B allows it.
  assign result_delta = {scale(negated_head_im[35:14]), scale(negated_head_re[35:14])};

  for (genvar b = 0; b < 2; b++) begin : g_request
    logic        queue_clk;
    logic        move_clk;
    logic [31:0] delta;
    logic [10:0] address;
    logic [31:0] sent_delta;

    assign result_last[b] = stage4_valid && pass_b_request[b] && stage4_tone == 1'(b) && stage4_step == LAST_STEP;

    // Take the sum a cycle late, off the subtractor's path
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        result_ready[b] <= 1'b0;
      end else begin
        result_ready[b] <= result_last[b];
      end
    end
    assign bank_ready[b] = (pipeline_count[b] == 2'd0 && !(outstanding[b] && queued[b]))
                        || (pipeline_count[b] == 2'd1 && !outstanding[b] && !queued[b]);
    assign slot_free[b] = !outstanding[b] || read_done[b] || increment_done[b];
    assign move[b] = slot_free[b] && queued[b];
    assign direct[b] = slot_free[b] && !queued[b] && result_ready[b];
    assign send_read[b] = slot_free[b] && !queued[b] && state == STATE_PASS && !pass_b_request[b] && rounds_left
                       && !c_next_valid[b] && !read_done[b] && !start_round;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        request_valid[b] <= 1'b0;
        outstanding[b] <= 1'b0;
        queued[b] <= 1'b0;
        pipeline_count[b] <= 2'd0;
      end else begin
        request_valid[b] <= move[b] || direct[b] || send_read[b];
        outstanding[b] <= (outstanding[b] && !read_done[b] && !increment_done[b]) || move[b] || direct[b]
                       || send_read[b];
        queued[b] <= (queued[b] && !move[b]) || (result_ready[b] && !direct[b]);
        pipeline_count[b] <= pipeline_count[b] + 2'(start_round && pass_b_request[b]) - 2'(result_ready[b]);
      end
    end

    // Queue finished increments
    ec_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (result_ready[b]),
      .test_enable (test_mode),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      delta <= result_delta;
      address <= result_round;
    end

    ec_clock_gate u_move_gate (
      .clk         (clk),
      .enable      (move[b] || direct[b]),
      .test_enable (test_mode),
      .gated_clk   (move_clk)
    );

    always_ff @(posedge move_clk) begin
      sent_delta <= queued[b] ? delta : result_delta;
    end

    always_ff @(posedge clk) begin
      if (move[b] || direct[b] || send_read[b]) begin
        request_increment[b] <= move[b] || direct[b];
        if (move[b]) begin
          request_address[b] <= address;
        end else if (direct[b]) begin
          request_address[b] <= result_round;
        end else begin
          request_address[b] <= round_next[10:0];
        end
      end
    end

    assign request_delta[b] = sent_delta;
  end

endmodule
