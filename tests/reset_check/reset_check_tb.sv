// ============================================================================
// reset_check_tb.sv
// Four-state check of the equalizer outputs across resets
// ============================================================================

`timescale 1ns / 1ps

module reset_check_tb;

  // ==========================================================================
  // Run shape
  // ==========================================================================

  localparam real PERIOD_NS      = 8.70;
  localparam int  SAMPLE_SPACING = 15;
  localparam int  RESETS         = 2;
  localparam int  RESET_CYCLES   = 10;
  localparam int  PHASE_CYCLES   = 2000;
  localparam int  REPORT_LIMIT   = 5;

  // Second reset, asserted and released away from the clock edges
  localparam int  SECOND_RESET_CYCLES = 7;
  localparam real ASSERT_OFFSET_NS    = 2.6;
  localparam real RELEASE_OFFSET_NS   = 6.1;

  // Configuration packets
  localparam logic [23:0] STATUS_REQUEST = 24'hC52000;
  localparam logic [23:0] WRITE_ONE      = 24'hC51102;
  localparam logic [23:0] WRITE_THREE    = 24'hC51302;
  localparam logic [23:0] TAP_THRESHOLD  = 24'h000200;

  localparam logic [7:0] PACKET_SYNC   = 8'hA5;
  localparam logic [3:0] PACKET_STATUS = 4'd4;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // No initial values, so every input is unknown until it is first driven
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

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // ==========================================================================
  // Front-end driver
  // ==========================================================================

  // Samples keep coming at the minimum spacing whatever the reset does, and
  // queued packet words fill the cycles between them.
  int          cycle;
  logic [23:0] packet_queue [$];
  int          samples_driven;
  int          words_driven;

  initial begin
    cycle          = 0;
    samples_driven = 0;
    words_driven   = 0;
  end

  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (cycle % SAMPLE_SPACING == 0) begin
      fe_strobe = 1'b1;
      fe_ctrl   = 1'b0;
      fe_i      = 12'($urandom);
      fe_q      = 12'($urandom);
      samples_driven = samples_driven + 1;
    end else if (packet_queue.size() > 0) begin
      {fe_i, fe_q} = packet_queue.pop_front();
      fe_strobe = 1'b1;
      fe_ctrl   = 1'b1;
      words_driven = words_driven + 1;
    end else begin
      fe_strobe = 1'b0;
      fe_ctrl   = 1'b0;
      fe_i      = '0;
      fe_q      = '0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic send_write(input logic [23:0] value);
    packet_queue.push_back(WRITE_ONE);
    packet_queue.push_back(value);
    packet_queue.push_back(WRITE_ONE ^ value);
  endtask

  // Status requests early and late in the phase
  task automatic run_phase();
    wait_cycles(100);
    send_write(TAP_THRESHOLD);
    send_status_request();
    wait_cycles(600);
    send_status_request();
    wait_cycles(PHASE_CYCLES - 1000);
    send_status_request();
    wait_cycles(300);
  endtask

  task automatic send_status_request();
    packet_queue.push_back(STATUS_REQUEST);
    packet_queue.push_back(STATUS_REQUEST);
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Counts are kept for each reset. The block leaves reset at the second
  // rising edge that samples rst_core_n high.
  int asserted;
  int released;
  int high_edges;

  int held_samples    [RESETS];
  int held_errors     [RESETS];
  int control_samples [RESETS];
  int control_errors  [RESETS];
  int data_errors     [RESETS];
  int body_seen       [RESETS];
  int words_seen      [RESETS];
  int status_seen     [RESETS];

  initial begin
    asserted   = 0;
    released   = 0;
    high_edges = 0;
    for (int phase = 0; phase < RESETS; phase++) begin
      held_samples[phase]    = 0;
      held_errors[phase]     = 0;
      control_samples[phase] = 0;
      control_errors[phase]  = 0;
      data_errors[phase]     = 0;
      body_seen[phase]       = 0;
      words_seen[phase]      = 0;
      status_seen[phase]     = 0;
    end
  end

  always @(negedge rst_core_n) begin
    asserted   = asserted + 1;
    high_edges = 0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && asserted > 0 && high_edges < 2) begin
      high_edges = high_edges + 1;
      if (high_edges == 1) begin
        released = asserted;
      end
    end
  end

  // Outputs are read at the falling edge, half a cycle after their launch
  always @(negedge clk_core) begin
    int phase;

    // In reset
    if (asserted > 0 && (rst_core_n !== 1'b1 || high_edges < 2)) begin
      phase = asserted - 1;
      held_samples[phase]++;
      if (eq_strobe !== 1'b0) begin
        held_errors[phase]++;
        if (held_errors[phase] <= REPORT_LIMIT) begin
          $display("ERROR cycle %0d: eq_strobe %b in reset %0d", cycle, eq_strobe, phase + 1);
        end
      end
    end

    // From the release edge on
    if (released > 0) begin
      phase = released - 1;
      control_samples[phase]++;
      if ($isunknown({eq_strobe, eq_ctrl})) begin
        control_errors[phase]++;
        if (control_errors[phase] <= REPORT_LIMIT) begin
          $display("ERROR cycle %0d: eq_strobe %b eq_ctrl %b after release %0d", cycle, eq_strobe,
                   eq_ctrl, phase + 1);
        end
      end
      if ($isunknown({eq_i, eq_q}) || (eq_strobe === 1'b0 && {eq_i, eq_q} !== '0)) begin
        data_errors[phase]++;
        if (data_errors[phase] <= REPORT_LIMIT) begin
          $display("ERROR cycle %0d: eq_strobe %b eq_i %h eq_q %h after release %0d", cycle, eq_strobe,
                   eq_i, eq_q, phase + 1);
        end
      end
      if (eq_strobe === 1'b1 && eq_ctrl === 1'b0) begin
        body_seen[phase]++;
      end
      if (eq_strobe === 1'b1 && eq_ctrl === 1'b1) begin
        words_seen[phase]++;
        if (eq_i[15:8] === PACKET_SYNC && eq_i[7:4] === PACKET_STATUS) begin
          status_seen[phase]++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int passed;
  int failed;

  task automatic judge(input bit pass, input string text);
    if (pass) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;

    // First reset, asserted before the first rising edge
    #1.0;
    rst_core_n = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    wait_cycles(RESET_CYCLES);
    rst_core_n = 1'b1;

    run_phase();

    // Second reset in the middle of a packet
    packet_queue.push_back(WRITE_THREE);
    packet_queue.push_back(TAP_THRESHOLD);
    while (packet_queue.size() > 0) begin
      @(negedge clk_core);
    end
    @(posedge clk_core);
    #(ASSERT_OFFSET_NS);
    rst_core_n = 1'b0;
    wait_cycles(SECOND_RESET_CYCLES);
    @(posedge clk_core);
    #(RELEASE_OFFSET_NS);
    rst_core_n = 1'b1;
    run_phase();

    // Results
    $display("reset_check: %0d cycles, %0d samples and %0d packet words driven", cycle, samples_driven,
             words_driven);
    for (int phase = 0; phase < RESETS; phase++) begin
      $display("reset_check: reset %0d, %0d cycles in reset and %0d after release", phase + 1,
               held_samples[phase], control_samples[phase]);
      $display("reset_check: reset %0d, %0d body samples, %0d packet words and %0d status packets out",
               phase + 1, body_seen[phase], words_seen[phase], status_seen[phase]);
      judge(held_samples[phase] > 0 && held_errors[phase] == 0,
            $sformatf("reset %0d: eq_strobe 0 until the block leaves reset (%0d errors)", phase + 1,
                      held_errors[phase]));
      judge(control_samples[phase] > 0 && control_errors[phase] == 0,
            $sformatf("reset %0d: eq_strobe and eq_ctrl known from the release edge (%0d errors)", phase + 1,
                      control_errors[phase]));
      judge(control_samples[phase] > 0 && data_errors[phase] == 0,
            $sformatf("reset %0d: eq_i and eq_q known, and 0 while eq_strobe is 0 (%0d errors)", phase + 1,
                      data_errors[phase]));
      judge(status_seen[phase] == 3,
            $sformatf("reset %0d: three status requests answered (%0d status packets)", phase + 1,
                      status_seen[phase]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
