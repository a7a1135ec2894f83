// ============================================================================
// rebuild_store.sv
// Header rebuild and tail SRAM ports
// ============================================================================

module rebuild_store (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        abort,
  input  logic        frame_half,

  input  logic        header_read,
  input  logic [9:0]  header_read_position,
  output logic [31:0] header_read_data,

  input  logic        rebuild_write,
  input  logic        rebuild_tail,
  input  logic [9:0]  rebuild_index,
  input  logic [31:0] rebuild_data,
  output logic        rebuild_stall,
  output logic        rebuild_pending,

  input  logic        residual_tail_read,
  input  logic [8:0]  residual_tail_index,
  output logic [31:0] residual_tail_data,

  input  logic        tail_read,
  input  logic        tail_read_half,
  input  logic [8:0]  tail_read_index,
  output logic        tail_read_valid,
  output logic [31:0] tail_read_data,

  output logic        rebuild_0_enable,
  output logic        rebuild_0_write_enable,
  output logic [8:0]  rebuild_0_address,
  output logic [63:0] rebuild_0_write_data,
  output logic [63:0] rebuild_0_write_mask,
  input  logic [63:0] rebuild_0_read_data,

  output logic        rebuild_1_enable,
  output logic        rebuild_1_write_enable,
  output logic [8:0]  rebuild_1_address,
  output logic [63:0] rebuild_1_write_data,
  output logic [63:0] rebuild_1_write_mask,
  input  logic [63:0] rebuild_1_read_data
);

  localparam logic [63:0] LOWER_HALF = {32'd0, {32{1'b1}}};
  localparam logic [63:0] UPPER_HALF = {{32{1'b1}}, 32'd0};

  // ==========================================================================
  // Header rebuild
  // ==========================================================================

  // Position m is word m/2, even m in the lower half. Residual reads and
  // rebuild writes belong to different steps of a pass, so they never meet.

  logic       header_write;
  logic [2:0] header_half;

  assign header_write = rebuild_write && !rebuild_tail;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rebuild_0_enable       <= 1'b0;
      rebuild_0_write_enable <= 1'b0;
    end else begin
      rebuild_0_enable       <= header_read || header_write;
      rebuild_0_write_enable <= header_write;
    end
  end

  always_ff @(posedge clock) begin
    if (header_write) begin
      rebuild_0_address    <= rebuild_index[9:1];
      rebuild_0_write_data <= {rebuild_data, rebuild_data};
      rebuild_0_write_mask <= rebuild_index[0] ? UPPER_HALF : LOWER_HALF;
    end else if (header_read) begin
      rebuild_0_address    <= header_read_position[9:1];
    end
    header_half <= {header_half[1:0], header_read_position[0]};
  end

  assign header_read_data = header_half[2] ? rebuild_0_read_data[63:32] : rebuild_0_read_data[31:0];

  always_ff @(posedge clock) begin
    assert (!(header_read && header_write));
    assert (!(residual_request && (tail_request || tail_write)));
  end

  // ==========================================================================
  // Tails
  // ==========================================================================

  // An output path read takes the port from a pending tail write, and the
  // rebuild stalls for that cycle with its output held. Residual reads of
  // the frame's own half come during correlation, when no tail write is
  // pending, and the feeder never issues one beside an output read.

  logic        tail_request;
  logic [8:0]  tail_request_index;
  logic        residual_request;
  logic [8:0]  residual_request_index;
  logic        tail_write;
  logic [8:0]  tail_write_index;
  logic [31:0] tail_write_data;

  assign rebuild_stall   = tail_request && tail_write;
  assign rebuild_pending = tail_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tail_request     <= 1'b0;
      residual_request <= 1'b0;
      tail_write       <= 1'b0;
    end else begin
      tail_request     <= tail_read;
      residual_request <= residual_tail_read && !abort;
      if (abort)
        tail_write <= 1'b0;
      else if (!rebuild_stall)
        tail_write <= rebuild_write && rebuild_tail;
    end
  end

  always_ff @(posedge clock) begin
    if (tail_read)
      tail_request_index <= tail_read_index;
    if (residual_tail_read)
      residual_request_index <= residual_tail_index;
    if (!rebuild_stall && rebuild_write && rebuild_tail) begin
      tail_write_index <= rebuild_index[8:0];
      tail_write_data  <= rebuild_data;
    end
  end

  assign rebuild_1_enable       = tail_request || residual_request || tail_write;
  assign rebuild_1_write_enable = !tail_request && !residual_request;
  assign rebuild_1_address      = tail_request     ? tail_request_index :
                                  residual_request ? residual_request_index : tail_write_index;
  assign rebuild_1_write_data   = {tail_write_data, tail_write_data};
  assign rebuild_1_write_mask   = frame_half ? UPPER_HALF : LOWER_HALF;

  // Tail read return, four cycles after the request
  logic [1:0] tail_pending;
  logic [2:0] tail_half;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tail_pending    <= '0;
      tail_read_valid <= 1'b0;
    end else begin
      tail_pending    <= {tail_pending[0], tail_request};
      tail_read_valid <= tail_pending[1];
    end
  end

  always_ff @(posedge clock) begin
    tail_half <= {tail_half[1:0], tail_read_half};
    if (tail_pending[1])
      tail_read_data <= tail_half[2] ? rebuild_1_read_data[63:32] : rebuild_1_read_data[31:0];
  end

  // Residual return, on the capture register two cycles after the request
  assign residual_tail_data = frame_half ? rebuild_1_read_data[63:32] : rebuild_1_read_data[31:0];

endmodule
