// ============================================================================
// pn_generator.sv
// Header chip generator for the three modes
// ============================================================================

module pn_generator
  import facade_fsd_pkg::*;
(
  input  logic       clock,
  input  logic [1:0] mode,
  input  logic       start,
  input  logic       advance,
  output logic       chip
);

  // ==========================================================================
  // Register layout
  // ==========================================================================

  // Stage s[k] of a degree m register sits in state[9-m+k], so the output
  // s[m] is always state[9] and the mode only steers the feedback. That
  // keeps the mode select off the path from the chip to the lane adders.
  // A chip bit of 1 stands for the chip value -1.

  function automatic logic [9:0] step(input logic [1:0] select,
                                      input logic [9:0] value);
    logic [9:0] shifted;
    shifted = {value[8:0], 1'b0};
    case (select)
      MODE_PN420: shifted[2] = value[9] ^ value[7] ^ value[6] ^ value[2];
      MODE_PN595: shifted[0] = value[9] ^ value[2];
      default:    shifted[1] = value[9] ^ value[4];
    endcase
    return shifted;
  endfunction

  // The state of header position 0, which is sequence bit (Nc - Pre) mod Nc
  function automatic logic [9:0] header_start(input logic [1:0] select);
    logic [9:0] value;
    int         count;
    value = '1;
    count = (frame_nc(select) - frame_pre(select)) % frame_nc(select);
    for (int index = 0; index < count; index++) begin
      value = step(select, value);
    end
    return value;
  endfunction

  localparam logic [9:0] START_PN420 = header_start(MODE_PN420);
  localparam logic [9:0] START_PN595 = header_start(MODE_PN595);
  localparam logic [9:0] START_PN945 = header_start(MODE_PN945);

  // ==========================================================================
  // Shift register
  // ==========================================================================

  logic [9:0] state;

  always_ff @(posedge clock) begin
    if (start) begin
      case (mode)
        MODE_PN420: state <= START_PN420;
        MODE_PN595: state <= START_PN595;
        default:    state <= START_PN945;
      endcase
    end else if (advance) begin
      state <= step(mode, state);
    end
  end

  assign chip = state[9];

endmodule
