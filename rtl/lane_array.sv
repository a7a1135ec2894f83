// ============================================================================
// lane_array.sv
// Correlator lanes with chip, result, tap and sum chains
// ============================================================================

module lane_array
  import facade_fsd_pkg::*;
#(
  parameter int LANES = 16
) (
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

  input  logic        chip,
  input  logic        chip_valid,

  input  logic [15:0] load_tap_i,
  input  logic [15:0] load_tap_q,
  input  logic [9:0]  load_tap_delay,

  output logic [21:0] result_i,
  output logic [21:0] result_q,
  output logic [21:0] rebuild_sum_i,
  output logic [21:0] rebuild_sum_q
);

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Index LANES stands for the open end of each chain. Chips travel up from
  // lane 0, results, taps and rebuild sums travel down towards lane 0.

  logic        chip_link        [LANES + 1];
  logic        chip_valid_link  [LANES + 1];
  logic [21:0] result_link_i    [LANES + 1];
  logic [21:0] result_link_q    [LANES + 1];
  logic [15:0] tap_link_i       [LANES + 1];
  logic [15:0] tap_link_q       [LANES + 1];
  logic [9:0]  tap_link_delay   [LANES + 1];
  logic [21:0] partial_link_i   [LANES + 1];
  logic [21:0] partial_link_q   [LANES + 1];

  assign chip_link[0]          = chip;
  assign chip_valid_link[0]    = chip_valid;
  assign result_link_i[LANES]  = '0;
  assign result_link_q[LANES]  = '0;
  assign tap_link_i[LANES]     = load_tap_i;
  assign tap_link_q[LANES]     = load_tap_q;
  assign tap_link_delay[LANES] = load_tap_delay;
  assign partial_link_i[LANES] = '0;
  assign partial_link_q[LANES] = '0;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    lane u_lane (
      .clock          (clock),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .clock_enable   (clock_enable),
      .mode           (mode),
      .sample_valid   (sample_valid),
      .sample_i       (sample_i),
      .sample_q       (sample_q),
      .chip_fill      (chip_fill),
      .sweep_capture  (sweep_capture),
      .result_drain   (result_drain),
      .tap_load       (tap_load),
      .rebuild_step   (rebuild_step),
      .chip_in        (chip_link[lane_index]),
      .chip_valid_in  (chip_valid_link[lane_index]),
      .chip_out       (chip_link[lane_index + 1]),
      .chip_valid_out (chip_valid_link[lane_index + 1]),
      .result_in_i    (result_link_i[lane_index + 1]),
      .result_in_q    (result_link_q[lane_index + 1]),
      .result_out_i   (result_link_i[lane_index]),
      .result_out_q   (result_link_q[lane_index]),
      .tap_in_i       (tap_link_i[lane_index + 1]),
      .tap_in_q       (tap_link_q[lane_index + 1]),
      .tap_in_delay   (tap_link_delay[lane_index + 1]),
      .tap_out_i      (tap_link_i[lane_index]),
      .tap_out_q      (tap_link_q[lane_index]),
      .tap_out_delay  (tap_link_delay[lane_index]),
      .partial_in_i   (partial_link_i[lane_index + 1]),
      .partial_in_q   (partial_link_q[lane_index + 1]),
      .partial_out_i  (partial_link_i[lane_index]),
      .partial_out_q  (partial_link_q[lane_index])
    );
  end

  // ==========================================================================
  // Outputs at lane 0
  // ==========================================================================

  assign result_i      = result_link_i[0];
  assign result_q      = result_link_q[0];
  assign rebuild_sum_i = partial_link_i[0];
  assign rebuild_sum_q = partial_link_q[0];

endmodule
