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

  // Stage s[k] of the shift register sits in state[k-1]. The output is
  // s[m] and the feedback enters s[1]. A chip bit of 1 stands for the
  // chip value -1.

  function automatic logic feedback(input logic [1:0] select,
                                    input logic [9:0] value);
    case (select)
      MODE_PN420: return value[7] ^ value[5] ^ value[4] ^ value[0];
      MODE_PN595: return value[9] ^ value[2];
      default:    return value[8] ^ value[3];
    endcase
  endfunction

  function automatic logic [9:0] step(input logic [1:0] select,
                                      input logic [9:0] value);
    return {value[8:0], feedback(select, value)};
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

  always_comb begin
    case (mode)
      MODE_PN420: chip = state[7];
      MODE_PN595: chip = state[9];
      default:    chip = state[8];
    endcase
  end

endmodule
