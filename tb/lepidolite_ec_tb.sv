// Lepidolite-EC testbench

`timescale 1ns/1ps

`define LINE_PORTS(n) \
    .line``n``_phy_lo(phy_lo[n]), \
    .line``n``_sample_valid(sample_valid[n]), \
    .line``n``_tx_ref(tx_ref[n]), \
    .line``n``_rx_sample(rx_sample[n]), \
    .line``n``_clean_valid(clean_valid[n]), \
    .line``n``_rx_clean(rx_clean[n]), \
    .line``n``_tone_valid(tone_valid[n]), \
    .line``n``_tone_ready(tone_ready[n]), \
    .line``n``_tone_index(tone_index[n]), \
    .line``n``_tone_tx_re(tone_tx_re[n]), \
    .line``n``_tone_tx_im(tone_tx_im[n]), \
    .line``n``_tone_rx_re(tone_rx_re[n]), \
    .line``n``_tone_rx_im(tone_rx_im[n]), \
    .line``n``_err_valid(err_valid[n]), \
    .line``n``_err_re(err_re[n]), \
    .line``n``_err_im(err_im[n]), \
    .line``n``_clk_lo(clk_lo[n])

module lepidolite_ec_tb;

  import ec_reference::*;

  localparam int PACED = 0;
  localparam int BACK_TO_BACK = 1;
  localparam int PROBE = 2;
  localparam int SHAPE = 3;
  localparam int LEARN = 4;
  localparam int SPREAD = 5;
  localparam int CHAIN = 6;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam logic [17:0] ID = 18'h00000;
  localparam logic [17:0] HOST_STATUS = 18'h00004;
  localparam logic [17:0] WINDOW_CTRL = 18'h00200;
  localparam logic [17:0] WINDOW_STATUS = 18'h00204;
  localparam logic [17:0] ECC_INJECT = 18'h00300;
  localparam logic [17:0] ECC_CORRECTED = 18'h00304;
  localparam logic [17:0] ECC_UNCORRECTABLE = 18'h00308;
  localparam logic [31:0] ID_VALUE = 32'h4C45_4301;

  localparam int RST_N_CYCLES = 24;
  localparam int HRESETN_CYCLES = 5;
  localparam real HCLK_PERIOD = 4.0;
  localparam int HOST_WAIT_LIMIT = 16;
  localparam real ALIGN_NS = 0.2;

  // clocks and resets
  logic CLK_HI = 0;
  logic CLK_LO = 0;
  logic HCLK = 0;
  logic SCAN_CLK = 0;
  logic rst_n = 0;
  logic HRESETn = 0;
  real hi_period = 0.884567;
  longint hi_period_ps = 885;
  longint hi_edge_ps = -1;
  longint lo_edge_ps = -1;
  longint hi_cycles = 0;
  real watchdog_ns = 1000.0;

  // line ports
  logic        phy_lo [8];
  logic        sample_valid [8];
  logic [13:0] tx_ref [8];
  logic [13:0] rx_sample [8];
  logic        clean_valid [8];
  logic [15:0] rx_clean [8];
  logic        tone_valid [8];
  logic        tone_ready [8];
  logic [11:0] tone_index [8];
  logic [15:0] tone_tx_re [8];
  logic [15:0] tone_tx_im [8];
  logic [15:0] tone_rx_re [8];
  logic [15:0] tone_rx_im [8];
  logic        err_valid [8];
  logic [15:0] err_re [8];
  logic [15:0] err_im [8];
  logic        clk_lo [8];

  // host port
  logic        HSEL;
  logic [17:0] HADDR;
  logic [1:0]  HTRANS;
  logic        HWRITE;
  logic [2:0]  HSIZE;
  logic [31:0] HWDATA;
  logic        HREADYOUT;
  logic        HRESP;
  logic [31:0] HRDATA;

  // test port
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  // PHY control, one entry per line
  logic        want_lo [8];
  logic        traffic_on [8];
  int          sample_goal [8];
  int          sample_gap [8];
  int          tone_goal [8];
  int          tone_pace [8];
  int          tone_origin [8];
  int          realign_delay [8];
  logic        tight_stop [8];
  logic [3:0]  head_shift [8];
  logic [3:0]  tone_shift [8];
  logic        freeze [8];
  logic        offer_through_reset [8];
  logic [31:0] line_ctrl_value [8];

  // PHY status
  int          samples_offered [8];
  int          samples_dropped [8];
  int          samples_checked [8];
  int          samples_lost [8];
  int          tones_offered [8];
  int          tones_accepted [8];
  int          tones_checked [8];
  int          tones_lost [8];
  int          phy_failures [8];
  logic        phy_idle [8];
  logic        phy_clock_lo [8];
  int          phy_switches [8];
  int          tone_latency_worst [8];
  int          head_latency_worst [8];
  int          clean_latency_worst [8];
  longint      interval_cycles [8];
  int          interval_count [8];
  int          early_update_misses [8];
  int          late_update_misses [8];
  int          forward_pairs [8];
  int          timing_violations [8];
  int          timing_changes [8];

  // monitors
  logic        mux_want_lo = 0;
  int          mux_violations;
  int          mux_switches;
  longint      mux_narrowest_ps;
  int          hi_violations;
  int          lo_violations;
  int          hclk_violations;
  longint      hi_narrowest_ps;
  longint      lo_narrowest_ps;
  longint      hclk_narrowest_ps;

  int errors = 0;
  string test = "workload";

  lepidolite_ec dut (
    `LINE_PORTS(0),
    `LINE_PORTS(1),
    `LINE_PORTS(2),
    `LINE_PORTS(3),
    `LINE_PORTS(4),
    `LINE_PORTS(5),
    `LINE_PORTS(6),
    `LINE_PORTS(7),
    .HSEL(HSEL),
    .HADDR(HADDR),
    .HTRANS(HTRANS),
    .HWRITE(HWRITE),
    .HSIZE(HSIZE),
    .HWDATA(HWDATA),
    .HREADY(HREADYOUT),
    .HREADYOUT(HREADYOUT),
    .HRESP(HRESP),
    .HRDATA(HRDATA),
    .CLK_HI(CLK_HI),
    .CLK_LO(CLK_LO),
    .HCLK(HCLK),
    .SCAN_CLK(SCAN_CLK),
    .rst_n(rst_n),
    .HRESETn(HRESETn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar g = 0; g < 8; g++) begin : line

    ec_line_phy #(
      .LINE(g)
    ) u_phy (
      .CLK_HI(CLK_HI),
      .CLK_LO(CLK_LO),
      .rst_n(rst_n),
      .line_phy_lo(phy_lo[g]),
      .line_sample_valid(sample_valid[g]),
      .line_tx_ref(tx_ref[g]),
      .line_rx_sample(rx_sample[g]),
      .line_clean_valid(clean_valid[g]),
      .line_rx_clean(rx_clean[g]),
      .line_tone_valid(tone_valid[g]),
      .line_tone_ready(tone_ready[g]),
      .line_tone_index(tone_index[g]),
      .line_tone_tx_re(tone_tx_re[g]),
      .line_tone_tx_im(tone_tx_im[g]),
      .line_tone_rx_re(tone_rx_re[g]),
      .line_tone_rx_im(tone_rx_im[g]),
      .line_err_valid(err_valid[g]),
      .line_err_re(err_re[g]),
      .line_err_im(err_im[g]),
      .line_clk_lo(clk_lo[g]),
      .want_lo(want_lo[g]),
      .traffic_on(traffic_on[g]),
      .sample_goal(sample_goal[g]),
      .sample_gap(sample_gap[g]),
      .tone_goal(tone_goal[g]),
      .tone_pace(tone_pace[g]),
      .tone_origin(tone_origin[g]),
      .realign_delay(realign_delay[g]),
      .tight_stop(tight_stop[g]),
      .head_shift(head_shift[g]),
      .tone_shift(tone_shift[g]),
      .freeze(freeze[g]),
      .offer_through_reset(offer_through_reset[g]),
      .samples_offered(samples_offered[g]),
      .samples_dropped(samples_dropped[g]),
      .samples_checked(samples_checked[g]),
      .samples_lost(samples_lost[g]),
      .tones_offered(tones_offered[g]),
      .tones_accepted(tones_accepted[g]),
      .tones_checked(tones_checked[g]),
      .tones_lost(tones_lost[g]),
      .failures(phy_failures[g]),
      .idle(phy_idle[g]),
      .clock_lo(phy_clock_lo[g]),
      .switches(phy_switches[g]),
      .tone_latency_worst(tone_latency_worst[g]),
      .head_latency_worst(head_latency_worst[g]),
      .clean_latency_worst(clean_latency_worst[g]),
      .interval_cycles(interval_cycles[g]),
      .interval_count(interval_count[g]),
      .early_update_misses(early_update_misses[g]),
      .late_update_misses(late_update_misses[g]),
      .forward_pairs(forward_pairs[g])
    );

    ec_line_timing_monitor #(
      .LINE(g)
    ) u_timing (
      .CLK_HI(CLK_HI),
      .rst_n(rst_n),
      .hi_edge_ps(hi_edge_ps),
      .lo_edge_ps(lo_edge_ps),
      .line_clean_valid(clean_valid[g]),
      .line_rx_clean(rx_clean[g]),
      .line_tone_ready(tone_ready[g]),
      .line_err_valid(err_valid[g]),
      .line_err_re(err_re[g]),
      .line_err_im(err_im[g]),
      .line_clk_lo(clk_lo[g]),
      .violations(timing_violations[g]),
      .changes(timing_changes[g])
    );

  end

  ec_ahb_host host (
    .HCLK(HCLK),
    .HRESETn(HRESETn),
    .HSEL(HSEL),
    .HADDR(HADDR),
    .HTRANS(HTRANS),
    .HWRITE(HWRITE),
    .HSIZE(HSIZE),
    .HWDATA(HWDATA),
    .HREADYOUT(HREADYOUT),
    .HRESP(HRESP),
    .HRDATA(HRDATA)
  );

  ec_lane_clock_check lane_clock (
    .CLK_HI(CLK_HI),
    .CLK_LO(CLK_LO),
    .rst_n(rst_n),
    .want_lo(mux_want_lo),
    .hi_period_ps(hi_period_ps),
    .violations(mux_violations),
    .switches(mux_switches),
    .narrowest_ps(mux_narrowest_ps)
  );

  ec_pulse_monitor #(
    .NAME("CLK_HI")
  ) hi_pulses (
    .clock(CLK_HI),
    .enable(1'b1),
    .minimum_ps(hi_period_ps / 2 - 1),
    .violations(hi_violations),
    .narrowest_ps(hi_narrowest_ps)
  );

  ec_pulse_monitor #(
    .NAME("CLK_LO")
  ) lo_pulses (
    .clock(CLK_LO),
    .enable(1'b1),
    .minimum_ps(hi_period_ps - 1),
    .violations(lo_violations),
    .narrowest_ps(lo_narrowest_ps)
  );

  ec_pulse_monitor #(
    .NAME("HCLK")
  ) hclk_pulses (
    .clock(HCLK),
    .enable(1'b1),
    .minimum_ps(2000),
    .violations(hclk_violations),
    .narrowest_ps(hclk_narrowest_ps)
  );

  // CLK_HI and CLK_LO from one process, so that their edges share a time step
  initial begin
    int step;
    real half;
    if (!$value$plusargs("period_ns=%f", hi_period)) hi_period = 0.884567;
    hi_period_ps = $rtoi(hi_period * 1000.0 + 0.5);
    half = hi_period / 2.0;
    step = 0;
    forever begin
      step++;
      #(step * half - $realtime);
      if (step % 2 == 1) begin
        hi_edge_ps = ec_reference::time_ps();
        if (step % 4 == 1) lo_edge_ps = hi_edge_ps;
        CLK_LO = step % 4 == 1;
        CLK_HI = 1;
        hi_cycles++;
      end else begin
        CLK_HI = 0;
      end
    end
  end

  // time of the CLK_HI rising edge that brings hi_cycles to the given count
  function automatic real hi_edge_time(longint clock_edge);
    return (2.0 * clock_edge - 1.0) * hi_period / 2.0;
  endfunction

  // Host clock, asynchronous to the lane clocks. An aimed transfer may hold one low phase until just after a chosen
  // CLK_HI edge, so that its request reaches the CLK_HI half in a known cycle.
  longint hclk_align_edge = -1;
  int hclk_align_misses = 0;

  initial begin
    real rise;
    #1.3;
    forever begin
      HCLK = 1;
      #(HCLK_PERIOD / 2.0);
      HCLK = 0;
      #(HCLK_PERIOD / 2.0);
      if (hclk_align_edge >= 0) begin
        rise = hi_edge_time(hclk_align_edge) + ALIGN_NS;
        if (rise < $realtime) begin
          hclk_align_misses++;
          hclk_align_edge = -1;
        end else if (rise < $realtime + HCLK_PERIOD) begin
          #(rise - $realtime);
          hclk_align_edge = -1;
        end
      end
    end
  end

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("ERROR watchdog: run %s still going at %0.1f ns", test, $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic logic [17:0] line_ctrl(int line);
    return 18'h00100 + 18'(16 * line);
  endfunction

  function automatic logic [17:0] line_status(int line);
    return 18'h00104 + 18'(16 * line);
  endfunction

  function automatic logic [17:0] twiddle_low(int index);
    return 18'h10000 + 18'(8 * index);
  endfunction

  function automatic logic [17:0] twiddle_high(int index);
    return 18'h10004 + 18'(8 * index);
  endfunction

  function automatic logic [17:0] coef_address(int line, int tone);
    return 18'h20000 + 18'(16384 * line) + 18'(4 * tone);
  endfunction

  function automatic int random_coefficient();
    int pick;
    pick = $urandom_range(63);
    if (pick == 0) return -32768;
    if (pick == 1) return 32767;
    return int'($urandom_range(40000)) - 20000;
  endfunction

  function automatic logic [31:0] data_of(logic [38:0] word);
    logic [31:0] data;
    void'(decode(word, data));
    return data;
  endfunction

  task automatic wait_hi(int cycles);
    repeat (cycles) @(posedge CLK_HI);
  endtask

  task automatic wait_random_phase();
    #($urandom_range(880) * 0.001);
  endtask

  // program one line and its mirror
  task automatic set_line(int line, bit profile_lo, bit frozen, int head_step, int tone_step);
    logic [31:0] value;
    value = {16'd0, 4'(tone_step), 4'(head_step), 6'd0, frozen, profile_lo};
    host.write(line_ctrl(line), value);
    line_ctrl_value[line] = value;
    head_shift[line] = 4'(head_step);
    tone_shift[line] = 4'(tone_step);
    freeze[line] = frozen;
  endtask

  task automatic set_profile(int line, bit profile_lo);
    logic [31:0] value;
    value = line_ctrl_value[line];
    value[0] = profile_lo;
    host.write(line_ctrl(line), value);
    line_ctrl_value[line] = value;
  endtask

  task automatic clear_mirrors();
    for (int n = 0; n < 8; n++) begin
      line_ctrl_value[n] = '0;
      head_shift[n] = '0;
      tone_shift[n] = '0;
      freeze[n] = 0;
    end
  endtask

  // choose distinct tone indices for every line
  task automatic choose_tones(int limit, int count);
    bit used [4096];
    int k;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 4096; i++) used[i] = 0;
      for (int i = 0; i < count; i++) begin
        do k = $urandom_range(limit - 1); while (used[k]);
        used[k] = 1;
        tone_set[n][i] = k;
      end
      tone_set_size[n] = count;
    end
  endtask

  // tone indices of every line outside its tone set
  int spare_tone [8][8];

  task automatic choose_spare_tones(int count);
    bit used [4096];
    int k;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 4096; i++) used[i] = 0;
      for (int i = 0; i < tone_set_size[n]; i++) used[tone_set[n][i]] = 1;
      k = 0;
      for (int i = 0; i < count; i++) begin
        while (used[k]) k++;
        spare_tone[n][i] = k;
        k++;
      end
    end
  endtask

  task automatic preload_tones();
    int failed;
    int re;
    int im;
    int k;
    $display("%0.1f ns: preloading %0d coefficients per line", $realtime, tone_set_size[0]);
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < tone_set_size[n]; i++) begin
        k = tone_set[n][i];
        re = random_coefficient();
        im = random_coefficient();
        host.add(1, coef_address(n, k), pack(re, im));
        coef_word[n][k] = encode_pair(re, im);
      end
    end
    host.run_writes(failed);
    if (failed > 0) fail($sformatf("%0d preload writes refused", failed));
  endtask

  task automatic load_twiddles(bit from_formula, int words = 256);
    int failed;
    logic [63:0] word;
    if (from_formula) $display("%0.1f ns: loading %0d twiddle words", $realtime, words);
    else $display("%0.1f ns: loading %0d twiddle words of random data", $realtime, words);
    for (int i = 0; i < words; i++) begin
      word = from_formula ? twiddle_table(i) : {$urandom, $urandom};
      host.add(1, twiddle_low(i), word[31:0]);
      host.add(1, twiddle_high(i), word[63:32]);
      twiddle_word[i] = word;
    end
    host.run_writes(failed);
    if (failed > 0) fail($sformatf("%0d twiddle writes refused", failed));
  endtask

  task automatic prepare_lines(int limit, int count, int head_step, int tone_step);
    choose_tones(limit, count);
    preload_tones();
    for (int n = 0; n < 8; n++) set_line(n, 0, 0, head_step, tone_step);
  endtask

  // traffic
  task automatic start_traffic(logic [7:0] lines, int samples, int tones, int pace);
    for (int n = 0; n < 8; n++) begin
      if (lines[n]) begin
        sample_goal[n] = samples_offered[n] + samples;
        tone_goal[n] = tones_offered[n] + tones;
        tone_pace[n] = pace;
        traffic_on[n] = 1;
      end
    end
  endtask

  task automatic stop_traffic(logic [7:0] lines);
    for (int n = 0; n < 8; n++) begin
      if (lines[n]) begin
        sample_goal[n] = samples_offered[n];
        tone_goal[n] = tones_offered[n];
      end
    end
  endtask

  task automatic wait_traffic(logic [7:0] lines, int timeout);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(posedge CLK_HI);
      waited++;
      done = 1;
      for (int n = 0; n < 8; n++) begin
        if (lines[n] && !(samples_offered[n] >= sample_goal[n] && tones_offered[n] >= tone_goal[n] && phy_idle[n])) done = 0;
      end
    end while (!done && waited < timeout);
    if (!done) fail($sformatf("traffic on lines 0x%02h did not finish in %0d cycles", lines, timeout));
  endtask

  task automatic send_tones(int line, int pace, int count);
    tone_goal[line] = tones_offered[line] + count;
    tone_pace[line] = pace;
    traffic_on[line] = 1;
    wait_traffic(8'(1 << line), 20 * count + 400);
  endtask

  task automatic burst(int line, int count);
    int start;
    start = samples_offered[line];
    if (sample_goal[line] < start + count + 2) sample_goal[line] = start + count + 2;
    sample_gap[line] = 1;
    wait_hi(4 * count);
    while (samples_offered[line] < start + count) wait_hi(1);
    sample_gap[line] = 0;
  endtask

  task automatic wait_crossing_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      host.read(HOST_STATUS, data);
      polls++;
    end while (!data[0] && polls < 100);
    if (!data[0]) fail("CROSSING_READY stays 0");
  endtask

  // switch one line, the host write and the PHY request in the order given
  task automatic switch_line(int line, bit lo, bit host_first);
    logic [31:0] status;
    int waited;
    $display("%0.1f ns: line %0d to %0d, %0s first", $realtime, line, lo ? 106 : 212, host_first ? "host" : "PHY");
    if (host_first) begin
      set_profile(line, lo);
      wait_hi(40);
      if (clk_lo[line] == lo) fail($sformatf("line %0d switched on the host write alone", line));
      want_lo[line] = lo;
    end else begin
      want_lo[line] = lo;
      waited = 0;
      while (phy_lo[line] != lo && waited < 4000) begin
        wait_hi(1);
        waited++;
      end
      wait_hi(40);
      if (clk_lo[line] == lo) fail($sformatf("line %0d switched on the PHY request alone", line));
      set_profile(line, lo);
    end
    waited = 0;
    while ((clk_lo[line] != lo || phy_clock_lo[line] != lo) && waited < 4000) begin
      wait_hi(1);
      waited++;
    end
    if (clk_lo[line] != lo) fail($sformatf("line %0d did not switch", line));
    host.read(line_status(line), status);
    if (status[2] != lo) fail($sformatf("LINE_STATUS[%0d].CLK_LO reads %0d", line, status[2]));
  endtask

  // bring every line back after rst_n
  task automatic recover_lines(logic [7:0] keep_request);
    int waited;
    bit done;
    for (int n = 0; n < 8; n++) begin
      if (!keep_request[n]) want_lo[n] = 0;
    end
    waited = 0;
    do begin
      wait_hi(1);
      waited++;
      done = 1;
      for (int n = 0; n < 8; n++) begin
        if (!keep_request[n] && (phy_lo[n] || clk_lo[n] || phy_clock_lo[n])) done = 0;
      end
    end while (!done && waited < 4000);
    for (int n = 0; n < 8; n++) begin
      if (!keep_request[n] && (phy_lo[n] || clk_lo[n] || phy_clock_lo[n])) begin
        fail($sformatf("line %0d did not return to CLK_HI after rst_n: line_phy_lo %0d, line_clk_lo %0d, PHY clock %0d", n,
                       phy_lo[n], clk_lo[n], phy_clock_lo[n]));
      end
    end
  endtask

  // reread every coefficient that a reset may have caught in the middle of its increment
  task automatic resolve_uncertain();
    logic [31:0] data;
    int count;
    count = 0;
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 4096; k++) begin
        if (coef_uncertain[n][k]) begin
          host.read(coef_address(n, k), data);
          if (data == data_of(coef_alternate[n][k])) begin
            coef_word[n][k] = coef_alternate[n][k];
          end else if (data != data_of(coef_word[n][k])) begin
            fail($sformatf("COEF[%0d][%0d] is 0x%08h after the reset, neither 0x%08h nor 0x%08h", n, k, data,
                           data_of(coef_word[n][k]), data_of(coef_alternate[n][k])));
            coef_word[n][k] = encode(data);
          end
          coef_uncertain[n][k] = 0;
          count++;
        end
      end
    end
    $display("%0.1f ns: %0d coefficients reread after the reset", $realtime, count);
  endtask

  // stop the PHYs with the reset, and drop their profile requests unless told to keep them
  task automatic begin_rst_n(logic [7:0] keep_request);
    rst_n = 0;
    for (int n = 0; n < 8; n++) begin
      traffic_on[n] = 0;
      if (!keep_request[n]) want_lo[n] = 0;
    end
  endtask

  // hold rst_n low for the given number of CLK_HI periods, from any phase
  task automatic pulse_rst_n(int cycles);
    begin_rst_n(8'h00);
    #(cycles * hi_period);
    rst_n = 1;
    clear_mirrors();
  endtask

  task automatic pulse_hresetn(int cycles);
    @(posedge HCLK);
    #0.2;
    HRESETn = 0;
    repeat (cycles) @(posedge HCLK);
    #0.2;
    HRESETn = 1;
  endtask

  task automatic reset_block();
    rst_n = 0;
    HRESETn = 0;
    wait_hi(40);
    @(posedge HCLK);
    #0.2;
    HRESETn = 1;
    #3.0;
    rst_n = 1;
    clear_mirrors();
    wait_crossing_ready();
    host.expect_read(ID, ID_VALUE);
    $display("%0.1f ns: out of reset", $realtime);
  endtask

  // runs

  task automatic test_workload();
    real interval;
    real worst_interval;
    int tone_latency;
    int head_latency;
    logic [31:0] status;
    logic [31:0] value;

    prepare_lines(4096, 24, 7, 2);

    // The traffic ends long before pass A passes tone 1024, so the engine reads no twiddle word past 31 in this run.
    load_twiddles(1, 32);
    host.write(WINDOW_CTRL, 32'h0000_0144);

    $display("%0.1f ns: workload, eight lines at the sample cadence and one tone every four cycles", $realtime);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    start_traffic(8'hFF, 600, 400, PACED);
    wait_hi(600);
    host.read(WINDOW_STATUS, status);
    if (!status[0] || status[6:4] != 3'd2) fail($sformatf("WINDOW_STATUS 0x%08h, expected a visit of line 2", status));
    host.expect_read(line_status(2), 32'h2, 32'h2);
    host.expect_read(line_status(6), 32'h0, 32'h2);
    wait_traffic(8'hFF, 40000);

    // offer tones back to back, with host writes to other words of the same banks, refused on the visited line
    $display("%0.1f ns: workload, tones offered back to back beside host writes", $realtime);
    start_traffic(8'hFF, 300, 240, BACK_TO_BACK);
    choose_spare_tones(8);
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < 8; n++) begin
        value = pack(random_coefficient(), random_coefficient());
        host.add(1, coef_address(n, spare_tone[n][i]), value);
        if (n != 2) coef_word[n][spare_tone[n][i]] = encode(value);
      end
    end
    host.run();
    for (int i = 0; i < 64; i++) begin
      if (host.result_response[i] != (i % 8 == 2 ? ERROR : OKAY)) begin
        fail($sformatf("write %0d beside the traffic got %0d", i, host.result_response[i]));
      end
    end
    wait_traffic(8'hFF, 40000);
    for (int n = 0; n < 8; n++) begin
      if (n != 2) host.expect_read(coef_address(n, spare_tone[n][n]), data_of(coef_word[n][spare_tone[n][n]]));
    end
    $display("FIGURE traffic_end_ns %0.1f", $realtime);

    worst_interval = 0.0;
    tone_latency = 0;
    head_latency = 0;
    for (int n = 0; n < 8; n++) begin
      if (interval_count[n] < 100) begin
        fail($sformatf("line %0d: only %0d tone intervals measured", n, interval_count[n]));
      end else begin
        interval = real'(interval_cycles[n]) / interval_count[n];
        if (interval > worst_interval) worst_interval = interval;
      end
      if (tone_latency_worst[n] > tone_latency) tone_latency = tone_latency_worst[n];
      if (head_latency_worst[n] > head_latency) head_latency = head_latency_worst[n];
      if (early_update_misses[n] == 0 || late_update_misses[n] == 0) begin
        fail($sformatf("line %0d: the head outputs do not tell the tap update timing apart", n));
      end
    end
    $display("FIGURE tone_interval_cycles %0.3f", worst_interval);
    $display("FIGURE tone_latency_cycles %0d", tone_latency);
    $display("FIGURE head_latency_cycles %0d", head_latency);
    if (worst_interval > 4.0 || worst_interval == 0.0) fail($sformatf("tone interval %0.3f cycles", worst_interval));
    if (tone_latency > 15 || tone_latency == 0) fail($sformatf("tone latency %0d cycles", tone_latency));
    if (head_latency > 11 || head_latency == 0) fail($sformatf("head latency %0d cycles", head_latency));
  endtask

  task automatic check_rates(logic [7:0] lines);
    real interval;
    for (int n = 0; n < 8; n++) begin
      if (lines[n]) begin
        if (interval_count[n] == 0) begin
          fail($sformatf("line %0d: no tone interval measured", n));
        end else begin
          interval = real'(interval_cycles[n]) / interval_count[n];
          if (interval > 4.0) fail($sformatf("line %0d: a tone every %0.3f lane cycles", n, interval));
        end
        if (tone_latency_worst[n] > 15) fail($sformatf("line %0d: tone latency %0d lane cycles", n, tone_latency_worst[n]));
        $display("line %0d: %0.3f cycles a tone, tone latency %0d, head latency %0d, clean latency %0d", n,
                 interval_count[n] > 0 ? real'(interval_cycles[n]) / interval_count[n] : 0.0, tone_latency_worst[n],
                 head_latency_worst[n], clean_latency_worst[n]);
      end
    end
  endtask

  task automatic test_profile106();
    logic [31:0] status;
    prepare_lines(2048, 16, 6, 3);
    mux_want_lo = 1;

    // move every line while the others carry traffic
    start_traffic(8'hFF, 1000000, 1000000, PACED);
    for (int n = 0; n < 8; n++) switch_line(n, 1, n % 2 == 0);
    stop_traffic(8'hFF);
    wait_traffic(8'hFF, 8000);
    $display("%0.1f ns: traffic with every line on CLK_LO", $realtime);
    start_traffic(8'hFF, 300, 200, PACED);
    wait_traffic(8'hFF, 40000);
    start_traffic(8'hFF, 150, 160, BACK_TO_BACK);
    wait_traffic(8'hFF, 40000);
    check_rates(8'hFF);
    for (int n = 0; n < 8; n++) host.expect_read(line_status(n), 32'h4, 32'h7);
  endtask

  task automatic test_mixed();
    prepare_lines(2048, 16, 8, 1);
    mux_want_lo = 1;
    start_traffic(8'hFF, 1000000, 1000000, PACED);
    switch_line(0, 1, 1);
    switch_line(2, 1, 0);
    switch_line(5, 1, 1);
    switch_line(7, 1, 0);
    stop_traffic(8'hFF);
    wait_traffic(8'hFF, 8000);
    $display("%0.1f ns: traffic with lines 0, 2, 5 and 7 on CLK_LO", $realtime);
    start_traffic(8'hFF, 300, 200, PACED);
    wait_traffic(8'hFF, 40000);
    start_traffic(8'hFF, 150, 160, BACK_TO_BACK);
    wait_traffic(8'hFF, 40000);
    check_rates(8'hFF);
    for (int n = 0; n < 8; n++) begin
      host.expect_read(line_status(n), (n == 0 || n == 2 || n == 5 || n == 7) ? 32'h4 : 32'h0, 32'h7);
    end
  endtask

  // take line 3 from 212 to 106 and back three times, then every line once, under traffic on every line
  task automatic test_switch(bit host_first);
    prepare_lines(2048, 16, 7, 2);
    start_traffic(8'hFF, 1000000, 1000000, PACED);
    wait_hi(300);
    for (int round = 0; round < 3; round++) begin
      tone_pace[3] = round == 1 ? BACK_TO_BACK : PACED;
      mux_want_lo = 1;
      switch_line(3, 1, host_first);
      wait_hi(150 + $urandom_range(7));
      mux_want_lo = 0;
      switch_line(3, 0, host_first);
      wait_hi(150 + $urandom_range(7));
    end
    // switch each line to 106 with its last sample still in the head, and back with only tones
    for (int n = 0; n < 8; n++) begin
      tone_goal[n] = tones_offered[n];
      tight_stop[n] = 1;
      wait_hi(40);
      switch_line(n, 1, host_first);
      tight_stop[n] = 0;
      tone_goal[n] = 1000000;
      sample_goal[n] = samples_offered[n];
      wait_hi(40 + $urandom_range(7));
      switch_line(n, 0, host_first);
      sample_goal[n] = 1000000;
    end
    stop_traffic(8'hFF);
    wait_traffic(8'hFF, 4000);
    for (int n = 0; n < 8; n++) begin
      if (phy_switches[n] != (n == 3 ? 8 : 2)) fail($sformatf("line %0d made %0d switches", n, phy_switches[n]));
    end
    for (int n = 0; n < 8; n++) begin
      $display("line %0d: %0d samples and %0d tones sent, %0d and %0d checked", n, samples_offered[n], tones_accepted[n],
               samples_checked[n], tones_checked[n]);
      if (samples_checked[n] != samples_offered[n] || samples_dropped[n] != 0) fail($sformatf("line %0d lost samples", n));
      if (tones_checked[n] != tones_accepted[n]) fail($sformatf("line %0d lost tones", n));
    end
  endtask

  task automatic test_reset_each();
    logic [31:0] data;
    logic [31:0] held;
    int response;
    int waits;
    int failed;

    prepare_lines(2048, 16, 7, 2);
    switch_line(1, 1, 1);
    switch_line(6, 1, 0);
    mux_want_lo = 1;

    // apply rst_n alone, with lines 1 and 6 on CLK_LO
    $display("%0.1f ns: rst_n alone in mid-traffic", $realtime);
    start_traffic(8'hFF, 1000000, 1000000, PACED);
    wait_hi(300);
    host.write(ECC_INJECT, 32'h0000_1A21);
    realign_delay[6] = 1000;
    wait_hi(40);
    wait_random_phase();
    begin_rst_n(8'b0100_0000);
    #15.0;
    host.expect_read(ID, ID_VALUE);
    host.expect_read(HOST_STATUS, 32'h0, 32'h1);
    host.expect_error(0, line_ctrl(0));
    wait_hi(2 * RST_N_CYCLES);
    @(negedge HCLK);
    rst_n = 1;
    clear_mirrors();

    // try an access in the first HCLK cycle after the release
    host.transfer(1, line_ctrl(5), 32'h0000_3405, 3'd2, response, data, waits, 1);
    if (response != ERROR) fail("write in the first cycle after rst_n was not refused");
    wait_crossing_ready();

    // ask for 106 again from the host before the PHY of line 6 has followed the reset
    set_profile(6, 1);
    wait_hi(150);
    if (clk_lo[6]) fail("line 6 switched on a stale line_phy_lo");
    if (!phy_lo[6]) fail("line 6 PHY followed the reset before the stale case was tried");
    host.expect_read(ECC_INJECT, 32'h0);
    for (int n = 0; n < 8; n++) host.expect_read(line_ctrl(n), n == 6 ? 32'h1 : 32'h0);
    realign_delay[6] = 0;
    recover_lines(8'b0100_0000);
    begin
      int waited;
      waited = 0;
      while ((!clk_lo[6] || !phy_clock_lo[6]) && waited < 4000) begin
        wait_hi(1);
        waited++;
      end
      if (!clk_lo[6]) fail("line 6 did not return to CLK_LO once its PHY asked again");
    end
    resolve_uncertain();
    for (int n = 0; n < 8; n++) set_line(n, n == 6, 0, 5, 1);
    for (int n = 0; n < 8; n++) traffic_on[n] = 1;
    wait_hi(600);

    // apply HRESETn alone, the lanes running on, so that a replayed clear would show in SAMPLE_DROP
    $display("%0.1f ns: HRESETn alone in mid-traffic", $realtime);
    burst(2, 3);
    wait_hi(40);
    host.expect_read(line_status(2), 32'h1, 32'h1);
    host.write(line_status(2), 32'h1);
    host.expect_read(line_status(2), 32'h0, 32'h1);
    host.write(line_status(2), 32'h1);
    burst(2, 3);
    wait_hi(40);
    pulse_hresetn(2 * HRESETN_CYCLES);
    host.transfer(0, ID, 32'h0, 3'd2, response, data, waits, 1);
    if (response != OKAY || data != ID_VALUE || waits != 0) fail("ID read in the first cycle after HRESETn failed");
    wait_crossing_ready();
    host.expect_read(line_status(2), 32'h1, 32'h1);
    for (int n = 0; n < 8; n++) host.expect_read(line_ctrl(n), line_ctrl_value[n]);

    // check that a CLK_HI-side access in the first cycle after HRESETn is refused and never carried out
    host.write(ECC_INJECT, 32'h0000_0305);
    pulse_hresetn(HRESETN_CYCLES);
    host.transfer(1, ECC_INJECT, 32'h0000_1A21, 3'd2, response, data, waits, 1);
    if (response != ERROR) fail("CLK_HI-side write in the first cycle after HRESETn was not refused");
    wait_crossing_ready();
    wait_hi(200);
    host.expect_read(ECC_INJECT, 32'h0000_0305);

    // cut a CLK_HI-side write with HRESETn, which must take effect at most once
    $display("%0.1f ns: HRESETn during a crossing", $realtime);
    fork
      host.transfer(1, ECC_INJECT, 32'h0000_2C07, 3'd2, response, data, waits);
      begin
        @(posedge HCLK);
        @(posedge HCLK);
        #1.1;
        HRESETn = 0;
        repeat (HRESETN_CYCLES + 1) @(posedge HCLK);
        #0.2;
        HRESETn = 1;
      end
    join
    wait_crossing_ready();
    host.read(ECC_INJECT, held);
    if (held != 32'h0000_0305 && held != 32'h0000_2C07) fail($sformatf("ECC_INJECT reads 0x%08h after HRESETn", held));
    wait_hi(300);
    host.expect_read(ECC_INJECT, held);

    // cut a waiting write with rst_n
    $display("%0.1f ns: rst_n during a crossing", $realtime);
    fork
      host.transfer(1, ECC_INJECT, 32'h0000_0B03, 3'd2, response, data, waits);
      begin
        @(posedge HCLK);
        #1.7;
        pulse_rst_n(2 * RST_N_CYCLES);
      end
    join
    if (response == ABORTED) fail("write cut by rst_n got no answer");
    wait_crossing_ready();
    host.expect_read(ECC_INJECT, 32'h0);
    recover_lines(8'h00);
    resolve_uncertain();
    for (int n = 0; n < 8; n++) set_line(n, 0, 0, 6, 2);
    start_traffic(8'hFF, 200, 100, PACED);
    wait_traffic(8'hFF, 20000);

    // Hold a COEF write of line 3 behind its lane's increments, which all go to the even bank, and cut it with HRESETn.
    // The write may land later, once, but the next write, to line 5, must never land in line 3 as well.
    $display("%0.1f ns: HRESETn during a COEF write held by lane increments", $realtime);
    for (int i = 0; i < 16; i++) begin
      tone_set[3][i] = 2 * (512 + 37 * i);
      host.add(1, coef_address(3, tone_set[3][i]), 32'h0101_0101 * i);
      coef_word[3][tone_set[3][i]] = encode(32'h0101_0101 * i);
    end
    tone_set_size[3] = 16;
    host.add(1, coef_address(3, 2000), 32'h1357_0000);
    host.add(1, coef_address(3, 2002), 32'h2468_0000);
    host.add(1, coef_address(5, 2002), 32'h0000_2468);
    host.run_writes(failed);
    if (failed > 0) fail($sformatf("%0d writes refused", failed));
    start_traffic(8'h08, 1000000, 1000000, BACK_TO_BACK);
    wait_hi(200);
    fork
      host.transfer(1, coef_address(3, 2000), 32'h0000_1357, 3'd2, response, data, waits);
      begin
        repeat (4) @(posedge HCLK);
        #0.2;
        HRESETn = 0;
        repeat (HRESETN_CYCLES) @(posedge HCLK);
        #0.2;
        HRESETn = 1;
      end
    join
    stop_traffic(8'h08);
    wait_crossing_ready();
    host.transfer(1, coef_address(5, 2002), 32'h5555_2468, 3'd2, response, data, waits);
    $display("%0.1f ns: write to line 5 after the cut one: response %0d after %0d wait states", $realtime, response, waits);
    if (response != OKAY) fail("write after the cut COEF write was refused");
    wait_traffic(8'h08, 8000);
    host.read(coef_address(3, 2000), data);
    if (data != 32'h1357_0000 && data != 32'h0000_1357) fail($sformatf("COEF[3][2000] reads 0x%08h after HRESETn", data));
    host.expect_read(coef_address(3, 2002), 32'h2468_0000);
    host.expect_read(coef_address(5, 2002), 32'h5555_2468);
  endtask

  // apply one reset at its minimum length from a state that the run has wandered into
  task automatic minimum_reset(int kind);
    realtime overlap;
    case (kind)
      0: begin
        $display("%0.1f ns: rst_n alone for %0d CLK_HI cycles", $realtime, RST_N_CYCLES);
        pulse_rst_n(RST_N_CYCLES);
      end
      1: begin
        $display("%0.1f ns: HRESETn alone for %0d HCLK cycles", $realtime, HRESETN_CYCLES);
        pulse_hresetn(HRESETN_CYCLES);
      end
      default: begin
        overlap = $urandom_range(12000) * 0.001;
        $display("%0.1f ns: rst_n and HRESETn together, %0.3f ns apart", $realtime, overlap);
        fork
          pulse_rst_n(RST_N_CYCLES);
          begin
            #(overlap);
            pulse_hresetn(HRESETN_CYCLES);
          end
        join
      end
    endcase
  endtask

  task automatic test_reset_min();
    logic [31:0] held;
    logic [31:0] coef_value;
    logic [31:0] data;
    int response;
    int waits;
    int span;
    bit lo;

    prepare_lines(2048, 16, 7, 2);

    // reset from states reached by traffic and switches
    for (int episode = 0; episode < 6; episode++) begin
      for (int n = 0; n < 8; n++) begin
        lo = $urandom_range(1);
        if (clk_lo[n] != lo && n != episode) switch_line(n, lo, $urandom_range(1));
      end
      mux_want_lo = clk_lo[0];
      start_traffic(8'hFF, 1000000, 1000000, $urandom_range(1));
      wait_hi(100 + $urandom_range(300));

      // start a switch on one line that the reset may cut
      want_lo[episode] = !clk_lo[episode];
      line_ctrl_value[episode][0] = !clk_lo[episode];
      host.write(line_ctrl(episode), line_ctrl_value[episode]);
      wait_hi($urandom_range(60));
      wait_random_phase();
      host.write(ECC_INJECT, 32'h0000_0102);
      minimum_reset(episode % 3);

      wait_crossing_ready();
      if (episode % 3 == 1) begin
        host.expect_read(ECC_INJECT, 32'h0000_0102);
        for (int n = 0; n < 8; n++) host.expect_read(line_ctrl(n), line_ctrl_value[n]);
        stop_traffic(8'hFF);
        wait_traffic(8'hFF, 8000);
        for (int n = 0; n < 8; n++) begin
          if (clk_lo[n] != want_lo[n]) switch_line(n, want_lo[n], 1);
        end
      end else begin
        host.expect_read(ECC_INJECT, 32'h0);
        recover_lines(8'h00);
        resolve_uncertain();
        for (int n = 0; n < 8; n++) set_line(n, 0, 0, 7, 2);
        start_traffic(8'hFF, 60, 30, PACED);
        wait_traffic(8'hFF, 8000);
      end
    end
    stop_traffic(8'hFF);
    wait_traffic(8'hFF, 8000);

    // Cut a crossing with each reset at every CLK_HI cycle, the crossing a register write, and at every fourth cycle a
    // coefficient read or write. Kinds 1 and 4 use HRESETn, the others rst_n.
    host.write(ECC_INJECT, 32'h0000_0305);
    host.transfer(1, ECC_INJECT, 32'h0000_0305, 3'd2, response, data, waits);
    span = int'((waits + 2) * HCLK_PERIOD / hi_period) + 2;
    $display("%0.1f ns: resets across a crossing of %0d HCLK cycles, %0d CLK_HI offsets", $realtime, waits + 1, span);
    coef_value = 32'h1234_5678;
    host.write(coef_address(7, 4000), coef_value);
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = 0; offset < span; offset += kind < 2 ? 1 : 4) begin
        realtime address_before;
        logic [31:0] new_value;
        logic [31:0] word;
        new_value = {8'hA5, 8'(kind), 16'(offset)};
        host.write(ECC_INJECT, 32'h0000_0305);
        address_before = host.last_address_time;
        fork
          begin
            if (kind < 2) host.transfer(1, ECC_INJECT, 32'h0000_2C07, 3'd2, response, data, waits);
            else if (kind == 2) host.transfer(0, coef_address(7, 4000), 32'h0, 3'd2, response, data, waits);
            else host.transfer(1, coef_address(7, 4000), new_value, 3'd2, response, data, waits);
          end
          begin
            while (host.last_address_time == address_before) #0.05;
            @(posedge HCLK);
            wait_hi(offset);
            #0.1;
            if (kind == 1 || kind == 4) begin
              HRESETn = 0;
              repeat (HRESETN_CYCLES) @(posedge HCLK);
              #0.2;
              HRESETn = 1;
            end else begin
              pulse_rst_n(RST_N_CYCLES);
            end
          end
        join
        if (kind != 1 && kind != 4 && response == ABORTED) fail($sformatf("transfer cut by rst_n got no answer, kind %0d", kind));
        if (kind == 2 && response == OKAY && data != coef_value) fail($sformatf("COEF read cut by rst_n gave 0x%08h", data));
        wait_crossing_ready();

        // check that rst_n clears ECC_INJECT and HRESETn keeps it or lets the write in flight through once
        host.read(ECC_INJECT, held);
        if ((kind == 0 || kind == 2 || kind == 3) && held != 32'h0) begin
          fail($sformatf("ECC_INJECT 0x%08h, kind %0d offset %0d", held, kind, offset));
        end
        if (kind == 1 && held != 32'h0000_0305 && held != 32'h0000_2C07) begin
          fail($sformatf("ECC_INJECT 0x%08h at offset %0d", held, offset));
        end
        if (kind == 4 && held != 32'h0000_0305) fail($sformatf("ECC_INJECT 0x%08h, kind 4 offset %0d", held, offset));
        host.read(coef_address(7, 4000), word);
        if (kind >= 3 && word == new_value) coef_value = new_value;
        if (word != coef_value) begin
          fail($sformatf("COEF[7][4000] 0x%08h, expected 0x%08h, kind %0d offset %0d", word, coef_value, kind, offset));
        end

        // check that nothing lands late
        wait_hi(20);
        host.expect_read(ECC_INJECT, held);
        host.expect_read(coef_address(7, 4000), coef_value);
      end
    end

    // run traffic once more after all the resets
    recover_lines(8'h00);
    resolve_uncertain();
    for (int n = 0; n < 8; n++) set_line(n, 0, 0, 7, 2);
    start_traffic(8'hFF, 150, 100, PACED);
    wait_traffic(8'hFF, 20000);
  endtask

  task automatic test_host();
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] old_word;
    int response;
    int waits;
    int failed;
    int tones [8][16];
    int count;
    int k;

    $display("%0.1f ns: identity and status", $realtime);
    host.transfer(0, ID, 32'h0, 3'd2, response, data, waits);
    if (response != OKAY || data != ID_VALUE || waits != 0) fail($sformatf("ID 0x%08h after %0d wait states", data, waits));
    host.expect_read(HOST_STATUS, 32'h1);
    host.write(ID, 32'h0);
    host.write(HOST_STATUS, 32'h0);
    host.expect_read(ID, ID_VALUE);
    host.idle_cycle(2'b00);
    host.idle_cycle(2'b01);

    $display("%0.1f ns: CLK_HI-side registers", $realtime);
    for (int n = 0; n < 8; n++) begin
      value = $urandom;
      value[0] = 0;
      host.write(line_ctrl(n), value);
      host.expect_read(line_ctrl(n), value & 32'h0000_FF03);
      host.expect_read(line_status(n), 32'h0);
      host.write(line_status(n), 32'hFFFF_FFFF);
      host.expect_read(line_status(n), 32'h0);
    end
    host.write(line_ctrl(3), 32'h0000_0001);
    wait_hi(60);
    if (clk_lo[3]) fail("line 3 switched with no PHY request");
    host.write(line_ctrl(3), 32'h0);
    host.write(WINDOW_CTRL, 32'hFFFF_FEA5);
    host.expect_read(WINDOW_CTRL, 32'h0000_00A5);
    host.write(WINDOW_CTRL, 32'h0);
    host.expect_read(WINDOW_STATUS, 32'h0);
    host.write(WINDOW_STATUS, 32'hFFFF_FFFF);
    host.expect_read(WINDOW_STATUS, 32'h0);
    host.write(ECC_INJECT, 32'hFFFF_FFFF);
    host.expect_read(ECC_INJECT, 32'h0000_7F7F);
    host.write(ECC_INJECT, 32'h0);
    host.expect_read(ECC_INJECT, 32'h0);
    host.expect_read(ECC_CORRECTED, 32'h0);
    host.expect_read(ECC_UNCORRECTABLE, 32'h0);

    $display("%0.1f ns: coefficient preload and readback", $realtime);
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 16; i++) begin
        if (i < 4) tones[n][i] = i == 0 ? 0 : i == 1 ? 1 : i == 2 ? 4094 : 4095;
        else tones[n][i] = 4 + 16 * i + n;
        value = pack(random_coefficient(), random_coefficient());
        host.add(1, coef_address(n, tones[n][i]), value);
        coef_word[n][tones[n][i]] = encode(value);
        tone_set[n][i] = tones[n][i];
      end
      tone_set_size[n] = 16;
    end
    host.run_writes(failed);
    if (failed > 0) fail($sformatf("%0d coefficient writes refused", failed));
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 16; i++) host.add(0, coef_address(n, tones[n][i]), 32'h0);
    end
    host.run();
    count = 0;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 16; i++) begin
        if (host.result_response[count] != OKAY || host.result_data[count] != data_of(coef_word[n][tones[n][i]])) begin
          fail($sformatf("COEF[%0d][%0d] reads 0x%08h, expected 0x%08h", n, tones[n][i], host.result_data[count],
                         data_of(coef_word[n][tones[n][i]])));
        end
        count++;
      end
    end

    // time one write and one read with the store idle
    host.transfer(1, coef_address(2, tones[2][5]), data_of(coef_word[2][tones[2][5]]), 3'd2, response, data, waits);
    $display("%0.1f ns: coefficient write without contention: %0d wait states", $realtime, waits);
    host.transfer(0, coef_address(2, tones[2][5]), 32'h0, 3'd2, response, data, waits);
    $display("%0.1f ns: coefficient read without contention: %0d wait states", $realtime, waits);
    if (response != OKAY || data != data_of(coef_word[2][tones[2][5]])) fail("idle coefficient read");

    // run the lanes on the preloaded words, frozen and then adapting
    for (int n = 0; n < 8; n++) set_line(n, 0, 1, 4, 3);
    start_traffic(8'hFF, 40, 32, PACED);
    wait_traffic(8'hFF, 8000);
    for (int n = 0; n < 8; n++) host.expect_read(coef_address(n, tones[n][5]), data_of(coef_word[n][tones[n][5]]));
    for (int n = 0; n < 8; n++) set_line(n, 0, 0, 4, 3);
    start_traffic(8'hFF, 40, 32, PACED);
    wait_traffic(8'hFF, 8000);
    for (int n = 0; n < 8; n++) host.expect_read(coef_address(n, tones[n][5]), data_of(coef_word[n][tones[n][5]]));

    $display("%0.1f ns: twiddle table load and readback", $realtime);
    load_twiddles(0);
    for (int i = 0; i < 256; i++) begin
      host.add(0, twiddle_low(i), 32'h0);
      host.add(0, twiddle_high(i), 32'h0);
    end
    host.run();
    for (int i = 0; i < 256; i++) begin
      if (host.result_response[2 * i] != OKAY || host.result_data[2 * i] != twiddle_word[i][31:0] ||
          host.result_response[2 * i + 1] != OKAY || host.result_data[2 * i + 1] != twiddle_word[i][63:32]) begin
        fail($sformatf("TWIDDLE[%0d] reads 0x%08h_%08h, expected 0x%016h", i, host.result_data[2 * i + 1],
                       host.result_data[2 * i], twiddle_word[i]));
      end
    end
    old_word = twiddle_word[7];
    host.write(twiddle_low(7), 32'h1357_9BDF);
    host.expect_read(twiddle_low(7), old_word[31:0]);
    host.expect_read(twiddle_high(7), old_word[63:32]);
    host.write(twiddle_high(7), 32'h2468_ACE0);
    twiddle_word[7] = 64'h2468_ACE0_1357_9BDF;
    host.expect_read(twiddle_low(7), 32'h1357_9BDF);
    host.expect_read(twiddle_high(7), 32'h2468_ACE0);

    $display("%0.1f ns: unmapped addresses and wrong sizes", $realtime);
    host.write(line_ctrl(2), 32'h0000_5A02);
    check_unmapped(18'h00008);
    check_unmapped(18'h000FC);
    check_unmapped(18'h00108);
    check_unmapped(18'h0010C);
    check_unmapped(18'h00180);
    check_unmapped(18'h001F4);
    check_unmapped(18'h00208);
    check_unmapped(18'h00280);
    check_unmapped(18'h0030C);
    check_unmapped(18'h00400);
    check_unmapped(18'h08000);
    check_unmapped(18'h0FFFC);
    check_unmapped(18'h10800);
    check_unmapped(18'h1FFFC);
    host.expect_error(1, line_ctrl(2), 32'h0000_FFFF, 3'd0);
    host.expect_error(1, line_ctrl(2), 32'h0000_FFFF, 3'd1);
    host.expect_error(1, line_ctrl(2), 32'h0000_FFFF, 3'd3);
    host.expect_error(0, ID, 32'h0, 3'd1);
    host.expect_error(0, coef_address(1, 9), 32'h0, 3'd0);
    host.expect_error(1, line_ctrl(2) + 18'd1, 32'h0000_FFFF);
    host.expect_error(1, line_ctrl(2) + 18'd2, 32'h0000_FFFF);
    host.expect_error(0, ID + 18'd2);
    host.expect_error(1, coef_address(1, 9) + 18'd3, 32'h0);
    host.expect_read(line_ctrl(2), 32'h0000_5A02);

    // run back-to-back transfers to both sides, one of them refused
    host.add(0, ID, 32'h0);
    host.add(1, line_ctrl(4), 32'h0000_3301);
    host.add(0, line_ctrl(4), 32'h0);
    host.add(1, line_ctrl(4), 32'h0000_FFFF, 3'd1);
    host.add(0, HOST_STATUS, 32'h0);
    host.add(1, line_ctrl(4), 32'h0000_4400, 3'd2, 2'b11);
    host.add(0, line_ctrl(4), 32'h0);
    host.run();
    if (host.result_response[0] != OKAY || host.result_data[0] != ID_VALUE) fail("pipelined ID read");
    if (host.result_response[1] != OKAY) fail("pipelined LINE_CTRL write");
    if (host.result_response[2] != OKAY || host.result_data[2] != 32'h0000_3301) fail("pipelined LINE_CTRL read");
    if (host.result_response[3] != ERROR) fail("pipelined halfword write not refused");
    if (host.result_response[4] != OKAY || host.result_data[4] != 32'h1) fail("pipelined HOST_STATUS read");
    if (host.result_response[5] != OKAY) fail("SEQ write refused");
    if (host.result_response[6] != OKAY || host.result_data[6] != 32'h0000_4400) fail("read after the SEQ write");
    host.write(line_ctrl(4), 32'h0);
    wait_hi(60);
    if (clk_lo[4]) fail("line 4 switched with no PHY request");
    for (int n = 0; n < 8; n++) set_line(n, 0, 0, 4, 3);
  endtask

  task automatic check_unmapped(logic [17:0] address);
    host.expect_error(0, address);
    host.expect_error(1, address, 32'hFFFF_FFFF);
  endtask

  task automatic expect_counters(int corrected, int uncorrectable);
    wait_hi(20);
    host.expect_read(ECC_CORRECTED, 32'(corrected));
    host.expect_read(ECC_UNCORRECTABLE, 32'(uncorrectable));
  endtask

  task automatic test_ecc();
    int bits [8];
    int pairs [5][2];
    int corrected;
    int uncorrectable;
    logic [31:0] value;
    int k;
    int single_tone;
    int single_frozen_tone;
    int double_tone;

    bits = '{0, 7, 15, 16, 31, 32, 35, 38};
    pairs = '{'{0, 1}, '{3, 20}, '{5, 33}, '{32, 38}, '{31, 16}};

    // count nothing for clean words, read by lanes, increments and the host on every line
    $display("%0.1f ns: clean traffic on every line", $realtime);
    prepare_lines(4096, 16, 6, 2);
    host.write(ECC_CORRECTED, 32'h0);
    host.write(ECC_UNCORRECTABLE, 32'h0);
    start_traffic(8'hFF, 40, 48, PACED);
    wait_traffic(8'hFF, 8000);
    for (int n = 0; n < 8; n++) host.expect_read(coef_address(n, tone_set[n][3]), data_of(coef_word[n][tone_set[n][3]]));
    corrected = 0;
    uncorrectable = 0;
    expect_counters(0, 0);

    $display("%0.1f ns: single-bit errors", $realtime);
    for (int i = 0; i < 8; i++) begin
      k = 200 + i;
      value = pack(random_coefficient(), random_coefficient());
      host.write(ECC_INJECT, 32'h40 | 32'(bits[i]));
      host.write(coef_address(4, k), value);
      coef_word[4][k] = encode(value) ^ (39'd1 << bits[i]);
      host.expect_read(ECC_INJECT, 32'(bits[i]));
      host.expect_read(coef_address(4, k), value);
      host.expect_read(coef_address(4, k), value);
      corrected += 2;
      expect_counters(corrected, uncorrectable);
    end

    $display("%0.1f ns: double-bit errors", $realtime);
    for (int i = 0; i < 5; i++) begin
      k = 300 + i;
      value = pack(random_coefficient(), random_coefficient());
      host.write(ECC_INJECT, 32'h4040 | 32'(pairs[i][0]) | (32'(pairs[i][1]) << 8));
      host.write(coef_address(4, k), value);
      coef_word[4][k] = encode(value) ^ (39'd1 << pairs[i][0]) ^ (39'd1 << pairs[i][1]);
      host.expect_error(0, coef_address(4, k));
      uncorrectable++;
      expect_counters(corrected, uncorrectable);
    end

    // check that bit numbers past the word, and one bit named twice, leave the word clean
    value = pack(1234, -4321);
    host.write(ECC_INJECT, 32'h0000_006D);
    host.write(coef_address(4, 400), value);
    coef_word[4][400] = encode(value);
    host.write(ECC_INJECT, 32'h0000_4949);
    host.write(coef_address(4, 401), value);
    coef_word[4][401] = encode(value);
    host.expect_read(coef_address(4, 400), value);
    host.expect_read(coef_address(4, 401), value);
    host.expect_read(ECC_INJECT, 32'h0000_0909);
    expect_counters(corrected, uncorrectable);

    $display("%0.1f ns: lane reads of damaged words", $realtime);
    double_tone = 301;
    single_tone = 203;
    single_frozen_tone = 205;

    // send a tone to the uncorrectable word, which counts once and is left as it was
    tone_set[4][0] = double_tone;
    tone_set_size[4] = 1;
    send_tones(4, PACED, 1);
    uncorrectable++;
    expect_counters(corrected, uncorrectable);
    host.expect_error(0, coef_address(4, double_tone));
    uncorrectable++;
    expect_counters(corrected, uncorrectable);

    // send a tone to a correctable word, counted for the lane read and the increment's read, then written back clean
    tone_set[4][0] = single_tone;
    send_tones(4, PACED, 1);
    corrected += 2;
    expect_counters(corrected, uncorrectable);
    host.expect_read(coef_address(4, single_tone), data_of(coef_word[4][single_tone]));
    expect_counters(corrected, uncorrectable);

    // send a tone to a correctable word under freeze, counted once, the word keeping its error
    set_line(4, 0, 1, 6, 2);
    tone_set[4][0] = single_frozen_tone;
    send_tones(4, PACED, 1);
    corrected++;
    expect_counters(corrected, uncorrectable);
    host.expect_read(coef_address(4, single_frozen_tone), data_of(coef_word[4][single_frozen_tone]));
    corrected++;
    expect_counters(corrected, uncorrectable);

    // clear the counters by writing them
    host.write(ECC_CORRECTED, 32'h1);
    host.write(ECC_UNCORRECTABLE, 32'hFFFF);
    expect_counters(0, 0);
  endtask

  // shape lines 1 and 6 through their lanes, each tone adding a quarter of its receive tone, then learn their words
  task automatic shape_visited_lines(int line1_tones, int line6_tones);
    logic [7:0] lines;
    int tones [8];
    int failed;
    int open_words;
    logic [31:0] value;
    logic [31:0] uncorrectable;

    lines = 8'h42;
    tones = '{0, line1_tones, 0, 0, 0, 0, line6_tones, 0};
    for (int n = 0; n < 8; n++) begin
      if (lines[n]) begin
        set_line(n, 0, 0, 6, 0);
        tone_origin[n] = tones_offered[n];
      end
    end
    host.write(ECC_UNCORRECTABLE, 32'h0);
    fork
      send_tones(1, SHAPE, line1_tones);
      send_tones(6, SHAPE, line6_tones);
      load_twiddles(1, 128);
    join
    host.read(ECC_UNCORRECTABLE, uncorrectable);
    open_words = 0;
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < tones[n] && lines[n]; k++) begin
        if (coef_unknown[n][k] == 1 && uncorrectable == 32'h0) coef_unknown[n][k] = 0;
        if (coef_unknown[n][k] != 0) open_words++;
      end
    end
    if (open_words == 0) return;

    $display("%0.1f ns: %0d words open after shaping, %0d uncorrectable reads", $realtime, open_words, uncorrectable);
    for (int n = 0; n < 8; n++) begin
      if (lines[n]) begin
        set_line(n, 0, 1, 6, 0);
        tone_origin[n] = tones_offered[n];
      end
    end
    fork
      send_tones(1, LEARN, line1_tones);
      send_tones(6, LEARN, line6_tones);
    join
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < tones[n] && lines[n]; k++) begin
        if (coef_unknown[n][k] != 0) begin
          value = pack(shape_re[k] >>> 2, shape_im[k] >>> 2);
          host.add(1, coef_address(n, k), value);
          coef_word[n][k] = encode(value);
          coef_unknown[n][k] = 0;
        end
      end
    end
    host.run_writes(failed);
    if (failed > 0) fail($sformatf("%0d writes refused", failed));
  endtask

  // drive the band-edge tone at full scale in phase with its last phasor, the largest term pass A can get
  task automatic write_band_edge(int line, int tone, int angle);
    int p_re [TAPS];
    int p_im [TAPS];
    logic [31:0] value;
    phasors(angle, p_re, p_im);
    value = pack(p_re[TAPS - 1] >= 0 ? 32767 : -32768, p_im[TAPS - 1] >= 0 ? 32767 : -32768);
    host.write(coef_address(line, tone), value);
    coef_word[line][tone] = encode(value);
  endtask

  // wait for WINDOW_STATUS.VISITS to reach a count, and give the cycles since the start
  task automatic wait_visits(int count, realtime started, int expected, output logic [31:0] status, output int cycles);
    int polls;
    polls = 0;
    do begin
      if (hi_cycles - longint'(started / hi_period) < expected - 3000) wait_hi(2000);
      host.read(WINDOW_STATUS, status);
      polls++;
    end while (int'(status[31:16]) < count && polls < 4000 && hi_cycles - longint'(started / hi_period) < 3 * expected);
    cycles = int'((host.last_address_time - started) / hi_period);
    if (int'(status[31:16]) < count) fail($sformatf("visit %0d does not end, WINDOW_STATUS 0x%08h after %0d cycles", count, status, cycles));
  endtask

  task automatic test_window();
    int taps [16];
    real angle;
    real re;
    real im;
    int failed;
    logic [31:0] status;
    logic [31:0] value;
    realtime started;
    int visit_cycles;
    int expected_cycles;
    int polls;
    bit lane_lo;
    int biggest;
    int spare [8];
    int reads;
    bit used [4096];
    int k;

    taps = '{0, 650, -1200, 1800, 625, -350, 175, 75, 0, -50, 100, 225, -175, 75, -40, 20};

    // shape line 1 over all its tones and line 6 over the 106 profile's half, both to an echo response
    $display("%0.1f ns: shaping lines 1 and 6 to an echo response", $realtime);
    for (int k = 0; k < 4096; k++) begin
      re = 0.0;
      im = 0.0;
      for (int m = 0; m < 16; m++) begin
        angle = 2.0 * 3.14159265358979 * k * m / 8192.0;
        re += taps[m] * $cos(angle);
        im -= taps[m] * $sin(angle);
      end
      shape_re[k] = 4 * (round_nearest(re) + int'($urandom_range(16)) - 8);
      shape_im[k] = 4 * (round_nearest(im) + int'($urandom_range(16)) - 8);
    end
    shape_visited_lines(4096, 2048);
    write_band_edge(1, 4095, 4095);
    write_band_edge(6, 2047, 2 * 2047);

    // give line 6 lane tones and host words above 2047, which a visit in the 106 profile never touches
    for (int i = 0; i < 4096; i++) used[i] = 0;
    for (int i = 0; i < 24; i++) begin
      do k = 2048 + $urandom_range(2047); while (used[k]);
      used[k] = 1;
      if (i < 16) tone_set[6][i] = k;
      else spare[i - 16] = k;
      value = pack(random_coefficient(), random_coefficient());
      host.add(1, coef_address(6, k), value);
      coef_word[6][k] = encode(value);
    end
    tone_set_size[6] = 16;
    host.run_writes(failed);
    if (failed > 0) fail($sformatf("%0d writes refused", failed));

    // write one word with a correctable error and one with an uncorrectable one
    host.write(ECC_INJECT, 32'h0000_0052);
    host.write(coef_address(1, 700), 32'h0C00_F400);
    coef_word[1][700] = encode(32'h0C00_F400) ^ (39'd1 << 18);
    host.write(ECC_INJECT, 32'h0000_4741);
    host.write(coef_address(1, 1501), 32'h0400_0400);
    coef_word[1][1501] = encode(32'h0400_0400) ^ (39'd1 << 1) ^ (39'd1 << 7);

    for (int n = 0; n < 8; n++) set_line(n, 0, 0, 6, 2);
    tone_set[0][0] = 5;
    coef_word[0][5] = encode(32'h0);
    host.write(coef_address(0, 5), 32'h0);
    switch_line(6, 1, 1);

    $display("%0.1f ns: window visits of line 1, then line 6 in the 106 profile", $realtime);
    host.write(WINDOW_CTRL, 32'h0000_0142);
    started = host.last_address_time;
    wait_hi(1000);
    host.read(WINDOW_STATUS, status);
    if (status[0] != 1 || status[6:4] != 3'd1) fail($sformatf("WINDOW_STATUS 0x%08h during the visit", status));
    host.expect_read(line_status(1), 32'h2, 32'h2);
    host.expect_read(line_status(0), 32'h0, 32'h2);
    host.expect_read(line_status(6), 32'h4, 32'h6);

    // write to the visited line, refused with ECC_INJECT left armed, and to another line, which goes ahead
    host.write(ECC_INJECT, 32'h0000_0043);
    host.expect_error(1, coef_address(1, 77), 32'h1111_1111);
    host.expect_read(ECC_INJECT, 32'h0000_0043);
    host.write(coef_address(0, 5), 32'h0200_FE00);
    coef_word[0][5] = encode(32'h0200_FE00) ^ (39'd1 << 3);
    host.expect_read(ECC_INJECT, 32'h0000_0003);
    host.expect_read(coef_address(0, 5), 32'h0200_FE00);
    host.expect_read(coef_address(1, 78), data_of(coef_word[1][78]));

    // change the profile of the visited line, which must wait for the end of the visit
    want_lo[1] = 1;
    set_profile(1, 1);

    expected_cycles = 2 * 4096 * TAPS;
    polls = 0;
    do begin
      if (hi_cycles - longint'(started / hi_period) < expected_cycles - 3000) wait_hi(4000);
      lane_lo = clk_lo[1];
      host.read(WINDOW_STATUS, status);
      polls++;
      if (status[31:16] == 16'd0 && lane_lo) fail("line 1 changed profile during its visit");
    end while (status[31:16] == 16'd0 && polls < 4000);
    visit_cycles = int'((host.last_address_time - started) / hi_period);
    $display("FIGURE window_visit_cycles %0d", visit_cycles);
    if (status[31:16] != 16'd1 || !(status[6:4] == 3'd6 || status[6:4] == 3'd1 && !status[0])) begin
      fail($sformatf("WINDOW_STATUS 0x%08h after the visit of line 1", status));
    end
    if (visit_cycles < expected_cycles || visit_cycles > expected_cycles + expected_cycles / 20) begin
      fail($sformatf("visit of %0d cycles, expected %0d and a small overhead", visit_cycles, expected_cycles));
    end

    // stop the engine after the visit of line 6, which has begun
    host.write(WINDOW_CTRL, 32'h0000_0042);
    started = host.last_address_time;
    host.expect_read(line_status(1), 32'h0, 32'h2);
    host.expect_read(line_status(6), 32'h6, 32'h6);
    host.expect_error(1, coef_address(6, 3), 32'h2222_2222);

    window_visit(1, 0);
    biggest = 0;
    for (int m = 0; m < TAPS; m++) begin
      if (window_taps[m] > biggest) biggest = window_taps[m];
      if (-window_taps[m] > biggest) biggest = -window_taps[m];
    end
    $display("window of line 1: %p", window_taps);
    if (biggest < 1000) fail("the window taps are too small to test pass B");

    // let the held profile change through after the visit, then take line 1 back to 212
    wait_hi(400);
    if (!clk_lo[1] || !phy_clock_lo[1]) fail("line 1 did not switch after its visit");
    switch_line(1, 0, 1);
    set_line(1, 0, 1, 6, 2);

    // Probe line 1 while line 6 is visited with its lane sending tones at uneven gaps and the host reading its words,
    // so that lane, host and window requests meet on both banks of line 6 in every order.
    $display("%0.1f ns: probing every coefficient of line 1 during the visit of line 6", $realtime);
    tone_origin[1] = tones_offered[1];
    start_traffic(8'h40, 1000000, 1000000, SPREAD);
    reads = 0;
    fork
      send_tones(1, PROBE, 4096);
      begin
        expected_cycles = 2 * 2048 * TAPS;
        do begin
          for (int i = 0; i < 8; i++) host.add(0, coef_address(6, spare[i]), 32'h0);
          host.run();
          for (int i = 0; i < 8; i++) begin
            if (host.result_response[i] != OKAY || host.result_data[i] != data_of(coef_word[6][spare[i]])) begin
              fail($sformatf("COEF[6][%0d] reads 0x%08h during the visit, expected 0x%08h", spare[i], host.result_data[i],
                             data_of(coef_word[6][spare[i]])));
            end
          end
          reads += 8;
          host.read(WINDOW_STATUS, status);
        end while (status[31:16] < 16'd2 && hi_cycles - longint'(started / hi_period) < 3 * expected_cycles);
      end
    join
    tone_origin[1] = 0;
    wait_visits(2, started, expected_cycles, status, visit_cycles);
    stop_traffic(8'h40);
    wait_traffic(8'h40, 8000);
    $display("%0.1f ns: visit of line 6 ended after %0d cycles, %0d host reads beside it", $realtime, visit_cycles, reads);
    if (status[0] || status[6:4] != 3'd6) fail($sformatf("WINDOW_STATUS 0x%08h after the visit of line 6", status));
    window_visit(6, 1);
    $display("window of line 6: %p", window_taps);

    // probe the visited half of line 6 on CLK_HI, then check the lane's own words through its tones
    $display("%0.1f ns: probing line 6", $realtime);
    switch_line(6, 0, 1);
    set_line(6, 0, 1, 6, 2);
    tone_origin[6] = tones_offered[6];
    send_tones(6, PROBE, 2048);
    tone_origin[6] = 0;
    set_line(6, 0, 0, 6, 2);
    send_tones(6, PACED, 32);
    for (int i = 0; i < 8; i++) host.expect_read(coef_address(6, spare[i]), data_of(coef_word[6][spare[i]]));
    host.expect_read(ECC_INJECT, 32'h0000_0003);

    // Clear 256 words for pass B to write, since fewer leave too few window writes beside the lane increments.
    visit_beside_lanes(8'h80, 256);

    race_window_start();
    meet_window_and_lane(6, 2047);
    chain_beside_visit(1);
    visit_beside_lanes(8'h3D, 256, 1);
  endtask

  // Visit lines in the 106 profile while their lanes send tones to words above 2047, which a visit never touches. Pass
  // B increments then take the line store's increment slots in cycles that lane increments alone never reach, so a
  // slot that is freed or reused too early shows in the error tones and in the words read back.
  task automatic visit_beside_lanes(logic [7:0] lines, int clean_words, bit chain = 0);
    logic [31:0] status;
    logic [31:0] value;
    realtime started;
    int failed;
    int visits;
    int count;
    int last;
    int polls;
    int visit_cycles;
    int tones_before [8];
    int tones_beside;
    int pattern [16];
    bit used [4096];
    int k;

    count = 0;
    if (chain) chain_clear();
    last = 0;
    for (int n = 0; n < 8; n++) begin
      if (!lines[n]) continue;
      count++;
      last = n;

      // Give the lane its own words above 2047. Chain traffic goes back to back to one word and to two words of
      // one bank, so that increments of the same word forward their sums while pass B fills the other slot.
      for (int i = 0; i < 4096; i++) used[i] = 0;
      for (int i = 0; i < 16; i++) begin
        if (chain) begin
          pattern = '{0, 0, 0, 0, 0, 0, 74, 0, 74, 0, 74, 0, 1, 1, 0, 1};
          k = 3000 + 16 * n + pattern[i];
        end else begin
          do k = 2048 + $urandom_range(2047); while (used[k]);
        end
        tone_set[n][i] = k;
        if (!used[k]) begin
          value = chain ? pack(int'($urandom_range(24000)) - 12000, int'($urandom_range(24000)) - 12000)
                        : pack(random_coefficient(), random_coefficient());
          host.add(1, coef_address(n, k), value);
          coef_word[n][k] = encode(value);
        end
        used[k] = 1;
      end
      tone_set_size[n] = 16;

      // Clear the first words of the visit, so that pass B writes them even when the SRAM starts with uncorrectable
      // words. The other visited words are left as they are and are not checked.
      for (int i = 0; i < clean_words; i++) begin
        host.add(1, coef_address(n, i), 32'h0);
        coef_word[n][i] = encode(32'h0);
      end
      host.run_writes(failed);
      if (failed > 0) fail($sformatf("%0d writes refused", failed));
      for (int i = 0; i < 16 && chain; i++) chain_follow(n, tone_set[n][i]);

      // Chain traffic runs at the 212 rate: the host asks for the 106 profile, which the visit takes, while the
      // PHY keeps the lane on CLK_HI.
      if (chain) begin
        if (clk_lo[n]) switch_line(n, 0, 1);
        set_line(n, 1, 0, 6, 2);
        wait_hi(40);
        if (clk_lo[n]) fail($sformatf("line %0d switched with no PHY request", n));
      end else begin
        set_line(n, clk_lo[n], 0, 6, 2);
        if (!clk_lo[n]) switch_line(n, 1, 1);
      end
    end

    // start the visits, then clear RUN once the last one has begun so that the engine stops after it
    $display("%0.1f ns: visits of lines 0x%02h in the 106 profile beside their lanes", $realtime, lines);
    host.read(WINDOW_STATUS, status);
    visits = int'(status[31:16]);
    for (int n = 0; n < 8; n++) tones_before[n] = tones_checked[n];
    start_traffic(lines, 1000000, 1000000, chain ? CHAIN : SPREAD);
    host.write(WINDOW_CTRL, 32'h0000_0100 | 32'(lines));
    started = host.last_address_time;
    polls = 0;
    do begin
      if (polls > 0) wait_hi(1000);
      host.read(WINDOW_STATUS, status);
      polls++;
    end while (!(status[0] && int'(status[6:4]) == last) && polls < 200 * count);
    host.write(WINDOW_CTRL, 32'(lines));
    if (!status[0] || int'(status[6:4]) != last) begin
      fail($sformatf("WINDOW_STATUS 0x%08h, expected a visit of line %0d", status, last));
    end
    host.expect_read(line_status(last), chain ? 32'h2 : 32'h6, 32'h6);
    // Chain traffic at the 212 rate holds pass B back for about as long again as the visit itself.
    wait_visits(visits + count, started, (chain ? 2 : 1) * count * 2 * 2048 * TAPS, status, visit_cycles);
    stop_traffic(lines);
    wait_traffic(lines, 8000);
    $display("%0.1f ns: %0d visits ended after %0d cycles", $realtime, count, visit_cycles);

    // require lane tones through the visits, then read every lane's words back
    for (int n = 0; n < 8; n++) begin
      if (!lines[n]) continue;
      tones_beside = tones_checked[n] - tones_before[n];
      $display("line %0d: %0d lane tones beside the visits", n, tones_beside);
      if (tones_beside < 2000 * count) fail($sformatf("line %0d took only %0d tones during the visits", n, tones_beside));
      for (int i = 0; i < 16; i++) host.add(0, coef_address(n, tone_set[n][i]), 32'h0);
      host.run();
      for (int i = 0; i < 16; i++) begin
        k = tone_set[n][i];
        if (host.result_response[i] != OKAY || host.result_data[i] != data_of(coef_word[n][k])) begin
          fail($sformatf("COEF[%0d][%0d] reads 0x%08h after the visits, expected 0x%08h", n, k, host.result_data[i],
                         data_of(coef_word[n][k])));
        end
      end
    end
  endtask

  // Visit a line in the 106 profile while its lane sends back-to-back tones to one word near the end of the band,
  // from after pass A has read that word until after the visit ends. The window increment of that word then meets lane
  // increments in the store, and both must be applied. The lane reads may show the window increment or not.
  task automatic meet_window_and_lane(int line, int tone);
    logic [31:0] status;
    realtime started;
    int failed;
    int visits;
    int visit_cycles;
    int tones_before;
    int checked [$];

    // give the window large taps, so that pass B moves the word by more than a few LSB, and the met word a value
    // near the lane's receive tones
    for (int k = 0; k < 32; k++) begin
      host.add(1, coef_address(line, k), pack(30000, -20000));
      coef_word[line][k] = encode(pack(30000, -20000));
    end
    host.add(1, coef_address(line, tone), pack(1000, -1000));
    coef_word[line][tone] = encode(pack(1000, -1000));
    host.run_writes(failed);
    if (failed > 0) fail($sformatf("%0d writes refused", failed));
    set_line(line, 1, 0, 6, 7);
    window_plan(line, 1);
    chain_expect_window(line, tone, 1);
    tone_set[line][0] = tone;
    tone_set_size[line] = 1;
    chain_rx_low[line] = -8000;
    chain_rx_high[line] = 8000;
    $display("%0.1f ns: visit of line %0d beside lane increments of tone %0d, whose window increment is (%0d, %0d)", $realtime,
             line, tone, chain_window_re[line][0], chain_window_im[line][0]);
    if (chain_window_re[line][0] == 0 && chain_window_im[line][0] == 0) fail("the window leaves the met word unchanged");

    host.read(WINDOW_STATUS, status);
    visits = int'(status[31:16]);
    host.write(WINDOW_CTRL, 32'h0000_0100 | (32'h1 << line));
    started = host.last_address_time;
    host.write(WINDOW_CTRL, 32'h1 << line);

    // Pass A reads the tones in order, two every 16 cycles, so it has read the word well before three quarters of
    // the visit.
    wait_hi(3 * 2048 * TAPS / 2);
    tones_before = tones_checked[line];
    start_traffic(8'(1 << line), 0, 1000000, CHAIN);
    wait_visits(visits + 1, started, 2 * 2048 * TAPS, status, visit_cycles);
    wait_hi(400);
    stop_traffic(8'(1 << line));
    wait_traffic(8'(1 << line), 8000);
    chain_clear();
    window_apply(line, 1);
    $display("%0.1f ns: visit of line %0d ended after %0d cycles, %0d lane increments of tone %0d beside it", $realtime, line,
             visit_cycles, tones_checked[line] - tones_before, tone);
    if (tones_checked[line] - tones_before < 500) fail("too few lane tones beside the window increment");

    // read back the met word, its neighbours and the large words
    for (int k = tone - 8; k <= tone; k++) checked.push_back(k);
    for (int k = 0; k < 32; k += 4) checked.push_back(k);
    foreach (checked[i]) host.add(0, coef_address(line, checked[i]), 32'h0);
    host.run();
    foreach (checked[i]) begin
      if (host.result_response[i] != OKAY || host.result_data[i] != data_of(coef_word[line][checked[i]])) begin
        fail($sformatf("COEF[%0d][%0d] reads 0x%08h after the visit, expected 0x%08h", line, checked[i], host.result_data[i],
                       data_of(coef_word[line][checked[i]])));
      end
    end
  endtask

  // Visit a line in the 212 profile while its lane sends back-to-back tones to one word and to two words of one bank,
  // as in run host_wait, from the end of pass A on. Increments of the same word then forward their sums while pass B
  // increments fill the other slot, and pass B meets the lane on each of the three words.
  task automatic chain_beside_visit(int line);
    logic [31:0] status;
    realtime started;
    int visits;
    int visit_cycles;
    int tones_before;
    int a;
    int b;
    int c;
    int pattern [16];
    int checked [$];

    a = 2 * 1500;
    b = a + 2 * 37;
    c = a + 1;
    pattern = '{a, a, a, a, a, a, b, a, b, a, b, a, c, c, a, c};
    for (int i = 0; i < 16; i++) tone_set[line][i] = pattern[i];
    tone_set_size[line] = 16;
    if (clk_lo[line]) switch_line(line, 0, 1);
    set_line(line, 0, 0, 7, 2);
    chain_clear();
    foreach (pattern[i]) begin
      if (i < 3) begin
        logic [31:0] value;
        value = pack(int'($urandom_range(24000)) - 12000, int'($urandom_range(24000)) - 12000);
        host.write(coef_address(line, i == 0 ? a : i == 1 ? b : c), value);
        coef_word[line][i == 0 ? a : i == 1 ? b : c] = encode(value);
      end
    end
    chain_follow(line, a);
    chain_follow(line, b);
    chain_follow(line, c);
    window_plan(line, 0);
    chain_expect_window(line, a, 0);
    chain_expect_window(line, b, 0);
    chain_expect_window(line, c, 0);
    $display("%0.1f ns: visit of line %0d in the 212 profile beside back-to-back increments of tones %0d, %0d and %0d",
             $realtime, line, a, b, c);

    host.read(WINDOW_STATUS, status);
    visits = int'(status[31:16]);
    host.write(WINDOW_CTRL, 32'h0000_0100 | (32'h1 << line));
    started = host.last_address_time;
    host.write(WINDOW_CTRL, 32'h1 << line);

    // Pass A takes half the visit, and pass B reaches the chain words a third of the way through its half.
    wait_hi(4096 * TAPS + 2000);
    tones_before = tones_checked[line];
    start_traffic(8'(1 << line), 0, 1000000, CHAIN);
    wait_visits(visits + 1, started, 2 * 4096 * TAPS, status, visit_cycles);
    wait_hi(200);
    stop_traffic(8'(1 << line));
    wait_traffic(8'(1 << line), 8000);
    chain_clear();
    window_apply(line, 0);
    $display("%0.1f ns: visit of line %0d ended after %0d cycles, %0d lane tones beside it, %0d forwarded", $realtime, line,
             visit_cycles, tones_checked[line] - tones_before, forward_pairs[line]);
    if (tones_checked[line] - tones_before < 4000) fail("too few lane tones beside pass B");

    // read back the chain words and every 97th word of the line
    checked = '{a, b, c};
    for (int k = 5; k < 4096; k += 97) checked.push_back(k);
    foreach (checked[i]) host.add(0, coef_address(line, checked[i]), 32'h0);
    host.run();
    foreach (checked[i]) begin
      logic [31:0] data;
      if (decode(coef_word[line][checked[i]], data) == UNCORRECTABLE) begin
        if (host.result_response[i] != ERROR) fail($sformatf("COEF[%0d][%0d] read without ERROR", line, checked[i]));
      end else if (host.result_response[i] != OKAY || host.result_data[i] != data) begin
        fail($sformatf("COEF[%0d][%0d] reads 0x%08h after the visit, expected 0x%08h", line, checked[i],
                       host.result_data[i], data));
      end
    end
  endtask

  // Send one transfer whose request leaves on the HCLK rise just after CLK_HI edge `edge`, so that the CLK_HI half
  // takes it a fixed number of cycles after that edge. A write sends its request one HCLK cycle after its address
  // phase and a read in it, so both are aimed at the same rise.
  task automatic aimed_transfer(bit write, logic [17:0] address, logic [31:0] data, longint clock_edge, output int response,
                                output logic [31:0] read_data, output int waits);
    real rise;
    real next;
    rise = hi_edge_time(clock_edge) + ALIGN_NS;
    hclk_align_edge = clock_edge;
    forever begin
      @(posedge HCLK);
      #(0.2);
      next = $realtime - 0.2 + HCLK_PERIOD;
      if (rise < next) begin
        hclk_align_edge = -1;
        response = ABORTED;
        return;
      end
      if (write ? rise >= next + HCLK_PERIOD && rise < next + 2.0 * HCLK_PERIOD : rise < next + HCLK_PERIOD) break;
    end
    host.transfer(write, address, data, 3'd2, response, read_data, waits, 1);
  endtask

  // Start and period of the visits of one line that are still possible, each visit k starting in the CLK_HI edge
  // start + k * period as the aimed reads see it
  localparam int RACE_STARTS = 64;
  localparam int RACE_PERIODS = 160;
  localparam int PROBE_SPACING = 40;

  bit race_feasible [RACE_STARTS][RACE_PERIODS];
  longint race_start_low;
  longint race_period_low;

  function automatic longint race_start(int i, int j, int k);
    return race_start_low + i + longint'(k) * (race_period_low + j);
  endfunction

  // keep the pairs that agree with one aimed read
  function automatic int race_filter(int k, longint clock_edge, bit busy);
    int left;
    left = 0;
    for (int i = 0; i < RACE_STARTS; i++) begin
      for (int j = 0; j < RACE_PERIODS; j++) begin
        if (race_feasible[i][j] && (busy ? clock_edge < race_start(i, j, k) : clock_edge >= race_start(i, j, k))) begin
          race_feasible[i][j] = 0;
        end
        if (race_feasible[i][j]) left++;
      end
    end
    return left;
  endfunction

  // Give the earliest and latest start of visit k over the pairs left, and the edge to read next. A read in edge e
  // keeps the pairs that start in e or before if busy and the others if idle, so e is the start that splits the pairs
  // most evenly while leaving some on each side. Aiming at the upper median instead keeps every pair when two are left.
  function automatic void race_predict(int k, output longint low, output longint high, output longint split);
    longint starts [$];
    int size;
    int best;
    for (int i = 0; i < RACE_STARTS; i++) begin
      for (int j = 0; j < RACE_PERIODS; j++) begin
        if (race_feasible[i][j]) starts.push_back(race_start(i, j, k));
      end
    end
    starts.sort();
    size = starts.size();
    low = size > 0 ? starts[0] : -1;
    high = size > 0 ? starts[size - 1] : -1;
    split = low;
    best = 0;
    for (int n = 1; n < size; n++) begin
      if (starts[n] != starts[n - 1] && (best == 0 || (2 * n - size) * (2 * n - size) < (2 * best - size) * (2 * best - size))) begin
        best = n;
        split = starts[n - 1];
      end
    end
  endfunction

  // read LINE_STATUS[line].WINDOW_BUSY in a chosen CLK_HI edge
  task automatic race_probe(int line, longint clock_edge, output bit busy, output bit taken);
    int response;
    int waits;
    logic [31:0] data;
    aimed_transfer(0, line_status(line), 32'h0, clock_edge, response, data, waits);
    taken = response == OKAY;
    busy = data[1];
  endtask

  // Follow the busy flag of a line with aimed reads until it rises for the given count of times, and give the last
  // edge seen idle and the first seen busy before each rise.
  task automatic race_stream(int line, int rises, output longint idle_edge [2], output longint busy_edge [2]);
    longint clock_edge;
    longint last_idle;
    bit busy;
    bit taken;
    bit was_busy;
    int seen;
    seen = 0;
    was_busy = 1;
    last_idle = -1;
    clock_edge = hi_cycles + 16;
    while (seen < rises && clock_edge < hi_cycles + 400000) begin
      race_probe(line, clock_edge, busy, taken);
      if (taken) begin
        if (busy && !was_busy && last_idle >= 0) begin
          idle_edge[seen] = last_idle;
          busy_edge[seen] = clock_edge;
          seen++;
        end
        if (!busy) last_idle = clock_edge;
        was_busy = busy;
      end
      clock_edge = clock_edge + PROBE_SPACING;
      if (clock_edge < hi_cycles + 16) clock_edge = hi_cycles + 16;
    end
    if (seen < rises) fail($sformatf("line %0d: only %0d visit starts seen", line, seen));
  endtask

  // Visit lines 1 and 6 in turn in the 106 profile, and write COEF[6][0] in the first settle cycle of a visit of line 6,
  // the last cycle in which the write is still taken. The engine must wait until that write is done before pass A
  // starts, and so start the visit later than the undisturbed visits before it. The lanes stay idle so that undisturbed
  // visits repeat exactly, which the aimed reads of WINDOW_BUSY first learn.
  task automatic race_window_start();
    localparam int FIRST = 1;
    localparam int SECOND = 6;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] value;
    longint idle_edge [2];
    longint busy_edge [2];
    longint low;
    longint high;
    longint split;
    longint clock_edge;
    longint aim;
    int visits_before;
    int visits;
    int left;
    int response;
    int waits;
    int hit_visit;
    int k;
    bit busy;
    bit taken;
    bit settled;
    logic [38:0] written;

    switch_line(FIRST, 1, 1);
    switch_line(SECOND, 1, 1);
    host.read(WINDOW_STATUS, status);
    visits_before = int'(status[31:16]);
    $display("%0.1f ns: visits of lines %0d and %0d in turn, learning when visits of line %0d start", $realtime, FIRST,
             SECOND, SECOND);
    host.write(WINDOW_CTRL, 32'h0000_0100 | (32'h1 << FIRST) | (32'h1 << SECOND));
    race_stream(SECOND, 2, idle_edge, busy_edge);
    $display("%0.1f ns: line %0d visits start in edges %0d to %0d and %0d to %0d", $realtime, SECOND, idle_edge[0] + 1,
             busy_edge[0], idle_edge[1] + 1, busy_edge[1]);
    if (busy_edge[0] - idle_edge[0] > RACE_STARTS || busy_edge[1] - idle_edge[1] + busy_edge[0] - idle_edge[0] > RACE_PERIODS) begin
      fail("the first visit starts were not bracketed closely enough");
      host.write(WINDOW_CTRL, (32'h1 << FIRST) | (32'h1 << SECOND));
      return;
    end

    // narrow the start and period down with reads aimed at the split of each later start
    race_start_low = idle_edge[0] + 1;
    race_period_low = idle_edge[1] + 1 - busy_edge[0];
    for (int i = 0; i < RACE_STARTS; i++) begin
      for (int j = 0; j < RACE_PERIODS; j++) begin
        race_feasible[i][j] = race_start_low + i <= busy_edge[0] && race_period_low + j <= busy_edge[1] - idle_edge[0] - 1;
      end
    end
    void'(race_filter(1, idle_edge[1], 0));
    left = race_filter(1, busy_edge[1], 1);
    settled = 0;
    k = 2;
    while (!settled && left > 0 && k < 16) begin
      race_predict(k, low, high, split);
      clock_edge = split - longint'(PROBE_SPACING) * ((split - low) / PROBE_SPACING + 1);
      if (clock_edge > hi_cycles + 200) wait_hi(int'(clock_edge - hi_cycles - 200));
      busy = 0;
      while (!busy && clock_edge <= high + PROBE_SPACING) begin
        race_probe(SECOND, clock_edge, busy, taken);
        if (taken) left = race_filter(k, clock_edge, busy);
        clock_edge = clock_edge + PROBE_SPACING;
      end
      race_predict(k + 2, low, high, split);
      settled = low == high;
      race_predict(k + 1, low, high, split);
      $display("%0.1f ns: after visit %0d of line %0d, %0d pairs left, next start in edges %0d to %0d", $realtime, k, SECOND,
               left, low, high);
      settled = settled && low == high && left > 0;
      k++;
    end
    if (!settled) begin
      fail($sformatf("the visit starts of line %0d were not learned, %0d start and period pairs left", SECOND, left));
      host.write(WINDOW_CTRL, (32'h1 << FIRST) | (32'h1 << SECOND));
      return;
    end

    // write tone 0, which pass A reads first, far from its present value so that a missed write moves every tap
    hit_visit = k;
    aim = low - 1;
    data = data_of(coef_word[SECOND][0]);
    value = pack(signed16(data[15:0]) >= 0 ? -30000 : 30000, signed16(data[31:16]));
    if (aim < hi_cycles + 200) fail("the learned visit start leaves no time for the aimed write");
    else wait_hi(int'(aim - hi_cycles - 200));
    aimed_transfer(1, coef_address(SECOND, 0), value, aim, response, data, waits);
    $display("%0.1f ns: COEF[%0d][0] written in edge %0d, one before the start of visit %0d: response %0d", $realtime,
             SECOND, aim, hit_visit, response);
    if (response != OKAY) fail($sformatf("the write in the first settle cycle got %0d", response));
    written = encode(value);

    // The next visit must start later than the undisturbed ones, since this visit waited for the write. The write is
    // in progress through three request stages, the SRAM and three answer stages, so the wait is more than four cycles.
    race_predict(hit_visit + 1, low, high, split);
    if (low > hi_cycles + 200) wait_hi(int'(low - hi_cycles - 200));
    race_probe(SECOND, low + 4, busy, taken);
    if (!taken) fail("the read after the raced visit was not taken");
    else if (busy) fail($sformatf("visit %0d of line %0d started on time, without waiting for the host write", hit_visit + 1,
                                  SECOND));

    // stop after the visit in progress, then replay every visit in the reference
    host.write(WINDOW_CTRL, (32'h1 << FIRST) | (32'h1 << SECOND));
    do begin
      wait_hi(2000);
      host.read(WINDOW_STATUS, status);
    end while (status[0] && hi_cycles < 64'h7FFF_FFFF);
    visits = int'(status[31:16]) - visits_before;
    $display("%0.1f ns: %0d visits in turn, replaying them", $realtime, visits);
    for (int v = 0; v < visits; v++) begin
      if (v == 2 * hit_visit + 1) coef_word[SECOND][0] = written;
      window_visit(v % 2 == 0 ? FIRST : SECOND, 1);
    end

    // read back the first words and others spread over the band
    for (int i = 0; i < 32; i++) begin
      host.add(0, coef_address(SECOND, i < 16 ? i : 64 * i + 13), 32'h0);
      host.add(0, coef_address(FIRST, i < 16 ? i : 64 * i + 29), 32'h0);
    end
    host.run();
    for (int i = 0; i < 32; i++) begin
      for (int n = 0; n < 2; n++) begin
        int line;
        int tone;
        line = n == 0 ? SECOND : FIRST;
        tone = i < 16 ? i : 64 * i + (n == 0 ? 13 : 29);
        if (decode(coef_word[line][tone], data) == UNCORRECTABLE) begin
          if (host.result_response[2 * i + n] != ERROR) fail($sformatf("COEF[%0d][%0d] read without ERROR", line, tone));
        end else if (host.result_response[2 * i + n] != OKAY || host.result_data[2 * i + n] != data) begin
          fail($sformatf("COEF[%0d][%0d] reads 0x%08h after the raced visits, expected 0x%08h", line, tone,
                         host.result_data[2 * i + n], data));
        end
      end
    end
  endtask

  task automatic test_burst();
    prepare_lines(2048, 16, 7, 2);
    switch_line(5, 1, 0);
    start_traffic(8'hFF, 1000000, 1000000, PACED);
    wait_hi(200);
    $display("%0.1f ns: sample bursts on lines 2 and 5", $realtime);
    burst(2, 4);
    burst(5, 4);
    wait_hi(100);
    burst(2, 3);
    stop_traffic(8'hFF);
    wait_traffic(8'hFF, 8000);
    for (int n = 0; n < 8; n++) begin
      $display("line %0d: %0d samples sent, %0d dropped, %0d checked", n, samples_offered[n], samples_dropped[n],
               samples_checked[n]);
      if ((n == 2 || n == 5) != (samples_dropped[n] > 0)) fail($sformatf("line %0d: %0d samples dropped", n, samples_dropped[n]));
      if (samples_checked[n] + samples_dropped[n] != samples_offered[n]) fail($sformatf("line %0d lost samples", n));
      host.expect_read(line_status(n), (n == 2 || n == 5) ? 32'h1 : 32'h0, 32'h1);
    end
    host.expect_read(line_status(2), 32'h1, 32'h1);
    host.write(line_status(2), 32'h1);
    host.write(line_status(5), 32'h1);
    host.expect_read(line_status(2), 32'h0, 32'h1);
    host.expect_read(line_status(5), 32'h4, 32'h5);
  endtask

  // hold one host access to the wait-state limit and, for a read, to the store image
  task automatic timed_access(bit write, int line, int tone, logic [31:0] value, inout int answered, inout int worst);
    logic [31:0] data;
    int response;
    int waits;
    string name;
    name = $sformatf("%0s of COEF[%0d][%0d]", write ? "write" : "read", line, tone);
    host.transfer(write, coef_address(line, tone), value, 3'd2, response, data, waits);
    if (response == ABORTED) begin
      fail($sformatf("%0s got no answer", name));

      // Stop the lane of line 3 so that the abandoned access can finish, and keep the bus idle until it has.
      stop_traffic(8'h08);
      while (!HREADYOUT) wait_hi(1);
      if (write) coef_word[line][tone] = encode(value);
      return;
    end
    answered++;
    if (waits > worst) worst = waits;
    assert (waits <= HOST_WAIT_LIMIT) else $error("%0s took %0d wait states, limit %0d", name, waits, HOST_WAIT_LIMIT);
    if (response != OKAY) begin
      fail($sformatf("%0s got ERROR", name));
    end else if (write) begin
      coef_word[line][tone] = encode(value);
    end else if (data != data_of(coef_word[line][tone])) begin
      fail($sformatf("%0s gave 0x%08h, expected 0x%08h", name, data, data_of(coef_word[line][tone])));
    end
  endtask

  // read a chain word beside its traffic, which may return a value whose replacement is still owed
  task automatic chain_read(int line, int tone, inout int answered, inout int worst);
    logic [31:0] data;
    int response;
    int waits;
    longint started;
    started = ec_reference::time_ps();
    host.transfer(0, coef_address(line, tone), 32'h0, 3'd2, response, data, waits);
    if (response != OKAY) begin
      fail($sformatf("read of COEF[%0d][%0d] beside chain traffic got %0d", line, tone, response));
      return;
    end
    answered++;
    if (waits > worst) worst = waits;
    if (waits > HOST_WAIT_LIMIT) fail($sformatf("read of COEF[%0d][%0d] took %0d wait states", line, tone, waits));
    if (!chain_allows(line, tone, data, started)) begin
      fail($sformatf("COEF[%0d][%0d] reads 0x%08h beside chain traffic, a value the word did not hold, now 0x%08h", line,
                     tone, data, data_of(coef_word[line][tone])));
    end
  endtask

  // Write a chain word beside its traffic. The old value stays readable until the longest host wait has passed.
  task automatic chain_write(int line, int tone, logic [31:0] value, inout int answered, inout int worst);
    chain_note(line, tone, value, ec_reference::time_ps() + longint'((HOST_WAIT_LIMIT + 2) * HCLK_PERIOD * 1000.0));
    coef_word[line][tone] = encode(value);
    timed_access(1, line, tone, value, answered, worst);
  endtask

  // give every line two chain words on one bank and one on the other, preloaded from the given range
  int chain_a [8];
  int chain_b [8];
  int chain_c [8];

  task automatic preload_chain(int low, int high);
    logic [31:0] value;
    int failed;
    int k;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 3; i++) begin
        k = i == 0 ? chain_a[n] : i == 1 ? chain_b[n] : chain_c[n];
        value = pack(low + int'($urandom_range(high - low)), low + int'($urandom_range(high - low)));
        host.add(1, coef_address(n, k), value);
        coef_word[n][k] = encode(value);
        chain_follow(n, k);
        chain_note(n, k, value, ec_reference::time_ps());
      end
    end
    host.run_writes(failed);
    if (failed > 0) fail($sformatf("%0d chain preload writes refused", failed));
  endtask

  task automatic check_chain_words();
    int count;
    int k;
    for (int n = 0; n < 8; n++) begin
      host.add(0, coef_address(n, chain_a[n]), 32'h0);
      host.add(0, coef_address(n, chain_b[n]), 32'h0);
      host.add(0, coef_address(n, chain_c[n]), 32'h0);
    end
    host.run();
    count = 0;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 3; i++) begin
        k = i == 0 ? chain_a[n] : i == 1 ? chain_b[n] : chain_c[n];
        if (host.result_response[count] != OKAY || host.result_data[count] != data_of(coef_word[n][k])) begin
          fail($sformatf("COEF[%0d][%0d] reads 0x%08h after the chain traffic, expected 0x%08h", n, k,
                         host.result_data[count], data_of(coef_word[n][k])));
        end
        count++;
      end
    end
  endtask

  // Send back-to-back tones to one word and to two words of one bank on every line, first with increments that the
  // error tones give, then with increments of zero while the host rewrites those words.
  task automatic test_chains();
    int a;
    int b;
    int c;
    int worst;
    int answered;
    int count;
    int pattern [16];

    for (int n = 0; n < 8; n++) begin
      chain_a[n] = 2 * (600 + 8 * n) + n % 2;
      chain_b[n] = chain_a[n] + 2 * 37;
      chain_c[n] = chain_a[n] ^ 1;
      a = chain_a[n];
      b = chain_b[n];
      c = chain_c[n];
      pattern = '{a, a, a, a, a, a, b, a, b, a, b, a, c, c, a, c};
      for (int i = 0; i < 16; i++) tone_set[n][i] = pattern[i];
      tone_set_size[n] = 16;
      set_line(n, 0, 0, 7, 2);
      chain_rx_low[n] = -8000;
      chain_rx_high[n] = 8000;
    end
    preload_chain(-12000, 12000);
    worst = 0;
    answered = 0;
    count = 0;

    $display("%0.1f ns: back-to-back increments of one word and of two words of one bank on every line", $realtime);
    start_traffic(8'hFF, 400, 1000000, CHAIN);
    wait_hi(80);
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 8; n++) begin
        chain_read(n, chain_a[n], answered, worst);
        chain_read(n, chain_b[n], answered, worst);
        count += 2;
      end
    end
    stop_traffic(8'hFF);
    wait_traffic(8'hFF, 8000);
    check_chain_words();

    // require increments that the store must add to the sum of the one before
    for (int n = 0; n < 8; n++) begin
      $display("%0.1f ns: line %0d has %0d increments four lane cycles behind one of the same word", $realtime, n,
               forward_pairs[n]);
      if (forward_pairs[n] == 0) fail($sformatf("line %0d sent no increment close behind one of the same word", n));
    end

    // Make every increment zero, the receive tones above any word, so that the host data alone must remain.
    for (int n = 0; n < 8; n++) begin
      set_line(n, 0, 0, 7, 15);
      chain_rx_low[n] = 30000;
      chain_rx_high[n] = 32767;
      a = chain_a[n];
      b = chain_b[n];
      c = chain_c[n];
      pattern = '{a, a, a, a, a, a, a, b, a, a, a, a, a, a, a, c};
      for (int i = 0; i < 16; i++) tone_set[n][i] = pattern[i];
    end
    preload_chain(0, 16000);
    $display("%0.1f ns: host writes and reads beside back-to-back increments of the same words", $realtime);
    start_traffic(8'hFF, 400, 1000000, CHAIN);
    wait_hi(80);
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 5; i++) begin
        chain_write(n, chain_a[n], pack($urandom_range(16000), $urandom_range(16000)), answered, worst);
        timed_access(0, n, chain_a[n], 32'h0, answered, worst);
      end
      chain_write(n, chain_b[n], pack($urandom_range(16000), $urandom_range(16000)), answered, worst);
      chain_read(n, chain_a[n], answered, worst);
      timed_access(0, n, chain_b[n], 32'h0, answered, worst);
      chain_write(n, chain_c[n], pack($urandom_range(16000), $urandom_range(16000)), answered, worst);
      timed_access(0, n, chain_c[n], 32'h0, answered, worst);
      count += 15;
    end
    stop_traffic(8'hFF);
    wait_traffic(8'hFF, 8000);
    check_chain_words();
    $display("%0.1f ns: %0d of %0d host accesses beside chain traffic answered, at most %0d wait states", $realtime,
             answered, count, worst);
  endtask

  // Aim coefficient accesses to the loaded bank at every CLK_HI cycle of the lane's four-cycle pattern, so that one
  // of them arrives at the line in the worst phase of the full-rate increments, and hold each to the wait limit.
  task automatic aim_host_waits();
    logic [31:0] value;
    logic [31:0] data;
    longint target;
    int response;
    int waits;
    int worst [4];
    int highest;
    bit write;

    for (int phase = 0; phase < 4; phase++) worst[phase] = 0;
    target = hi_cycles + 40;
    for (int i = 0; i < 48; i++) begin
      write = i % 3 == 0;
      value = 32'h7777_0000 + 32'(i);
      aimed_transfer(write, coef_address(3, 2000), value, target, response, data, waits);
      if (response != OKAY) begin
        fail($sformatf("aimed %0s of COEF[3][2000] got %0d", write ? "write" : "read", response));
      end else if (write) begin
        coef_word[3][2000] = encode(value);
      end else if (data != data_of(coef_word[3][2000])) begin
        fail($sformatf("aimed read of COEF[3][2000] gave 0x%08h, expected 0x%08h", data, data_of(coef_word[3][2000])));
      end
      assert (waits <= HOST_WAIT_LIMIT) else $error("aimed access of COEF[3][2000] took %0d wait states", waits);
      if (waits > worst[target % 4]) worst[target % 4] = waits;
      target += 41;
      if (target < hi_cycles + 20) target += 4 * ((hi_cycles + 20 - target) / 4 + 1);
    end
    $display("%0.1f ns: aimed accesses beside full-rate increments, worst wait states by CLK_HI phase: %p", $realtime, worst);
    highest = 0;
    for (int phase = 0; phase < 4; phase++) if (worst[phase] > highest) highest = worst[phase];
    $display("FIGURE host_wait_states %0d", highest);
  endtask

  // Load the even bank of line 3 with back-to-back lane increments and access that bank, its odd bank and another line's
  // bank from the host meanwhile.
  task automatic test_host_wait();
    logic [31:0] value;
    int failed;
    int worst;
    int count;
    int answered;
    int errors_before;
    int tone;

    // keep tone 2000 out of every tone set, and give line 3 even tones only
    prepare_lines(2000, 8, 7, 2);
    for (int i = 0; i < 16; i++) begin
      tone_set[3][i] = 2 * (100 + 7 * i);
      value = pack(random_coefficient(), random_coefficient());
      host.add(1, coef_address(3, tone_set[3][i]), value);
      coef_word[3][tone_set[3][i]] = encode(value);
    end
    tone_set_size[3] = 16;
    host.add(1, coef_address(3, 2000), 32'h1111_1111);
    host.add(1, coef_address(3, 2001), 32'h3333_3333);
    host.add(1, coef_address(5, 2000), 32'h5555_5555);
    host.run_writes(failed);
    if (failed > 0) fail($sformatf("%0d writes refused", failed));
    coef_word[3][2000] = encode(32'h1111_1111);
    coef_word[3][2001] = encode(32'h3333_3333);
    coef_word[5][2000] = encode(32'h5555_5555);

    $display("%0.1f ns: host accesses beside back-to-back even tones on line 3", $realtime);
    start_traffic(8'hF7, 1000000, 1000000, PACED);
    start_traffic(8'h08, 1000000, 1000000, BACK_TO_BACK);
    wait_hi(300);
    if (tones_accepted[3] < 60) fail($sformatf("line 3 has taken only %0d tones before the host accesses", tones_accepted[3]));
    worst = 0;
    count = 0;
    answered = 0;
    errors_before = errors;

    // stop at the first failing round, since the others would only repeat it
    for (int round = 0; round < 5 && errors == errors_before; round++) begin
      timed_access(1, 3, 2000, 32'h2222_0000 + 32'(round), answered, worst);
      timed_access(0, 3, 2000, 32'h0, answered, worst);
      timed_access(1, 3, 2001, 32'h4444_0000 + 32'(round), answered, worst);
      timed_access(0, 3, 2001, 32'h0, answered, worst);
      timed_access(1, 5, 2000, 32'h6666_0000 + 32'(round), answered, worst);
      timed_access(0, 5, 2000, 32'h0, answered, worst);
      count += 6;
    end
    $display("%0.1f ns: %0d of %0d host accesses answered, at most %0d wait states, line 3 has taken %0d tones", $realtime,
             answered, count, worst, tones_accepted[3]);
    aim_host_waits();

    stop_traffic(8'hFF);
    wait_traffic(8'hFF, 8000);

    // check every word that a lane adapted, and the host words, against the reference image
    $display("%0.1f ns: reading back the adapted words of every line", $realtime);
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < tone_set_size[n]; i++) host.add(0, coef_address(n, tone_set[n][i]), 32'h0);
    end
    host.run();
    count = 0;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < tone_set_size[n]; i++) begin
        tone = tone_set[n][i];
        if (host.result_response[count] != OKAY || host.result_data[count] != data_of(coef_word[n][tone])) begin
          fail($sformatf("COEF[%0d][%0d] reads 0x%08h after the traffic, expected 0x%08h", n, tone,
                         host.result_data[count], data_of(coef_word[n][tone])));
        end
        count++;
      end
    end
    host.expect_read(coef_address(3, 2000), data_of(coef_word[3][2000]));
    host.expect_read(coef_address(3, 2001), data_of(coef_word[3][2001]));
    host.expect_read(coef_address(5, 2000), data_of(coef_word[5][2000]));
    for (int n = 0; n < 8; n++) host.expect_read(line_status(n), 32'h0, 32'h7);
    test_chains();
  endtask

  // Hold a sample on every line from the fall of rst_n to the first cycle with tone_ready high, six times in
  // mid-traffic. Only the valid of that cycle may be taken, and no valid before it may count as a drop.
  task automatic test_reset_ready();
    longint lane_edge;
    longint ready_edge [8];
    longint clean_edge [8];
    int clean_count [8];
    logic [31:0] status;

    prepare_lines(2048, 16, 7, 2);
    for (int round = 1; round <= 6; round++) begin
      start_traffic(8'hFF, 1000000, 1000000, PACED);
      wait_hi(80 + $urandom_range(40));
      wait_random_phase();
      $display("%0.1f ns: rst_n %0d of 6, every line holding a sample through it", $realtime, round);
      for (int n = 0; n < 8; n++) offer_through_reset[n] = 1;
      pulse_rst_n(RST_N_CYCLES);
      for (int n = 0; n < 8; n++) offer_through_reset[n] = 0;

      // watch the lane edges after the release, as the PHY sees them
      for (int n = 0; n < 8; n++) begin
        ready_edge[n] = -1;
        clean_edge[n] = -1;
        clean_count[n] = 0;
      end
      for (lane_edge = 1; lane_edge <= 40; lane_edge++) begin
        @(posedge CLK_HI);
        #0.05;
        for (int n = 0; n < 8; n++) begin
          if (ready_edge[n] < 0 && tone_ready[n]) ready_edge[n] = lane_edge;
          if (clean_valid[n]) begin
            clean_count[n]++;
            if (clean_edge[n] < 0) clean_edge[n] = lane_edge;
          end
        end
      end

      // The lane takes the sample on the edge after tone_ready rises, and the PHY takes its cancelled sample six edges
      // after that.
      for (int n = 0; n < 8; n++) begin
        if (ready_edge[n] < 0) begin
          fail($sformatf("rst_n %0d: line %0d tone_ready stays low for 40 lane cycles after the release", round, n));
        end else if (clean_count[n] != 1) begin
          fail($sformatf("rst_n %0d: line %0d gave %0d cancelled samples for the held sample, expected 1", round, n,
                         clean_count[n]));
        end else if (clean_edge[n] - ready_edge[n] != 6) begin
          fail($sformatf("rst_n %0d: line %0d cancelled sample reaches the PHY %0d lane edges after the held sample, expected 6",
                         round, n, clean_edge[n] - ready_edge[n]));
        end
      end

      wait_crossing_ready();
      for (int n = 0; n < 8; n++) begin
        host.read(line_status(n), status);
        if (status[0]) fail($sformatf("rst_n %0d: LINE_STATUS[%0d].SAMPLE_DROP reads 1 after the held sample", round, n));
      end
      recover_lines(8'h00);
      resolve_uncertain();
      for (int n = 0; n < 8; n++) set_line(n, 0, 0, 7, 2);
    end
  endtask

  // Cut a switch of line 0 to the 106 profile with rst_n, one trial for each placement of the fall from 8 to 55 CLK_HI
  // cycles after the edge that takes the host write, in steps of an eighth of a cycle. At the port, line_clk_lo may rise
  // only on a CLK_LO edge, and once high it stays high for at least one CLK_LO cycle.
  task automatic test_reset_switch();
    localparam int LINE = 0;
    realtime address_before;
    realtime placement;
    longint fall_ps;
    longint rise_ps;
    longint now;
    logic seen;
    bit trial_over;
    int response;
    int waits;
    int waited;
    int refused;
    int stayed;
    int switched_before;
    int switched_inside;
    int placements;
    logic [31:0] data;

    prepare_lines(2048, 16, 7, 2);
    refused = 0;
    stayed = 0;
    switched_before = 0;
    switched_inside = 0;
    placements = 0;
    for (int step = 8 * 8; step < 56 * 8; step++) begin
      placement = step * hi_period / 8.0;
      placements++;
      if (step % 8 == 0) $display("%0.1f ns: rst_n from %0d CLK_HI cycles after the write", $realtime, step / 8);

      // Freeze line 0, the only line with tones, so that no coefficient is in doubt after the reset.
      set_line(LINE, 0, 1, 7, 2);
      start_traffic(8'hFF, 1000000, 0, PACED);
      start_traffic(8'(1 << LINE), 1000000, 1000000, PACED);
      wait_hi(20);

      // let the PHY finish its last sample and tone and ask for 106
      want_lo[LINE] = 1;
      waited = 0;
      while (!phy_lo[LINE] && waited < 400) begin
        wait_hi(1);
        waited++;
      end
      if (!phy_lo[LINE]) fail($sformatf("rst_n at %0.3f cycles: line %0d PHY did not ask for 106", step / 8.0, LINE));

      trial_over = 0;
      rise_ps = -1;
      fall_ps = -1;
      fork
        begin
          address_before = host.last_address_time;
          line_ctrl_value[LINE][0] = 1;
          fork
            host.transfer(1, line_ctrl(LINE), line_ctrl_value[LINE], 3'd2, response, data, waits);
            begin
              while (host.last_address_time == address_before) #0.05;
              @(posedge HCLK);
              #(placement);
              fall_ps = ec_reference::time_ps();
              pulse_rst_n(RST_N_CYCLES);
            end
          join
          if (response == ERROR) refused++;
          wait_crossing_ready();
          recover_lines(8'h00);
          trial_over = 1;
        end

        // check every change of line_clk_lo against the clock edges
        begin
          seen = clk_lo[LINE];
          while (!trial_over) begin
            @(clk_lo[LINE] or negedge CLK_HI);
            if (clk_lo[LINE] !== seen) begin
              seen = clk_lo[LINE];
              now = ec_reference::time_ps();
              if (seen) begin
                rise_ps = now;
                if (now != lo_edge_ps && fall_ps < 0) begin
                  fail($sformatf("rst_n at %0.3f cycles: line %0d line_clk_lo rose off a CLK_LO edge before rst_n fell",
                                 step / 8.0, LINE));
                end else if (now != lo_edge_ps) begin
                  fail($sformatf("rst_n at %0.3f cycles: line %0d line_clk_lo rose off a CLK_LO edge, %0d ps after rst_n fell",
                                 step / 8.0, LINE, now - fall_ps));
                end
              end else if (now != hi_edge_ps) begin
                fail($sformatf("rst_n at %0.3f cycles: line %0d line_clk_lo fell off a CLK_HI edge", step / 8.0, LINE));
              end else if (rise_ps >= 0 && now - rise_ps < 2 * hi_period_ps - 1) begin
                fail($sformatf("rst_n at %0.3f cycles: line %0d line_clk_lo high for %0d ps, less than a CLK_LO cycle",
                               step / 8.0, LINE, now - rise_ps));
              end
            end
          end
        end
      join

      if (rise_ps < 0) stayed++;
      else if (rise_ps < fall_ps) switched_before++;
      else switched_inside++;
    end
    resolve_uncertain();

    // require placements on both sides of the switch
    $display("%0.1f ns: %0d placements, %0d writes refused, line %0d stayed on CLK_HI %0d times", $realtime, placements,
             refused, LINE, stayed);
    $display("%0.1f ns: line %0d switched to CLK_LO before rst_n %0d times and inside it %0d times", $realtime, LINE,
             switched_before, switched_inside);
    if (stayed == 0 || switched_before == 0) fail("the placements do not span the switch");
  endtask

  // drain the lines and gather every checker's verdict
  task automatic finish_run();
    int total;
    stop_traffic(8'hFF);
    wait_traffic(8'hFF, 20000);
    wait_hi(50);
    total = errors + host.failures + mux_violations + hi_violations + lo_violations + hclk_violations;
    for (int n = 0; n < 8; n++) begin
      total += phy_failures[n] + timing_violations[n];
      if (samples_checked[n] + samples_dropped[n] + samples_lost[n] != samples_offered[n]) begin
        fail($sformatf("line %0d: %0d samples sent, %0d checked, %0d dropped, %0d lost in resets", n, samples_offered[n],
                       samples_checked[n], samples_dropped[n], samples_lost[n]));
        total++;
      end
      if (tones_checked[n] + tones_lost[n] != tones_accepted[n]) begin
        fail($sformatf("line %0d: %0d tones taken, %0d checked, %0d lost in resets", n, tones_accepted[n], tones_checked[n],
                       tones_lost[n]));
        total++;
      end
      $display("line %0d: %0d samples, %0d tones checked, %0d lost in resets, %0d switches, %0d output changes on lane edges",
               n, samples_checked[n], tones_checked[n], samples_lost[n] + tones_lost[n], phy_switches[n], timing_changes[n]);
    end
    $display("host: %0d transfers; lane clock mux copy: %0d switches, narrowest pulse %0d ps", host.transfers, mux_switches,
             mux_narrowest_ps);
    $display("run %s: %0d errors at %0.1f ns", test, total, $realtime);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    clear_image();
    for (int n = 0; n < 8; n++) begin
      want_lo[n] = 0;
      traffic_on[n] = 0;
      sample_goal[n] = 0;
      sample_gap[n] = 0;
      tone_goal[n] = 0;
      tone_pace[n] = PACED;
      tone_origin[n] = 0;
      realign_delay[n] = 2;
      tight_stop[n] = 0;
      offer_through_reset[n] = 0;
    end
    clear_mirrors();
    void'($value$plusargs("test=%s", test));
    // Run window may need 14 visits of line 6 to learn their starts, and a random start state can delay its
    // learning by about 240 us, so its watchdog allows for both.
    watchdog_ns = test == "window" ? 2500000.0 : 200000.0;
    $display("run %s, CLK_HI period %0.6f ns", test, hi_period);
    reset_block();
    case (test)
      "workload": test_workload();
      "profile106": test_profile106();
      "mixed": test_mixed();
      "switch_host_first": test_switch(1);
      "switch_phy_first": test_switch(0);
      "reset_each": begin
        test_reset_each();
        test_reset_ready();
      end
      "reset_min": begin
        test_reset_min();
        test_reset_switch();
      end
      "host": test_host();
      "ecc": test_ecc();
      "window": test_window();
      "burst": test_burst();
      "host_wait": test_host_wait();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
