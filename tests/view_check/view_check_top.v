// ==========================================================================
// view_check_top.v
// facade_fsd as a black box
// ==========================================================================

module view_check_top (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  input  wire        fe_strobe,
  input  wire        fe_ctrl,
  input  wire [11:0] fe_i,
  input  wire [11:0] fe_q,
  output wire        eq_strobe,
  output wire        eq_ctrl,
  output wire [15:0] eq_i,
  output wire [15:0] eq_q
);

  facade_fsd u_facade_fsd (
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

endmodule
