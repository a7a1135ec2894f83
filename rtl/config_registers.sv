// ============================================================================
// config_registers.sv
// Shadow and working configuration registers
// ============================================================================

module config_registers
  import facade_fsd_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        sample_strobe,
  input  logic        locked,
  input  logic        working_load,
  input  logic [4:0]  shadow_write,
  input  logic [2:0]  staged_control,
  input  logic [2:0]  staged_passes,
  input  logic [16:0] staged_tap_threshold,
  input  logic [23:0] staged_acq_threshold,
  input  logic [16:0] staged_search_threshold,
  output logic [1:0]  shadow_mode_select,
  output logic [1:0]  cfg_mode_select,
  output logic        cfg_single_carrier,
  output logic [2:0]  cfg_passes,
  output logic [16:0] cfg_tap_threshold,
  output logic [23:0] cfg_acq_threshold,
  output logic [16:0] cfg_search_threshold,
  output logic        cfg_mode_changed
);

  // ==========================================================================
  // Reset values
  // ==========================================================================

  localparam logic [2:0]  PASS_LIMIT               = 3'(pmax(LANES));
  localparam logic [16:0] RESET_TAP_THRESHOLD      = 17'd256;
  localparam logic [23:0] RESET_ACQ_THRESHOLD      = 24'd2048;
  localparam logic [16:0] RESET_SEARCH_THRESHOLD   = 17'd1024;

  // ==========================================================================
  // Shadows
  // ==========================================================================

  logic [2:0]  shadow_control;
  logic [2:0]  shadow_passes;
  logic [16:0] shadow_tap_threshold;
  logic [23:0] shadow_acq_threshold;
  logic [16:0] shadow_search_threshold;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shadow_control          <= '0;
      shadow_passes           <= PASS_LIMIT;
      shadow_tap_threshold    <= RESET_TAP_THRESHOLD;
      shadow_acq_threshold    <= RESET_ACQ_THRESHOLD;
      shadow_search_threshold <= RESET_SEARCH_THRESHOLD;
    end else begin
      if (shadow_write[0])
        shadow_control <= staged_control;
      if (shadow_write[1])
        shadow_passes <= staged_passes;
      if (shadow_write[2])
        shadow_tap_threshold <= staged_tap_threshold;
      if (shadow_write[3])
        shadow_acq_threshold <= staged_acq_threshold;
      if (shadow_write[4])
        shadow_search_threshold <= staged_search_threshold;
    end
  end

  assign shadow_mode_select = shadow_control[1:0];

  // ==========================================================================
  // Working set
  // ==========================================================================

  logic       load;
  logic [2:0] limited_passes;

  // The lock state seen here is the one before this strobe's events
  assign load = sample_strobe && (working_load || !locked);

  always_comb begin
    if (shadow_passes == 3'd0)
      limited_passes = 3'd1;
    else if (shadow_passes > PASS_LIMIT)
      limited_passes = PASS_LIMIT;
    else
      limited_passes = shadow_passes;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_mode_select      <= '0;
      cfg_single_carrier   <= 1'b0;
      cfg_passes           <= PASS_LIMIT;
      cfg_tap_threshold    <= RESET_TAP_THRESHOLD;
      cfg_acq_threshold    <= RESET_ACQ_THRESHOLD;
      cfg_search_threshold <= RESET_SEARCH_THRESHOLD;
      cfg_mode_changed     <= 1'b0;
    end else begin
      cfg_mode_changed <= load && (shadow_control[1:0] != cfg_mode_select);
      if (load) begin
        cfg_mode_select      <= shadow_control[1:0];
        cfg_single_carrier   <= shadow_control[2];
        cfg_passes           <= limited_passes;
        cfg_tap_threshold    <= (shadow_tap_threshold == '0) ? 17'd1 : shadow_tap_threshold;
        cfg_acq_threshold    <= (shadow_acq_threshold == '0) ? 24'd1 : shadow_acq_threshold;
        cfg_search_threshold <= (shadow_search_threshold == '0) ? 17'd1 : shadow_search_threshold;
      end
    end
  end

endmodule
