// ============================================================================
// walsh_correlator.sv
// System information decoder over 32 Walsh codes
// ============================================================================

module walsh_correlator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        symbol_valid,
  input  logic [4:0]  symbol_index,
  input  logic [15:0] symbol_i,
  input  logic [15:0] symbol_q,

  output logic [5:0]  codeword,
  output logic [21:0] metric
);

  // ==========================================================================
  // Symbol sequencing
  // ==========================================================================

  // The symbol is held on the free-running clock, so the accumulators see
  // exactly eight gated edges a symbol and each word returns to its place.

  logic signed [16:0] value;
  logic        [4:0]  index;
  logic               updating;
  logic        [2:0]  step;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      index    <= '0;
      updating <= 1'b0;
      step     <= '0;
    end else if (symbol_valid) begin
      index    <= symbol_index;
      updating <= 1'b1;
      step     <= '0;
    end else if (updating) begin
      updating <= (step != 3'd7);
      step     <= step + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (symbol_valid) begin
      value <= {symbol_i[15], symbol_i} + {symbol_q[15], symbol_q};
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clock;
  logic compare_a_valid;
  logic compare_b_valid;
  logic compare_c_valid;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (updating | compare_a_valid | compare_b_valid | compare_c_valid),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // ==========================================================================
  // Accumulator rings
  // ==========================================================================

  // Ring m holds codes 4s+m, s = 0..7. At step s word 0 holds code 4s+m,
  // and its new sum enters at word 7. Symbol i counts with the sign
  // (-1)^popcount(c & i) for code c.

  logic signed [21:0] accumulator [4][8];
  logic signed [21:0] updated     [4];
  logic        [3:0]  negate;
  logic               step_parity;

  assign step_parity = ^(step & index[4:2]);

  always_comb begin
    for (int ring = 0; ring < 4; ring++) begin
      negate[ring] = step_parity ^ (^(ring[1:0] & index[1:0]));
      if (index == 5'd0) begin
        updated[ring] = negate[ring] ? -22'(value) : 22'(value);
      end else begin
        updated[ring] = negate[ring] ? accumulator[ring][0] - 22'(value)
                                     : accumulator[ring][0] + 22'(value);
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int ring = 0; ring < 4; ring++) begin
      for (int position = 0; position < 7; position++) begin
        accumulator[ring][position] <= accumulator[ring][position + 1];
      end
      accumulator[ring][7] <= updated[ring];
    end
  end

  // ==========================================================================
  // Peak search
  // ==========================================================================

  // The last symbol leaves each final word in position 7 for one cycle. Codes
  // arrive in increasing order, so a later code replaces the best only when
  // strictly larger and a tie keeps the lowest code. The three edges of this
  // search rotate the rings further, which is harmless because symbol 0 of
  // the next frame overwrites every word.

  logic        last_step;
  logic [2:0]  compare_a_step;
  logic [21:0] magnitude [4];
  logic [3:0]  negative;

  assign last_step = updating && (index == 5'd31);

  always_comb begin
    for (int ring = 0; ring < 4; ring++) begin
      negative[ring]  = accumulator[ring][7][21];
      magnitude[ring] = negative[ring] ? 22'(-accumulator[ring][7])
                                       : 22'(accumulator[ring][7]);
    end
  end

  // Pair winners
  logic [21:0] pair_magnitude [2];
  logic [1:0]  pair_negative;
  logic [4:0]  pair_code      [2];
  logic        first_b;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      compare_a_valid <= 1'b0;
      compare_a_step  <= '0;
      compare_b_valid <= 1'b0;
      first_b         <= 1'b0;
    end else begin
      compare_a_valid <= last_step;
      compare_a_step  <= step;
      compare_b_valid <= compare_a_valid;
      first_b         <= (compare_a_step == 3'd0);
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (magnitude[2 * pair + 1] > magnitude[2 * pair]) begin
        pair_magnitude[pair] <= magnitude[2 * pair + 1];
        pair_negative[pair]  <= negative[2 * pair + 1];
        pair_code[pair]      <= {compare_a_step, 2'(2 * pair + 1)};
      end else begin
        pair_magnitude[pair] <= magnitude[2 * pair];
        pair_negative[pair]  <= negative[2 * pair];
        pair_code[pair]      <= {compare_a_step, 2'(2 * pair)};
      end
    end
  end

  // Slot winner
  logic [21:0] slot_magnitude;
  logic        slot_negative;
  logic [4:0]  slot_code;
  logic        first_c;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      compare_c_valid <= 1'b0;
      first_c         <= 1'b0;
    end else begin
      compare_c_valid <= compare_b_valid;
      first_c         <= first_b;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (pair_magnitude[1] > pair_magnitude[0]) begin
      slot_magnitude <= pair_magnitude[1];
      slot_negative  <= pair_negative[1];
      slot_code      <= pair_code[1];
    end else begin
      slot_magnitude <= pair_magnitude[0];
      slot_negative  <= pair_negative[0];
      slot_code      <= pair_code[0];
    end
  end

  // Best code
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      codeword <= '0;
      metric   <= '0;
    end else if (compare_c_valid && (first_c || slot_magnitude > metric)) begin
      codeword <= {slot_negative, slot_code};
      metric   <= slot_magnitude;
    end
  end

endmodule
