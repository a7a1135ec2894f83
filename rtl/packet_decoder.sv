// ============================================================================
// packet_decoder.sv
// Configuration packet checker and register write buffer
// ============================================================================

module packet_decoder (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        sample_strobe,
  input  logic        packet_valid,
  input  logic [23:0] packet_word,
  output logic        restart_strobe,
  output logic        status_strobe,
  output logic [4:0]  shadow_write,
  output logic [2:0]  staged_control,
  output logic [2:0]  staged_passes,
  output logic [16:0] staged_tap_threshold,
  output logic [23:0] staged_acq_threshold,
  output logic [16:0] staged_search_threshold,
  output logic [7:0]  error_corrupt,
  output logic [7:0]  error_unknown,
  output logic [7:0]  error_truncated
);

  // ==========================================================================
  // Word format
  // ==========================================================================

  localparam logic [7:0] SYNC           = 8'hC5;
  localparam logic [3:0] TYPE_WRITE     = 4'd1;
  localparam logic [3:0] TYPE_STATUS    = 4'd2;
  localparam logic [3:0] TYPE_RESTART   = 4'd3;
  localparam int         GAP_LIMIT      = 64;
  localparam int         REGISTER_COUNT = 5;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_PAYLOAD,
    EXPECT_CHECK
  } decoder_state_t;

  decoder_state_t state;
  logic [3:0]     packet_type;
  logic [3:0]     remaining;
  logic [8:0]     address;
  logic [23:0]    checksum;
  logic [6:0]     gap;
  logic [4:0]     staged_valid;
  logic           restart_pending;
  logic           status_pending;

  // ==========================================================================
  // Word classification
  // ==========================================================================

  logic late_word;
  logic header_word;
  logic payload_word;
  logic check_word;
  logic sync_good;
  logic check_good;
  logic type_known;
  logic packet_done;
  logic corrupt_event;
  logic unknown_event;

  // More than GAP_LIMIT idle cycles between two words of a packet end it,
  // and the late word is decoded again as a header. The counter holds the
  // distance to the previous word, which is one more than the idle cycles.
  assign late_word    = packet_valid && (state != EXPECT_HEADER) && (gap > 7'(GAP_LIMIT + 1));
  assign header_word  = packet_valid && ((state == EXPECT_HEADER) || late_word);
  assign payload_word = packet_valid && (state == EXPECT_PAYLOAD) && !late_word;
  assign check_word   = packet_valid && (state == EXPECT_CHECK) && !late_word;

  assign sync_good    = packet_word[23:16] == SYNC;
  assign check_good   = packet_word == checksum;
  assign type_known   = (packet_type == TYPE_WRITE) || (packet_type == TYPE_STATUS) || (packet_type == TYPE_RESTART);
  assign packet_done  = check_word && check_good && type_known;

  assign corrupt_event   = (header_word && !sync_good) || (check_word && !check_good);
  assign unknown_event   = check_word && check_good && !type_known;

  // ==========================================================================
  // Packet state
  // ==========================================================================

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state       <= EXPECT_HEADER;
      packet_type <= '0;
      remaining   <= '0;
      address     <= '0;
      checksum    <= '0;
    end else if (header_word) begin
      packet_type <= packet_word[15:12];
      remaining   <= packet_word[11:8];
      address     <= {1'b0, packet_word[7:0]};
      checksum    <= packet_word;
      if (!sync_good)
        state <= EXPECT_HEADER;
      else if (packet_word[11:8] == 4'd0)
        state <= EXPECT_CHECK;
      else
        state <= EXPECT_PAYLOAD;
    end else if (payload_word) begin
      remaining <= remaining - 4'd1;
      address   <= address + 9'd1;
      checksum  <= checksum ^ packet_word;
      if (remaining == 4'd1)
        state <= EXPECT_CHECK;
    end else if (check_word) begin
      state <= EXPECT_HEADER;
    end
  end

  // Cycles since the last packet word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      gap <= '0;
    else if (packet_valid)
      gap <= 7'd1;
    else if (gap <= 7'(GAP_LIMIT + 1))
      gap <= gap + 7'd1;
  end

  // ==========================================================================
  // Register write buffer
  // ==========================================================================

  logic stage_write;

  assign stage_write = payload_word && (packet_type == TYPE_WRITE) && (address < 9'(REGISTER_COUNT));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      staged_valid            <= '0;
      staged_control          <= '0;
      staged_passes           <= '0;
      staged_tap_threshold    <= '0;
      staged_acq_threshold    <= '0;
      staged_search_threshold <= '0;
    end else if (header_word) begin
      staged_valid <= '0;
    end else if (stage_write) begin
      staged_valid[address[2:0]] <= 1'b1;
      case (address[2:0])
        3'd0:    staged_control          <= packet_word[2:0];
        3'd1:    staged_passes           <= packet_word[2:0];
        3'd2:    staged_tap_threshold    <= packet_word[16:0];
        3'd3:    staged_acq_threshold    <= packet_word[23:0];
        default: staged_search_threshold <= packet_word[16:0];
      endcase
    end
  end

  // The shadows load in the check word's own cycle, because a sample may
  // follow in the very next cycle and must see the new values.
  assign shadow_write = (packet_done && (packet_type == TYPE_WRITE)) ? staged_valid : 5'd0;

  // ==========================================================================
  // Restart and status requests
  // ==========================================================================

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restart_pending <= 1'b0;
      status_pending  <= 1'b0;
    end else begin
      restart_pending <= (restart_pending && !sample_strobe) || (packet_done && (packet_type == TYPE_RESTART));
      status_pending  <= (status_pending && !sample_strobe) || (packet_done && (packet_type == TYPE_STATUS));
    end
  end

  assign restart_strobe = sample_strobe && restart_pending;
  assign status_strobe  = sample_strobe && status_pending;

  // ==========================================================================
  // Error counters
  // ==========================================================================

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_corrupt   <= '0;
      error_unknown   <= '0;
      error_truncated <= '0;
    end else begin
      if (corrupt_event && (error_corrupt != 8'hFF))
        error_corrupt <= error_corrupt + 8'd1;
      if (unknown_event && (error_unknown != 8'hFF))
        error_unknown <= error_unknown + 8'd1;
      if (late_word && (error_truncated != 8'hFF))
        error_truncated <= error_truncated + 8'd1;
    end
  end

endmodule
