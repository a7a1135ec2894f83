// ============================================================================
// tap_store.sv
// Tap SRAM port, half flags and taps packet reads
// ============================================================================

module tap_store (
  input  logic            clock,
  input  logic            reset_n,

  input  logic            half_start,
  input  logic            start_half,
  input  logic [1:0]      start_mode,
  input  logic            half_accept,
  input  logic            frame_half,
  output logic [1:0]      tap_half_valid,
  output logic [1:0][1:0] tap_half_mode,

  input  logic            tap_read,
  input  logic [8:0]      tap_read_lag,
  output logic [31:0]     tap_read_data,
  input  logic            tap_write,
  input  logic [8:0]      tap_write_lag,
  input  logic [31:0]     tap_write_data,

  input  logic            taps_read,
  input  logic            taps_read_half,
  input  logic [8:0]      taps_read_lag,
  output logic            taps_read_grant,
  output logic            taps_read_valid,
  output logic [31:0]     taps_read_data,

  output logic            taps_enable,
  output logic            taps_write_enable,
  output logic [8:0]      taps_address,
  output logic [63:0]     taps_write_data,
  output logic [63:0]     taps_write_mask,
  input  logic [63:0]     taps_sram_read_data
);

  // ==========================================================================
  // Half flags
  // ==========================================================================

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_half_valid <= '0;
      tap_half_mode  <= '0;
    end else if (half_start) begin
      tap_half_valid[start_half] <= 1'b0;
      tap_half_mode[start_half]  <= start_mode;
    end else if (half_accept) begin
      tap_half_valid[frame_half] <= 1'b1;
    end
  end

  // ==========================================================================
  // Port requests
  // ==========================================================================

  // Peak search reads and writes fall on alternate cycles and always win.
  // A taps packet read takes any cycle they leave free.

  assign taps_read_grant = taps_read && !tap_read && !tap_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      taps_enable       <= 1'b0;
      taps_write_enable <= 1'b0;
    end else begin
      taps_enable       <= tap_read || tap_write || taps_read;
      taps_write_enable <= tap_write;
    end
  end

  always_ff @(posedge clock) begin
    if (tap_read)
      taps_address <= tap_read_lag;
    else if (tap_write)
      taps_address <= tap_write_lag;
    else
      taps_address <= taps_read_lag;

    taps_write_data <= {tap_write_data, tap_write_data};
    taps_write_mask <= frame_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

  always_ff @(posedge clock) begin
    assert (!(tap_read && tap_write));
  end

  // ==========================================================================
  // Read returns
  // ==========================================================================

  // A granted read is registered here, reaches the macro in the next cycle
  // and sits on the capture register two cycles after that.

  logic [2:0] packet_pending;
  logic [2:0] packet_half;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_pending  <= '0;
      taps_read_valid <= 1'b0;
    end else begin
      packet_pending  <= {packet_pending[1:0], taps_read_grant};
      taps_read_valid <= packet_pending[2];
    end
  end

  always_ff @(posedge clock) begin
    packet_half <= {packet_half[1:0], taps_read_half};
    if (packet_pending[2])
      taps_read_data <= packet_half[2] ? taps_sram_read_data[63:32] : taps_sram_read_data[31:0];
  end

  assign tap_read_data = frame_half ? taps_sram_read_data[63:32] : taps_sram_read_data[31:0];

endmodule
