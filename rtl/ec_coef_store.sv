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
  logic                  host_valid_far;
  logic                  host_write_far;
  logic [2:0]            host_line_far;
  logic [11:0]           host_index_far;
  logic [38:0]           host_word_far;
  logic [3:0][1:0]       host_valid_column;
  logic [3:0]            host_write_column;
  logic [3:0][11:0]      host_index_column;
  logic [3:0][38:0]      host_word_column;
  logic [3:0]            host_done_column;
  logic [3:0][31:0]      host_data_column;
  logic [3:0]            host_error_column;
  logic                  host_done_far;
  logic [31:0]           host_data_far;
  logic                  host_error_far;

  logic [7:0][1:0]       window_valid_line;
  logic [1:0][1:0]       window_increment_half;
  logic [1:0][1:0][10:0] window_address_half;
  logic [1:0][1:0][31:0] window_delta_half;
  logic [3:0][1:0][31:0] window_delta_column;
  logic [3:0][1:0]       window_read_done_column;
  logic [3:0][1:0]       window_increment_done_column;
  logic [3:0][31:0]      window_data_column;
  logic [3:0]            window_error_column;

  logic [7:0]            freeze_stage;
  logic [7:0][3:0]       head_shift_stage;
  logic [7:0][3:0]       tone_shift_stage;
  logic [7:0]            sample_drop_column;
  logic [7:0]            clk_lo_column;
  logic [7:0]            corrected_column;
  logic [7:0]            uncorrectable_column;
  logic [7:0]            sample_drop_middle;
  logic [7:0]            clk_lo_middle;
  logic [7:0]            corrected_middle;
  logic [7:0]            uncorrectable_middle;

  logic [7:0]            line_host_done;
  logic [7:0][31:0]      line_host_data;
  logic [7:0]            line_host_error;
  logic [7:0][1:0]       line_window_read_done;
  logic [7:0][1:0]       line_window_increment_done;
  logic [7:0][31:0]      line_window_data;
  logic [7:0]            line_window_error;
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
  // The host sits at the west end of the band, so a request crosses it in three hops: beside the host, mid band,
  // and one register set in each SRAM column, which lines n and n+4 share.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      host_valid_near <= 1'b0;
      host_valid_far <= 1'b0;
      host_valid_column <= '0;
    end else begin
      host_valid_near <= host_valid;
      host_valid_far <= host_valid_near;
      for (int column = 0; column < 4; column++) begin
        host_valid_column[column] <= {host_valid_far && host_line_far == 3'(column + 4),
                                      host_valid_far && host_line_far == 3'(column)};
      end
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

  // Copy the request into each column
  // The copies have equal inputs, and the keep stops synthesis from merging them into one register.
  for (genvar column = 0; column < 4; column++) begin : g_host_column
    (* keep *)
    always_ff @(posedge clk) begin
      host_write_column[column] <= host_write_far;
      host_index_column[column] <= host_index_far;
      host_word_column[column] <= host_word_far;
    end
  end

  // Gather host answers
  // Only the addressed line answers, and the other lines hold their outputs at zero, so each stage is an OR.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      host_done_column <= 4'd0;
      host_done_far <= 1'b0;
      host_done <= 1'b0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        host_done_column[column] <= line_host_done[column] || line_host_done[column + 4];
      end
      host_done_far <= |host_done_column;
      host_done <= host_done_far;
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      host_data_column[column] <= line_host_data[column] | line_host_data[column + 4];
      host_error_column[column] <= line_host_error[column] || line_host_error[column + 4];
    end
    host_data_far <= host_data_column[0] | host_data_column[1] | host_data_column[2] | host_data_column[3];
    host_error_far <= |host_error_column;
    host_data <= host_data_far;
    host_error <= host_error_far;
  end

  // Stage window requests
  // One kept copy of the request serves the two columns on each side of the engine.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_valid_line <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        window_valid_line[n] <= window_line == 3'(n) ? window_valid : 2'b00;
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_window_half
    (* keep *)
    always_ff @(posedge clk) begin
      window_increment_half[half] <= window_increment;
      window_address_half[half] <= window_address;
      window_delta_half[half] <= window_delta;
    end
  end

  // Stage the window deltas once more in each column
  // A line takes the delta only when the increment issues, two cycles or more after its request arrives, and the
  // engine holds the delta until the increment is done. The delta can therefore trail its request by a cycle.
  for (genvar column = 0; column < 4; column++) begin : g_window_column
    always_ff @(posedge clk) begin
      window_delta_column[column] <= window_delta_half[column / 2];
    end
  end

  // Gather window answers
  // Data and done flags take the same two stages, so they stay aligned.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_read_done_column <= '0;
      window_increment_done_column <= '0;
      window_read_done <= 2'b00;
      window_increment_done <= 2'b00;
    end else begin
      for (int column = 0; column < 4; column++) begin
        window_read_done_column[column] <= line_window_read_done[column] | line_window_read_done[column + 4];
        window_increment_done_column[column] <= line_window_increment_done[column]
                                              | line_window_increment_done[column + 4];
      end
      window_read_done <= window_read_done_column[0] | window_read_done_column[1]
                        | window_read_done_column[2] | window_read_done_column[3];
      window_increment_done <= window_increment_done_column[0] | window_increment_done_column[1]
                             | window_increment_done_column[2] | window_increment_done_column[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      window_data_column[column] <= line_window_data[column] | line_window_data[column + 4];
      window_error_column[column] <= line_window_error[column] || line_window_error[column + 4];
    end
    window_data <= window_data_column[0] | window_data_column[1] | window_data_column[2] | window_data_column[3];
    window_error <= |window_error_column;
  end

  // Stage settings and status
  // Status crosses the band to the host's counters and registers in three hops: at the columns, mid band and
  // beside the host.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      freeze_stage <= 8'd0;
      head_shift_stage <= '0;
      tone_shift_stage <= '0;
      sample_drop_column <= 8'd0;
      clk_lo_column <= 8'd0;
      corrected_column <= 8'd0;
      uncorrectable_column <= 8'd0;
      sample_drop_middle <= 8'd0;
      clk_lo_middle <= 8'd0;
      corrected_middle <= 8'd0;
      uncorrectable_middle <= 8'd0;
      sample_drop <= 8'd0;
      clk_lo <= 8'd0;
      corrected_event <= 8'd0;
      uncorrectable_event <= 8'd0;
    end else begin
      freeze_stage <= freeze;
      head_shift_stage <= head_shift;
      tone_shift_stage <= tone_shift;
      sample_drop_column <= line_sample_drop;
      clk_lo_column <= line_clk_lo;
      corrected_column <= line_corrected;
      uncorrectable_column <= line_uncorrectable;
      sample_drop_middle <= sample_drop_column;
      clk_lo_middle <= clk_lo_column;
      corrected_middle <= corrected_column;
      uncorrectable_middle <= uncorrectable_column;
      sample_drop <= sample_drop_middle;
      clk_lo <= clk_lo_middle;
      corrected_event <= corrected_middle;
      uncorrectable_event <= uncorrectable_middle;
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
      .host_valid            (host_valid_column[n % 4][n / 4]),
      .host_write            (host_write_column[n % 4]),
      .host_index            (host_index_column[n % 4]),
      .host_word             (host_word_column[n % 4]),
      .host_done             (line_host_done[n]),
      .host_data             (line_host_data[n]),
      .host_error            (line_host_error[n]),
      .window_valid          (window_valid_line[n]),
      .window_increment      (window_increment_half[(n % 4) / 2]),
      .window_address        (window_address_half[(n % 4) / 2]),
      .window_delta          (window_delta_column[n % 4]),
      .window_read_done      (line_window_read_done[n]),
      .window_increment_done (line_window_increment_done[n]),
      .window_data           (line_window_data[n]),
      .window_error          (line_window_error[n]),
      .corrected_event       (line_corrected[n]),
      .uncorrectable_event   (line_uncorrectable[n])
    );
  end

endmodule
