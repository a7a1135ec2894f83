// ============================================================================
// lane.sv
// One correlator lane, I and Q accumulate
// ============================================================================

module lane
  import facade_fsd_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic [1:0]  mode,

  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        chip_fill,
  input  logic        sweep_capture,
  input  logic        result_drain,
  input  logic        tap_load,
  input  logic        rebuild_step,

  input  logic        chip_in,
  input  logic        chip_valid_in,
  output logic        chip_out,
  output logic        chip_valid_out,

  input  logic [21:0] result_in_i,
  input  logic [21:0] result_in_q,
  output logic [21:0] result_out_i,
  output logic [21:0] result_out_q,

  input  logic [15:0] tap_in_i,
  input  logic [15:0] tap_in_q,
  input  logic [9:0]  tap_in_delay,
  output logic [15:0] tap_out_i,
  output logic [15:0] tap_out_q,
  output logic [9:0]  tap_out_delay,

  input  logic [21:0] partial_in_i,
  input  logic [21:0] partial_in_q,
  output logic [21:0] partial_out_i,
  output logic [21:0] partial_out_q
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clock;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // ==========================================================================
  // Broadcast registers
  // ==========================================================================

  logic [11:0] broadcast_i;
  logic [11:0] broadcast_q;
  logic        broadcast_valid;
  logic        broadcast_fill;
  logic        broadcast_capture;
  logic        broadcast_drain;
  logic        broadcast_load;
  logic        broadcast_rebuild;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      broadcast_valid   <= 1'b0;
      broadcast_fill    <= 1'b0;
      broadcast_capture <= 1'b0;
      broadcast_drain   <= 1'b0;
      broadcast_load    <= 1'b0;
      broadcast_rebuild <= 1'b0;
    end else begin
      broadcast_valid   <= sample_valid;
      broadcast_fill    <= chip_fill;
      broadcast_capture <= sweep_capture;
      broadcast_drain   <= result_drain;
      broadcast_load    <= tap_load;
      broadcast_rebuild <= rebuild_step;
    end
  end

  always_ff @(posedge gated_clock) begin
    broadcast_i <= sample_i;
    broadcast_q <= sample_q;
  end

  // ==========================================================================
  // Chip chain
  // ==========================================================================

  logic chip;
  logic chip_valid;
  logic chip_shift;

  assign chip_shift = broadcast_fill || broadcast_valid;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_valid <= 1'b0;
    end else if (chip_shift) begin
      chip_valid <= chip_valid_in;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (chip_shift) begin
      chip <= chip_in;
    end
  end

  assign chip_out       = chip;
  assign chip_valid_out = chip_valid;

  // ==========================================================================
  // Rebuild window
  // ==========================================================================

  // tap_delay arrives with the tap and counts the rebuild steps up to this
  // lane's first header chip, then the other N-1 chips of its window.

  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [9:0]  tap_delay;
  logic        rebuild_running;
  logic        rebuild_done;
  logic        window_open;
  logic        window_chip;
  logic [9:0]  header_remaining;

  assign window_open      = rebuild_running || (!rebuild_done && (tap_delay == '0));
  assign header_remaining = 10'(frame_n(mode) - 2);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      rebuild_running <= 1'b0;
      rebuild_done    <= 1'b0;
    end else if (broadcast_load) begin
      rebuild_running <= 1'b0;
      rebuild_done    <= 1'b0;
    end else if (broadcast_rebuild && (tap_delay == '0)) begin
      rebuild_running <= !rebuild_running && !rebuild_done;
      rebuild_done    <= rebuild_running || rebuild_done;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (broadcast_load) begin
      tap_i     <= tap_in_i;
      tap_q     <= tap_in_q;
      tap_delay <= tap_in_delay;
    end else if (broadcast_rebuild && !rebuild_done) begin
      if (tap_delay != '0)
        tap_delay <= tap_delay - 10'd1;
      else if (!rebuild_running)
        tap_delay <= header_remaining;
    end
  end

  pn_generator u_generator (
    .clock   (gated_clock),
    .mode    (mode),
    .start   (broadcast_load),
    .advance (broadcast_rebuild && window_open),
    .chip    (window_chip)
  );

  assign tap_out_i     = tap_i;
  assign tap_out_q     = tap_q;
  assign tap_out_delay = tap_delay;

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  // One adder serves both steps: the correlation adds the broadcast sample
  // to this lane's sum, the rebuild adds the tap to the sum of the lane
  // above. A chip bit of 1 negates the term. Clearing goes through the
  // adder as well, which keeps the loop to a select, the adder and a load.

  logic [21:0] accumulator_i;
  logic [21:0] accumulator_q;
  logic [21:0] base_i;
  logic [21:0] base_q;
  logic [21:0] term_i;
  logic [21:0] term_q;
  logic        term_enable;
  logic        term_negate;
  logic        accumulator_clear;
  logic        accumulator_load;
  logic [21:0] sum_i;
  logic [21:0] sum_q;

  assign accumulator_clear = broadcast_fill || broadcast_capture;
  assign accumulator_load  = accumulator_clear || broadcast_valid || broadcast_rebuild;

  always_comb begin
    if (accumulator_clear) begin
      base_i      = '0;
      base_q      = '0;
      term_i      = '0;
      term_q      = '0;
      term_enable = 1'b0;
      term_negate = 1'b0;
    end else if (broadcast_rebuild) begin
      base_i      = partial_in_i;
      base_q      = partial_in_q;
      term_i      = {{6{tap_i[15]}}, tap_i};
      term_q      = {{6{tap_q[15]}}, tap_q};
      term_enable = window_open;
      term_negate = window_chip;
    end else begin
      base_i      = accumulator_i;
      base_q      = accumulator_q;
      term_i      = {{10{broadcast_i[11]}}, broadcast_i};
      term_q      = {{10{broadcast_q[11]}}, broadcast_q};
      term_enable = broadcast_valid && chip_valid;
      term_negate = chip;
    end
  end

  assign sum_i = base_i + ((term_i ^ {22{term_negate}}) & {22{term_enable}}) + 22'(term_enable && term_negate);
  assign sum_q = base_q + ((term_q ^ {22{term_negate}}) & {22{term_enable}}) + 22'(term_enable && term_negate);

  always_ff @(posedge gated_clock) begin
    if (accumulator_load) begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  assign partial_out_i = accumulator_i;
  assign partial_out_q = accumulator_q;

  // ==========================================================================
  // Result drain
  // ==========================================================================

  logic [21:0] result_i;
  logic [21:0] result_q;

  always_ff @(posedge gated_clock) begin
    if (broadcast_capture) begin
      result_i <= accumulator_i;
      result_q <= accumulator_q;
    end else if (broadcast_drain) begin
      result_i <= result_in_i;
      result_q <= result_in_q;
    end
  end

  assign result_out_i = result_i;
  assign result_out_q = result_q;

  always_ff @(posedge gated_clock) begin
    assert (!(broadcast_capture && broadcast_drain));
  end

endmodule
