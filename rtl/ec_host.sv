// Host interface

module ec_host (
  input  logic            HCLK,
  input  logic            HRESETn,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            HSEL,
  input  logic [17:0]     HADDR,
  input  logic [1:0]      HTRANS,
  input  logic            HWRITE,
  input  logic [2:0]      HSIZE,
  input  logic [31:0]     HWDATA,
  input  logic            HREADY,
  output logic            HREADYOUT,
  output logic            HRESP,
  output logic [31:0]     HRDATA,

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

  logic        request_toggle;
  logic [17:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;
  logic        far_ready;

  ec_host_ahb u_ahb (
    .HCLK               (HCLK),
    .HRESETn            (HRESETn),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .HSEL               (HSEL),
    .HADDR              (HADDR),
    .HTRANS             (HTRANS),
    .HWRITE             (HWRITE),
    .HSIZE              (HSIZE),
    .HWDATA             (HWDATA),
    .HREADY             (HREADY),
    .HREADYOUT          (HREADYOUT),
    .HRESP              (HRESP),
    .HRDATA             (HRDATA),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .far_ready          (far_ready)
  );

  ec_host_registers u_registers (
    .clk                  (clk),
    .rst_n                (rst_n),
    .HRESETn              (HRESETn),
    .test_mode            (test_mode),
    .request_toggle       (request_toggle),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .response_error       (response_error),
    .ready                (far_ready),
    .profile_lo           (profile_lo),
    .freeze               (freeze),
    .head_shift           (head_shift),
    .tone_shift           (tone_shift),
    .window_run           (window_run),
    .window_lines         (window_lines),
    .host_write_pending   (host_write_pending),
    .window_busy          (window_busy),
    .window_line          (window_line),
    .window_visits        (window_visits),
    .line_busy            (line_busy),
    .sample_drop          (sample_drop),
    .clk_lo               (clk_lo),
    .corrected_event      (corrected_event),
    .uncorrectable_event  (uncorrectable_event),
    .access_coef_valid    (access_coef_valid),
    .access_twiddle_valid (access_twiddle_valid),
    .access_write         (access_write),
    .access_line          (access_line),
    .access_index         (access_index),
    .access_word          (access_word),
    .coef_done            (coef_done),
    .coef_data            (coef_data),
    .coef_error           (coef_error),
    .twiddle_done         (twiddle_done),
    .twiddle_data         (twiddle_data)
  );

endmodule
