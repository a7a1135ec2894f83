// ============================================================================
// facade_fsd_tb.sv
// Self-checking top-level testbench, case files from tests/cases
// ============================================================================

`timescale 1ns / 1ps

module facade_fsd_tb;

  // ==========================================================================
  // Sizes, limits and budgets
  // ==========================================================================

  localparam int STIMULUS_DEPTH   = 1 << 20;
  localparam int BODY_DEPTH   = 1 << 20;
  localparam int PACKET_DEPTH = 1 << 18;

  localparam int RESET_CYCLES  = 10;
  localparam int OUTPUT_LAG    = 4;

  // A body line counts as lost 14 cycles after its strobe, inside the
  // 15-cycle sample spacing, so that one lost sample shifts no later compare.
  localparam int LATE_LIMIT    = 14;
  localparam int ERROR_LIMIT   = 10;
  localparam int IDLE_LIMIT    = 200000;
  localparam int OVERRUN_LIMIT = 100000;

  localparam logic [7:0] KIND_SAMPLE = 8'h01;
  localparam logic [7:0] KIND_PACKET = 8'h02;
  localparam logic [7:0] KIND_RESET  = 8'h03;
  localparam logic [7:0] KIND_END    = 8'hFF;

  localparam logic [7:0] PACKET_SYNC        = 8'hA5;
  localparam logic [3:0] PACKET_DESCRIPTOR  = 4'd1;
  localparam logic [3:0] PACKET_TAPS        = 4'd2;
  localparam logic [3:0] PACKET_STATUS      = 4'd4;

  // Pass length at 12 lanes by mode code. The floor is the correlation
  // sweeps alone at one sample a cycle, which no pass can undercut.
  localparam int PASS_BUDGET [1:3] = '{7275, 24467, 25351};
  localparam int PASS_FLOOR  [1:3] = '{5610, 21420, 21973};

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core;
  logic        rst_core_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        fe_strobe;
  logic        fe_ctrl;
  logic [11:0] fe_i;
  logic [11:0] fe_q;
  logic        eq_strobe;
  logic        eq_ctrl;
  logic [15:0] eq_i;
  logic [15:0] eq_q;

  facade_fsd dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fe_strobe  (fe_strobe),
    .fe_ctrl    (fe_ctrl),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .eq_strobe  (eq_strobe),
    .eq_ctrl    (eq_ctrl),
    .eq_i       (eq_i),
    .eq_q       (eq_q)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [63:0] stimulus_words   [STIMULUS_DEPTH];
  logic [55:0] body_lines   [BODY_DEPTH];
  logic [31:0] packet_words [PACKET_DEPTH];
  logic [31:0] case_counts  [3];

  int stimulus_count;
  int body_count;
  int packet_count;

  string test_name;
  string case_path;
  real   period_ns;
  int    stimulus_cycles;
  int    run_limit;

  // Edge at which each sample event was driven
  int strobe_cycle [STIMULUS_DEPTH];

  // ==========================================================================
  // Run state
  // ==========================================================================

  int cycle;
  int final_edge;
  int last_activity;
  int samples_driven;
  int first_strobe;
  int last_strobe;
  int error_count;
  bit stopped;
  bit running;

  bit in_reset;
  bit released;
  int high_edges;

  int body_index;
  int max_lag;
  bit lag_seen;

  int         packet_index;
  int         packet_remaining;
  int         packet_length;
  logic [3:0] packet_type;
  logic [3:0] mode_mask;
  bit         descriptor_seen;
  bit         status_seen;
  int         max_pass_cycles;

  int          received_remaining;
  int          received_length;
  logic [3:0]  received_type;
  logic [11:0] received_sequence;
  bit          taps_due;
  logic [11:0] due_sequence;
  int          due_kept;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail_run(input string reason);
    if (!stopped) begin
      $display("BENCH FAIL: %s", reason);
      stopped = 1'b1;
      $finish;
    end
  endtask

  // Errors are printed and counted rather than raised with $error, since a
  // build from Verilator stops at the first $error and loses the count.
  task automatic report_error(input string text);
    if (!stopped) begin
      error_count = error_count + 1;
      $display("ERROR cycle %0d: %s", cycle, text);
      if (error_count >= ERROR_LIMIT) begin
        fail_run($sformatf("%0d errors", error_count));
      end
    end
  endtask

  // ==========================================================================
  // Stimulus driver
  // ==========================================================================

  task automatic drive_idle();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    fe_strobe  = 1'b0;
    fe_ctrl    = 1'b0;
    fe_i       = '0;
    fe_q       = '0;
  endtask

  task automatic drive_word(input logic control, input logic [23:0] value);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    fe_strobe  = 1'b1;
    fe_ctrl    = control;
    fe_i       = value[23:12];
    fe_q       = value[11:0];
    last_activity = cycle + 1;
    if (!control) begin
      strobe_cycle[samples_driven] = cycle + 1;
      if (samples_driven == 0) begin
        first_strobe = cycle + 1;
      end
      last_strobe = cycle + 1;
      samples_driven = samples_driven + 1;
    end
  endtask

  task automatic drive_reset(input int length);
    repeat (length) begin
      @(negedge clk_core);
      rst_core_n = 1'b0;
      fe_strobe  = 1'b0;
      fe_ctrl    = 1'b0;
      fe_i       = '0;
      fe_q       = '0;
      last_activity = cycle + 1;
    end
  endtask

  // Case files and their checks
  task automatic load_case();
    logic [7:0] kind;
    bit         ended;

    period_ns = 8.70;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        fail_run("+period_ns must be positive");
        return;
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      fail_run("no +test=NAME given");
      return;
    end
    case_path = {"tests/cases/", test_name};

    case_counts[0] = '0;
    case_counts[1] = '0;
    case_counts[2] = '0;
    $readmemh({case_path, "/counts.hex"}, case_counts);
    stimulus_count = int'(case_counts[0]);
    body_count     = int'(case_counts[1]);
    packet_count   = int'(case_counts[2]);

    if (stimulus_count == 0) begin
      fail_run({case_path, "/counts.hex is missing or empty"});
      return;
    end
    if (stimulus_count < 0 || stimulus_count > STIMULUS_DEPTH) begin
      fail_run($sformatf("stimulus count %0d above %0d", stimulus_count, STIMULUS_DEPTH));
      return;
    end
    if (body_count < 0 || body_count > BODY_DEPTH) begin
      fail_run($sformatf("body count %0d above %0d", body_count, BODY_DEPTH));
      return;
    end
    if (packet_count < 0 || packet_count > PACKET_DEPTH) begin
      fail_run($sformatf("packet count %0d above %0d", packet_count, PACKET_DEPTH));
      return;
    end

    $readmemh({case_path, "/stim.hex"}, stimulus_words);
    if (body_count > 0) begin
      $readmemh({case_path, "/body.hex"}, body_lines);
    end
    if (packet_count > 0) begin
      $readmemh({case_path, "/packets.hex"}, packet_words);
    end

    // Stimulus length, and a well-formed end
    stimulus_cycles = 0;
    ended = 1'b0;
    for (int line = 0; line < stimulus_count; line++) begin
      if ($isunknown(stimulus_words[line])) begin
        fail_run($sformatf("stim.hex has fewer than %0d lines", stimulus_count));
        return;
      end
      kind = stimulus_words[line][47:40];
      stimulus_cycles += int'(stimulus_words[line][63:48]);
      if (ended) begin
        fail_run($sformatf("stimulus line %0d follows the end event", line));
        return;
      end
      case (kind)
        KIND_SAMPLE, KIND_PACKET: stimulus_cycles += 1;
        KIND_RESET:               stimulus_cycles += int'(stimulus_words[line][23:0]);
        KIND_END: begin
          stimulus_cycles += int'(stimulus_words[line][23:0]);
          ended = 1'b1;
        end
        default: begin
          fail_run($sformatf("stimulus line %0d has kind %02h", line, kind));
          return;
        end
      endcase
    end
    if (!ended) begin
      fail_run("stimulus has no end event");
      return;
    end

    // Body lines name sample events in increasing order
    for (int line = 0; line < body_count; line++) begin
      if ($isunknown(body_lines[line])) begin
        fail_run($sformatf("body.hex has fewer than %0d lines", body_count));
        return;
      end
      if (line > 0 && body_lines[line][55:32] <= body_lines[line - 1][55:32]) begin
        fail_run($sformatf("body.hex line %0d is out of order", line));
        return;
      end
    end
    for (int line = 0; line < packet_count; line++) begin
      if ($isunknown(packet_words[line])) begin
        fail_run($sformatf("packets.hex has fewer than %0d lines", packet_count));
        return;
      end
    end

    run_limit = RESET_CYCLES + 2 + stimulus_cycles + OVERRUN_LIMIT;
    $display("run %s: %0d stimulus lines, %0d body samples, %0d packet words, %0d cycles, period %.3f ns",
             test_name, stimulus_count, body_count, packet_count, stimulus_cycles, period_ns);
  endtask

  initial begin
    clk_core   = 1'b0;
    rst_core_n = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    fe_strobe  = 1'b0;
    fe_ctrl    = 1'b0;
    fe_i       = '0;
    fe_q       = '0;

    cycle            = 0;
    final_edge       = -1;
    last_activity    = 0;
    samples_driven   = 0;
    first_strobe     = 0;
    last_strobe      = 0;
    error_count      = 0;
    stopped          = 1'b0;
    running          = 1'b0;
    in_reset         = 1'b1;
    released         = 1'b0;
    high_edges       = 0;
    body_index       = 0;
    max_lag          = 0;
    lag_seen         = 1'b0;
    packet_index     = 0;
    packet_remaining = 0;
    packet_length    = 0;
    packet_type      = '0;
    mode_mask        = '0;
    descriptor_seen  = 1'b0;
    status_seen      = 1'b0;
    max_pass_cycles  = 0;
    stimulus_cycles  = 0;
    run_limit        = 0;

    received_remaining = 0;
    received_length    = 0;
    received_type      = '0;
    received_sequence  = '0;
    taps_due           = 1'b0;
    due_sequence       = '0;
    due_kept           = 0;

    load_case();

    if (!stopped) begin
      running = 1'b1;

      // Clock
      fork
        forever begin
          #(period_ns / 2.0);
          clk_core = ~clk_core;
        end
      join_none

      // Reset falls before the first edge so that it acts asynchronously
      #(period_ns / 4.0);
      rst_core_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_core);

      // Two synchronizer edges, then the first accepted cycle
      drive_idle();
      drive_idle();

      for (int line = 0; line < stimulus_count; line++) begin
        logic [63:0] word;
        word = stimulus_words[line];
        repeat (int'(word[63:48])) drive_idle();
        case (word[47:40])
          KIND_SAMPLE: drive_word(1'b0, word[23:0]);
          KIND_PACKET: drive_word(1'b1, word[23:0]);
          KIND_RESET:  drive_reset(int'(word[23:0]));
          default:     repeat (int'(word[23:0])) drive_idle();
        endcase
      end
      final_edge = cycle + 1;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task automatic check_body();
    logic [55:0] line;
    int          sample_event;
    int          lag;

    if (body_index >= body_count) begin
      report_error($sformatf("unexpected body sample, got %04h %04h", eq_i, eq_q));
      return;
    end

    line = body_lines[body_index];
    sample_event = int'(line[55:32]);

    if (eq_i !== line[31:16] || eq_q !== line[15:0]) begin
      report_error($sformatf("body line %0d (sample event %0d): expected %04h %04h, got %04h %04h",
                             body_index, sample_event, line[31:16], line[15:0], eq_i, eq_q));
    end

    if (sample_event >= samples_driven) begin
      report_error($sformatf("body line %0d leaves before sample event %0d was driven",
                             body_index, sample_event));
    end else begin
      lag = cycle - strobe_cycle[sample_event];
      lag_seen = 1'b1;
      if (lag > max_lag) begin
        max_lag = lag;
      end
      if (lag != OUTPUT_LAG) begin
        report_error($sformatf("body line %0d (sample event %0d): lag %0d cycles, expected %0d",
                               body_index, sample_event, lag, OUTPUT_LAG));
      end
    end

    body_index = body_index + 1;
  endtask

  task automatic check_pass_cycles(input logic [31:0] word);
    int value;
    int upper;
    int lower;

    value = int'(word[23:0]);
    status_seen = 1'b1;
    if (value > max_pass_cycles) begin
      max_pass_cycles = value;
    end

    if (word[31:24] !== 8'h00) begin
      report_error($sformatf("packet word %0d: PASS_CYCLES word %08h has upper bits set",
                             packet_index, word));
    end

    // Zero means no pass has ended, which a descriptor since reset rules out
    if (value == 0) begin
      if (descriptor_seen) begin
        report_error($sformatf("packet word %0d: PASS_CYCLES is 0 after a descriptor",
                               packet_index));
      end
      return;
    end

    // Bounds over every mode seen since reset, or over all when none
    upper = 0;
    lower = PASS_BUDGET[3];
    for (int mode = 1; mode <= 3; mode++) begin
      if (mode_mask[mode] || mode_mask == '0) begin
        upper = (PASS_BUDGET[mode] > upper) ? PASS_BUDGET[mode] : upper;
        lower = (PASS_FLOOR[mode] < lower) ? PASS_FLOOR[mode] : lower;
      end
    end
    upper = upper + upper / 50;

    if (value > upper || value < lower) begin
      report_error($sformatf("packet word %0d: PASS_CYCLES %0d outside %0d to %0d (modes %04b)",
                             packet_index, value, lower, upper, mode_mask));
    end
  endtask

  task automatic check_packet();
    logic [31:0] expected;
    logic [31:0] got;
    int          position;

    got = {eq_i, eq_q};
    if (packet_index >= packet_count) begin
      report_error($sformatf("unexpected packet word %08h", got));
      return;
    end
    expected = packet_words[packet_index];

    // Header word
    if (packet_remaining == 0) begin
      if (expected[31:24] == PACKET_SYNC) begin
        packet_type      = expected[23:20];
        packet_length    = int'(expected[19:12]);
        packet_remaining = packet_length;
      end
      if (got !== expected) begin
        report_error($sformatf("packet word %0d (header): expected %08h, got %08h",
                               packet_index, expected, got));
      end
      packet_index = packet_index + 1;
      return;
    end

    // Payload word
    position = packet_length - packet_remaining;
    packet_remaining = packet_remaining - 1;

    if (packet_type == PACKET_STATUS && position == 3) begin
      check_pass_cycles(got);
    end else if (got !== expected) begin
      report_error($sformatf("packet word %0d (type %0d, payload %0d): expected %08h, got %08h",
                             packet_index, packet_type, position, expected, got));
    end

    if (packet_type == PACKET_STATUS && position == 0 && got[1:0] != 2'd0) begin
      mode_mask[got[1:0]] = 1'b1;
    end
    if (packet_type == PACKET_DESCRIPTOR && position == 0) begin
      descriptor_seen = 1'b1;
      if (got[25:24] != 2'd0) begin
        mode_mask[got[25:24]] = 1'b1;
      end
    end

    packet_index = packet_index + 1;
  endtask

  // The framing follows the received words rather than packets.hex, so
  // that a short taps packet is reported once and not as a stream of
  // payload mismatches.
  task automatic check_packet_order();
    logic [31:0] got;
    int          position;

    got = {eq_i, eq_q};

    // Header word
    if (received_remaining == 0) begin
      if (got[31:24] !== PACKET_SYNC) begin
        report_error($sformatf("packet word %0d: %08h is not a packet header",
                               packet_index, got));
        return;
      end
      received_type      = got[23:20];
      received_length    = int'(got[19:12]);
      received_sequence  = got[11:0];
      received_remaining = received_length;

      if (taps_due) begin
        taps_due = 1'b0;
        if (received_type != PACKET_TAPS || received_sequence != due_sequence) begin
          report_error($sformatf("packet word %0d: descriptor %0d followed by type %0d sequence %0d, not by its taps packet",
                                 packet_index, due_sequence, received_type, received_sequence));
        end else if (received_length != 2 * due_kept) begin
          report_error($sformatf("packet word %0d: taps packet %0d has LENGTH %0d, expected %0d for KEPT %0d",
                                 packet_index, due_sequence, received_length, 2 * due_kept, due_kept));
        end
      end else if (received_type == PACKET_TAPS) begin
        report_error($sformatf("packet word %0d: taps packet %0d without a descriptor",
                               packet_index, received_sequence));
      end

      if (received_type == PACKET_DESCRIPTOR) begin
        due_kept = 0;
      end
      return;
    end

    // Payload word
    position = received_length - received_remaining;
    received_remaining = received_remaining - 1;
    if (received_type == PACKET_DESCRIPTOR) begin
      if (position == 1) begin
        due_kept = int'(got[20:16]);
      end
      if (received_remaining == 0) begin
        taps_due     = 1'b1;
        due_sequence = received_sequence;
      end
    end
  endtask

  // Lines whose sample was driven long ago and never left
  task automatic check_overdue();
    bit searching;
    int sample_event;

    searching = 1'b1;
    while (searching && body_index < body_count && !stopped) begin
      sample_event = int'(body_lines[body_index][55:32]);
      if (sample_event < samples_driven && cycle - strobe_cycle[sample_event] > LATE_LIMIT) begin
        report_error($sformatf("body line %0d (sample event %0d) did not leave",
                               body_index, sample_event));
        body_index = body_index + 1;
      end else begin
        searching = 1'b0;
      end
    end
  endtask

  task automatic finish_run();
    real spacing;
    real input_msps;

    if (body_index != body_count) begin
      report_error($sformatf("%0d of %0d body samples checked at the end", body_index, body_count));
    end
    if (packet_index != packet_count) begin
      report_error($sformatf("%0d of %0d packet words checked at the end", packet_index, packet_count));
    end
    if (taps_due) begin
      report_error($sformatf("descriptor %0d has no taps packet at the end", due_sequence));
    end
    if (stopped) begin
      return;
    end

    if (lag_seen) begin
      $display("FIGURE output_lag_cycles %0d", max_lag);
    end
    if (status_seen) begin
      $display("FIGURE pass_cycles %0d", max_pass_cycles);
    end
    if (test_name == "workload" && samples_driven > 1) begin
      spacing = real'(last_strobe - first_strobe) / real'(samples_driven - 1);
      input_msps = real'(samples_driven) * 1000.0 /
                   ((real'(last_strobe - first_strobe) + spacing) * period_ns);
      $display("FIGURE input_msps %.3f", input_msps);
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
      stopped = 1'b1;
      $finish;
    end else begin
      fail_run($sformatf("%0d errors", error_count));
    end
  endtask

  // ==========================================================================
  // Edge monitor
  // ==========================================================================

  always @(posedge clk_core) begin
    cycle = cycle + 1;

    if (running && !stopped) begin

      // Reset and synchronizer release
      if (rst_core_n !== 1'b1) begin
        in_reset         = 1'b1;
        high_edges       = 0;
        packet_remaining = 0;
        mode_mask        = '0;
        descriptor_seen  = 1'b0;
        received_remaining = 0;
        taps_due           = 1'b0;
      end else if (in_reset) begin
        high_edges = high_edges + 1;
      end
      if (in_reset && eq_strobe !== 1'b0) begin
        report_error("eq_strobe is not 0 during reset");
      end

      // Output word
      if (released) begin
        if ($isunknown({eq_strobe, eq_ctrl, eq_i, eq_q})) begin
          report_error($sformatf("unknown output: strobe %b ctrl %b i %h q %h",
                                 eq_strobe, eq_ctrl, eq_i, eq_q));
        end else if (!eq_strobe) begin
          if (eq_i != '0 || eq_q != '0) begin
            report_error($sformatf("eq_i %04h eq_q %04h without eq_strobe", eq_i, eq_q));
          end
        end else if (!in_reset) begin
          last_activity = cycle;
          if (!eq_ctrl) begin
            check_body();
          end else begin
            check_packet_order();
            check_packet();
          end
        end
      end
      if (in_reset && high_edges == 2) begin
        in_reset = 1'b0;
        released = 1'b1;
      end

      check_overdue();

      // Watchdog
      if (cycle - last_activity > IDLE_LIMIT) begin
        fail_run($sformatf("watchdog, no stimulus or output for %0d cycles", IDLE_LIMIT));
      end
      if (cycle > run_limit) begin
        fail_run($sformatf("watchdog, run passed %0d cycles", run_limit));
      end

      if (cycle == final_edge) begin
        finish_run();
      end
    end
  end

endmodule
