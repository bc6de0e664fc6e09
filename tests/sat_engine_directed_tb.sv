`timescale 1ns/1ps

// Directed sat_engine testbench: threshold sets over consecutive sweeps
module sat_engine_directed_tb;

  localparam int LATENCY = 10;
  localparam int SEGMENTS = 8;
  localparam int BINS = 32;
  localparam int FRAME_GAP = 1100;
  localparam int CLEAR_CYCLES = 600;
  localparam int SWEEP_WAIT = 500;
  localparam int LATE_D2D_DELAY = 20;
  localparam int CYCLE_LIMIT = 20_000;
  localparam int AXI_WAIT_LIMIT = 64;
  localparam int COMMIT_POLL_LIMIT = 400;
  localparam int REPORT_LIMIT = 20;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] REG_MIN_COUNT = 12'h02C;
  localparam logic [11:0] REG_BREAKPOINT = 12'h040;
  localparam logic [11:0] REG_PCT = 12'h100;
  localparam logic [11:0] REG_GAIN = 12'h140;
  localparam logic [11:0] REG_OFFSET = 12'h180;
  localparam logic [11:0] REG_BLEND = 12'h1C0;
  localparam logic [11:0] REG_THR_INIT = 12'h200;
  localparam logic [11:0] REG_THR_CURRENT = 12'h240;

  // ports
  logic clk_core;
  logic clk_ctrl;
  logic rst_core_n;
  logic rst_ctrl_n;
  logic pix_valid;
  logic [31:0] pix_data;
  logic pix_sof;
  logic pix_eof;
  logic pix_sol;
  logic pix_eol;
  logic res_valid;
  logic [51:0] res_data;
  logic res_sof;
  logic res_eof;
  logic res_sol;
  logic res_eol;
  logic d2d_valid;
  logic [15:0] d2d_data;
  logic d2d_ready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic scan_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  sat_engine dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eof(pix_eof),
    .pix_sol(pix_sol),
    .pix_eol(pix_eol),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_sof(res_sof),
    .res_eof(res_eof),
    .res_sol(res_sol),
    .res_eol(res_eol),
    .d2d_valid(d2d_valid),
    .d2d_data(d2d_data),
    .d2d_ready(d2d_ready),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks: clk_ctrl rises with every other rising edge of clk_core
  real period_ns;

  initial begin
    period_ns = 8.696;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_ctrl = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_ctrl = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Core cycle k follows rising edge k. Inputs are driven and outputs sampled at the falling
  // edge, where the count is stable.
  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // configuration
  int breakpoint [7] = '{32, 64, 96, 128, 160, 192, 224};
  int pct [SEGMENTS] = '{32'hFD71, 32'h8000, 32'hC000, 32'h4000, 32'hE000, 32'hFD71, 32'hFD71,
                         32'hFD71};
  int gain [SEGMENTS] = '{32'h100, 32'h180, 32'h100, 32'h0C0, 32'h100, 32'h100, 32'h100, 32'h100};
  int offset [SEGMENTS] = '{0, 3, -4, -7, 5, 0, 0, 0};
  int blend [SEGMENTS] = '{256, 64, 96, 256, 0, 128, 256, 256};
  int thr_init [SEGMENTS] = '{11, 9, 10, 39, 40, 77, 123, 256};
  int min_count = 20;

  // reference state
  bit d2d_held_valid [SEGMENTS];
  int d2d_held [SEGMENTS];
  int histogram [SEGMENTS][BINS];
  int computed [SEGMENTS];
  bit computed_exists;
  int working [SEGMENTS];
  logic [7:0] low_count;
  int frames_ended;
  int last_eof_cycle;

  // results due by core cycle
  typedef struct {
    logic [3:0] marks;
    logic [51:0] data;
  } result_t;

  result_t expected_result [int];

  int error_count = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  int results_checked = 0;

  task automatic fail(string message);
    if (error_count < REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", core_cycle, message);
    end
    error_count++;
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%0d core cycles, %0d result beats checked, %0d errors", core_cycle, results_checked,
             error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  // result port and d2d_ready
  always @(negedge clk_core) begin
    if (checking && !finished) begin
      if (d2d_ready !== 1'b1) begin
        fail($sformatf("d2d_ready is %b out of reset", d2d_ready));
      end
      if (expected_result.exists(core_cycle)) begin
        if (res_valid !== 1'b1
            || {res_sof, res_eof, res_sol, res_eol} !== expected_result[core_cycle].marks
            || res_data !== expected_result[core_cycle].data) begin
          fail($sformatf("result expected marks %b data %013h, got valid %b marks %b data %013h",
                         expected_result[core_cycle].marks, expected_result[core_cycle].data,
                         res_valid, {res_sof, res_eof, res_sol, res_eol}, res_data));
        end
        results_checked++;
        expected_result.delete(core_cycle);
      end else if (res_valid !== 1'b0 || res_data !== '0
                   || {res_sof, res_eof, res_sol, res_eol} !== 4'b0000) begin
        fail($sformatf("no beat due, got valid %b marks %b data %013h", res_valid,
                       {res_sof, res_eof, res_sol, res_eol}, res_data));
      end
    end
  end

  // watchdog
  always @(posedge clk_core) begin
    if (core_cycle >= CYCLE_LIMIT && !finished) begin
      abort_run($sformatf("watchdog: %0d core cycles", CYCLE_LIMIT));
    end
  end

  // reference model
  function automatic int pixel_value(int frame, int x, int y);
    case (frame)
      0: return ((x + y) & 1) ? 70 + (x & 3) : 60;
      1: return ((x + y) & 1) ? 140 + 4 * (x & 3) : 100;
      default: return ((x + y) & 1) ? 255 : 200;
    endcase
  endfunction

  function automatic int bin_of(int magnitude);
    int octave;

    if (magnitude < 16) begin
      return magnitude;
    end
    octave = 0;
    while ((magnitude >> (octave + 1)) != 0) begin
      octave++;
    end
    return 4 * octave + ((magnitude >> (octave - 2)) & 3);
  endfunction

  function automatic int lower_edge(int bin);
    if (bin < 16) begin
      return bin;
    end
    return (1 << (bin / 4)) + (bin % 4) * (1 << (bin / 4 - 2));
  endfunction

  function automatic int segment_of(int reference);
    int segment;

    segment = 0;
    for (int j = 0; j < 7; j++) begin
      if (breakpoint[j] <= reference) begin
        segment++;
      end
    end
    return segment;
  endfunction

  // Pitches are 1.0 and the region is the whole frame, so x-1 and y-1 are the references.
  function automatic int magnitude_of(int difference);
    return difference < 0 ? -difference : difference;
  endfunction

  function automatic logic [12:0] lane_result(int frame, int x, int y);
    int pixel;
    int difference;
    int reference;
    int reference_y;
    int segment;
    int magnitude;
    bit flag;

    if (x == 0 && y == 0) begin
      return '0;
    end
    pixel = pixel_value(frame, x, y);
    reference_y = y >= 1 ? pixel_value(frame, x, y - 1) : 0;
    if (x >= 1) begin
      reference = pixel_value(frame, x - 1, y);
      if (y >= 1 && magnitude_of(pixel - reference_y) < magnitude_of(pixel - reference)) begin
        reference = reference_y;
      end
    end else begin
      reference = reference_y;
    end
    difference = pixel - reference;
    magnitude = magnitude_of(difference);
    segment = segment_of(reference);
    flag = magnitude > working[segment];
    histogram[segment][bin_of(magnitude)]++;
    return {flag, 3'(segment), 9'(difference)};
  endfunction

  function automatic int clamp_threshold(int value);
    if (value < 0) begin
      return 0;
    end
    return value > 256 ? 256 : value;
  endfunction

  // threshold unit at a frame end, from the snapshot of totals and die-to-die values
  task automatic reference_sweep();
    longint total;
    longint target;
    longint running;
    int bin;
    int auto_threshold;
    int blended;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      total = 0;
      for (int index = 0; index < BINS; index++) begin
        total += histogram[segment][index];
      end
      low_count[segment] = total < min_count;
      if (total < min_count) begin
        if (!computed_exists) begin
          computed[segment] = thr_init[segment];
        end
      end else begin
        target = (total * pct[segment]) >> 16;
        running = 0;
        bin = BINS - 1;
        for (int index = 0; index < BINS; index++) begin
          running += histogram[segment][index];
          if (running >= target) begin
            bin = index;
            break;
          end
        end
        auto_threshold = ((lower_edge(bin) * gain[segment] + 128) >> 8) + offset[segment];
        if (d2d_held_valid[segment]) begin
          blended = (blend[segment] * auto_threshold + (256 - blend[segment]) * d2d_held[segment]
                     + 128) >>> 8;
        end else begin
          blended = auto_threshold;
        end
        computed[segment] = clamp_threshold(blended);
        $display("segment %0d: total %0d, bin %0d, auto %0d, %s, threshold %0d", segment, total,
                 bin, auto_threshold, d2d_held_valid[segment]
                 ? $sformatf("d2d %0d", d2d_held[segment]) : "no d2d", computed[segment]);
      end
      for (int index = 0; index < BINS; index++) begin
        histogram[segment][index] = 0;
      end
    end
    computed_exists = 1'b1;
  endtask

  // AXI4-Lite master on clk_ctrl, driven at its falling edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;

    @(negedge clk_ctrl);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_ctrl);
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        abort_run($sformatf("watchdog: write to 0x%03h not taken", address));
      end
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    @(negedge clk_ctrl);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(negedge clk_ctrl);
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        abort_run($sformatf("watchdog: no response to the write to 0x%03h", address));
      end
    end
    if (s_axi_bresp !== 2'b00) begin
      fail($sformatf("write to 0x%03h answered %b", address, s_axi_bresp));
    end
    @(negedge clk_ctrl);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;

    @(negedge clk_ctrl);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_ctrl);
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        abort_run($sformatf("watchdog: read of 0x%03h not taken", address));
      end
    end while (s_axi_arready !== 1'b1);
    @(negedge clk_ctrl);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(negedge clk_ctrl);
      waited++;
      if (waited > AXI_WAIT_LIMIT) begin
        abort_run($sformatf("watchdog: no data for the read of 0x%03h", address));
      end
    end
    if (s_axi_rresp !== 2'b00) begin
      fail($sformatf("read of 0x%03h answered %b", address, s_axi_rresp));
    end
    data = s_axi_rdata;
    @(negedge clk_ctrl);
  endtask

  task automatic wait_commit_done();
    logic [31:0] data;
    int polls;

    polls = 0;
    do begin
      axi_read(REG_COMMIT, data);
      polls++;
      if (polls > COMMIT_POLL_LIMIT) begin
        abort_run("watchdog: COMMIT never read 0");
      end
    end while (data[0] !== 1'b0);
  endtask

  task automatic check_thresholds(string when);
    logic [31:0] data;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      axi_read(REG_THR_CURRENT + 12'(4 * segment), data);
      if (data !== 32'(working[segment])) begin
        fail($sformatf("%s: THR_CURRENT[%0d] is %0d, expected %0d", when, segment, data,
                       working[segment]));
      end
    end
  endtask

  task automatic check_status(string when);
    logic [31:0] data;

    axi_read(REG_FRAME_COUNT, data);
    if (data !== 32'(frames_ended)) begin
      fail($sformatf("%s: FRAME_COUNT is %0d, expected %0d", when, data, frames_ended));
    end
    axi_read(REG_STATUS, data);
    if (data[2:0] !== 3'b000 || data[12] !== 1'b1 || data[23:16] !== low_count) begin
      fail($sformatf("%s: STATUS is 0x%08h, expected sticky bits 0, SET_VALID 1, LOW_COUNT 0x%02h",
                     when, data, low_count));
    end
  endtask

  // core side
  task automatic wait_core_cycle(int cycle);
    while (core_cycle < cycle) begin
      @(negedge clk_core);
    end
  endtask

  task automatic idle_core();
    @(negedge clk_core);
    pix_valid = 1'b0;
    pix_data = '0;
    {pix_sof, pix_eof, pix_sol, pix_eol} = 4'b0000;
    d2d_valid = 1'b0;
    d2d_data = '0;
  endtask

  task automatic send_d2d(int segment, int threshold, logic [3:0] reserved);
    @(negedge clk_core);
    if (d2d_ready !== 1'b1) begin
      fail("d2d_ready low when a word is offered");
    end
    d2d_valid = 1'b1;
    d2d_data = {3'(segment), reserved, 9'(threshold)};
    d2d_held_valid[segment] = 1'b1;
    d2d_held[segment] = threshold;
    idle_core();
  endtask

  task automatic drive_frame(int frame, int rows, int row_beats, bit with_gaps);
    logic [3:0] marks;
    int beat_count;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      working[segment] = computed_exists ? computed[segment] : thr_init[segment];
    end
    beat_count = 0;
    for (int y = 0; y < rows; y++) begin
      for (int beat = 0; beat < row_beats; beat++) begin
        @(negedge clk_core);
        marks = {y == 0 && beat == 0, y == rows - 1 && beat == row_beats - 1, beat == 0,
                 beat == row_beats - 1};
        pix_valid = 1'b1;
        {pix_sof, pix_eof, pix_sol, pix_eol} = marks;
        expected_result[core_cycle + LATENCY].marks = marks;
        for (int lane = 0; lane < 4; lane++) begin
          pix_data[8 * lane +: 8] = 8'(pixel_value(frame, 4 * beat + lane, y));
          expected_result[core_cycle + LATENCY].data[13 * lane +: 13] =
              lane_result(frame, 4 * beat + lane, y);
        end
        last_eof_cycle = core_cycle;

        // idle cycles between beats: update distances of one to four beats
        if (with_gaps) begin
          repeat (beat_count % 4 == 1 ? 1 : (beat_count % 4 == 3 ? 3 : 0)) begin
            idle_core();
          end
        end
        beat_count++;
      end
    end
    idle_core();
    frames_ended++;
    reference_sweep();
  endtask

  initial begin
    logic [31:0] data;

    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    pix_valid = 1'b0;
    pix_data = '0;
    {pix_sof, pix_eof, pix_sol, pix_eol} = 4'b0000;
    d2d_valid = 1'b0;
    d2d_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    foreach (d2d_held_valid[segment]) begin
      d2d_held_valid[segment] = 1'b0;
      d2d_held[segment] = 0;
      working[segment] = 256;
      computed[segment] = 0;
      for (int index = 0; index < BINS; index++) begin
        histogram[segment][index] = 0;
      end
    end
    computed_exists = 1'b0;
    low_count = '0;
    frames_ended = 0;
    last_eof_cycle = 0;

    // Both pins start high and fall after a short preamble, so the synchronized resets see a
    // falling edge in a two-state simulation.
    wait_core_cycle(4);
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    wait_core_cycle(12);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    wait_core_cycle(15);
    checking = 1'b1;

    // defaults copied, thresholds at 256 before the first frame
    wait_commit_done();
    check_thresholds("after reset");

    // configuration
    for (int j = 0; j < 7; j++) begin
      axi_write(REG_BREAKPOINT + 12'(4 * j), 32'(breakpoint[j]));
    end
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      axi_write(REG_PCT + 12'(4 * segment), 32'(pct[segment]));
      axi_write(REG_GAIN + 12'(4 * segment), 32'(gain[segment]));
      axi_write(REG_OFFSET + 12'(4 * segment), 32'(offset[segment]) & 32'h1FF);
      axi_write(REG_BLEND + 12'(4 * segment), 32'(blend[segment]));
      axi_write(REG_THR_INIT + 12'(4 * segment), 32'(thr_init[segment]));
    end
    axi_write(REG_MIN_COUNT, 32'(min_count));
    axi_write(REG_CTRL, 32'h3);
    axi_write(REG_COMMIT, 32'h1);
    wait_commit_done();

    // Segment 2 gets two words (the newer counts), segment 5 one but no pixels, and segment 1
    // gets one only after the frame end, so its first set must be the auto value alone.
    send_d2d(2, 33, 4'b0000);
    send_d2d(2, 200, 4'b0000);
    send_d2d(5, 100, 4'b0000);

    // frame 0 after the histogram clear, with thresholds from THR_INIT
    wait_core_cycle(12 + CLEAR_CYCLES);
    drive_frame(0, 4, 4, 1'b0);
    wait_core_cycle(last_eof_cycle + LATE_D2D_DELAY);
    send_d2d(1, 300, 4'b1010);
    send_d2d(3, 50, 4'b0000);
    send_d2d(4, 400, 4'b0000);
    wait_core_cycle(last_eof_cycle + SWEEP_WAIT);
    check_thresholds("frame 0");
    check_status("after frame 0");

    // frame 1 with idle cycles between beats, flagged with the first computed set
    wait_core_cycle(last_eof_cycle + FRAME_GAP);
    drive_frame(1, 5, 3, 1'b1);
    wait_core_cycle(last_eof_cycle + SWEEP_WAIT);
    check_thresholds("frame 1");
    check_status("after frame 1");

    // frame 2 loads the second sweep's set, whose empty segments keep the first set's values
    wait_core_cycle(last_eof_cycle + FRAME_GAP);
    drive_frame(2, 1, 2, 1'b0);
    wait_core_cycle(last_eof_cycle + SWEEP_WAIT);
    check_thresholds("frame 2");
    check_status("after frame 2");

    wait_core_cycle(core_cycle + 2 * LATENCY);
    if (expected_result.num() != 0) begin
      fail($sformatf("%0d result beats never seen", expected_result.num()));
    end
    finish_run();
  end

endmodule
