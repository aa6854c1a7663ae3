// Line PHY model and line checker

module ec_line_phy #(
  parameter int LINE = 0
) (
  input  logic        CLK_HI,
  input  logic        CLK_LO,
  input  logic        rst_n,

  output logic        line_phy_lo,
  output logic        line_sample_valid,
  output logic [13:0] line_tx_ref,
  output logic [13:0] line_rx_sample,
  input  logic        line_clean_valid,
  input  logic [15:0] line_rx_clean,
  output logic        line_tone_valid,
  input  logic        line_tone_ready,
  output logic [11:0] line_tone_index,
  output logic [15:0] line_tone_tx_re,
  output logic [15:0] line_tone_tx_im,
  output logic [15:0] line_tone_rx_re,
  output logic [15:0] line_tone_rx_im,
  input  logic        line_err_valid,
  input  logic [15:0] line_err_re,
  input  logic [15:0] line_err_im,
  input  logic        line_clk_lo,

  input  logic        want_lo,
  input  logic        traffic_on,
  input  int          sample_goal,
  input  int          sample_gap,
  input  int          tone_goal,
  input  int          tone_pace,
  input  int          tone_origin,
  input  int          realign_delay,
  input  logic        tight_stop,
  input  logic [3:0]  head_shift,
  input  logic [3:0]  tone_shift,
  input  logic        freeze,
  input  logic        offer_through_reset = 1'b0,

  output int          samples_offered,
  output int          samples_dropped,
  output int          samples_checked,
  output int          samples_lost,
  output int          tones_offered,
  output int          tones_accepted,
  output int          tones_checked,
  output int          tones_lost,
  output int          failures,
  output logic        idle,
  output logic        clock_lo,
  output int          switches,
  output int          tone_latency_worst,
  output int          head_latency_worst,
  output int          clean_latency_worst,
  output longint      interval_cycles,
  output int          interval_count,
  output int          early_update_misses,
  output int          late_update_misses,
  output int          forward_pairs
);

  import ec_reference::*;

  localparam int PACED = 0;
  localparam int BACK_TO_BACK = 1;
  localparam int PROBE = 2;
  localparam int SHAPE = 3;
  localparam int LEARN = 4;
  localparam int SPREAD = 5;
  localparam int CHAIN = 6;
  localparam int RECENT_NS = 30;
  localparam int CLEAN_LATENCY = 6;

  typedef struct packed {
    logic [15:0] value;
    logic [15:0] early;
    logic [15:0] late;
    int cycle;
  } clean_entry_t;

  typedef struct packed {
    logic [15:0] error_re;
    logic [15:0] error_im;
    logic [15:0] rx_re;
    logic [15:0] rx_im;
    logic [11:0] index;
    logic [2:0] pace;
    logic [3:0] shift;
    logic frozen;
    longint accept_ps;
    int cycle;
  } tone_entry_t;

  typedef struct packed {
    logic [11:0] index;
    logic [38:0] prior;
    longint output_ps;
    int order;
  } recent_entry_t;

  head_model head = new(3);
  head_model head_early = new(2);
  head_model head_late = new(4);

  clean_entry_t clean_expected [$];
  tone_entry_t tone_expected [$];
  recent_entry_t recent [$];
  int sample_cycles [$];

  int lane_cycle = 0;
  int last_accepted_sample = -100;
  int sample_wait = 0;
  int cadence_step = 0;
  int tx_history [4];
  bit sample_valid_q = 0;
  bit sample_ignored_q = 0;
  bit holding_offer = 0;
  int sample_tx_q = 0;
  int sample_rx_q = 0;

  bit tone_valid_q = 0;
  bit tone_ready_q = 0;
  logic [2:0] tone_pace_q = '0;
  int tone_first_edge = -100;
  int tone_gap = 4;
  int last_tone_accept = -100;
  int tone_streak = 0;
  logic [11:0] tone_index_q = '0;
  int tone_tx_re_q = 0;
  int tone_tx_im_q = 0;
  int tone_rx_re_q = 0;
  int tone_rx_im_q = 0;

  int chain_last_index = -1;
  int chain_last_cycle = -100;
  bit chain_last_moved = 0;
  bit chain_moved = 0;
  bit chain_sent = 0;

  bit armed = 0;
  bit in_reset = 0;
  bit lane_up = 0;
  int tones_resolved = 0;
  longint reset_rise_ps = 0;
  bit switching = 0;
  bit switch_target = 0;
  bit switch_cut = 0;
  bit realigning = 0;
  int realign_count = 0;
  bit aligned_shown = 1;
  bit final_sample_due = 0;
  longint reset_fall_ps = 0;
  int printed = 0;

  initial begin
    line_phy_lo = 0;
    line_sample_valid = 0;
    line_tx_ref = '0;
    line_rx_sample = '0;
    line_tone_valid = 0;
    line_tone_index = '0;
    line_tone_tx_re = '0;
    line_tone_tx_im = '0;
    line_tone_rx_re = '0;
    line_tone_rx_im = '0;
    samples_offered = 0;
    samples_dropped = 0;
    samples_checked = 0;
    samples_lost = 0;
    tones_offered = 0;
    tones_accepted = 0;
    tones_checked = 0;
    tones_lost = 0;
    failures = 0;
    idle = 1;
    clock_lo = 0;
    switches = 0;
    tone_latency_worst = 0;
    head_latency_worst = 0;
    clean_latency_worst = 0;
    interval_cycles = 0;
    interval_count = 0;
    early_update_misses = 0;
    late_update_misses = 0;
    forward_pairs = 0;
    for (int i = 0; i < 4; i++) tx_history[i] = 0;
  end

  function automatic longint now_ps();
    return ec_reference::time_ps();
  endfunction

  function automatic void fail(string text);
    failures++;
    if (printed < 20) $display("ERROR %0.3f ns line %0d: %s", $realtime, LINE, text);
    printed++;
  endfunction

  // draw random values, the extremes now and then
  function automatic int random_value(int limit);
    int pick;
    pick = $urandom_range(99);
    if (pick == 0) return -limit - 1;
    if (pick == 1) return limit;
    return int'($urandom_range(2 * limit)) - limit;
  endfunction

  // check the outputs registered at this edge
  task automatic take_outputs();
    clean_entry_t clean;
    tone_entry_t tone;
    int latency;

    if (line_clean_valid) begin
      if (clean_expected.size() == 0) begin
        fail($sformatf("clean sample %0d with none expected", signed16(line_rx_clean)));
      end else begin
        clean = clean_expected.pop_front();
        if (line_rx_clean !== clean.value) begin
          fail($sformatf("clean sample %0d, expected %0d", signed16(line_rx_clean), signed16(clean.value)));
        end
        if (line_rx_clean !== clean.early) early_update_misses++;
        if (line_rx_clean !== clean.late) late_update_misses++;
        latency = lane_cycle - clean.cycle + 1;
        if (latency > clean_latency_worst) clean_latency_worst = latency;
        if (latency != CLEAN_LATENCY && !in_reset) fail($sformatf("clean sample after %0d lane cycles", latency));
        samples_checked++;
      end
    end

    if (line_err_valid) begin
      if (tone_expected.size() == 0) begin
        fail($sformatf("error tone (%0d, %0d) with none expected", signed16(line_err_re), signed16(line_err_im)));
      end else begin
        tone = tone_expected.pop_front();
        if (tone.pace == SHAPE || tone.pace == LEARN) begin
          learn(tone);
        end else if (tone.pace == CHAIN) begin
          follow_chain(tone);
          count_forward(tone);
        end else if (line_err_re !== tone.error_re || line_err_im !== tone.error_im) begin
          fail($sformatf("error tone of index %0d is (%0d, %0d), expected (%0d, %0d)", tone.index, signed16(line_err_re),
                         signed16(line_err_im), signed16(tone.error_re), signed16(tone.error_im)));
        end
        latency = lane_cycle - tone.cycle + 1;
        if (tone.pace == PACED && latency > tone_latency_worst) tone_latency_worst = latency;
        foreach (recent[i]) begin
          if (recent[i].order == tones_resolved) recent[i].output_ps = now_ps();
        end
        tones_checked++;
        tones_resolved++;
      end
    end
  endtask

  // Learn a word from its error tone, Tx being 1.0. A shaping tone also adds E/4 to it, with the tone shift at 0.
  // An error tone equal to Rx leaves the word open (1), since an uncorrectable word reads as zero, and a saturated
  // one leaves it unknown (2).
  task automatic learn(tone_entry_t tone);
    int error_re;
    int error_im;
    int rx_re;
    int rx_im;
    error_re = signed16(line_err_re);
    error_im = signed16(line_err_im);
    rx_re = signed16(tone.rx_re);
    rx_im = signed16(tone.rx_im);
    if (error_re == rx_re && error_im == rx_im) begin
      if (tone.pace == SHAPE) coef_word[LINE][tone.index] = encode_pair(rx_re >>> 2, rx_im >>> 2);
      coef_unknown[LINE][tone.index] = 1;
    end else if (error_re == 32767 || error_re == -32768 || error_im == 32767 || error_im == -32768) begin
      coef_unknown[LINE][tone.index] = 2;
    end else begin
      coef_word[LINE][tone.index] = tone.pace == SHAPE ?
          encode_pair(sat16(rx_re - error_re + (error_re >>> 2)), sat16(rx_im - error_im + (error_im >>> 2))) :
          encode_pair(rx_re - error_re, rx_im - error_im);
      coef_unknown[LINE][tone.index] = 0;
    end
  endtask

  // Check a chain tone against the values its word may have held, Tx being 1.0 so that the error tone shows the word
  // read. The increment depends on the error tone alone, so it is known even when the read missed one still owed.
  // A window increment of the word may have landed before the read, and then the read shows it on top.
  task automatic follow_chain(tone_entry_t tone);
    int error_re;
    int error_im;
    int rx_re;
    int rx_im;
    int check_re;
    int check_im;
    int delta_re;
    int delta_im;
    bit send;
    logic [31:0] seen;
    logic [31:0] window_seen;
    bit allowed;
    logic [38:0] word;
    chain_moved = 0;
    chain_sent = 0;
    error_re = signed16(line_err_re);
    error_im = signed16(line_err_im);
    rx_re = signed16(tone.rx_re);
    rx_im = signed16(tone.rx_im);
    if (error_re == 32767 || error_re == -32768 || error_im == 32767 || error_im == -32768) begin
      fail($sformatf("chain tone of index %0d has a saturated error tone (%0d, %0d)", tone.index, error_re, error_im));
      return;
    end
    seen = pack(rx_re - error_re, rx_im - error_im);
    allowed = chain_allows(LINE, tone.index, seen, tone.accept_ps);
    for (int i = 0; i < CHAIN_WINDOW_WORDS; i++) begin
      if (chain_window_tone[LINE][i] == int'(tone.index)) begin
        window_seen = pack(rx_re - error_re - chain_window_re[LINE][i], rx_im - error_im - chain_window_im[LINE][i]);
        if (chain_allows(LINE, tone.index, window_seen, tone.accept_ps)) allowed = 1;
      end
    end
    if (!allowed) begin
      fail($sformatf("chain tone of index %0d read 0x%08h, a value the word did not hold, now 0x%08h", tone.index, seen,
                     data_of(coef_word[LINE][tone.index])));
    end
    tone_step(encode(seen), ONE, 0, rx_re, rx_im, tone.shift, tone.frozen, check_re, check_im, send, delta_re, delta_im);
    if (check_re != error_re || check_im != error_im) fail($sformatf("chain tone of index %0d does not invert", tone.index));
    if (!send) return;
    chain_sent = 1;
    word = increment(coef_word[LINE][tone.index], delta_re, delta_im);
    if (word != coef_word[LINE][tone.index]) begin
      coef_word[LINE][tone.index] = word;
      chain_note(LINE, tone.index, word[31:0], now_ps());
      chain_moved = 1;
    end
  endtask

  // Count the increments that come four lane cycles on CLK_HI behind one of the same word that moved it. The store
  // writes an increment five cycles after its read at the earliest, so the later one reads the word before that write
  // and keeps the earlier increment only through the sum that the store holds for it.
  task automatic count_forward(tone_entry_t tone);
    if (!clock_lo && chain_sent && chain_last_moved && chain_last_index == int'(tone.index)
        && lane_cycle - chain_last_cycle == 4) begin
      forward_pairs++;
    end
    chain_last_index = tone.index;
    chain_last_cycle = lane_cycle;
    chain_last_moved = chain_moved;
  endtask

  function automatic logic [31:0] data_of(logic [38:0] word);
    logic [31:0] data;
    void'(decode(word, data));
    return data;
  endfunction

  // register a sample, unless it came too soon after the last one
  task automatic register_sample();
    clean_entry_t entry;
    int count;
    int latency;

    if (lane_cycle - last_accepted_sample < 2) begin
      samples_dropped++;
      return;
    end
    entry.value = 16'(head.sample(sample_tx_q, sample_rx_q, head_shift, freeze));
    entry.early = 16'(head_early.sample(sample_tx_q, sample_rx_q, head_shift, freeze));
    entry.late = 16'(head_late.sample(sample_tx_q, sample_rx_q, head_shift, freeze));
    entry.cycle = lane_cycle;
    clean_expected.push_back(entry);

    // taps of sample m change on the edge that registers sample m + 3
    sample_cycles.push_back(lane_cycle);
    if (sample_cycles.size() > 4) void'(sample_cycles.pop_front());
    count = sample_cycles.size();
    if (count == 4 && sample_cycles[3] - sample_cycles[0] <= 9) begin
      latency = sample_cycles[3] - sample_cycles[0] + 1;
      if (latency > head_latency_worst) head_latency_worst = latency;
    end
    last_accepted_sample = lane_cycle;
  endtask

  // take a tone at this edge
  task automatic accept_tone();
    tone_entry_t entry;
    recent_entry_t note;
    logic [38:0] word;
    int error_re;
    int error_im;
    int delta_re;
    int delta_im;
    bit send;

    word = coef_word[LINE][tone_index_q];
    if (tone_pace_q == CHAIN) chain_follow(LINE, tone_index_q);
    tone_step(word, tone_tx_re_q, tone_tx_im_q, tone_rx_re_q, tone_rx_im_q, tone_shift, freeze, error_re, error_im, send,
              delta_re, delta_im);
    if (send && tone_pace_q != SHAPE && tone_pace_q != LEARN && tone_pace_q != CHAIN) begin
      coef_word[LINE][tone_index_q] = increment(word, delta_re, delta_im);
    end
    note.index = tone_index_q;
    note.prior = word;
    note.output_ps = -1;
    note.order = tones_accepted;
    recent.push_back(note);
    while (recent.size() > 0 && recent[0].output_ps >= 0 && recent[0].output_ps < now_ps() - RECENT_NS * 1000) begin
      void'(recent.pop_front());
    end

    entry.error_re = 16'(error_re);
    entry.error_im = 16'(error_im);
    entry.rx_re = 16'(tone_rx_re_q);
    entry.rx_im = 16'(tone_rx_im_q);
    entry.index = tone_index_q;
    entry.pace = tone_pace_q;
    entry.shift = tone_shift;
    entry.frozen = freeze;
    entry.accept_ps = now_ps();
    entry.cycle = lane_cycle;
    tone_expected.push_back(entry);
    tones_accepted++;

    // measure the rate under sustained offer once the FIFO is full
    if (tone_pace == BACK_TO_BACK && last_tone_accept >= 0 && tone_streak >= 16) begin
      interval_cycles += lane_cycle - last_tone_accept;
      interval_count++;
    end
    tone_streak++;
    last_tone_accept = lane_cycle;
  endtask

  // mark the words whose increment a reset may have cut, the error tone not yet out or out only just before
  task automatic note_uncertain();
    foreach (recent[i]) begin
      if (recent[i].output_ps < 0 || recent[i].output_ps >= reset_fall_ps - RECENT_NS * 1000) begin
        coef_uncertain[LINE][recent[i].index] = 1;
        coef_alternate[LINE][recent[i].index] = recent[i].prior;
      end
    end
    recent.delete();
  endtask

  task automatic follow_reset();
    if (!rst_n && !in_reset) begin
      in_reset = 1;
      lane_up = 0;
      reset_fall_ps = now_ps();
      switch_cut = switching && switch_target;
      switching = 0;
      realigning = 1;
      realign_count = 0;
      holding_offer = offer_through_reset;
    end
    if (in_reset && rst_n) begin
      in_reset = 0;
      switch_cut = 0;
      armed = 1;
      reset_rise_ps = now_ps();
      note_uncertain();
      tones_resolved += tone_expected.size();
      tones_lost += tone_expected.size();
      samples_lost += clean_expected.size();
      head.clear();
      head_early.clear();
      head_late.clear();
      clean_expected.delete();
      tone_expected.delete();
      sample_cycles.delete();
      chain_last_index = -1;
      last_accepted_sample = lane_cycle - 100;
      tone_streak = 0;
      for (int i = 0; i < 4; i++) tx_history[i] = 0;
    end

    // check that nothing is taken while the line is held in reset
    if (armed && !rst_n && now_ps() - reset_fall_ps > 16000) begin
      if (line_tone_ready) fail("tone_ready high in reset");
      if (line_clean_valid || line_err_valid) fail("output valid high in reset");
    end
    if (rst_n && line_tone_ready) lane_up = 1;
  endtask

  task automatic follow_clock();
    bit drained;

    drained = clean_expected.size() == 0 && tone_expected.size() == 0;

    // finish a requested change
    if (switching && line_clk_lo == switch_target) begin
      if (!drained) fail("lane clock changed with outputs still owed");
      if (line_tone_ready) fail("tone_ready high as the lane clock changed");
      switching = 0;
      clock_lo = switch_target;
      switches++;
      tone_streak = 0;
      $display("%0.3f ns line %0d: lane on %s", $realtime, LINE, clock_lo ? "CLK_LO" : "CLK_HI");
    end

    // Follow a change that nobody asked for, which only a reset may make and only towards CLK_HI. A switch to CLK_LO
    // that the reset cut may still finish inside the reset.
    if (!switching && line_clk_lo !== clock_lo) begin
      if (armed && line_clk_lo && !(in_reset && switch_cut)) fail("lane moved to CLK_LO without a request");
      if (armed && !line_clk_lo && rst_n && now_ps() - reset_rise_ps > 20000) fail("lane moved to CLK_HI without a request");
      clock_lo = line_clk_lo;
      if (!realigning) begin
        realigning = 1;
        realign_count = 0;
      end
    end

    // realign once the reset is over
    if (realigning && rst_n) begin
      realign_count++;
      if (realign_count > realign_delay) begin
        line_phy_lo = clock_lo;
        realigning = 0;
        aligned_shown = 0;
      end
    end
  endtask

  // drive the inputs for the next edge
  task automatic drive_inputs();
    bit may_send;
    bit stopping;
    bit final_send;
    int gap;
    longint echo;

    stopping = want_lo != clock_lo;
    may_send = traffic_on && rst_n && !in_reset && lane_up && !switching && !realigning && !stopping;

    // With tight_stop the PHY sends one more sample at its cadence and asks for the new profile in the very next
    // cycle, which leaves that sample in the head as the switch request arrives.
    if (!stopping) final_sample_due = tight_stop;
    final_send = final_sample_due && stopping && traffic_on && rst_n && !in_reset && lane_up && !switching && !realigning
              && samples_offered < sample_goal;
    if (stopping && !final_send) final_sample_due = 0;

    // send samples at the cadence
    sample_valid_q = 0;
    if ((may_send || final_send) && samples_offered < sample_goal) begin
      if (sample_wait == 0) begin
        final_sample_due = 0;
        sample_tx_q = random_value(8191);
        for (int i = 3; i > 0; i--) tx_history[i] = tx_history[i - 1];
        tx_history[0] = sample_tx_q;
        echo = (longint'(tx_history[1]) * 3 - longint'(tx_history[2]) * 2 + tx_history[3]) >>> 2;
        sample_rx_q = sat14(echo + $urandom_range(64) - 32);
        sample_valid_q = 1;
        samples_offered++;
        gap = sample_gap > 0 ? sample_gap : (cadence_step == 2 ? 2 : 3);
        cadence_step = (cadence_step + 1) % 3;
        sample_wait = gap - 1;
      end else begin
        sample_wait--;
      end
    end else begin
      sample_wait = 0;
    end

    // Hold one fixed sample from the fall of rst_n to the first cycle with tone_ready high. The lane must ignore every
    // valid before that cycle and take the one in it.
    sample_ignored_q = 0;
    if (holding_offer) begin
      sample_valid_q = 1;
      sample_tx_q = 100;
      sample_rx_q = 200;
      if (rst_n && !in_reset && lane_up) begin
        samples_offered++;
        holding_offer = 0;
      end else begin
        sample_ignored_q = 1;
      end
    end
    line_sample_valid = sample_valid_q;
    line_tx_ref = 14'(sample_tx_q);
    line_rx_sample = 14'(sample_rx_q);

    // keep an offered tone until it is taken, unless a reset comes
    if (tone_valid_q && (in_reset || !rst_n)) tone_valid_q = 0;
    if (!tone_valid_q) begin
      if (may_send && tones_offered < tone_goal &&
          (tone_pace == PACED ? lane_cycle + 1 >= tone_first_edge + 4 :
           tone_pace == SPREAD ? lane_cycle + 1 >= tone_first_edge + tone_gap : 1)) begin
        tone_valid_q = 1;
        tone_pace_q = 3'(tone_pace);
        tone_first_edge = lane_cycle + 1;

        // spread tones over 4 to 8 lane cycles, near the line's own average of 5.75
        if (tone_pace == SPREAD) tone_gap = 4 + $urandom_range(4);
        if (tone_pace == PROBE || tone_pace == SHAPE || tone_pace == LEARN) begin
          tone_index_q = 12'(tones_offered - tone_origin);
          tone_tx_re_q = ONE;
          tone_tx_im_q = 0;
          tone_rx_re_q = tone_pace == SHAPE ? shape_re[tone_index_q] : -1;
          tone_rx_im_q = tone_pace == SHAPE ? shape_im[tone_index_q] : -1;
        end else if (tone_pace == CHAIN) begin
          tone_index_q = 12'(tone_set[LINE][tones_offered % tone_set_size[LINE]]);
          tone_tx_re_q = ONE;
          tone_tx_im_q = 0;
          tone_rx_re_q = chain_rx_low[LINE] + int'($urandom_range(chain_rx_high[LINE] - chain_rx_low[LINE]));
          tone_rx_im_q = chain_rx_low[LINE] + int'($urandom_range(chain_rx_high[LINE] - chain_rx_low[LINE]));
        end else begin
          tone_index_q = 12'(tone_set[LINE][tones_offered % tone_set_size[LINE]]);
          tone_tx_re_q = random_value(24000);
          tone_tx_im_q = random_value(24000);
          tone_rx_re_q = random_value(32767);
          tone_rx_im_q = random_value(32767);
        end
        tones_offered++;
      end else begin
        tone_streak = 0;
      end
    end
    line_tone_valid = tone_valid_q;
    line_tone_index = tone_index_q;
    line_tone_tx_re = 16'(tone_tx_re_q);
    line_tone_tx_im = 16'(tone_tx_im_q);
    line_tone_rx_re = 16'(tone_rx_re_q);
    line_tone_rx_im = 16'(tone_rx_im_q);

    // ask for the other profile once nothing is being sent, the request matching the clock shown for a cycle first
    if (stopping && !switching && !realigning && aligned_shown && rst_n && !sample_valid_q && !tone_valid_q
        && !final_sample_due) begin
      switching = 1;
      switch_target = want_lo;
      line_phy_lo = want_lo;
    end
    if (!realigning) aligned_shown = 1;
  endtask

  // run one lane cycle of the PHY on its own clock
  initial begin
    forever begin
      @(posedge CLK_HI);
      #0.05;
      if (!clock_lo || CLK_LO) begin
        lane_cycle++;
        if (armed) take_outputs();
        if (sample_valid_q && !sample_ignored_q) register_sample();
        if (tone_valid_q && tone_ready_q) begin
          accept_tone();
          tone_valid_q = 0;
        end
        follow_reset();
        follow_clock();
        drive_inputs();
        tone_ready_q = line_tone_ready;
        idle = clean_expected.size() == 0 && tone_expected.size() == 0 && !sample_valid_q && !tone_valid_q;
      end
    end
  end

endmodule
