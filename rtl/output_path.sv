// ============================================================================
// output_path.sv
// Descriptor queue, body output and equalizer registers
// ============================================================================

module output_path
  import facade_fsd_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        sample_strobe,
  input  logic [23:0] sample_index,

  output logic        out_read,
  output logic [23:0] out_read_index,
  input  logic        out_read_valid,
  input  logic [23:0] out_read_data,

  output logic        tail_read,
  output logic        tail_read_half,
  output logic [8:0]  tail_read_index,
  input  logic        tail_read_valid,
  input  logic [31:0] tail_read_data,

  input  logic        descriptor_push,
  input  logic [23:0] descriptor_header,
  input  logic [1:0]  descriptor_mode,
  input  logic [2:0]  descriptor_passes,
  input  logic [4:0]  descriptor_kept,
  input  logic [9:0]  descriptor_peak_lag,
  input  logic [16:0] descriptor_peak_magnitude,
  input  logic        descriptor_half,
  input  logic        descriptor_single_carrier,
  input  logic [11:0] descriptor_sequence,

  output logic [23:0] head_header,
  output logic [1:0]  head_mode,
  output logic [2:0]  head_passes,
  output logic [4:0]  head_kept,
  output logic [9:0]  head_peak_lag,
  output logic [16:0] head_peak_magnitude,
  output logic        head_half,
  output logic        head_single_carrier,
  output logic [11:0] head_sequence,

  output logic        frame_event,
  output logic        system_event,

  output logic        symbol_valid,
  output logic [4:0]  symbol_index,

  input  logic        packet_valid,
  input  logic [31:0] packet_word,
  output logic        packet_accept,

  output logic        eq_strobe,
  output logic        eq_ctrl,
  output logic [15:0] eq_i,
  output logic [15:0] eq_q
);

  typedef struct packed {
    logic [23:0] header;
    logic [1:0]  mode;
    logic [2:0]  passes;
    logic [4:0]  kept;
    logic [9:0]  peak_lag;
    logic [16:0] peak_magnitude;
    logic        half;
    logic        single_carrier;
    logic [11:0] number;
  } frame_descriptor;

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  // Entry 0 is the head frame. Lost lock and restart leave the queue alone,
  // so every frame that got a descriptor is sent in full.

  frame_descriptor incoming;
  frame_descriptor entry [2];
  logic    [1:0]   entry_valid;
  logic            pop;

  assign incoming = '{
    header:         descriptor_header,
    mode:           descriptor_mode,
    passes:         descriptor_passes,
    kept:           descriptor_kept,
    peak_lag:       descriptor_peak_lag,
    peak_magnitude: descriptor_peak_magnitude,
    half:           descriptor_half,
    single_carrier: descriptor_single_carrier,
    number:         descriptor_sequence
  };

  // A push comes after a decision strobe and before the next strobe, and a
  // pop only at a strobe, so the two never meet.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      assert (!(descriptor_push && pop));
      assert (!(descriptor_push && entry_valid[1]));

      if (descriptor_push) begin
        entry_valid <= {entry_valid[0], 1'b1};
      end else if (pop) begin
        entry_valid <= {1'b0, entry_valid[1]};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (pop) begin
      entry[0] <= entry[1];
    end else if (descriptor_push && !entry_valid[0]) begin
      entry[0] <= incoming;
    end

    if (descriptor_push) begin
      entry[1] <= incoming;
    end
  end

  assign head_header         = entry[0].header;
  assign head_mode           = entry[0].mode;
  assign head_passes         = entry[0].passes;
  assign head_kept           = entry[0].kept;
  assign head_peak_lag       = entry[0].peak_lag;
  assign head_peak_magnitude = entry[0].peak_magnitude;
  assign head_half           = entry[0].half;
  assign head_single_carrier = entry[0].single_carrier;
  assign head_sequence       = entry[0].number;

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // Sample k is classified against the head frame at the strobe of k+4,999,
  // one cycle after any pop at that strobe, and read from history and the
  // tail store two cycles later. Both reads return long before the strobe
  // of k+5,000 that sends it.

  localparam logic [23:0] FETCH_OFFSET = 24'(OUTPUT_DELAY - 1);
  localparam logic [23:0] BODY_LENGTH  = 24'(FRAME_BODY);
  localparam logic [8:0]  SYMBOL_FIRST = 9'd4;
  localparam logic [8:0]  SYMBOL_LAST  = 9'd35;
  localparam logic [8:0]  SYSTEM_POINT = 9'd37;

  logic        fetch_stage_1;
  logic        fetch_stage_2;
  logic [23:0] fetch_index;
  logic        fetch_head_valid;
  logic [23:0] body_offset;
  logic [23:0] head_body_start;
  logic        in_body;

  assign head_body_start = entry[0].header + 24'(frame_n(entry[0].mode));
  assign in_body         = fetch_head_valid && (body_offset < BODY_LENGTH);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_stage_1    <= 1'b0;
      fetch_stage_2    <= 1'b0;
      fetch_index      <= '0;
      fetch_head_valid <= 1'b0;
      body_offset      <= '0;
    end else begin
      fetch_stage_1 <= sample_strobe;
      fetch_stage_2 <= fetch_stage_1;

      if (sample_strobe) begin
        fetch_index <= sample_index - FETCH_OFFSET;
      end

      if (fetch_stage_1) begin
        fetch_head_valid <= entry_valid[0];
        body_offset      <= fetch_index - head_body_start;
      end
    end
  end

  // Classification of the fetched sample
  logic       pending_body;
  logic       pending_last;
  logic       pending_frame_event;
  logic       pending_system_event;
  logic       pending_symbol;
  logic [4:0] pending_symbol_index;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_body         <= 1'b0;
      pending_last         <= 1'b0;
      pending_frame_event  <= 1'b0;
      pending_system_event <= 1'b0;
      pending_symbol       <= 1'b0;
      pending_symbol_index <= '0;
      out_read             <= 1'b0;
      tail_read            <= 1'b0;
      tail_read_half       <= 1'b0;
      tail_read_index      <= '0;
    end else begin
      out_read  <= 1'b0;
      tail_read <= 1'b0;

      if (fetch_stage_2) begin
        pending_body         <= in_body;
        pending_last         <= in_body && (body_offset == BODY_LENGTH - 24'd1);
        pending_frame_event  <= in_body && (body_offset == '0);
        pending_system_event <= in_body && entry[0].single_carrier && (body_offset == 24'(SYSTEM_POINT));
        pending_symbol       <= in_body && entry[0].single_carrier
                                && (body_offset >= 24'(SYMBOL_FIRST)) && (body_offset <= 24'(SYMBOL_LAST));
        out_read             <= in_body;
        tail_read            <= in_body && (body_offset < 24'(frame_l(entry[0].mode)));
      end

      if (fetch_stage_2 && in_body) begin
        pending_symbol_index <= body_offset[4:0] - SYMBOL_FIRST[4:0];
        tail_read_half       <= entry[0].half;
        tail_read_index      <= body_offset[8:0];
      end
    end
  end

  assign out_read_index = fetch_index;

  // Returned data
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [15:0] tail_i;
  logic signed [15:0] tail_q;

  always_ff @(posedge clock) begin
    if (out_read_valid) begin
      sample_i <= out_read_data[23:12];
      sample_q <= out_read_data[11:0];
    end

    // The tail is cleared at every fetch, so a body sample beyond the tail
    // window subtracts zero.
    if (tail_read_valid) begin
      tail_i <= tail_read_data[31:16];
      tail_q <= tail_read_data[15:0];
    end else if (fetch_stage_2) begin
      tail_i <= '0;
      tail_q <= '0;
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  // The sample fetched at the previous strobe is decided at this one. Its
  // value is loaded into the equalizer registers at the end of the second
  // cycle after the strobe.

  logic       send_stage_1;
  logic       send_stage_2;
  logic       symbol_stage_1;
  logic       symbol_stage_2;
  logic [4:0] decided_symbol_index;

  assign pop = sample_strobe && pending_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      send_stage_1         <= 1'b0;
      send_stage_2         <= 1'b0;
      symbol_stage_1       <= 1'b0;
      symbol_stage_2       <= 1'b0;
      decided_symbol_index <= '0;
      frame_event          <= 1'b0;
      system_event         <= 1'b0;
    end else begin
      send_stage_1   <= sample_strobe && pending_body;
      send_stage_2   <= send_stage_1;
      symbol_stage_1 <= sample_strobe && pending_symbol;
      symbol_stage_2 <= symbol_stage_1;
      frame_event    <= sample_strobe && pending_frame_event;
      system_event   <= sample_strobe && pending_system_event;

      if (sample_strobe) begin
        decided_symbol_index <= pending_symbol_index;
      end
    end
  end

  // ==========================================================================
  // Body value
  // ==========================================================================

  function automatic logic [15:0] subtract_tail(input logic signed [11:0] sample,
                                                input logic signed [15:0] tail);
    logic signed [16:0] difference;
    difference = {sample[11], sample, 4'b0000} - {tail[15], tail};
    if (difference[16] != difference[15]) begin
      return difference[16] ? 16'h8000 : 16'h7fff;
    end
    return difference[15:0];
  endfunction

  logic [15:0] body_i;
  logic [15:0] body_q;

  assign body_i = subtract_tail(sample_i, tail_i);
  assign body_q = subtract_tail(sample_q, tail_q);

  // ==========================================================================
  // Equalizer registers
  // ==========================================================================

  // A body sample owns its cycle, and a packet word waits for the next one.

  logic        eq_strobe_reg;
  logic        eq_ctrl_reg;
  logic [15:0] eq_i_reg;
  logic [15:0] eq_q_reg;

  assign packet_accept = packet_valid && !send_stage_2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      eq_strobe_reg <= 1'b0;
      eq_ctrl_reg   <= 1'b0;
      eq_i_reg      <= '0;
      eq_q_reg      <= '0;
      symbol_valid  <= 1'b0;
      symbol_index  <= '0;
    end else begin
      if (send_stage_2) begin
        eq_strobe_reg <= 1'b1;
        eq_ctrl_reg   <= 1'b0;
        eq_i_reg      <= body_i;
        eq_q_reg      <= body_q;
      end else if (packet_valid) begin
        eq_strobe_reg <= 1'b1;
        eq_ctrl_reg   <= 1'b1;
        eq_i_reg      <= packet_word[31:16];
        eq_q_reg      <= packet_word[15:0];
      end else begin
        eq_strobe_reg <= 1'b0;
        eq_ctrl_reg   <= 1'b0;
        eq_i_reg      <= '0;
        eq_q_reg      <= '0;
      end

      symbol_valid <= symbol_stage_2;
      symbol_index <= decided_symbol_index;
    end
  end

  assign eq_strobe = eq_strobe_reg;
  assign eq_ctrl   = eq_ctrl_reg;
  assign eq_i      = eq_i_reg;
  assign eq_q      = eq_q_reg;

endmodule
