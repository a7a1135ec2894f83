// ============================================================================
// walsh_correlator_tb.sv
// Unit testbench for the Walsh correlator
// ============================================================================

`timescale 1ns / 1ps

module walsh_correlator_tb;

  // The result is checked 15 cycles after the last symbol, half of the
  // shortest time before the SI packet is queued.
  localparam int TRIALS   = 400;
  localparam int DEADLINE = 14;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        symbol_valid = 1'b0;
  logic [4:0]  symbol_index = '0;
  logic [15:0] symbol_i = '0;
  logic [15:0] symbol_q = '0;
  logic [5:0]  codeword;
  logic [21:0] metric;

  int errors = 0;

  always #5 clock = ~clock;

  walsh_correlator u_dut (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .symbol_valid (symbol_valid),
    .symbol_index (symbol_index),
    .symbol_i     (symbol_i),
    .symbol_q     (symbol_q),
    .codeword     (codeword),
    .metric       (metric)
  );

  // ==========================================================================
  // Reference decode
  // ==========================================================================

  function automatic void decode(input int values [32], output int best_codeword, output int best_metric);
    int sum;
    int magnitude;
    best_metric   = -1;
    best_codeword = 0;
    for (int code = 0; code < 32; code++) begin
      sum = 0;
      for (int index = 0; index < 32; index++) begin
        sum += ($countones(code & index) % 2 == 1) ? -values[index] : values[index];
      end
      magnitude = (sum < 0) ? -sum : sum;
      if (magnitude > best_metric) begin
        best_metric   = magnitude;
        best_codeword = code + ((sum < 0) ? 32 : 0);
      end
    end
  endfunction

  // ==========================================================================
  // Symbol sets
  // ==========================================================================

  // Styles: random, a codeword with noise, both full-scale ends, zero, a
  // lone first symbol that ties every code, and a full-scale codeword
  function automatic int random_part(input int style, input int code, input int index, input int sign);
    int chip;
    chip = ($countones(code & index) % 2 == 1) ? -1 : 1;
    case (style)
      0: return int'($signed(16'($urandom)));
      1: return sign * chip * 3000 + ($urandom_range(0, 400) - 200);
      2: return -32768;
      3: return 32767;
      4: return 0;
      5: return (index == 0) ? sign : 0;
      default: return sign * chip * 32767;
    endcase
  endfunction

  task automatic run_trial(input int trial);
    int style;
    int code;
    int sign;
    int parts_i [32];
    int parts_q [32];
    int values [32];
    int expected_codeword;
    int expected_metric;
    int wait_cycles;

    style = (trial < 7) ? trial : ((trial % 3 == 0) ? 0 : 1);
    code  = $urandom_range(0, 31);
    sign  = ($urandom_range(0, 1) == 1) ? -1 : 1;
    for (int index = 0; index < 32; index++) begin
      parts_i[index] = random_part(style, code, index, sign);
      parts_q[index] = (style == 5) ? 0 : random_part(style, code, index, sign);
      if (parts_i[index] > 32767) parts_i[index] = 32767;
      if (parts_i[index] < -32768) parts_i[index] = -32768;
      if (parts_q[index] > 32767) parts_q[index] = 32767;
      if (parts_q[index] < -32768) parts_q[index] = -32768;
      values[index] = parts_i[index] + parts_q[index];
    end
    decode(values, expected_codeword, expected_metric);

    for (int index = 0; index < 32; index++) begin
      @(negedge clock);
      symbol_valid = 1'b1;
      symbol_index = 5'(index);
      symbol_i     = 16'(parts_i[index]);
      symbol_q     = 16'(parts_q[index]);
      @(negedge clock);
      symbol_valid = 1'b0;
      symbol_i     = 16'($urandom);
      symbol_q     = 16'($urandom);
      wait_cycles  = (index == 31) ? DEADLINE : $urandom_range(13, 20);
      repeat (wait_cycles) @(negedge clock);
    end

    // One line a trial for comparison with the reference model
    if ($test$plusargs("trace")) begin
      string line;
      line = $sformatf("TRACE %0d %0d", codeword, metric);
      for (int index = 0; index < 32; index++) begin
        line = {line, $sformatf(" %0d", values[index])};
      end
      $display("%s", line);
    end

    if (codeword !== 6'(expected_codeword) || metric !== 22'(expected_metric)) begin
      $display("trial %0d style %0d: expected codeword %0d metric %0d, got %0d %0d",
               trial, style, expected_codeword, expected_metric, codeword, metric);
      errors++;
    end

    repeat ($urandom_range(0, 40)) @(negedge clock);
    if (codeword !== 6'(expected_codeword) || metric !== 22'(expected_metric)) begin
      $display("trial %0d: result changed while idle", trial);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    if (codeword !== '0 || metric !== '0) begin
      $display("result unknown or nonzero after reset");
      errors++;
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      run_trial(trial);
    end

    if (errors == 0) begin
      $display("PASS walsh_correlator_tb: %0d trials", TRIALS);
    end else begin
      $display("FAIL walsh_correlator_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
