// Line coefficient store

module ec_line_store
  import ec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             coef_rd_toggle,
  input  logic [11:0]      coef_rd_index,
  input  logic             coef_inc_toggle,
  input  logic [11:0]      coef_inc_index,
  input  logic [15:0]      coef_inc_re,
  input  logic [15:0]      coef_inc_im,
  output logic             coef_rsp_toggle,
  output logic [15:0]      coef_rsp_re,
  output logic [15:0]      coef_rsp_im,
  output logic             coef_rsp_error,
  output logic             cfg_clk_lo,
  output logic             cfg_freeze,
  output logic [3:0]       cfg_head_shift,
  output logic [3:0]       cfg_tone_shift,
  input  logic             stat_drop_toggle,
  input  logic             stat_clk_lo,

  input  logic             profile_lo,
  input  logic             freeze,
  input  logic [3:0]       head_shift,
  input  logic [3:0]       tone_shift,
  output logic             sample_drop,
  output logic             clk_lo,

  input  logic             host_valid,
  input  logic             host_write,
  input  logic [11:0]      host_index,
  input  logic [38:0]      host_word,
  output logic             host_done,
  output logic [31:0]      host_data,
  output logic             host_error,

  input  logic [1:0]       window_valid,
  input  logic [1:0]       window_increment,
  input  logic [1:0][10:0] window_address,
  input  logic [1:0][31:0] window_delta,
  output logic [1:0]       window_read_done,
  output logic [1:0]       window_increment_done,
  output logic [31:0]      window_data,
  output logic             window_error,

  output logic             corrected_event,
  output logic             uncorrectable_event
);

  typedef enum logic [2:0] {
    KIND_INCREMENT_WRITE,
    KIND_LANE_INCREMENT,
    KIND_HOST_READ,
    KIND_HOST_WRITE,
    KIND_WINDOW_READ,
    KIND_WINDOW_INCREMENT
  } kind_t;

  logic             rst_sync_n;

  logic             read_toggle;
  logic             read_toggle_seen;
  logic [11:0]      read_index;
  logic             read_new;
  logic [1:0]       lane_read;
  logic             increment_toggle;
  logic             increment_toggle_seen;
  logic [11:0]      increment_index;
  logic [31:0]      increment_delta;
  logic             increment_new;
  logic             drop_toggle;
  logic             drop_toggle_seen;

  logic [1:0]       entry_valid;
  logic [1:0][11:0] entry_index;
  logic [1:0][31:0] entry_delta;
  logic [1:0]       entry_push;
  logic [1:0]       entry_pop;
  logic [1:0]       entry_clk;
  logic [1:0]       entry_candidate;
  logic [1:0]       entry_waiting;
  logic             entry_older;
  logic             entry_choice;

  logic             host_pending;
  logic             host_write_done;
  logic             host_write_chosen;
  logic             host_displaced;
  logic [1:0]       window_pending;

  logic             request_valid;
  logic             request_leaves;
  logic             request_bank;
  logic             request_write;
  logic             request_entry;
  logic             request_slot;
  logic [10:0]      request_address;
  kind_t            request_kind;
  logic             issue;
  logic             lane_started;
  logic             host_started;
  logic [1:0]       window_started;
  logic             increment_issue;
  logic [1:0]       write_issue;

  logic [1:0]       sram_ce;
  logic [1:0]       sram_we;
  logic [1:0][10:0] sram_address;
  logic [1:0][38:0] sram_write_data;
  logic [1:0][2:0]  write_host;
  logic [1:0][2:0]  write_slot;
  logic [1:0][38:0] sram_read_data;

  logic [1:0]       slot_active;
  logic [1:0]       slot_ready;
  logic [1:0]       slot_sum_valid;
  logic [1:0]       slot_wait;
  logic [1:0]       slot_bank;
  logic [1:0]       slot_window;
  logic [1:0][10:0] slot_address;
  logic [1:0][31:0] slot_delta;
  logic [1:0][31:0] slot_sum;
  logic [1:0][38:0] slot_word;
  logic [1:0]       slot_issue_clk;
  logic [1:0]       slot_sum_clk;
  logic [1:0]       slot_check_clk;
  logic [1:0]       slot_available;
  logic [1:0]       slot_finished;
  logic [1:0]       slot_cancel;
  logic [1:0]       slot_cancel_set;
  logic [1:0]       slot_host_hit;
  logic             free_slot;
  logic             forward_hit;

  logic             tag_lane;
  logic             tag_increment;
  logic             tag_host;
  logic             tag_window;
  logic             tag_bank;
  logic             tag_slot;
  logic             tag_forward;
  logic [2:0]       tag_select;
  logic [1:0][6:0]  bank_check;
  logic [1:0][6:0]  bank_syndrome;

  logic             decode_lane;
  logic             decode_increment;
  logic             decode_host;
  logic             decode_window;
  logic             decode_bank;
  logic             decode_slot;
  logic             decode_forward;
  logic [31:0]      decode_raw;
  logic [1:0][6:0]  decode_syndrome;
  logic [31:0]      decode_flip;
  logic             decode_corrected;
  logic             decode_uncorrectable;

  logic             result_lane;
  logic             result_increment;
  logic             result_host;
  logic             result_window;
  logic             result_bank;
  logic             result_slot;
  logic [31:0]      result_data;
  logic             result_corrected;
  logic             result_uncorrectable;
  logic             result_read;
  logic             response_clk;

  logic             forward_next;
  logic             forward_used;
  logic [1:0]       use_word;
  logic [1:0]       use_sum_zero;
  logic [1:0]       use_sum_one;
  logic [1:0]       delta_slot;
  logic             sum_drop;
  logic             sum_keep;
  logic [31:0]      old_data;
  logic [31:0]      delta;
  logic [15:0]      sum_re;
  logic [15:0]      sum_im;
  logic             encode_valid;
  logic             encode_slot;
  logic [1:0]       encode_select;
  logic [31:0]      encode_data;
  logic [6:0]       new_check;

  logic [1:0]       granted_read;
  logic [1:0]       granted_write;
  logic             granted_lane;
  logic             granted_host;
  logic [1:0]       granted_window;
  logic [1:0]       write_candidate;
  logic             write_chosen;
  logic             lane_chosen;
  logic             host_chosen;
  logic             window_chosen;
  logic             window_bank;
  logic             read_chosen;
  logic             lane_waiting;
  logic             host_candidate;
  logic [1:0]       window_candidate;

  ec_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Register the link inputs
  always_ff @(posedge clk) begin
    read_toggle <= coef_rd_toggle;
    read_toggle_seen <= read_toggle;
    read_index <= coef_rd_index;
    increment_toggle <= coef_inc_toggle;
    increment_toggle_seen <= increment_toggle;
    increment_index <= coef_inc_index;
    increment_delta <= {coef_inc_im, coef_inc_re};
    drop_toggle <= stat_drop_toggle;
    drop_toggle_seen <= drop_toggle;
  end

  assign read_new = rst_sync_n && read_toggle != read_toggle_seen;
  assign increment_new = rst_sync_n && increment_toggle != increment_toggle_seen;
  assign lane_read[0] = read_new && !read_index[0];
  assign lane_read[1] = read_new && read_index[0];

  // Register configuration and status
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_clk_lo <= 1'b0;
      cfg_freeze <= 1'b0;
      cfg_head_shift <= 4'd0;
      cfg_tone_shift <= 4'd0;
      sample_drop <= 1'b0;
      clk_lo <= 1'b0;
    end else begin
      cfg_clk_lo <= profile_lo;
      cfg_freeze <= freeze;
      cfg_head_shift <= head_shift;
      cfg_tone_shift <= tone_shift;
      sample_drop <= drop_toggle != drop_toggle_seen;
      clk_lo <= stat_clk_lo;
    end
  end

  // Queue lane increments
  // A new increment takes entry 0 when it is free or leaving, else entry 1. Entry 1 is always free then, because a
  // queued increment issues within eight cycles of its arrival and the next increment but one arrives eight cycles
  // later at the earliest.
  assign entry_push[0] = increment_new && (!entry_valid[0] || entry_pop[0]);
  assign entry_push[1] = increment_new && !entry_push[0];
  assign entry_pop[0] = lane_started && !request_entry;
  assign entry_pop[1] = lane_started && request_entry;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_valid <= 2'b00;
    end else begin
      entry_valid <= (entry_valid & ~entry_pop) | entry_push;
    end
  end

  // Mark the older entry
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_older <= 1'b0;
    end else if (entry_push[0] && entry_valid[1] && !entry_pop[1]) begin
      entry_older <= 1'b1;
    end else if (entry_push[1]) begin
      entry_older <= 1'b0;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [11:0] index;
    logic [31:0] value;

    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_push[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      index <= increment_index;
      value <= increment_delta;
    end

    assign entry_index[e] = index;
    assign entry_delta[e] = value;
  end

  // Hold pending requests
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      host_pending <= 1'b0;
      window_pending <= 2'b00;
    end else begin
      host_pending <= host_valid || (host_pending && !host_started);
      window_pending <= window_valid | (window_pending & ~window_started);
    end
  end

  // Issue the request register
  // The line decodes one read a cycle, so a lane read holds back every other read, and a write only when it is on the
  // same bank. A request that is held back stays in the register and goes in the next cycle. A held host access gives
  // the register up to a waiting write or lane increment and is chosen again later, so it never delays either.
  assign host_displaced = granted_host && !issue && ((|write_candidate) || (|entry_candidate));
  assign issue = request_valid && (request_write ? !lane_read[request_bank] : !read_new);
  assign request_leaves = !request_valid || issue || host_displaced;
  assign lane_started = issue && request_kind == KIND_LANE_INCREMENT;
  assign host_started = issue && (request_kind == KIND_HOST_READ || request_kind == KIND_HOST_WRITE);
  assign increment_issue = issue && (request_kind == KIND_LANE_INCREMENT || request_kind == KIND_WINDOW_INCREMENT);

  for (genvar s = 0; s < 2; s++) begin : g_write_issue
    assign write_issue[s] = issue && request_kind == KIND_INCREMENT_WRITE && request_slot == 1'(s);
  end

  // Drive the SRAM pins
  // A host write takes its word from the column register, which holds still while the host waits. Each bank has
  // its own write data mux, with its own select flops for each 13 bits.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic selected;

    for (genvar j = 0; j < 39; j++) begin : g_write_bit
      assign sram_write_data[b][j] = write_host[b][j / 13] ? host_word[j]
                                   : write_slot[b][j / 13] ? slot_word[1][j] : slot_word[0][j];
    end

    assign selected = issue && request_bank == 1'(b);
    assign window_started[b] = selected
                            && (request_kind == KIND_WINDOW_READ || request_kind == KIND_WINDOW_INCREMENT);

    assign sram_ce[b] = lane_read[b] || selected;
    assign sram_we[b] = selected && request_write;
    assign sram_address[b] = lane_read[b] ? read_index[11:1] : request_address;

    ec_sram_coef u_sram (
      .clk     (clk),
      .ce_in   (sram_ce[b]),
      .we_in   (sram_we[b]),
      .addr_in (sram_address[b]),
      .wd_in   (sram_write_data[b]),
      .rd_out  (sram_read_data[b])
    );
  end

  // Find an earlier increment of the same word
  // The other slot still owes its write when it is active, so this read sees the word without it, and the add takes
  // that slot's sum instead of the word read. A cancelled slot never writes, so this read already sees the host data.
  assign forward_hit = slot_active[!request_slot] && !slot_cancel[!request_slot]
                    && slot_bank[!request_slot] == request_bank && slot_address[!request_slot] == request_address;

  // Tag the read in flight
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_lane <= 1'b0;
      tag_increment <= 1'b0;
      tag_host <= 1'b0;
      tag_window <= 1'b0;
    end else begin
      tag_lane <= read_new;
      tag_increment <= increment_issue;
      tag_host <= issue && request_kind == KIND_HOST_READ;
      tag_window <= issue && request_kind == KIND_WINDOW_READ;
    end
    tag_bank <= read_new ? read_index[0] : request_bank;
    tag_slot <= request_slot;
    tag_forward <= forward_hit;
  end

  // Copy the bank of the read for each 13 bits of the word
  // Each copy is a flop of its own with a keep, because synthesis merges flops with equal inputs.
  for (genvar part = 0; part < 3; part++) begin : g_tag_select
    (* keep *)
    always_ff @(posedge clk) begin
      tag_select[part] <= read_new ? read_index[0] : request_bank;
    end
  end

  // Form the syndrome of each bank
  // Each bank has its own check tree at its read pins, and the bank is chosen after it, so the SRAM cycle holds the
  // syndrome and one local 2:1 mux. The data is registered as read, and corrected and classified in the next cycle.
  for (genvar b = 0; b < 2; b++) begin : g_syndrome
    ec_ecc_encode u_check (
      .data  (sram_read_data[b][31:0]),
      .check (bank_check[b])
    );

    assign bank_syndrome[b] = sram_read_data[b][38:32] ^ bank_check[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decode_lane <= 1'b0;
      decode_increment <= 1'b0;
      decode_host <= 1'b0;
      decode_window <= 1'b0;
    end else begin
      decode_lane <= tag_lane;
      decode_increment <= tag_increment;
      decode_host <= tag_host;
      decode_window <= tag_window;
    end
    decode_bank <= tag_bank;
    decode_slot <= tag_slot;
    decode_forward <= tag_forward;
    for (int part = 0; part < 3; part++) begin
      for (int j = 13 * part; j < 13 * part + 13; j++) begin
        if (j < 32) begin
          decode_raw[j] <= tag_select[part] ? sram_read_data[1][j] : sram_read_data[0][j];
        end
      end
    end
  end

  // Keep one syndrome copy for each half of the word
  // Each copy feeds 16 column compares, and the keep stops synthesis from merging the copies.
  for (genvar half = 0; half < 2; half++) begin : g_syndrome_copy
    (* keep *)
    always_ff @(posedge clk) begin
      decode_syndrome[half] <= tag_select[2] ? bank_syndrome[1] : bank_syndrome[0];
    end
  end

  // Correct the data bit whose column matches the syndrome
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      decode_flip[j] = decode_syndrome[j / 16] == ECC_COLUMNS[7 * j +: 7];
    end
  end

  ec_ecc_classify u_classify (
    .syndrome      (decode_syndrome[0]),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  // Register the corrected read
  // Correction and classification take a cycle of their own, so every user of a read starts from these flops.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      result_lane <= 1'b0;
      result_increment <= 1'b0;
      result_host <= 1'b0;
      result_window <= 1'b0;
    end else begin
      result_lane <= decode_lane;
      result_increment <= decode_increment;
      result_host <= decode_host;
      result_window <= decode_window;
    end
    result_bank <= decode_bank;
    result_slot <= decode_slot;
    result_data <= decode_raw ^ decode_flip;
    result_corrected <= decode_corrected;
    result_uncorrectable <= decode_uncorrectable;
  end

  assign result_read = result_lane || result_increment || result_host || result_window;

  // Answer the lane
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      coef_rsp_toggle <= 1'b0;
    end else if (result_lane) begin
      coef_rsp_toggle <= !coef_rsp_toggle;
    end
  end

  ec_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (result_lane),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    coef_rsp_re <= result_data[15:0];
    coef_rsp_im <= result_data[31:16];
    coef_rsp_error <= result_uncorrectable;
  end

  // Register every answer that leaves for the columns
  // Outputs are zero between answers, so the store can merge the lines with plain ORs.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      host_write_done <= 1'b0;
      host_done <= 1'b0;
      host_error <= 1'b0;
      window_read_done <= 2'b00;
      window_error <= 1'b0;
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      host_write_done <= issue && request_kind == KIND_HOST_WRITE;
      host_done <= result_host || host_write_done;
      host_error <= result_host && result_uncorrectable;
      window_read_done[0] <= result_window && !result_bank;
      window_read_done[1] <= result_window && result_bank;
      window_error <= result_window && result_uncorrectable;
      corrected_event <= result_read && result_corrected;
      uncorrectable_event <= result_read && result_uncorrectable;
    end
    host_data <= result_host ? result_data : 32'd0;
    window_data <= result_window ? result_data : 32'd0;
  end

  // Add the increment to the word or to the earlier sum
  // An earlier increment of the same word whose read was clean gives its sum, so this one is never dropped.
  function automatic logic [15:0] saturating_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {a[15], a} + {b[15], b};
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7FFF;
    end
    return sum[15:0];
  endfunction

  // Choose the add's operands a cycle ahead
  // The other slot's sum is valid at the add if it is valid now and not replaced by the add of this cycle. The
  // selects are kept in a flop per half of the word, because a single select flop would drive every operand bit.
  assign forward_next = decode_forward && (result_increment && result_slot == !decode_slot ? !sum_drop
                                                                                            : slot_sum_valid[!decode_slot]);

  always_ff @(posedge clk) begin
    forward_used <= forward_next;
  end

  for (genvar half = 0; half < 2; half++) begin : g_add_select
    (* keep *)
    always_ff @(posedge clk) begin
      use_word[half] <= !forward_next;
      use_sum_zero[half] <= forward_next && decode_slot;
      use_sum_one[half] <= forward_next && !decode_slot;
      delta_slot[half] <= decode_slot;
    end

    assign old_data[16*half +: 16] = ({16{use_word[half]}} & result_data[16*half +: 16])
                                   | ({16{use_sum_zero[half]}} & slot_sum[0][16*half +: 16])
                                   | ({16{use_sum_one[half]}} & slot_sum[1][16*half +: 16]);
    assign delta[16*half +: 16] = delta_slot[half] ? slot_delta[1][16*half +: 16] : slot_delta[0][16*half +: 16];
  end

  assign sum_drop = result_increment && result_uncorrectable && !forward_used;
  assign sum_keep = result_increment && !sum_drop;
  assign sum_re = saturating_add(old_data[15:0], delta[15:0]);
  assign sum_im = saturating_add(old_data[31:16], delta[31:16]);

  // Encode the sum a cycle later
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      encode_valid <= 1'b0;
    end else begin
      encode_valid <= sum_keep;
    end
    encode_slot <= result_slot;
  end

  // Keep one encode select for each half of the sum
  for (genvar half = 0; half < 2; half++) begin : g_encode_select
    (* keep *)
    always_ff @(posedge clk) begin
      encode_select[half] <= result_slot;
    end

    assign encode_data[16*half +: 16] = encode_select[half] ? slot_sum[1][16*half +: 16] : slot_sum[0][16*half +: 16];
  end

  ec_ecc_encode u_encode (
    .data  (encode_data),
    .check (new_check)
  );

  // Hold each increment in a slot from its read to its write
  assign free_slot = !slot_available[0];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        issued_here;
    logic        summed_here;
    logic        encoded_here;
    logic        bank;
    logic        window;
    logic [10:0] address;
    logic [31:0] value;
    logic [31:0] sum;
    logic [6:0]  check;

    assign issued_here = increment_issue && request_slot == 1'(s);
    assign summed_here = sum_keep && result_slot == 1'(s);
    assign encoded_here = encode_valid && encode_slot == 1'(s);
    assign slot_finished[s] = write_issue[s] || (sum_drop && result_slot == 1'(s))
                           || (slot_cancel[s] && (slot_ready[s] || encoded_here));

    // Cancel the write of an increment that read the word before a host write
    // The host write is chosen only when no increment write can be chosen, so a cancelled slot has no write in the
    // request register. It is released at its encode cycle instead of its write.
    assign slot_host_hit[s] = slot_active[s] ? {slot_address[s], slot_bank[s]} == host_index
                                             : issued_here && {request_address, request_bank} == host_index;
    assign slot_cancel_set[s] = host_write_chosen && slot_host_hit[s] && !slot_finished[s];

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        slot_active[s] <= 1'b0;
        slot_ready[s] <= 1'b0;
        slot_sum_valid[s] <= 1'b0;
        slot_wait[s] <= 1'b0;
        slot_cancel[s] <= 1'b0;
      end else begin
        slot_active[s] <= (slot_active[s] && !slot_finished[s]) || issued_here;
        slot_ready[s] <= (slot_ready[s] && !slot_finished[s]) || (encoded_here && !slot_cancel[s]);
        if (slot_cancel_set[s]) begin
          slot_cancel[s] <= 1'b1;
        end else if (slot_finished[s]) begin
          slot_cancel[s] <= 1'b0;
        end
        if (result_increment && result_slot == 1'(s)) begin
          slot_sum_valid[s] <= !sum_drop;
        end

        // Let the earlier increment of the same word write first
        // The wait ends once that write is in the request register, which issues in order, or once it is dropped.
        if (granted_write[!s] || slot_finished[!s]) begin
          slot_wait[s] <= 1'b0;
        end else if (issued_here) begin
          slot_wait[s] <= forward_hit;
        end
      end
    end

    // Load the request at the read
    ec_clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (issued_here),
      .test_enable (test_mode),
      .gated_clk   (slot_issue_clk[s])
    );

    always_ff @(posedge slot_issue_clk[s]) begin
      bank <= request_bank;
      window <= request_kind == KIND_WINDOW_INCREMENT;
      address <= request_address;
      value <= request_kind == KIND_WINDOW_INCREMENT ? window_delta[request_bank]
                                                     : (request_entry ? entry_delta[1] : entry_delta[0]);
    end

    // Load the sum, then its check bits
    ec_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (summed_here),
      .test_enable (test_mode),
      .gated_clk   (slot_sum_clk[s])
    );

    always_ff @(posedge slot_sum_clk[s]) begin
      sum <= {sum_im, sum_re};
    end

    ec_clock_gate u_check_gate (
      .clk         (clk),
      .enable      (encoded_here),
      .test_enable (test_mode),
      .gated_clk   (slot_check_clk[s])
    );

    always_ff @(posedge slot_check_clk[s]) begin
      check <= new_check;
    end

    assign slot_bank[s] = bank;
    assign slot_window[s] = window;
    assign slot_address[s] = address;
    assign slot_delta[s] = value;
    assign slot_sum[s] = sum;
    assign slot_word[s] = {check, sum};
  end

  // Report finished window increments
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_increment_done <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        window_increment_done[b] <= (slot_finished[0] && slot_window[0] && slot_bank[0] == 1'(b))
                                 || (slot_finished[1] && slot_window[1] && slot_bank[1] == 1'(b));
      end
    end
  end

  // Choose the next request
  // The choice takes the request in the register as granted, so it needs no lane read and no issue, and it is
  // loaded only when that request leaves. Every source keeps its request until it reaches the SRAM. The grant of
  // each source is kept in flops of its own beside the request register, so the choice starts from flops and not
  // from a decode of the request's kind and slot.
  for (genvar s = 0; s < 2; s++) begin : g_granted_slot
    assign slot_available[s] = !granted_read[s] && (!slot_active[s] || granted_write[s]);

    // Write a sum once its check bits are in, and after the earlier write of the same word
    assign write_candidate[s] = (slot_ready[s] || (encode_valid && encode_slot == 1'(s))) && !granted_write[s]
                             && !slot_wait[s] && !slot_cancel[s];
  end

  // Keep the register for lane increments while one waits
  // Window requests wait while a lane increment is queued and not yet chosen. A host access takes only a choice with
  // no write and no lane increment, and a held one gives the register up, so it never delays either of them.
  for (genvar e = 0; e < 2; e++) begin : g_candidate
    assign entry_waiting[e] = entry_valid[e] && !(granted_lane && request_entry == 1'(e));
    assign entry_candidate[e] = entry_waiting[e] && (|slot_available);
  end

  assign entry_choice = entry_candidate[1] && (!entry_candidate[0] || entry_older);
  assign lane_waiting = |entry_waiting;
  assign host_candidate = host_pending && !granted_host;
  assign window_candidate = window_pending & ~granted_window & {2{!lane_waiting}}
                          & ~(window_increment & {2{!(|slot_available)}});

  assign write_chosen = |write_candidate;
  assign lane_chosen = !write_chosen && (|entry_candidate);
  assign host_chosen = !write_chosen && !(|entry_candidate) && host_candidate;
  assign window_chosen = !write_chosen && !(|entry_candidate) && !host_candidate && (|window_candidate);
  assign window_bank = !window_candidate[0];
  assign read_chosen = lane_chosen || (window_chosen && window_increment[window_bank]);
  assign host_write_chosen = request_leaves && host_chosen && host_write;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      request_valid <= 1'b0;
      granted_write <= 2'b00;
      granted_read <= 2'b00;
      granted_lane <= 1'b0;
      granted_host <= 1'b0;
      granted_window <= 2'b00;
    end else if (request_leaves) begin
      request_valid <= write_chosen || lane_chosen || host_chosen || window_chosen;
      granted_write <= {write_candidate[1] && !write_candidate[0], write_candidate[0]};
      granted_read <= {read_chosen && free_slot, read_chosen && !free_slot};
      granted_lane <= lane_chosen;
      granted_host <= host_chosen;
      granted_window <= {window_chosen && window_bank, window_chosen && !window_bank};
    end
  end

  // Copy the write data selects for each bank and each 13 bits
  for (genvar b = 0; b < 2; b++) begin : g_write_select
    for (genvar part = 0; part < 3; part++) begin : g_part
      (* keep *)
      always_ff @(posedge clk) begin
        if (request_leaves) begin
          write_host[b][part] <= host_chosen && host_write;
          write_slot[b][part] <= !write_candidate[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_leaves) begin
      request_write <= 1'b0;
      request_entry <= 1'b0;
      request_slot <= free_slot;
      if (|write_candidate) begin
        request_kind <= KIND_INCREMENT_WRITE;
        request_write <= 1'b1;
        request_slot <= !write_candidate[0];
        request_bank <= write_candidate[0] ? slot_bank[0] : slot_bank[1];
        request_address <= write_candidate[0] ? slot_address[0] : slot_address[1];
      end else if (|entry_candidate) begin
        request_kind <= KIND_LANE_INCREMENT;
        request_entry <= entry_choice;
        request_bank <= entry_choice ? entry_index[1][0] : entry_index[0][0];
        request_address <= entry_choice ? entry_index[1][11:1] : entry_index[0][11:1];
      end else if (host_candidate) begin
        if (host_write) begin
          request_kind <= KIND_HOST_WRITE;
        end else begin
          request_kind <= KIND_HOST_READ;
        end
        request_write <= host_write;
        request_bank <= host_index[0];
        request_address <= host_index[11:1];
      end else begin
        if (window_increment[window_bank]) begin
          request_kind <= KIND_WINDOW_INCREMENT;
        end else begin
          request_kind <= KIND_WINDOW_READ;
        end
        request_bank <= window_bank;
        request_address <= window_address[window_bank];
      end
    end
  end

  // Check the queue bound
  // The raw reset gates the check too, because a random power-up state of the synchronizer can look released.
  always_ff @(posedge clk) begin
    if (rst_n && rst_sync_n && entry_push[1]) begin
      assert (!entry_valid[1] || entry_pop[1])
        else $error("lane increment queue overflow");
    end
  end

endmodule
