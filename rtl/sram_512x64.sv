// ============================================================================
// sram_512x64.sv
// Single-port 512x64 SRAM with read capture
// ============================================================================

module sram_512x64 (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (enable & ~scan_en),
    .A_WEN       (enable & write_enable),
    .A_REN       (enable & ~write_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read capture
  // The output only changes after a read, so it is loaded every cycle with
  // nothing in front of the flops. The macro access time leaves no room for
  // a load enable.
  always_ff @(posedge clock) begin
    read_data <= macro_data;
  end

endmodule
