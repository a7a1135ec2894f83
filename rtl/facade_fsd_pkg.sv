// ============================================================================
// facade_fsd_pkg.sv
// Mode constants and integer helpers
// ============================================================================

package facade_fsd_pkg;

  // ==========================================================================
  // Mode codes
  // ==========================================================================

  localparam logic [1:0] MODE_NONE  = 2'd0;
  localparam logic [1:0] MODE_PN420 = 2'd1;
  localparam logic [1:0] MODE_PN595 = 2'd2;
  localparam logic [1:0] MODE_PN945 = 2'd3;

  // ==========================================================================
  // Frame geometry
  // ==========================================================================

  // header length N
  localparam int FRAME_N_PN420    = 420;
  localparam int FRAME_N_PN595    = 595;
  localparam int FRAME_N_PN945    = 945;

  // preamble length Pre
  localparam int FRAME_PRE_PN420  = 82;
  localparam int FRAME_PRE_PN595  = 0;
  localparam int FRAME_PRE_PN945  = 217;

  // correlated sequence length Nc
  localparam int FRAME_NC_PN420   = 255;
  localparam int FRAME_NC_PN595   = 595;
  localparam int FRAME_NC_PN945   = 511;

  // postamble length Post
  localparam int FRAME_POST_PN420 = 83;
  localparam int FRAME_POST_PN595 = 0;
  localparam int FRAME_POST_PN945 = 217;

  // frame length F
  localparam int FRAME_F_PN420    = 4200;
  localparam int FRAME_F_PN595    = 4375;
  localparam int FRAME_F_PN945    = 4725;

  // tap window L
  localparam int FRAME_L_PN420    = 255;
  localparam int FRAME_L_PN595    = 432;
  localparam int FRAME_L_PN945    = 511;

  // last correlated sample C
  localparam int FRAME_C_PN420    = 419;
  localparam int FRAME_C_PN595    = 1025;
  localparam int FRAME_C_PN945    = 944;

  // normalization scale K
  localparam int FRAME_K_PN420    = 4112;
  localparam int FRAME_K_PN595    = 1762;
  localparam int FRAME_K_PN945    = 2052;

  localparam int FRAME_BODY       = 3780;
  localparam int FRAME_L_MAX      = 511;

  // last lags of a cyclic window read as a path ahead of the header, and
  // the candidates of that range held at once
  localparam int PRECURSOR_RANGE  = 64;
  localparam int PRECURSOR_SLOTS  = 8;

  // PN595 candidates ahead of the chosen one that the look-back reaches,
  // the tap window's last lag, rounded up to whole sweeps
  localparam int LOOK_BACK_REACH  = 431;

  // ==========================================================================
  // Delay line and history
  // ==========================================================================

  localparam int OUTPUT_DELAY     = 5000;
  localparam int OUTPUT_LAG       = 4;
  localparam int HISTORY_DEPTH    = 5120;

  // ==========================================================================
  // Lookup by mode code
  // ==========================================================================

  // Code 0 (no mode) returns 0 in every lookup.

  function automatic int frame_n(input logic [1:0] mode);
    case (mode)
      MODE_PN420: return FRAME_N_PN420;
      MODE_PN595: return FRAME_N_PN595;
      MODE_PN945: return FRAME_N_PN945;
      default:    return 0;
    endcase
  endfunction

  function automatic int frame_pre(input logic [1:0] mode);
    case (mode)
      MODE_PN420: return FRAME_PRE_PN420;
      MODE_PN595: return FRAME_PRE_PN595;
      MODE_PN945: return FRAME_PRE_PN945;
      default:    return 0;
    endcase
  endfunction

  function automatic int frame_nc(input logic [1:0] mode);
    case (mode)
      MODE_PN420: return FRAME_NC_PN420;
      MODE_PN595: return FRAME_NC_PN595;
      MODE_PN945: return FRAME_NC_PN945;
      default:    return 0;
    endcase
  endfunction

  function automatic int frame_post(input logic [1:0] mode);
    case (mode)
      MODE_PN420: return FRAME_POST_PN420;
      MODE_PN595: return FRAME_POST_PN595;
      MODE_PN945: return FRAME_POST_PN945;
      default:    return 0;
    endcase
  endfunction

  function automatic int frame_f(input logic [1:0] mode);
    case (mode)
      MODE_PN420: return FRAME_F_PN420;
      MODE_PN595: return FRAME_F_PN595;
      MODE_PN945: return FRAME_F_PN945;
      default:    return 0;
    endcase
  endfunction

  function automatic int frame_l(input logic [1:0] mode);
    case (mode)
      MODE_PN420: return FRAME_L_PN420;
      MODE_PN595: return FRAME_L_PN595;
      MODE_PN945: return FRAME_L_PN945;
      default:    return 0;
    endcase
  endfunction

  function automatic int frame_c(input logic [1:0] mode);
    case (mode)
      MODE_PN420: return FRAME_C_PN420;
      MODE_PN595: return FRAME_C_PN595;
      MODE_PN945: return FRAME_C_PN945;
      default:    return 0;
    endcase
  endfunction

  function automatic int frame_k(input logic [1:0] mode);
    case (mode)
      MODE_PN420: return FRAME_K_PN420;
      MODE_PN595: return FRAME_K_PN595;
      MODE_PN945: return FRAME_K_PN945;
      default:    return 0;
    endcase
  endfunction

  // ==========================================================================
  // Pass limit
  // ==========================================================================

  function automatic int pmax(input int lanes);
    if (lanes >= 24)
      return 4;
    else if (lanes >= 16)
      return 3;
    else
      return 2;
  endfunction

  // ==========================================================================
  // Integer helpers
  // ==========================================================================

  // Both work on 48-bit signed values. The width and shift arguments
  // should be constants so that synthesis reduces them to wiring and a
  // single adder.

  function automatic logic signed [47:0] sat(input logic signed [47:0] value,
                                             input int                 width);
    logic signed [47:0] upper;
    logic signed [47:0] lower;
    upper = (48'sd1 <<< (width - 1)) - 48'sd1;
    lower = -(48'sd1 <<< (width - 1));
    if (value > upper)
      return upper;
    else if (value < lower)
      return lower;
    else
      return value;
  endfunction

  function automatic logic signed [47:0] rnd(input logic signed [47:0] value,
                                             input int                 shift);
    logic signed [47:0] magnitude;
    logic signed [47:0] rounded;
    if (shift == 0)
      return value;
    magnitude = (value < 0) ? -value : value;
    rounded   = (magnitude + (48'sd1 <<< (shift - 1))) >>> shift;
    return (value < 0) ? -rounded : rounded;
  endfunction

endpackage
