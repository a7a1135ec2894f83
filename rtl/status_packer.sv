// ============================================================================
// status_packer.sv
// Equalizer packet queue and word builder
// ============================================================================

module status_packer
  import facade_fsd_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_en,

  input  logic            sample_strobe,
  input  logic            status_strobe,
  input  logic [23:0]     sample_count,
  input  logic [7:0]      error_corrupt,
  input  logic [7:0]      error_unknown,
  input  logic [7:0]      error_truncated,
  input  logic            locked,
  input  logic [1:0]      lock_mode,
  input  logic [23:0]     last_pass_cycles,

  input  logic            descriptor_push,
  input  logic            descriptor_half,
  input  logic [4:0]      descriptor_kept,
  input  logic [1:0]      tap_half_valid,
  input  logic [1:0][1:0] tap_half_mode,

  input  logic [23:0]     head_header,
  input  logic [1:0]      head_mode,
  input  logic [2:0]      head_passes,
  input  logic [4:0]      head_kept,
  input  logic [9:0]      head_peak_lag,
  input  logic [16:0]     head_peak_magnitude,
  input  logic            head_half,
  input  logic            head_single_carrier,
  input  logic [11:0]     head_sequence,

  input  logic            frame_event,
  input  logic            system_event,

  input  logic [5:0]      codeword,
  input  logic [21:0]     metric,

  output logic            taps_read,
  output logic            taps_read_half,
  output logic [8:0]      taps_read_lag,
  input  logic            taps_read_grant,
  input  logic            taps_read_valid,
  input  logic [31:0]     taps_read_data,

  output logic            packet_valid,
  output logic [31:0]     packet_word,
  input  logic            packet_accept
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // With 15-cycle strobes and a status request at every strobe, the
  // descriptor and taps packets of one frame (up to 53 words) hold back at
  // most five status packets, so six snapshots are kept. The request queue
  // is rounded up to eight.

  localparam int REQUEST_DEPTH = 8;
  localparam int STATUS_DEPTH  = 6;
  localparam int FILL_WIDTH    = $clog2(LANES + 1);

  localparam logic [1:0] KIND_FRAME  = 2'd0;
  localparam logic [1:0] KIND_SYSTEM = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;

  localparam logic [7:0] PACKET_SYNC = 8'ha5;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic       gated_clock;
  logic [3:0] request_count;
  logic       loading;
  logic       status_stage_1;
  logic       status_stage_2;
  logic       status_request;

  assign status_request = sample_strobe && status_strobe;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      ((request_count != '0) || loading || descriptor_push || frame_event || system_event
                  || status_request || status_stage_1 || status_stage_2),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // ==========================================================================
  // Status snapshots
  // ==========================================================================

  // A snapshot holds the values after every event of its strobe. The count
  // is taken with the strobe and the error counters one cycle later, before
  // a word that follows the sample can reach them. The lock state is taken
  // two cycles later, after a mode change at that strobe has unlocked.

  logic [23:0] status_samples   [STATUS_DEPTH];
  logic [23:0] status_errors    [STATUS_DEPTH];
  logic [2:0]  status_lock      [STATUS_DEPTH];
  logic [23:0] status_pass      [STATUS_DEPTH];
  logic [2:0]  status_write;
  logic [2:0]  status_read;
  logic [2:0]  status_count;
  logic        status_pop;

  function automatic logic [2:0] status_next(input logic [2:0] pointer);
    return (pointer == 3'(STATUS_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      status_stage_1 <= 1'b0;
      status_stage_2 <= 1'b0;
      status_write   <= '0;
      status_read    <= '0;
      status_count   <= '0;
    end else begin
      assert (!status_request || status_count != 3'(STATUS_DEPTH));

      status_stage_1 <= status_request;
      status_stage_2 <= status_stage_1;

      if (status_stage_2) begin
        status_write <= status_next(status_write);
      end

      if (status_pop) begin
        status_read <= status_next(status_read);
      end

      status_count <= status_count + 3'(status_stage_2) - 3'(status_pop);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (status_request) begin
      status_samples[status_write] <= sample_count;
    end

    if (status_stage_1) begin
      status_errors[status_write] <= {error_truncated, error_unknown, error_corrupt};
    end

    if (status_stage_2) begin
      status_lock[status_write] <= {locked, lock_mode};
      status_pass[status_write] <= last_pass_cycles;
    end
  end

  // ==========================================================================
  // Request queue
  // ==========================================================================

  logic [1:0] request_kind [REQUEST_DEPTH];
  logic [2:0] request_write;
  logic [2:0] request_read;
  logic       request_push;
  logic [1:0] request_push_kind;
  logic       request_pop;
  logic [1:0] kind;

  assign request_push      = frame_event || system_event || status_stage_2;
  assign request_push_kind = frame_event  ? KIND_FRAME
                           : system_event ? KIND_SYSTEM
                           :                KIND_STATUS;
  assign kind              = request_kind[request_read];

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      request_write <= '0;
      request_read  <= '0;
      request_count <= '0;
    end else begin
      assert (32'(frame_event) + 32'(system_event) + 32'(status_stage_2) <= 1);
      assert (!request_push || request_pop || request_count != 4'(REQUEST_DEPTH));

      if (request_push) begin
        request_write <= request_write + 3'd1;
      end

      if (request_pop) begin
        request_read <= request_read + 3'd1;
      end

      request_count <= request_count + 4'(request_push) - 4'(request_pop);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (request_push) begin
      request_kind[request_write] <= request_push_kind;
    end
  end

  // ==========================================================================
  // Tap prefetch
  // ==========================================================================

  // The tap half of a frame is scanned when its descriptor arrives rather
  // than when its taps packet starts. The half cannot be rewritten in between
  // without its valid flag being cleared first. A scan at packet time could
  // hold the queue for over 500 cycles while status requests pile up.
  // Nonzero lags shift in at the top, and zeros follow until the first of
  // them reaches entry 0.

  logic [8:0]            tap_lag     [LANES];
  logic [31:0]           tap_value   [LANES];
  logic                  scanning;
  logic                  scan_half;
  logic [8:0]            scan_length;
  logic [8:0]            request_lag;
  logic [8:0]            return_lag;
  logic [4:0]            scan_kept;
  logic [FILL_WIDTH-1:0] fill;
  logic                  found;
  logic                  align;
  logic                  emit_shift;
  logic                  shift;

  assign taps_read      = scanning && (request_lag != scan_length);
  assign taps_read_half = scan_half;
  assign taps_read_lag  = request_lag;

  assign found = taps_read_valid && (taps_read_data != '0);
  assign align = loading && !scanning && (fill != FILL_WIDTH'(LANES));
  assign shift = found || align || emit_shift;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      loading     <= 1'b0;
      scanning    <= 1'b0;
      scan_half   <= 1'b0;
      scan_length <= '0;
      scan_kept   <= '0;
      request_lag <= '0;
      return_lag  <= '0;
      fill        <= '0;
    end else if (descriptor_push) begin
      assert (!loading);
      loading     <= 1'b1;
      scanning    <= 1'b1;
      scan_half   <= descriptor_half;
      scan_length <= 9'(frame_l(tap_half_mode[descriptor_half]));
      scan_kept   <= descriptor_kept;
      request_lag <= '0;
      return_lag  <= '0;
      fill        <= '0;
    end else begin
      if (taps_read && taps_read_grant) begin
        request_lag <= request_lag + 9'd1;
      end

      if (taps_read_valid) begin
        return_lag <= return_lag + 9'd1;
      end

      if (found || align) begin
        assert (fill != FILL_WIDTH'(LANES));
        fill <= fill + FILL_WIDTH'(1);
      end

      // Every stored lag has returned
      if (scanning && return_lag == scan_length) begin
        assert (fill == FILL_WIDTH'(scan_kept));
        scanning <= 1'b0;
      end

      if (loading && !scanning && !align) begin
        loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (shift) begin
      for (int position = 0; position < LANES - 1; position++) begin
        tap_lag[position]   <= tap_lag[position + 1];
        tap_value[position] <= tap_value[position + 1];
      end
      tap_lag[LANES - 1]   <= found ? return_lag : '0;
      tap_value[LANES - 1] <= found ? taps_read_data : '0;
    end
  end

  // ==========================================================================
  // Word builder
  // ==========================================================================

  // A frame request sends the descriptor packet and then the taps packet.
  // The taps LENGTH is taken from the half's valid flag as its header
  // leaves, and the header waits while the scan of the half is running.

  logic       taps_part;
  logic [5:0] word_number;
  logic [5:0] taps_length;
  logic [5:0] taps_length_now;
  logic [5:0] length;
  logic       last_word;
  logic       taps_header;

  assign taps_length_now = tap_half_valid[head_half] ? {head_kept, 1'b0} : 6'd0;
  assign taps_header     = (kind == KIND_FRAME) && taps_part && (word_number == '0);

  always_comb begin
    case (kind)
      KIND_FRAME:  length = !taps_part ? 6'd3 : taps_header ? taps_length_now : taps_length;
      KIND_SYSTEM: length = 6'd1;
      default:     length = 6'd4;
    endcase
  end

  assign last_word    = (word_number == length);
  assign packet_valid = (request_count != '0) && !(taps_header && loading);
  assign request_pop  = packet_accept && last_word && !((kind == KIND_FRAME) && !taps_part);
  assign status_pop   = request_pop && (kind == KIND_STATUS);
  assign emit_shift   = packet_accept && (kind == KIND_FRAME) && taps_part
                        && (word_number != '0) && !word_number[0];

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      taps_part   <= 1'b0;
      word_number <= '0;
      taps_length <= '0;
    end else if (packet_accept) begin
      assert (!(emit_shift && loading));

      if (taps_header) begin
        taps_length <= taps_length_now;
      end

      if (last_word) begin
        taps_part   <= (kind == KIND_FRAME) && !taps_part;
        word_number <= '0;
      end else begin
        word_number <= word_number + 6'd1;
      end
    end
  end

  // Word selection
  always_comb begin
    packet_word = '0;
    case (kind)
      KIND_FRAME: begin
        if (!taps_part) begin
          case (word_number[1:0])
            2'd0: packet_word = {PACKET_SYNC, 4'd1, 8'd3, head_sequence};
            2'd1: packet_word = {3'b000, head_passes, head_mode, head_header};
            2'd2: packet_word = {11'b0, head_kept, 6'b0, head_peak_lag};
            default: packet_word = {13'b0, head_half, head_single_carrier, head_peak_magnitude};
          endcase
        end else if (word_number == '0) begin
          packet_word = {PACKET_SYNC, 4'd2, 2'b00, taps_length_now, head_sequence};
        end else if (word_number[0]) begin
          packet_word = {23'b0, tap_lag[0]};
        end else begin
          packet_word = tap_value[0];
        end
      end
      KIND_SYSTEM: begin
        if (word_number == '0) begin
          packet_word = {PACKET_SYNC, 4'd3, 8'd1, head_sequence};
        end else begin
          packet_word = {2'b00, metric, 2'b00, codeword};
        end
      end
      default: begin
        case (word_number[2:0])
          3'd0: packet_word = {PACKET_SYNC, 4'd4, 8'd4, 12'd0};
          3'd1: packet_word = {29'b0, status_lock[status_read]};
          3'd2: packet_word = {8'b0, status_errors[status_read]};
          3'd3: packet_word = {8'b0, status_samples[status_read]};
          default: packet_word = {8'b0, status_pass[status_read]};
        endcase
      end
    endcase
  end

endmodule
