// ============================================================================
// history.sv
// Sample history over five SRAM banks
// ============================================================================

module history
  import facade_fsd_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        sample_strobe,
  input  logic [23:0] sample_index,
  input  logic [23:0] sample_data,

  input  logic        out_read,
  input  logic [23:0] out_read_index,
  output logic        out_read_valid,
  output logic [23:0] out_read_data,

  input  logic        acq_read,
  input  logic [23:0] acq_read_index,
  output logic        acq_read_grant,
  output logic        acq_read_valid,
  output logic [23:0] acq_read_data,

  input  logic        feed_read,
  input  logic [22:0] feed_read_pair,
  output logic        feed_grant,
  output logic        feed_valid,
  output logic [47:0] feed_data,

  output logic        history_0_enable,
  output logic        history_0_write_enable,
  output logic [8:0]  history_0_address,
  output logic [63:0] history_0_write_data,
  output logic [63:0] history_0_write_mask,
  input  logic [63:0] history_0_read_data,

  output logic        history_1_enable,
  output logic        history_1_write_enable,
  output logic [8:0]  history_1_address,
  output logic [63:0] history_1_write_data,
  output logic [63:0] history_1_write_mask,
  input  logic [63:0] history_1_read_data,

  output logic        history_2_enable,
  output logic        history_2_write_enable,
  output logic [8:0]  history_2_address,
  output logic [63:0] history_2_write_data,
  output logic [63:0] history_2_write_mask,
  input  logic [63:0] history_2_read_data,

  output logic        history_3_enable,
  output logic        history_3_write_enable,
  output logic [8:0]  history_3_address,
  output logic [63:0] history_3_write_data,
  output logic [63:0] history_3_write_mask,
  input  logic [63:0] history_3_read_data,

  output logic        history_4_enable,
  output logic        history_4_write_enable,
  output logic [8:0]  history_4_address,
  output logic [63:0] history_4_write_data,
  output logic [63:0] history_4_write_mask,
  input  logic [63:0] history_4_read_data
);

  localparam int          BANKS = 5;
  localparam logic [12:0] DEPTH = 13'(HISTORY_DEPTH);

  // ==========================================================================
  // Slot arithmetic
  // ==========================================================================

  // Slot of sample k is k mod 5120 for the true count k. The index is only
  // 24 bits and 2^24 is not a multiple of 5120, so the count of index wraps
  // (modulo 5) is kept and folded in. Slot = 1024 * block + k[9:0], with
  // block = (k[23:10] - wraps) mod 5 because 2^14 = -1 mod 5.

  typedef struct packed {
    logic [2:0] bank;
    logic [8:0] address;
  } location_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] bank;
    logic       keep_low;
    logic       keep_high;
  } return_tag_t;

  function automatic logic [2:0] reduce_five(input logic [4:0] value);
    if (value >= 5'd15)
      return 3'(value - 5'd15);
    else if (value >= 5'd10)
      return 3'(value - 5'd10);
    else if (value >= 5'd5)
      return 3'(value - 5'd5);
    else
      return 3'(value);
  endfunction

  // 16 = 1 mod 5, so hex digits add up to the same residue
  function automatic logic [2:0] residue_five(input logic [13:0] value);
    logic [5:0] digit_sum;
    logic [4:0] folded;
    digit_sum = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[11:8]) + 6'(value[13:12]);
    folded    = 5'(digit_sum[3:0]) + 5'(digit_sum[5:4]);
    return reduce_five(folded);
  endfunction

  function automatic logic [2:0] residue_five_short(input logic [8:0] value);
    logic [4:0] digit_sum;
    digit_sum = 5'(value[3:0]) + 5'(value[7:4]) + 5'(value[8]);
    return reduce_five(5'(digit_sum[3:0]) + 5'(digit_sum[4]));
  endfunction

  function automatic location_t locate(input logic [13:0] upper,
                                       input logic [8:0]  lower,
                                       input logic [2:0]  wrap_count);
    location_t   location;
    logic [2:0]  residue;
    logic [2:0]  block;
    logic [6:0]  lower_quotient;
    logic [2:0]  lower_remainder;
    logic [8:0]  block_quotient;
    logic [2:0]  block_remainder;
    logic [3:0]  remainder_sum;
    logic        carry;

    residue = residue_five(upper);
    block   = (residue >= wrap_count) ? 3'(residue - wrap_count) : 3'(residue + 3'd5 - wrap_count);

    // Word = 512 * block + lower, split into bank = word mod 5, address = word / 5.
    // The bank comes from residues alone, so the grants do not wait for the
    // quotient.
    lower_quotient  = 7'((17'(lower) * 17'd205) >> 10);
    lower_remainder = residue_five_short(lower);

    case (block)
      3'd1:    begin block_quotient = 9'd102; block_remainder = 3'd2; end
      3'd2:    begin block_quotient = 9'd204; block_remainder = 3'd4; end
      3'd3:    begin block_quotient = 9'd307; block_remainder = 3'd1; end
      3'd4:    begin block_quotient = 9'd409; block_remainder = 3'd3; end
      default: begin block_quotient = 9'd0;   block_remainder = 3'd0; end
    endcase

    remainder_sum    = 4'(lower_remainder) + 4'(block_remainder);
    carry            = remainder_sum >= 4'd5;
    location.bank    = carry ? 3'(remainder_sum - 4'd5) : 3'(remainder_sum);
    location.address = 9'(lower_quotient) + block_quotient + 9'(carry);
    return location;
  endfunction

  function automatic logic sample_valid(input logic [23:0] age,
                                        input logic [12:0] count);
    return (age[23:13] == 11'd0) && (age[12:0] < count);
  endfunction

  // ==========================================================================
  // Write position
  // ==========================================================================

  logic [23:0] newest_index;
  logic [12:0] written_count;
  logic [2:0]  wraps;
  logic [2:0]  wraps_previous;
  logic [2:0]  wraps_next;

  assign wraps_previous = (wraps == 3'd0) ? 3'd4 : wraps - 3'd1;
  assign wraps_next     = ((sample_index == 24'd0) && (written_count != 13'd0))
                          ? ((wraps == 3'd4) ? 3'd0 : wraps + 3'd1)
                          : wraps;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      newest_index  <= '0;
      written_count <= '0;
      wraps         <= '0;
    end else if (sample_strobe) begin
      newest_index <= sample_index;
      wraps        <= wraps_next;
      if (written_count != DEPTH)
        written_count <= written_count + 13'd1;
    end
  end

  // A sample from before the last index wrap has bit 23 set while the newest
  // index has not, because every valid age is below 5120.
  function automatic logic [2:0] wraps_of(input logic       index_top,
                                          input logic       newest_top,
                                          input logic [2:0] current,
                                          input logic [2:0] previous);
    return (index_top && !newest_top) ? previous : current;
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic        out_pending;
  logic [23:0] out_index;
  logic        out_go;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_pending <= 1'b0;
      out_index   <= '0;
    end else begin
      // A second request while the first still waits would be lost
      assert (!(out_read && out_pending && !out_go));
      if (out_read) begin
        out_pending <= 1'b1;
        out_index   <= out_read_index;
      end else if (out_go) begin
        out_pending <= 1'b0;
      end
    end
  end

  location_t   write_location;
  location_t   out_location;
  location_t   acq_location;
  location_t   feed_location;
  logic [2:0]  out_wraps;
  logic [2:0]  acq_wraps;
  logic [2:0]  feed_wraps;
  logic [23:0] feed_index;
  logic [23:0] out_age;
  logic [23:0] acq_age;
  logic [23:0] feed_age;

  assign feed_index = {feed_read_pair, 1'b0};

  assign out_wraps  = wraps_of(out_index[23], newest_index[23], wraps, wraps_previous);
  assign acq_wraps  = wraps_of(acq_read_index[23], newest_index[23], wraps, wraps_previous);
  assign feed_wraps = wraps_of(feed_index[23], newest_index[23], wraps, wraps_previous);

  assign write_location = locate(sample_index[23:10], sample_index[9:1], wraps_next);
  assign out_location   = locate(out_index[23:10], out_index[9:1], out_wraps);
  assign acq_location   = locate(acq_read_index[23:10], acq_read_index[9:1], acq_wraps);
  assign feed_location  = locate(feed_index[23:10], feed_index[9:1], feed_wraps);

  assign out_age  = newest_index - out_index;
  assign acq_age  = newest_index - acq_read_index;
  assign feed_age = newest_index - feed_index;

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  // Priority is write, output read, acquisition, feeder. The write and the
  // output read come once a strobe each, so the output read waits at most
  // one cycle and the acquisition reads at most two.

  logic [BANKS-1:0] write_hit;
  logic [BANKS-1:0] out_hit;
  logic [BANKS-1:0] acq_hit;
  logic [BANKS-1:0] feed_hit;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_hit[bank] = sample_strobe && (write_location.bank == 3'(bank));
      out_hit[bank]   = out_pending && (out_location.bank == 3'(bank));
      acq_hit[bank]   = acq_read && (acq_location.bank == 3'(bank));
      feed_hit[bank]  = feed_read && (feed_location.bank == 3'(bank));
    end
  end

  assign out_go         = |(out_hit & ~write_hit);
  assign acq_read_grant = |(acq_hit & ~write_hit & ~out_hit);
  assign feed_grant     = |(feed_hit & ~write_hit & ~out_hit & ~acq_hit);

  // ==========================================================================
  // Bank request registers
  // ==========================================================================

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [8:0]       bank_address [BANKS];
  logic             write_odd;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
      write_odd   <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++)
        bank_address[bank] <= '0;
    end else begin
      bank_enable <= write_hit | out_hit | acq_hit | feed_hit;
      bank_write  <= write_hit;
      if (sample_strobe)
        write_odd <= sample_index[0];
      for (int bank = 0; bank < BANKS; bank++) begin
        if (write_hit[bank])
          bank_address[bank] <= write_location.address;
        else if (out_hit[bank])
          bank_address[bank] <= out_location.address;
        else if (acq_hit[bank])
          bank_address[bank] <= acq_location.address;
        else if (feed_hit[bank])
          bank_address[bank] <= feed_location.address;
      end
    end
  end

  // Shared write data and mask
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_data = {8'd0, sample_data, 8'd0, sample_data};
  assign write_mask = {8'd0, {24{write_odd}}, 8'd0, {24{!write_odd}}};

  assign history_0_enable       = bank_enable[0];
  assign history_0_write_enable = bank_write[0];
  assign history_0_address      = bank_address[0];
  assign history_0_write_data   = write_data;
  assign history_0_write_mask   = write_mask;

  assign history_1_enable       = bank_enable[1];
  assign history_1_write_enable = bank_write[1];
  assign history_1_address      = bank_address[1];
  assign history_1_write_data   = write_data;
  assign history_1_write_mask   = write_mask;

  assign history_2_enable       = bank_enable[2];
  assign history_2_write_enable = bank_write[2];
  assign history_2_address      = bank_address[2];
  assign history_2_write_data   = write_data;
  assign history_2_write_mask   = write_mask;

  assign history_3_enable       = bank_enable[3];
  assign history_3_write_enable = bank_write[3];
  assign history_3_address      = bank_address[3];
  assign history_3_write_data   = write_data;
  assign history_3_write_mask   = write_mask;

  assign history_4_enable       = bank_enable[4];
  assign history_4_write_enable = bank_write[4];
  assign history_4_address      = bank_address[4];
  assign history_4_write_data   = write_data;
  assign history_4_write_mask   = write_mask;

  // ==========================================================================
  // Return tags
  // ==========================================================================

  // Read data is on the capture registers in the third cycle after the grant.
  // The zero decision is taken at the grant, against the count of that cycle.

  return_tag_t out_tag    [3];
  return_tag_t acq_tag    [3];
  return_tag_t feed_tag   [3];
  return_tag_t out_grant_tag;
  return_tag_t acq_grant_tag;
  return_tag_t feed_grant_tag;
  logic        out_keep;
  logic        acq_keep;
  logic        feed_keep_low;
  logic        feed_keep_high;

  assign out_keep       = sample_valid(out_age, written_count);
  assign acq_keep       = sample_valid(acq_age, written_count);
  // Sample 2p+1 is one younger than 2p, and not yet written when 2p is newest
  assign feed_keep_low  = sample_valid(feed_age, written_count);
  assign feed_keep_high = (feed_age != 24'd0) && (feed_age[23:13] == 11'd0) && (feed_age[12:0] <= written_count);

  assign out_grant_tag  = '{valid: out_go, bank: out_location.bank,
                            keep_low: out_keep && !out_index[0], keep_high: out_keep && out_index[0]};
  assign acq_grant_tag  = '{valid: acq_read_grant, bank: acq_location.bank,
                            keep_low: acq_keep && !acq_read_index[0], keep_high: acq_keep && acq_read_index[0]};
  assign feed_grant_tag = '{valid: feed_grant, bank: feed_location.bank,
                            keep_low: feed_keep_low, keep_high: feed_keep_high};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        out_tag[stage]  <= '0;
        acq_tag[stage]  <= '0;
        feed_tag[stage] <= '0;
      end
    end else begin
      out_tag[0]  <= out_grant_tag;
      acq_tag[0]  <= acq_grant_tag;
      feed_tag[0] <= feed_grant_tag;
      for (int stage = 1; stage < 3; stage++) begin
        out_tag[stage]  <= out_tag[stage-1];
        acq_tag[stage]  <= acq_tag[stage-1];
        feed_tag[stage] <= feed_tag[stage-1];
      end
    end
  end

  // ==========================================================================
  // Read data return
  // ==========================================================================

  logic [47:0] out_word;
  logic [47:0] acq_word;
  logic [47:0] feed_word;
  logic [23:0] out_low;
  logic [23:0] out_high;
  logic [23:0] acq_low;
  logic [23:0] acq_high;

  // Bits 63:56 and 31:24 are never written
  logic [BANKS-1:0][47:0] bank_data;

  assign bank_data[0] = {history_0_read_data[55:32], history_0_read_data[23:0]};
  assign bank_data[1] = {history_1_read_data[55:32], history_1_read_data[23:0]};
  assign bank_data[2] = {history_2_read_data[55:32], history_2_read_data[23:0]};
  assign bank_data[3] = {history_3_read_data[55:32], history_3_read_data[23:0]};
  assign bank_data[4] = {history_4_read_data[55:32], history_4_read_data[23:0]};

  function automatic logic [47:0] bank_word(input logic [2:0]             bank,
                                            input logic [BANKS-1:0][47:0] data);
    case (bank)
      3'd0:    return data[0];
      3'd1:    return data[1];
      3'd2:    return data[2];
      3'd3:    return data[3];
      default: return data[4];
    endcase
  endfunction

  assign out_word  = bank_word(out_tag[2].bank, bank_data);
  assign acq_word  = bank_word(acq_tag[2].bank, bank_data);
  assign feed_word = bank_word(feed_tag[2].bank, bank_data);

  assign out_low  = out_word[23:0] & {24{out_tag[2].keep_low}};
  assign out_high = out_word[47:24] & {24{out_tag[2].keep_high}};
  assign acq_low  = acq_word[23:0] & {24{acq_tag[2].keep_low}};
  assign acq_high = acq_word[47:24] & {24{acq_tag[2].keep_high}};

  assign out_read_valid = out_tag[2].valid;
  assign out_read_data  = out_low | out_high;
  assign acq_read_valid = acq_tag[2].valid;
  assign acq_read_data  = acq_low | acq_high;
  assign feed_valid     = feed_tag[2].valid;
  assign feed_data      = {feed_word[47:24] & {24{feed_tag[2].keep_high}},
                           feed_word[23:0] & {24{feed_tag[2].keep_low}}};

endmodule
