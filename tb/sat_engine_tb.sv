`timescale 1ns/1ps

// Self-checking top-level testbench of sat_engine, driven by the model's case files
// (seen to fail on a missing case file, one flipped bit of an expected beat, results one
// cycle late, bvalid dropped before bready, a read served ahead of its write and one flipped
// bit of an expected beat inside a repeated block)
module sat_engine_tb;

  // case files
  localparam int COMMAND_WORDS = 1 << 22;
  localparam int EXPECTED_WORDS = 1 << 21;
  localparam logic [31:0] NO_WORD = 32'hffff_ffff;

  // timing rules and limits
  localparam int LATENCY = 10;
  localparam int LATENCY_LIMIT = 16;
  localparam int PREAMBLE_CYCLES = 4;
  localparam int INITIAL_RESET_CYCLES = 8;
  localparam int FIRST_COMMAND_CYCLE = PREAMBLE_CYCLES + INITIAL_RESET_CYCLES;
  localparam int CORE_CHECK_START = PREAMBLE_CYCLES + 3;
  localparam int CTRL_CHECK_START = PREAMBLE_CYCLES / 2 + 3;
  localparam int DRAIN_CYCLES = 64;
  localparam int CYCLE_LIMIT = 2_000_000;
  localparam int READY_WAIT_LIMIT = 64;
  localparam int SYNC_WAIT_LIMIT = 100_000;
  localparam int AXI_STALL_LIMIT = 256;
  localparam int REPORT_LIMIT = 20;

  // command opcodes
  localparam logic [31:0] OP_END = 32'h00;
  localparam logic [31:0] OP_IDLE = 32'h01;
  localparam logic [31:0] OP_BEAT = 32'h02;
  localparam logic [31:0] OP_AXI_WRITE = 32'h03;
  localparam logic [31:0] OP_AXI_READ = 32'h04;
  localparam logic [31:0] OP_AXI_SYNC = 32'h05;
  localparam logic [31:0] OP_D2D = 32'h06;
  localparam logic [31:0] OP_CORE_RESET = 32'h07;
  localparam logic [31:0] OP_CTRL_RESET = 32'h08;
  localparam logic [31:0] OP_WAIT_READY = 32'h09;
  localparam logic [31:0] OP_WORKLOAD = 32'h0a;
  localparam logic [31:0] OP_DROP = 32'h0b;
  localparam logic [31:0] OP_AXI_WRITE_READ = 32'h0c;
  localparam logic [31:0] OP_REPEAT = 32'h0d;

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

  // case data
  logic [31:0] commands [COMMAND_WORDS];
  logic [31:0] expected [EXPECTED_WORDS];
  string test_name;
  int expected_beats;
  int command_pointer;

  // A repeated block (BEAT and IDLE commands only) is held once in both files, and every
  // pass is checked against the block's one set of expected beats.
  int repeat_start;
  int repeat_end;
  int repeat_left;
  int repeat_index;

  // result beats waiting for their result
  typedef struct {
    int input_cycle;
    int index;
    logic [3:0] marks;
    bit optional;
    bit in_window;
  } pending_beat_t;

  pending_beat_t pending[$];

  // AXI requests in command order
  typedef struct {
    bit has_write;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0] write_strobe;
    logic [1:0] write_response;
    bit has_read;
    logic [11:0] read_address;
    logic [31:0] read_data;
    logic [31:0] read_mask;
    logic [1:0] read_response;
    int command;
  } axi_request_t;

  axi_request_t axi_queue[$];

  typedef enum int {CHANNEL_IDLE, CHANNEL_OFFER, CHANNEL_RESPONSE} channel_state_t;

  // error accounting
  int error_count;
  int errors_reported;
  int mismatch_count;

  // core side state
  int core_cycle;
  int ready_cycle;
  bit core_pin_next;
  bit core_pin_history [8];
  int core_fall_cycle;
  bit in_reset_window;
  bit waiting_ready;
  int ready_wait;
  bit waiting_sync;
  int sync_wait;
  int idle_left;
  bit ending;
  int drain_count;
  bit finished;
  bit d2d_pending;
  logic [15:0] d2d_word;
  int next_index;

  // sampled outputs of the current core cycle
  logic sample_res_valid;
  logic [51:0] sample_res_data;
  logic [3:0] sample_res_marks;
  logic sample_d2d_ready;

  // figures
  bit window_open;
  bit window_used;
  int window_cycles;
  int window_results;
  int total_beats;
  int total_results;
  int max_latency;

  // control side state
  int ctrl_cycle;
  bit ctrl_pin_next;
  bit ctrl_pin_history [8];
  bit axi_busy;
  axi_request_t axi_current;
  channel_state_t write_state;
  channel_state_t read_state;
  bit address_done;
  bit data_done;
  int write_offered;
  int read_offered;
  int write_due;
  int read_due;
  int write_waited;
  int read_waited;
  bit write_late;
  bit read_late;
  bit axi_reset_seen;
  int axi_cycles;
  int axi_transactions;
  int ready_mode;
  bit write_hold;
  logic [1:0] held_bresp;
  bit read_hold;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  // AXI outputs in the first half of the current clk_ctrl cycle
  logic [4:0] first_half_handshake;
  logic [1:0] first_half_bresp;
  logic [31:0] first_half_rdata;
  logic [1:0] first_half_rresp;

  function automatic string cycle_text(int cycle);
    return $sformatf("cycle %0d (%0d after reset)", cycle, cycle - ready_cycle);
  endfunction

  task automatic fail(string message);
    if (finished) begin
      return;
    end
    error_count++;
    if (errors_reported < REPORT_LIMIT) begin
      $display("ERROR %s: %s", cycle_text(core_cycle), message);
    end
    errors_reported++;
  endtask

  task automatic finish_run();
    real pixels_per_cycle;
    int cycles;
    int results;

    if (finished) begin
      return;
    end
    if (total_beats > 0) begin
      cycles = window_used ? window_cycles : total_beats;
      results = window_used ? window_results : total_results;
      pixels_per_cycle = cycles > 0 ? 4.0 * results / cycles : 0.0;
      $display("FIGURE pixels_per_cycle %.2f", pixels_per_cycle);
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("beats %0d, results %0d, result mismatches %0d, AXI transactions %0d",
             total_beats, total_results, mismatch_count, axi_transactions);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    finished = 1'b1;
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    $display("ERROR %s: run stopped", cycle_text(core_cycle));
    finish_run();
  endtask

  function automatic bit core_pin_at(int cycle);
    return cycle < 0 ? 1'b0 : core_pin_history[cycle & 7];
  endfunction

  function automatic bit ctrl_pin_at(int cycle);
    return cycle < 0 ? 1'b0 : ctrl_pin_history[cycle & 7];
  endfunction

  function automatic bit ctrl_fall_recent();
    bit fell;

    fell = 1'b0;
    for (int back = 0; back <= 3; back++) begin
      if (!ctrl_pin_at(ctrl_cycle - back) && ctrl_pin_at(ctrl_cycle - back - 1)) begin
        fell = 1'b1;
      end
    end
    return fell;
  endfunction

  // case loading and consistency of the two files
  task automatic load_case();
    string command_file;
    string expected_file;
    int file;
    bit reset_window;
    int beats;
    int pointer;
    int block_end;
    logic [31:0] opcode;

    if (!$value$plusargs("test=%s", test_name)) begin
      abort_run("no +test=NAME given");
      return;
    end
    command_file = $sformatf("tests/cases/%s.cmd.hex", test_name);
    expected_file = $sformatf("tests/cases/%s.exp.hex", test_name);
    foreach (commands[i]) begin
      commands[i] = NO_WORD;
    end
    foreach (expected[i]) begin
      expected[i] = NO_WORD;
    end

    file = $fopen(command_file, "r");
    if (file == 0) begin
      abort_run($sformatf("cannot open %s", command_file));
      return;
    end
    $fclose(file);
    file = $fopen(expected_file, "r");
    if (file == 0) begin
      abort_run($sformatf("cannot open %s", expected_file));
      return;
    end
    $fclose(file);
    $readmemh(command_file, commands);
    $readmemh(expected_file, expected);

    expected_beats = 0;
    while (2 * expected_beats < EXPECTED_WORDS && expected[2 * expected_beats] != NO_WORD) begin
      expected_beats++;
    end

    // beats from a core reset assertion to the next WAIT_READY give no result
    reset_window = 1'b1;
    beats = 0;
    pointer = 0;
    block_end = 0;
    forever begin
      if (pointer + 5 > COMMAND_WORDS) begin
        abort_run("command stream has no END");
        return;
      end
      opcode = commands[pointer];
      if (opcode == OP_END) begin
        if (pointer < block_end) begin
          abort_run($sformatf("repeated block holds END at command %0d", pointer / 5));
          return;
        end
        break;
      end
      if (pointer < block_end && opcode != OP_BEAT && opcode != OP_IDLE) begin
        abort_run($sformatf("command %0d in a repeated block has opcode 0x%08h", pointer / 5,
                            opcode));
        return;
      end
      case (opcode)
        OP_BEAT: begin
          if (!reset_window) begin
            beats++;
          end
        end
        OP_CORE_RESET: begin
          if (commands[pointer + 1][0] == 1'b0) begin
            reset_window = 1'b1;
          end
        end
        OP_WAIT_READY: begin
          reset_window = 1'b0;
        end
        OP_REPEAT: begin
          if (commands[pointer + 1] == 0 || commands[pointer + 2] == 0) begin
            abort_run($sformatf("repeat at command %0d is empty", pointer / 5));
            return;
          end
          block_end = pointer + 5 + 5 * commands[pointer + 1];
        end
        OP_IDLE, OP_AXI_WRITE, OP_AXI_READ, OP_AXI_SYNC, OP_D2D, OP_CTRL_RESET, OP_WORKLOAD,
        OP_DROP, OP_AXI_WRITE_READ: begin
        end
        default: begin
          abort_run($sformatf("command %0d has unknown opcode 0x%08h", pointer / 5, opcode));
          return;
        end
      endcase
      pointer += 5;
    end
    $display("test %s: %0d commands, %0d expected result beats", test_name, pointer / 5 + 1,
             expected_beats);
    if (beats != expected_beats) begin
      fail($sformatf("%s holds %0d result beats but the command stream drives %0d",
                     expected_file, expected_beats, beats));
    end
  endtask

  // core reset, d2d_ready and idle result port
  task automatic check_core();
    bit reset_held;

    if (core_cycle >= CORE_CHECK_START) begin
      if (sample_d2d_ready !== core_pin_at(core_cycle - 2)) begin
        fail($sformatf("d2d_ready is %b, expected %b two cycles after the core reset pin",
                       sample_d2d_ready, core_pin_at(core_cycle - 2)));
      end
      reset_held = !core_pin_at(core_cycle - 2) && !core_pin_at(core_cycle - 3);
      if (reset_held && sample_res_valid) begin
        fail("res_valid high while the core reset is held");
      end
    end
    if (core_cycle >= CORE_CHECK_START && !sample_res_valid
        && (sample_res_data != '0 || sample_res_marks != '0)) begin
      fail($sformatf("res_data 0x%013h marks %b without res_valid", sample_res_data,
                     sample_res_marks));
    end
  endtask

  task automatic report_mismatch(pending_beat_t beat, logic [31:0] word0, logic [31:0] word1);
    logic [51:0] expected_data;
    logic [12:0] expected_lane;
    logic [12:0] actual_lane;

    mismatch_count++;
    error_count++;
    if (mismatch_count > REPORT_LIMIT) begin
      return;
    end
    expected_data = {word0[19:0], word1};
    $display("MISMATCH %s beat %0d (input cycle %0d): expected marks %b data %013h, actual marks %b data %013h",
             cycle_text(core_cycle), beat.index, beat.input_cycle, word0[23:20], expected_data,
             sample_res_marks, sample_res_data);
    if (word0[31]) begin
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      expected_lane = expected_data[13 * lane +: 13];
      actual_lane = sample_res_data[13 * lane +: 13];
      if (expected_lane != actual_lane) begin
        $display("  lane %0d: expected flag %0d segment %0d difference %0d, actual flag %0d segment %0d difference %0d",
                 lane, expected_lane[12], expected_lane[11:9], $signed(expected_lane[8:0]),
                 actual_lane[12], actual_lane[11:9], $signed(actual_lane[8:0]));
      end
    end
  endtask

  // result beats against pending input beats
  task automatic check_results();
    pending_beat_t beat;
    int latency;
    logic [31:0] word0;
    logic [31:0] word1;
    bit differs;

    while (pending.size() > 0) begin
      beat = pending[0];
      if (beat.optional && core_cycle > beat.input_cycle + LATENCY) begin
        void'(pending.pop_front());
      end else if (!beat.optional && core_cycle > beat.input_cycle + LATENCY_LIMIT) begin
        fail($sformatf("no result for beat %0d of input cycle %0d", beat.index,
                       beat.input_cycle));
        void'(pending.pop_front());
      end else begin
        break;
      end
    end

    if (!sample_res_valid) begin
      return;
    end
    if (pending.size() == 0) begin
      fail($sformatf("result beat without an input beat (marks %b data %013h)",
                     sample_res_marks, sample_res_data));
      return;
    end

    beat = pending.pop_front();
    latency = core_cycle - beat.input_cycle;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (latency != LATENCY) begin
      fail($sformatf("beat %0d of input cycle %0d came out after %0d cycles, expected %0d",
                     beat.index, beat.input_cycle, latency, LATENCY));
    end
    if (sample_res_marks != beat.marks) begin
      fail($sformatf("beat %0d: result marks %b differ from the input marks %b", beat.index,
                     sample_res_marks, beat.marks));
    end
    total_results++;
    if (beat.in_window) begin
      window_results++;
    end

    word0 = expected[2 * beat.index];
    word1 = expected[2 * beat.index + 1];
    if (word0[31]) begin
      differs = word0[23:20] != sample_res_marks;
    end else begin
      differs = word0[23:0] != {sample_res_marks, sample_res_data[51:32]}
                || word1 != sample_res_data[31:0];
    end
    if (differs) begin
      report_mismatch(beat, word0, word1);
    end
  endtask

  // beats in flight at a core reset: those due before the internal reset asserts still
  // come out, one due in its assertion cycle may, later ones are lost
  task automatic drop_pending();
    int fall;
    pending_beat_t kept[$];
    pending_beat_t entry;
    int due;

    if (core_pin_next == 1'b0 && core_pin_at(core_cycle - 1) == 1'b0) begin
      fall = core_fall_cycle;
    end else begin
      fall = core_cycle;
    end
    foreach (pending[i]) begin
      due = pending[i].input_cycle + LATENCY;
      entry = pending[i];
      if (due <= fall + 1) begin
        kept.push_back(entry);
      end else if (due == fall + 2) begin
        entry.optional = 1'b1;
        kept.push_back(entry);
      end
    end
    pending = kept;
  endtask

  task automatic queue_axi(logic [31:0] opcode, logic [31:0] a0, logic [31:0] a1,
                           logic [31:0] a2, logic [31:0] a3);
    axi_request_t request;

    request = '{default: 0};
    request.command = command_pointer / 5 - 1;
    case (opcode)
      OP_AXI_WRITE: begin
        request.has_write = 1'b1;
        request.write_address = a0[11:0];
        request.write_data = a1;
        request.write_strobe = a2[3:0];
        request.write_response = a3[1:0];
      end
      OP_AXI_READ: begin
        request.has_read = 1'b1;
        request.read_address = a0[11:0];
        request.read_data = a1;
        request.read_mask = a2;
        request.read_response = a3[1:0];
      end
      default: begin
        request.has_write = 1'b1;
        request.write_address = a0[11:0];
        request.write_data = a1;
        request.write_strobe = 4'hf;
        request.write_response = 2'b00;
        request.has_read = 1'b1;
        request.read_address = a2[11:0];
        request.read_data = a3;
        request.read_mask = 32'hffff_ffff;
        request.read_response = 2'b00;
      end
    endcase
    axi_queue.push_back(request);
  endtask

  // one command; returns with consumed set when it fills the current cycle
  task automatic execute_command(output bit consumed, output bit beat, output logic [31:0] data,
                                 output logic [3:0] marks);
    logic [31:0] opcode;
    logic [31:0] a0;
    logic [31:0] a1;
    logic [31:0] a2;
    logic [31:0] a3;

    consumed = 1'b0;
    beat = 1'b0;
    data = '0;
    marks = '0;
    if (repeat_left > 0 && command_pointer == repeat_end) begin
      command_pointer = repeat_start;
      next_index = repeat_index;
      repeat_left--;
    end
    opcode = commands[command_pointer];
    a0 = commands[command_pointer + 1];
    a1 = commands[command_pointer + 2];
    a2 = commands[command_pointer + 3];
    a3 = commands[command_pointer + 4];
    command_pointer += 5;
    case (opcode)
      OP_END: begin
        ending = 1'b1;
        sync_wait = 0;
      end
      OP_IDLE: begin
        idle_left = a0;
      end
      OP_BEAT: begin
        consumed = 1'b1;
        beat = 1'b1;
        data = a0;
        marks = a1[3:0];
      end
      OP_AXI_WRITE, OP_AXI_READ, OP_AXI_WRITE_READ: begin
        queue_axi(opcode, a0, a1, a2, a3);
      end
      OP_AXI_SYNC: begin
        waiting_sync = 1'b1;
        sync_wait = 0;
      end
      OP_D2D: begin
        if (d2d_pending) begin
          fail($sformatf("command %0d: second D2D word for one cycle", command_pointer / 5 - 1));
        end
        d2d_pending = 1'b1;
        d2d_word = a0[15:0];
      end
      OP_CORE_RESET: begin
        core_pin_next = a0[0];
        if (a0[0] == 1'b0) begin
          in_reset_window = 1'b1;
        end
      end
      OP_CTRL_RESET: begin
        ctrl_pin_next = a0[0];
      end
      OP_WAIT_READY: begin
        waiting_ready = 1'b1;
        ready_wait = 0;
      end
      OP_WORKLOAD: begin
        window_open = a0[0];
        if (a0[0]) begin
          window_used = 1'b1;
        end
      end
      OP_DROP: begin
        drop_pending();
      end
      OP_REPEAT: begin
        repeat_start = command_pointer;
        repeat_end = command_pointer + 5 * a0;
        repeat_left = a1 - 1;
        repeat_index = next_index;
      end
      default: begin
        abort_run($sformatf("command %0d has unknown opcode 0x%08h", command_pointer / 5 - 1,
                            opcode));
      end
    endcase
  endtask

  // pixel, die-to-die and core reset inputs of the current cycle
  task automatic drive_core();
    bit consumed;
    bit beat;
    logic [31:0] data;
    logic [3:0] marks;
    pending_beat_t entry;

    consumed = 1'b0;
    beat = 1'b0;
    data = '0;
    marks = '0;
    while (!consumed && !finished && core_cycle >= FIRST_COMMAND_CYCLE) begin
      if (ending) begin
        consumed = 1'b1;
        if (axi_busy || axi_queue.size() > 0) begin
          sync_wait++;
          if (sync_wait > SYNC_WAIT_LIMIT) begin
            abort_run("watchdog: AXI queue not empty at the end");
          end
        end else begin
          drain_count++;
        end
      end else if (waiting_ready) begin
        if (sample_d2d_ready) begin
          waiting_ready = 1'b0;
          in_reset_window = 1'b0;
          ready_cycle = core_cycle;
        end else begin
          consumed = 1'b1;
          ready_wait++;
          if (ready_wait > READY_WAIT_LIMIT) begin
            abort_run("watchdog: d2d_ready did not rise after the core reset");
          end
        end
      end else if (waiting_sync) begin
        if (!axi_busy && axi_queue.size() == 0) begin
          waiting_sync = 1'b0;
        end else begin
          consumed = 1'b1;
          sync_wait++;
          if (sync_wait > SYNC_WAIT_LIMIT) begin
            abort_run("watchdog: AXI_SYNC waited too long");
          end
        end
      end else if (idle_left > 0) begin
        idle_left--;
        consumed = 1'b1;
      end else begin
        execute_command(consumed, beat, data, marks);
      end
    end

    rst_core_n = core_pin_next;
    if (core_pin_next == 1'b0 && core_pin_at(core_cycle - 1) == 1'b1) begin
      core_fall_cycle = core_cycle;
    end
    core_pin_history[core_cycle & 7] = core_pin_next;

    d2d_valid = d2d_pending;
    d2d_data = d2d_pending ? d2d_word : '0;
    if (d2d_pending && !sample_d2d_ready) begin
      fail($sformatf("D2D word 0x%04h offered while d2d_ready is low", d2d_word));
    end
    d2d_pending = 1'b0;

    pix_valid = beat;
    pix_data = data;
    {pix_sof, pix_eof, pix_sol, pix_eol} = marks;
    if (beat) begin
      total_beats++;
      if (window_open) begin
        window_cycles++;
      end
      if (!in_reset_window) begin
        entry.input_cycle = core_cycle;
        entry.index = next_index;
        entry.marks = marks;
        entry.optional = 1'b0;
        entry.in_window = window_open;
        pending.push_back(entry);
        next_index++;
      end
    end
  endtask

  // AXI master, one clk_ctrl cycle
  task automatic step_axi(bit reset_active);
    channel_state_t write_start;
    channel_state_t read_start;
    int delay;
    logic [31:0] rdata_masked;

    // a reset asserted during a transaction may cut it at any point, so its timing is
    // not checked; a request offered while the reset is held must be served normally
    if (ctrl_fall_recent()) begin
      axi_reset_seen = 1'b1;
    end

    // responses hold until taken
    if (write_hold && !reset_active && (!s_axi_bvalid || s_axi_bresp != held_bresp)) begin
      fail($sformatf("bvalid/bresp changed to %b/%b before bready (held %b)", s_axi_bvalid,
                     s_axi_bresp, held_bresp));
    end
    if (read_hold && !reset_active
        && (!s_axi_rvalid || s_axi_rdata != held_rdata || s_axi_rresp != held_rresp)) begin
      fail($sformatf("rvalid/rdata/rresp changed to %b/0x%08h/%b before rready (held 0x%08h/%b)",
                     s_axi_rvalid, s_axi_rdata, s_axi_rresp, held_rdata, held_rresp));
    end

    if (!axi_busy && axi_queue.size() > 0) begin
      axi_current = axi_queue.pop_front();
      axi_busy = 1'b1;
      write_state = axi_current.has_write ? CHANNEL_OFFER : CHANNEL_IDLE;
      read_state = axi_current.has_read ? CHANNEL_OFFER : CHANNEL_IDLE;
      address_done = 1'b0;
      data_done = 1'b0;
      write_offered = 0;
      read_offered = 0;
      write_waited = 0;
      read_waited = 0;
      write_late = 1'b0;
      read_late = 1'b0;
      axi_reset_seen = ctrl_fall_recent();
      axi_cycles = 0;
      ready_mode = axi_transactions % 4;
      axi_transactions++;
    end
    write_start = write_state;
    read_start = read_state;

    // requests and response ready of this cycle; ready_mode 1 raises bready and rready
    // before the response, modes 0, 2 and 3 take it 0, 1 and 2 cycles after it rises
    delay = ready_mode == 0 ? 0 : ready_mode - 1;
    s_axi_awvalid = write_start == CHANNEL_OFFER && !address_done;
    s_axi_awaddr = s_axi_awvalid ? axi_current.write_address : '0;
    s_axi_wvalid = write_start == CHANNEL_OFFER && !data_done;
    s_axi_wdata = s_axi_wvalid ? axi_current.write_data : '0;
    s_axi_wstrb = s_axi_wvalid ? axi_current.write_strobe : '0;
    s_axi_arvalid = read_start == CHANNEL_OFFER;
    s_axi_araddr = s_axi_arvalid ? axi_current.read_address : '0;
    s_axi_bready = write_start == CHANNEL_RESPONSE
                   && (ready_mode == 1 || (s_axi_bvalid && write_waited >= delay));
    s_axi_rready = read_start == CHANNEL_RESPONSE
                   && (ready_mode == 1 || (s_axi_rvalid && read_waited >= delay));

    // write address and data
    if (s_axi_awready != s_axi_wready && !reset_active) begin
      fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    end
    if ((s_axi_awready && !s_axi_awvalid) || (s_axi_wready && !s_axi_wvalid)) begin
      if (!reset_active) begin
        fail("awready or wready without a write offered");
      end
    end
    if (write_start == CHANNEL_OFFER) begin
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        if (!axi_reset_seen && write_offered != 1) begin
          fail($sformatf("write 0x%03h accepted %0d cycles after it was offered, expected 1",
                         axi_current.write_address, write_offered));
        end
        write_state = CHANNEL_RESPONSE;
        write_due = ctrl_cycle + 1;
      end else begin
        if (!axi_reset_seen && write_offered >= 1 && !write_late) begin
          fail($sformatf("write 0x%03h not accepted one cycle after it was offered",
                         axi_current.write_address));
          write_late = 1'b1;
        end
        if (!reset_active) begin
          write_offered++;
        end
      end
    end

    // write response
    if (write_start == CHANNEL_RESPONSE) begin
      if (s_axi_bvalid) begin
        if (write_waited == 0 && !axi_reset_seen && ctrl_cycle != write_due && !write_late) begin
          fail($sformatf("bvalid of write 0x%03h rose %0d cycles after the handshake, expected 1",
                         axi_current.write_address, ctrl_cycle - write_due + 1));
        end
        if (s_axi_bready) begin
          if (s_axi_bresp != axi_current.write_response) begin
            fail($sformatf("write 0x%03h data 0x%08h strobe %b (command %0d): bresp %b, expected %b",
                           axi_current.write_address, axi_current.write_data,
                           axi_current.write_strobe, axi_current.command, s_axi_bresp,
                           axi_current.write_response));
          end
          write_state = CHANNEL_IDLE;
        end else begin
          write_waited++;
        end
      end else begin
        if (!axi_reset_seen && ctrl_cycle >= write_due && !write_late) begin
          fail($sformatf("bvalid of write 0x%03h did not rise one cycle after the handshake",
                         axi_current.write_address));
          write_late = 1'b1;
        end
        if (reset_active) begin
          $display("note %s: write 0x%03h (command %0d) lost in a control reset",
                   cycle_text(core_cycle), axi_current.write_address, axi_current.command);
          write_state = CHANNEL_IDLE;
        end
      end
    end else if (s_axi_bvalid && !reset_active) begin
      fail("bvalid without a write waiting for its response");
    end

    // read address; a read offered with a write waits until the write is done
    if (s_axi_arready && !s_axi_arvalid && !reset_active) begin
      fail("arready without a read offered");
    end
    if (read_start == CHANNEL_OFFER) begin
      if (s_axi_arready) begin
        if (write_start != CHANNEL_IDLE) begin
          fail($sformatf("read 0x%03h accepted before the write offered with it was served",
                         axi_current.read_address));
        end else if (!axi_reset_seen && read_offered != 1) begin
          fail($sformatf("read 0x%03h accepted %0d cycles after it could be taken, expected 1",
                         axi_current.read_address, read_offered));
        end
        read_state = CHANNEL_RESPONSE;
        read_due = ctrl_cycle + 1;
      end else if (write_start == CHANNEL_IDLE) begin
        if (!axi_reset_seen && read_offered >= 1 && !read_late) begin
          fail($sformatf("read 0x%03h not accepted one cycle after it could be taken",
                         axi_current.read_address));
          read_late = 1'b1;
        end
        if (!reset_active) begin
          read_offered++;
        end
      end
    end

    // read response
    if (read_start == CHANNEL_RESPONSE) begin
      if (s_axi_rvalid) begin
        if (read_waited == 0 && !axi_reset_seen && ctrl_cycle != read_due && !read_late) begin
          fail($sformatf("rvalid of read 0x%03h rose %0d cycles after the handshake, expected 1",
                         axi_current.read_address, ctrl_cycle - read_due + 1));
        end
        if (s_axi_rready) begin
          rdata_masked = s_axi_rdata & axi_current.read_mask;
          if (rdata_masked != (axi_current.read_data & axi_current.read_mask)
              || s_axi_rresp != axi_current.read_response) begin
            fail($sformatf("read 0x%03h (command %0d): rdata 0x%08h rresp %b, expected 0x%08h mask 0x%08h rresp %b",
                           axi_current.read_address, axi_current.command, s_axi_rdata,
                           s_axi_rresp, axi_current.read_data, axi_current.read_mask,
                           axi_current.read_response));
          end
          read_state = CHANNEL_IDLE;
        end else begin
          read_waited++;
        end
      end else begin
        if (!axi_reset_seen && ctrl_cycle >= read_due && !read_late) begin
          fail($sformatf("rvalid of read 0x%03h did not rise one cycle after the handshake",
                         axi_current.read_address));
          read_late = 1'b1;
        end
        if (reset_active) begin
          $display("note %s: read 0x%03h (command %0d) lost in a control reset",
                   cycle_text(core_cycle), axi_current.read_address, axi_current.command);
          read_state = CHANNEL_IDLE;
        end
      end
    end else if (s_axi_rvalid && !reset_active) begin
      fail("rvalid without a read waiting for its response");
    end

    write_hold = s_axi_bvalid && !s_axi_bready;
    held_bresp = s_axi_bresp;
    read_hold = s_axi_rvalid && !s_axi_rready;
    held_rdata = s_axi_rdata;
    held_rresp = s_axi_rresp;

    if (axi_busy) begin
      if (write_state == CHANNEL_IDLE && read_state == CHANNEL_IDLE) begin
        axi_busy = 1'b0;
      end else if (!reset_active) begin
        axi_cycles++;
        if (axi_cycles > AXI_STALL_LIMIT) begin
          abort_run($sformatf("watchdog: AXI transaction of command %0d stalled",
                              axi_current.command));
        end
      end
    end
  endtask

  // first half of a clk_ctrl cycle: control reset, AXI checks and requests
  task automatic step_ctrl();
    bit reset_active;
    bit reset_held;

    first_half_handshake = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                            s_axi_rvalid};
    first_half_bresp = s_axi_bresp;
    first_half_rdata = s_axi_rdata;
    first_half_rresp = s_axi_rresp;

    rst_ctrl_n = ctrl_pin_next;
    ctrl_pin_history[ctrl_cycle & 7] = ctrl_pin_next;

    reset_active = !ctrl_pin_at(ctrl_cycle - 2);
    reset_held = reset_active && !ctrl_pin_at(ctrl_cycle - 3);
    if (ctrl_cycle >= CTRL_CHECK_START && reset_held && first_half_handshake != '0) begin
      fail($sformatf("AXI ready or valid high while the control reset is held (aw %b w %b b %b ar %b r %b)",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
    if (ctrl_cycle >= CTRL_CHECK_START) begin
      step_axi(reset_active);
    end
    ctrl_cycle++;
  endtask

  // second half of a clk_ctrl cycle: AXI outputs must not move
  task automatic check_ctrl_hold();
    logic [4:0] handshake;

    handshake = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    if (handshake != first_half_handshake
        || (s_axi_bvalid && s_axi_bresp != first_half_bresp)
        || (s_axi_rvalid && (s_axi_rdata != first_half_rdata || s_axi_rresp != first_half_rresp)))
    begin
      fail("AXI outputs changed in the middle of a clk_ctrl cycle");
    end
  endtask

  initial begin
    error_count = 0;
    errors_reported = 0;
    mismatch_count = 0;
    core_cycle = 0;
    ready_cycle = 0;
    ctrl_cycle = 0;
    core_pin_next = 1'b1;
    ctrl_pin_next = 1'b1;
    foreach (core_pin_history[i]) begin
      core_pin_history[i] = 1'b0;
      ctrl_pin_history[i] = 1'b0;
    end
    core_fall_cycle = 0;
    in_reset_window = 1'b1;
    waiting_ready = 1'b0;
    waiting_sync = 1'b0;
    ready_wait = 0;
    sync_wait = 0;
    idle_left = 0;
    ending = 1'b0;
    drain_count = 0;
    finished = 1'b0;
    d2d_pending = 1'b0;
    d2d_word = '0;
    next_index = 0;
    command_pointer = 0;
    repeat_start = 0;
    repeat_end = 0;
    repeat_left = 0;
    repeat_index = 0;
    window_open = 1'b0;
    window_used = 1'b0;
    window_cycles = 0;
    window_results = 0;
    total_beats = 0;
    total_results = 0;
    max_latency = 0;
    axi_busy = 1'b0;
    axi_current = '{default: 0};
    write_state = CHANNEL_IDLE;
    read_state = CHANNEL_IDLE;
    axi_transactions = 0;
    axi_cycles = 0;
    axi_reset_seen = 1'b0;
    write_hold = 1'b0;
    read_hold = 1'b0;
    first_half_handshake = '0;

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
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    load_case();

    // We drive inputs and sample outputs at the falling edge of clk_core, so the values
    // seen there are those the next rising edge takes. Core cycle k follows rising edge k.
    while (!finished) begin
      @(negedge clk_core);
      sample_res_valid = res_valid;
      sample_res_data = res_data;
      sample_res_marks = {res_sof, res_eof, res_sol, res_eol};
      sample_d2d_ready = d2d_ready;

      // Both reset pins start high and fall after a short preamble. A pin held low from
      // time 0 gives the synchronized reset no falling edge in a two-state simulation, so
      // flops with an asynchronous reset on a clock that is not running yet would keep
      // their start value.
      if (core_cycle == PREAMBLE_CYCLES) begin
        core_pin_next = 1'b0;
        ctrl_pin_next = 1'b0;
      end
      if (core_cycle == FIRST_COMMAND_CYCLE) begin
        core_pin_next = 1'b1;
        ctrl_pin_next = 1'b1;
      end

      check_core();
      if (core_cycle >= CORE_CHECK_START) begin
        check_results();
      end
      if (clk_ctrl) begin
        step_ctrl();
      end else if (ctrl_cycle > CTRL_CHECK_START) begin
        check_ctrl_hold();
      end
      drive_core();

      if (ending && drain_count >= DRAIN_CYCLES && !finished) begin
        while (pending.size() > 0) begin
          if (!pending[0].optional) begin
            fail($sformatf("no result for beat %0d of input cycle %0d", pending[0].index,
                           pending[0].input_cycle));
          end
          void'(pending.pop_front());
        end
        if (next_index != expected_beats) begin
          fail($sformatf("%0d expected result beats were never driven",
                         expected_beats - next_index));
        end
        finish_run();
      end
      if (core_cycle >= CYCLE_LIMIT && !finished) begin
        abort_run($sformatf("watchdog: %0d core cycles", CYCLE_LIMIT));
      end
      core_cycle++;
    end
  end

endmodule
