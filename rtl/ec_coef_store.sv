// Coefficient store

module ec_coef_store (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [7:0]            coef_rd_toggle,
  input  logic [7:0][11:0]      coef_rd_index,
  input  logic [7:0]            coef_inc_toggle,
  input  logic [7:0][11:0]      coef_inc_index,
  input  logic [7:0][15:0]      coef_inc_re,
  input  logic [7:0][15:0]      coef_inc_im,
  output logic [7:0]            coef_rsp_toggle,
  output logic [7:0][15:0]      coef_rsp_re,
  output logic [7:0][15:0]      coef_rsp_im,
  output logic [7:0]            coef_rsp_error,
  output logic [7:0]            cfg_clk_lo,
  output logic [7:0]            cfg_freeze,
  output logic [7:0][3:0]       cfg_head_shift,
  output logic [7:0][3:0]       cfg_tone_shift,
  input  logic [7:0]            stat_drop_toggle,
  input  logic [7:0]            stat_clk_lo,

  input  logic [7:0]            profile_lo,
  input  logic [7:0]            freeze,
  input  logic [7:0][3:0]       head_shift,
  input  logic [7:0][3:0]       tone_shift,
  output logic [7:0]            sample_drop,
  output logic [7:0]            clk_lo,

  input  logic                  host_valid,
  input  logic                  host_write,
  input  logic [2:0]            host_line,
  input  logic [11:0]           host_index,
  input  logic [38:0]           host_word,
  output logic                  host_done,
  output logic [31:0]           host_data,
  output logic                  host_error,

  input  logic [1:0]            window_valid,
  input  logic [2:0]            window_line,
  input  logic [1:0]            window_increment,
  input  logic [1:0][10:0]      window_address,
  input  logic [1:0][31:0]      window_delta,
  output logic [1:0]            window_read_done,
  output logic [1:0]            window_increment_done,
  output logic [31:0]           window_data,
  output logic                  window_error,

  output logic [7:0]            corrected_event,
  output logic [7:0]            uncorrectable_event
);

  logic                  rst_sync_n;

  logic                  host_valid_near;
  logic                  host_write_near;
  logic [2:0]            host_line_near;
  logic [11:0]           host_index_near;
  logic [38:0]           host_word_near;
  logic [7:0]            host_valid_far;
  logic                  host_write_far;
  logic [2:0]            host_line_far;
  logic [11:0]           host_index_far;
  logic [38:0]           host_word_far;
  logic                  host_done_far;
  logic [31:0]           host_data_far;
  logic                  host_error_far;

  logic [7:0][1:0]       window_valid_line;
  logic [2:0]            window_line_stage;
  logic [1:0]            window_increment_stage;
  logic [1:0][10:0]      window_address_stage;
  logic [1:0][31:0]      window_delta_stage;

  logic [7:0]            freeze_stage;
  logic [7:0][3:0]       head_shift_stage;
  logic [7:0][3:0]       tone_shift_stage;

  logic [7:0]            line_host_done;
  logic [7:0][1:0]       line_window_read_done;
  logic [7:0][1:0]       line_window_increment_done;
  logic [7:0][31:0]      line_read_data;
  logic [7:0]            line_read_error;
  logic [7:0]            line_corrected;
  logic [7:0]            line_uncorrectable;
  logic [7:0]            line_sample_drop;
  logic [7:0]            line_clk_lo;

  ec_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Stage host requests
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      host_valid_near <= 1'b0;
      host_valid_far <= 8'd0;
    end else begin
      host_valid_near <= host_valid;
      host_valid_far <= host_valid_near ? 8'd1 << host_line_near : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    host_write_near <= host_write;
    host_line_near <= host_line;
    host_index_near <= host_index;
    host_word_near <= host_word;
    host_write_far <= host_write_near;
    host_line_far <= host_line_near;
    host_index_far <= host_index_near;
    host_word_far <= host_word_near;
  end

  // Stage host answers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      host_done_far <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_done_far <= line_host_done[host_line_far];
      host_done <= host_done_far;
    end
  end

  always_ff @(posedge clk) begin
    host_data_far <= line_read_data[host_line_far];
    host_error_far <= line_read_error[host_line_far];
    host_data <= host_data_far;
    host_error <= host_error_far;
  end

  // Stage window requests
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_valid_line <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        window_valid_line[n] <= window_line == 3'(n) ? window_valid : 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    window_line_stage <= window_line;
    window_increment_stage <= window_increment;
    window_address_stage <= window_address;
    window_delta_stage <= window_delta;
  end

  // Select the visited line
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_read_done <= 2'b00;
      window_increment_done <= 2'b00;
    end else begin
      window_read_done <= line_window_read_done[window_line_stage];
      window_increment_done <= line_window_increment_done[window_line_stage];
    end
  end

  always_ff @(posedge clk) begin
    window_data <= line_read_data[window_line_stage];
    window_error <= line_read_error[window_line_stage];
  end

  // Stage settings and status
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      freeze_stage <= 8'd0;
      head_shift_stage <= '0;
      tone_shift_stage <= '0;
      sample_drop <= 8'd0;
      clk_lo <= 8'd0;
      corrected_event <= 8'd0;
      uncorrectable_event <= 8'd0;
    end else begin
      freeze_stage <= freeze;
      head_shift_stage <= head_shift;
      tone_shift_stage <= tone_shift;
      sample_drop <= line_sample_drop;
      clk_lo <= line_clk_lo;
      corrected_event <= line_corrected;
      uncorrectable_event <= line_uncorrectable;
    end
  end

  // Place one store per line
  for (genvar n = 0; n < 8; n++) begin : g_line
    ec_line_store u_line (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .test_mode             (test_mode),
      .coef_rd_toggle        (coef_rd_toggle[n]),
      .coef_rd_index         (coef_rd_index[n]),
      .coef_inc_toggle       (coef_inc_toggle[n]),
      .coef_inc_index        (coef_inc_index[n]),
      .coef_inc_re           (coef_inc_re[n]),
      .coef_inc_im           (coef_inc_im[n]),
      .coef_rsp_toggle       (coef_rsp_toggle[n]),
      .coef_rsp_re           (coef_rsp_re[n]),
      .coef_rsp_im           (coef_rsp_im[n]),
      .coef_rsp_error        (coef_rsp_error[n]),
      .cfg_clk_lo            (cfg_clk_lo[n]),
      .cfg_freeze            (cfg_freeze[n]),
      .cfg_head_shift        (cfg_head_shift[n]),
      .cfg_tone_shift        (cfg_tone_shift[n]),
      .stat_drop_toggle      (stat_drop_toggle[n]),
      .stat_clk_lo           (stat_clk_lo[n]),
      .profile_lo            (profile_lo[n]),
      .freeze                (freeze_stage[n]),
      .head_shift            (head_shift_stage[n]),
      .tone_shift            (tone_shift_stage[n]),
      .sample_drop           (line_sample_drop[n]),
      .clk_lo                (line_clk_lo[n]),
      .host_valid            (host_valid_far[n]),
      .host_write            (host_write_far),
      .host_index            (host_index_far),
      .host_word             (host_word_far),
      .host_done             (line_host_done[n]),
      .window_valid          (window_valid_line[n]),
      .window_increment      (window_increment_stage),
      .window_address        (window_address_stage),
      .window_delta          (window_delta_stage),
      .window_read_done      (line_window_read_done[n]),
      .window_increment_done (line_window_increment_done[n]),
      .read_data             (line_read_data[n]),
      .read_error            (line_read_error[n]),
      .corrected_event       (line_corrected[n]),
      .uncorrectable_event   (line_uncorrectable[n])
    );
  end

endmodule
