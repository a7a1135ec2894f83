// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain in the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Run shape
  // ==========================================================================

  localparam real PERIOD_NS    = 40.0;
  localparam int  CHAINS       = 8;
  localparam int  MARGIN       = 64;
  localparam int  WALK_STEP    = 8;
  localparam int  REPORT_LIMIT = 5;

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

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  // Each chain gets a run of zeros longer than the longest chain, a single
  // one at a place of its own, and then a random stream of its own, so that
  // a swapped or shortened chain shows in both the one and the stream.
  int                length  [CHAINS];
  int                longest;
  int                walk_at;
  int                cycles;
  logic [CHAINS-1:0] stream  [];

  task automatic build_stream();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR no length for chain %0d", chain);
        $display("0 passed, 1 failed");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    walk_at = longest + MARGIN;
    cycles  = walk_at + MARGIN + 2 * longest + MARGIN;
    stream  = new[cycles];
    for (int index = 0; index < cycles; index++) begin
      if (index < walk_at + MARGIN) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          stream[index][chain] = (index == walk_at + WALK_STEP * chain);
        end
      end else begin
        stream[index] = CHAINS'($urandom);
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int first_one     [CHAINS];
  int unknown_count [CHAINS];
  int mismatches    [CHAINS];
  int compared      [CHAINS];

  // Inputs change at the falling edge. After rising edge n, the last flop of
  // a chain of length L holds the bit driven before edge n - L + 1.
  task automatic shift();
    logic expected;
    logic observed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_one[chain]     = -1;
      unknown_count[chain] = 0;
      mismatches[chain]    = 0;
      compared[chain]      = 0;
    end

    scan_in = stream[0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (edge_count > walk_at && observed === 1'b1 && first_one[chain] < 0) begin
          first_one[chain] = edge_count - walk_at - WALK_STEP * chain;
        end
        if (edge_count >= length[chain]) begin
          expected = stream[edge_count - length[chain]][chain];
          compared[chain]++;
          if ($isunknown(observed)) begin
            unknown_count[chain]++;
          end
          if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("ERROR chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count, observed,
                       expected);
            end
          end
        end
      end
      if (edge_count < cycles) begin
        scan_in = stream[edge_count];
      end
    end
  endtask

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

  // Shift mode throughout. test_mode takes the reset synchronizer out, so
  // rst_core_n high keeps every flop out of reset.
  initial begin
    passed     = 0;
    failed     = 0;
    rst_core_n = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    fe_strobe  = 1'b0;
    fe_ctrl    = 1'b0;
    fe_i       = '0;
    fe_q       = '0;

    build_stream();
    shift();

    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles at %.1f ns", CHAINS, longest,
             cycles, PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(unknown_count[chain] == 0,
            $sformatf("chain %0d: no unknown on scan_out after %0d flops (%0d unknown)", chain,
                      length[chain], unknown_count[chain]));
      judge(first_one[chain] == length[chain],
            $sformatf("chain %0d: single one out after %0d cycles, expected %0d", chain, first_one[chain],
                      length[chain]));
      judge(compared[chain] > longest + MARGIN && mismatches[chain] == 0,
            $sformatf("chain %0d: %0d bits compared, %0d differ", chain, compared[chain],
                      mismatches[chain]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
