// Array-mode segmented auto-threshold engine. Four pixels per beat run through a ten-stage pipeline
// (P0 input registers to P9 result registers) that compares each pixel with its x and y
// references and flags it against its segment's working threshold. The update stage (P7) feeds
// the per-lane histograms, whose retired bank the threshold unit sweeps after each frame, and the
// register file in the control domain hands its configuration over in frame gaps.

module sat_engine
  import sat_engine_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic clk_core,
  input  logic clk_ctrl,
  input  logic rst_core_n,
  input  logic rst_ctrl_n,
  input  logic pix_valid,
  input  logic [31:0] pix_data,
  input  logic pix_sof,
  input  logic pix_eof,
  input  logic pix_sol,
  input  logic pix_eol,
  output logic res_valid,
  output logic [51:0] res_data,
  output logic res_sof,
  output logic res_eof,
  output logic res_sol,
  output logic res_eol,
  input  logic d2d_valid,
  input  logic [15:0] d2d_data,
  output logic d2d_ready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after placement
  logic scan_test_enable;

  assign scan_test_enable = scan_mode & scan_en;
  assign scan_out = '0;

  // Resets
  logic core_reset_n;
  logic ctrl_reset_n;

  reset_sync u_reset_sync_core (
    .clk(clk_core),
    .reset_pin_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n)
  );

  reset_sync u_reset_sync_ctrl (
    .clk(clk_ctrl),
    .reset_pin_n(rst_ctrl_n),
    .scan_mode(scan_mode),
    .reset_n(ctrl_reset_n)
  );

  // Configuration
  config_t register_config;
  config_t working;
  logic commit_request;
  logic commit_done;
  logic copy_allowed;
  status_t status;
  status_clear_t status_clear_ctrl;

  control_regs #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_control_regs (
    .clk(clk_ctrl),
    .reset_n(ctrl_reset_n),
    .scan_test_enable(scan_test_enable),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .config_out(register_config),
    .commit_request(commit_request),
    .commit_done(commit_done),
    .status(status),
    .status_clear(status_clear_ctrl)
  );

  working_config u_working_config (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .config_in(register_config),
    .commit_request(commit_request),
    .copy_allowed(copy_allowed),
    .config_out(working),
    .commit_done(commit_done)
  );

  // The control pulse spans two core cycles. Only its first one clears, so a bit that the
  // core sets in either cycle stays set.
  status_clear_t status_clear_previous;
  status_clear_t status_clear;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_clear_previous <= '0;
    end else begin
      status_clear_previous <= status_clear_ctrl;
    end
  end

  assign status_clear = status_clear_ctrl & ~status_clear_previous;

  // P0 and P1: input registers and tracking
  logic window_clk;
  logic pipeline_clk;
  logic beat_p0;
  logic [31:0] data_p0;
  logic sof_p0;
  logic eof_p0;
  logic sol_p0;
  logic eol_p0;
  logic row_start_p0;
  logic frame_beat_p0;
  logic buffer_access;
  logic [5:0] buffer_write;
  logic [8:0] buffer_column;
  logic [8:0] column_p1;
  logic [12:0] row_p1;
  logic [2:0] row_slot_p1;
  logic frame_gap;

  pixel_input u_pixel_input (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .window_clk(window_clk),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eof(pix_eof),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .beat(beat_p0),
    .data(data_p0),
    .start_of_frame(sof_p0),
    .end_of_frame(eof_p0),
    .start_of_line(sol_p0),
    .end_of_line(eol_p0),
    .start_of_row(row_start_p0),
    .frame_beat(frame_beat_p0),
    .buffer_access(buffer_access),
    .buffer_write(buffer_write),
    .buffer_column(buffer_column),
    .column(column_p1),
    .row(row_p1),
    .row_slot(row_slot_p1),
    .frame_gap(frame_gap)
  );

  // Beat control, P1 to P8, on the free clock
  localparam int LAST_STAGE = LATENCY - 2;
  localparam int UPDATE_STAGE = LAST_STAGE - 1;

  logic [LAST_STAGE:1] stage_beat;
  logic [LAST_STAGE:1] stage_sof;
  logic [LAST_STAGE:1] stage_eof;
  logic [LAST_STAGE:1] stage_sol;
  logic [LAST_STAGE:1] stage_eol;
  logic [UPDATE_STAGE:1] stage_frame;
  logic init_busy;
  logic init_busy_p1;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage_beat <= '0;
      stage_sof <= '0;
      stage_eof <= '0;
      stage_sol <= '0;
      stage_eol <= '0;
      stage_frame <= '0;
      init_busy_p1 <= 1'b0;
    end else begin
      stage_beat <= {stage_beat[LAST_STAGE-1:1], beat_p0};
      stage_sof <= {stage_sof[LAST_STAGE-1:1], sof_p0};
      stage_eof <= {stage_eof[LAST_STAGE-1:1], eof_p0};
      stage_sol <= {stage_sol[LAST_STAGE-1:1], sol_p0};
      stage_eol <= {stage_eol[LAST_STAGE-1:1], eol_p0};
      stage_frame <= {stage_frame[UPDATE_STAGE-1:1], beat_p0 && frame_beat_p0};
      init_busy_p1 <= init_busy;
    end
  end

  // Clock gates
  logic pipeline_busy;

  assign pipeline_busy = beat_p0 || (stage_beat != '0);

  clock_gate u_window_clock_gate (
    .clk(clk_core),
    .enable(beat_p0),
    .test_enable(scan_test_enable),
    .gated_clk(window_clk)
  );

  clock_gate u_pipeline_clock_gate (
    .clk(clk_core),
    .enable(pipeline_busy),
    .test_enable(scan_test_enable),
    .gated_clk(pipeline_clk)
  );

  // P1 to P3: line buffer
  logic [31:0] row_near;
  logic [31:0] row_far;

  line_buffer u_line_buffer (
    .clk(clk_core),
    .pipeline_clk(pipeline_clk),
    .access(buffer_access),
    .write_select(buffer_write),
    .column(buffer_column),
    .write_data(data_p0),
    .row_slot(row_slot_p1),
    .pitch_integer(working.pitch_y[10:8]),
    .pitch_fraction_zero(working.pitch_y[7:0] == 8'd0),
    .row_near(row_near),
    .row_far(row_far)
  );

  // P1 to P5: window, pitch accumulator and interpolation
  logic compare_enable;
  logic pitch_saturated;
  logic [LANES-1:0][7:0] pixel_p5;
  logic [LANES-1:0][7:0] reference_x;
  logic [LANES-1:0][7:0] reference_y;
  logic [LANES-1:0] reference_x_valid;
  logic [LANES-1:0] reference_y_valid;

  assign compare_enable = stage_frame[1] && working.enable && !init_busy_p1 && !init_busy;

  pitch_interpolator #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_pitch_interpolator (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .window_clk(window_clk),
    .pipeline_clk(pipeline_clk),
    .region_x0(working.region_x0),
    .region_x1(working.region_x1),
    .region_y0(working.region_y0),
    .region_y1(working.region_y1),
    .pitch_x(working.pitch_x),
    .drift_x(working.drift_x),
    .pitch_y(working.pitch_y),
    .beat(beat_p0),
    .frame_beat(frame_beat_p0),
    .start_of_row(row_start_p0),
    .data(data_p0),
    .column(column_p1),
    .row(row_p1),
    .compare_enable(compare_enable),
    .row_near(row_near),
    .row_far(row_far),
    .clear_saturated(status_clear.pitch_saturated),
    .pitch_saturated(pitch_saturated),
    .pixel(pixel_p5),
    .reference_x(reference_x),
    .reference_y(reference_y),
    .reference_x_valid(reference_x_valid),
    .reference_y_valid(reference_y_valid)
  );

  // P6 to P8: differences, arbitration, segment and flag
  logic [SEGMENTS-1:0][8:0] threshold_next;
  logic [SEGMENTS-1:0][8:0] threshold;
  logic update_beat;
  logic update_frame_start;
  logic update_frame_end;
  logic [LANES-1:0] update_valid;
  logic [LANES-1:0][2:0] update_segment;
  logic [LANES-1:0][7:0] update_magnitude;
  logic [LANES-1:0][12:0] result_p8;

  assign update_beat = stage_beat[UPDATE_STAGE];
  assign update_frame_start = stage_sof[UPDATE_STAGE];
  assign update_frame_end = stage_eof[UPDATE_STAGE] && stage_frame[UPDATE_STAGE];

  flag_unit u_flag_unit (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .pipeline_clk(pipeline_clk),
    .breakpoint(working.breakpoint),
    .threshold_next(threshold_next),
    .update_beat(update_beat),
    .frame_start(update_frame_start),
    .pixel(pixel_p5),
    .reference_x(reference_x),
    .reference_y(reference_y),
    .reference_x_valid(reference_x_valid),
    .reference_y_valid(reference_y_valid),
    .threshold(threshold),
    .update_valid(update_valid),
    .update_segment(update_segment),
    .update_magnitude(update_magnitude),
    .result(result_p8)
  );

  // Histograms and threshold unit
  logic hist_count;
  logic hist_bank;
  logic engine_valid;
  logic engine_read;
  logic [8:0] engine_address;
  logic [LANES-1:0] read_valid;
  logic [LANES-1:0][31:0] read_data;
  logic sweep_busy;
  logic frame_skipped;
  logic sweep_overrun;
  logic [1:0] bank_clean;
  logic set_valid;
  logic [SEGMENTS-1:0] low_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    histogram u_histogram (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .scan_test_enable(scan_test_enable),
      .live_valid(update_valid[lane] && hist_count),
      .live_address({hist_bank, update_segment[lane], bin_of(update_magnitude[lane])}),
      .engine_valid(engine_valid),
      .engine_read(engine_read),
      .engine_address(engine_address),
      .read_valid(read_valid[lane]),
      .read_data(read_data[lane])
    );
  end

  threshold_unit u_threshold_unit (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .scan_test_enable(scan_test_enable),
    .core_config(working),
    .upd_beat(update_beat),
    .upd_frame_start(update_frame_start),
    .upd_frame_end(update_frame_end),
    .upd_enable(working.enable),
    .upd_valid(update_valid),
    .upd_segment(update_segment),
    .upd_magnitude(update_magnitude),
    .hist_count(hist_count),
    .hist_bank(hist_bank),
    .engine_valid(engine_valid),
    .engine_read(engine_read),
    .engine_address(engine_address),
    .read_valid(read_valid),
    .read_data(read_data),
    .d2d_valid(d2d_valid),
    .d2d_data(d2d_data),
    .d2d_ready(d2d_ready),
    .threshold_next(threshold_next),
    .init_busy(init_busy),
    .sweep_busy(sweep_busy),
    .frame_skipped(frame_skipped),
    .sweep_overrun(sweep_overrun),
    .bank_clean(bank_clean),
    .set_valid(set_valid),
    .low_count(low_count),
    .status_clear(status_clear)
  );

  // Frame gap for the configuration copy
  assign copy_allowed = frame_gap && !sweep_busy;

  // Status
  logic [31:0] frame_count;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_count <= 32'd0;
    end else if (stage_eof[1] && stage_frame[1]) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  assign status.pitch_saturated = pitch_saturated;
  assign status.frame_skipped = frame_skipped;
  assign status.sweep_overrun = sweep_overrun;
  assign status.clear_busy = init_busy;
  assign status.sweep_busy = sweep_busy;
  assign status.bank_clean = bank_clean;
  assign status.set_valid = set_valid;
  assign status.low_count = low_count;
  assign status.frame_count = frame_count;
  assign status.thr_current = threshold;

  // P9: result registers at the east pins
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      res_valid <= 1'b0;
      res_sof <= 1'b0;
      res_eof <= 1'b0;
      res_sol <= 1'b0;
      res_eol <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= stage_beat[LAST_STAGE];
      res_sof <= stage_sof[LAST_STAGE];
      res_eof <= stage_eof[LAST_STAGE];
      res_sol <= stage_sol[LAST_STAGE];
      res_eol <= stage_eol[LAST_STAGE];
      res_data <= stage_beat[LAST_STAGE] ? result_p8 : '0;
    end
  end

endmodule
