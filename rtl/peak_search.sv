// ============================================================================
// peak_search.sv
// Tap normalization, thresholding and peak tracking
// ============================================================================

module peak_search
  import facade_fsd_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        begin_pass,
  input  logic        pass_abort,
  input  logic [1:0]  mode,
  input  logic        search,
  input  logic        look_back,
  input  logic        residual,
  input  logic [16:0] threshold,
  input  logic [4:0]  first_candidate,
  input  logic        capture,

  input  logic [21:0] result_i,
  input  logic [21:0] result_q,
  output logic        drain,
  output logic        load,
  output logic [15:0] load_tap_i,
  output logic [15:0] load_tap_q,
  output logic [9:0]  load_tap_delay,

  output logic        tap_read,
  output logic [8:0]  tap_read_lag,
  input  logic [31:0] tap_read_data,
  output logic        tap_write,
  output logic [8:0]  tap_write_lag,
  output logic [31:0] tap_write_data,

  output logic        done,
  output logic        found,
  output logic [4:0]  kept_count,
  output logic [9:0]  peak_lag,
  output logic [16:0] peak_magnitude,
  output logic [6:0]  precursor_shift,
  output logic        precursor_done
);

  localparam logic [4:0] LANE_COUNT = 5'(LANES);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clock;
  logic busy;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (begin_pass || pass_abort || capture || busy),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // ==========================================================================
  // Result drain
  // ==========================================================================

  // One lane result is taken every second cycle, because each lag needs a
  // read and a write of the tap store. drain is high in the cycle that
  // samples lane 0, and the lanes shift at the end of the following cycle,
  // just before the next sample.

  logic [9:0] next_lag;
  logic [4:0] pending;
  logic [9:0] lag_limit;
  logic [9:0] lags_left;
  logic [4:0] sweep_count;

  assign lag_limit   = search ? 10'(LANES) : 10'(frame_l(mode));
  assign lags_left   = lag_limit - next_lag;
  assign sweep_count = (lags_left < 10'(LANES)) ? lags_left[4:0] : LANE_COUNT;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      drain    <= 1'b0;
      pending  <= '0;
      next_lag <= '0;
    end else if (pass_abort || begin_pass) begin
      drain    <= 1'b0;
      pending  <= '0;
      next_lag <= '0;
    end else if (capture) begin
      drain    <= (sweep_count != '0);
      pending  <= sweep_count;
    end else if (drain) begin
      drain    <= 1'b0;
      pending  <= pending - 5'd1;
      next_lag <= next_lag + 10'd1;
    end else begin
      drain    <= (pending != '0);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (capture) begin
      assert (!drain && (pending == '0));
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic        operand_valid;
  logic        operand_second;
  logic [21:0] operand_i;
  logic [21:0] operand_q;
  logic [9:0]  operand_lag;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid  <= 1'b0;
      operand_second <= 1'b0;
    end else if (pass_abort) begin
      operand_valid  <= 1'b0;
      operand_second <= 1'b0;
    end else if (drain) begin
      operand_valid  <= 1'b1;
      operand_second <= 1'b0;
    end else begin
      operand_valid  <= operand_valid && !operand_second;
      operand_second <= operand_valid && !operand_second;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (drain) begin
      operand_i   <= result_i;
      operand_q   <= result_q;
      operand_lag <= next_lag;
    end
  end

  // Previous tap of this lag, returned three cycles later
  assign tap_read     = operand_valid && !operand_second && residual && !search;
  assign tap_read_lag = operand_lag[8:0];

  // ==========================================================================
  // Normalization multiply
  // ==========================================================================

  // y * K as shifted terms of the mode's constant, with the rounding offset
  // of rnd(x, 16) folded in. I and Q share the stages on alternate cycles.
  //   PN420  4112 = 4096 + 16
  //   PN595  1762 = 2048 - 256 - 32 + 2
  //   PN945  2052 = 2048 + 4

  logic signed [21:0] multiplicand;
  logic signed [34:0] wide;
  logic signed [34:0] rounding;
  logic signed [34:0] partial_a;
  logic signed [34:0] partial_b;

  assign multiplicand = operand_second ? operand_q : operand_i;
  assign wide         = 35'(multiplicand);
  assign rounding     = 35'sd32768 - 35'(multiplicand[21]);

  always_comb begin
    case (mode)
      MODE_PN420: begin
        partial_a = (wide <<< 12) + (wide <<< 4);
        partial_b = rounding;
      end
      MODE_PN595: begin
        partial_a = (wide <<< 11) - (wide <<< 8);
        partial_b = (wide <<< 1) - (wide <<< 5) + rounding;
      end
      default: begin
        partial_a = (wide <<< 11) + (wide <<< 2);
        partial_b = rounding;
      end
    endcase
  end

  logic               product_valid;
  logic               product_second;
  logic signed [34:0] product_a;
  logic signed [34:0] product_b;
  logic [9:0]         product_lag;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid  <= 1'b0;
      product_second <= 1'b0;
    end else if (pass_abort) begin
      product_valid  <= 1'b0;
      product_second <= 1'b0;
    end else begin
      product_valid  <= operand_valid;
      product_second <= operand_second;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (operand_valid) begin
      product_a   <= partial_a;
      product_b   <= partial_b;
      product_lag <= operand_lag;
    end
  end

  // Sum, shift and saturate
  logic signed [34:0] product;
  logic signed [18:0] scaled;
  logic signed [15:0] update;

  assign product = product_a + product_b;
  assign scaled  = product[34:16];

  always_comb begin
    if (scaled > 19'sd32767)
      update = 16'sh7fff;
    else if (scaled < -19'sd32768)
      update = 16'sh8000;
    else
      update = scaled[15:0];
  end

  logic               update_valid;
  logic signed [15:0] update_i;
  logic signed [15:0] update_q;
  logic [9:0]         update_lag;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else if (pass_abort) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= product_valid && product_second;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (product_valid && !product_second) begin
      update_i <= update;
    end
    if (product_valid && product_second) begin
      update_q   <= update;
      update_lag <= product_lag;
    end
  end

  // ==========================================================================
  // Estimate
  // ==========================================================================

  function automatic logic signed [15:0] saturate_sum(input logic signed [15:0] left,
                                                      input logic signed [15:0] right);
    logic signed [16:0] total;
    total = 17'(left) + 17'(right);
    if (total[16] != total[15])
      return total[16] ? 16'sh8000 : 16'sh7fff;
    return total[15:0];
  endfunction

  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;

  assign previous_i = (residual && !search) ? tap_read_data[31:16] : '0;
  assign previous_q = (residual && !search) ? tap_read_data[15:0]  : '0;

  logic               estimate_valid;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic [9:0]         estimate_lag;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      estimate_valid <= 1'b0;
    end else if (pass_abort) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= update_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (update_valid) begin
      estimate_i   <= saturate_sum(previous_i, update_i);
      estimate_q   <= saturate_sum(previous_q, update_q);
      estimate_lag <= update_lag;
    end
  end

  // ==========================================================================
  // Threshold and peak
  // ==========================================================================

  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [16:0] magnitude;
  logic        keep;
  logic        candidate;
  logic        better;
  logic        best_found;
  logic        last_lag;

  assign magnitude_i = estimate_i[15] ? 16'(-estimate_i) : 16'(estimate_i);
  assign magnitude_q = estimate_q[15] ? 16'(-estimate_q) : 16'(estimate_q);
  assign magnitude   = 17'(magnitude_i) + 17'(magnitude_q);
  assign keep        = !search && (magnitude >= threshold) && (kept_count < LANE_COUNT);
  assign candidate   = search ? (estimate_lag >= 10'(first_candidate)) && (magnitude >= threshold) : keep;

  // A look-back sweep takes the earliest candidate, a first sweep and a
  // pass the largest
  assign better      = candidate && (!best_found || (!look_back && (magnitude > peak_magnitude)));
  assign last_lag    = (estimate_lag == lag_limit - 10'd1);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      kept_count     <= '0;
      best_found     <= 1'b0;
      peak_lag       <= '0;
      peak_magnitude <= '0;
    end else if (begin_pass) begin
      kept_count     <= '0;
      best_found     <= 1'b0;
      peak_lag       <= '0;
      peak_magnitude <= '0;
    end else if (estimate_valid) begin
      if (keep)
        kept_count <= kept_count + 5'd1;
      if (candidate)
        best_found <= 1'b1;
      if (better) begin
        peak_lag       <= estimate_lag;
        peak_magnitude <= magnitude;
      end
    end
  end

  assign found = best_found;

  // ==========================================================================
  // Pre-cursor
  // ==========================================================================

  // The cyclic tap window is Nc lags, so the pre-cursor range is the last
  // PRECURSOR_RANGE lags to arrive, and each is compared with the largest
  // magnitude of the whole window, known only after the last lag. Only a
  // range lag that reaches the threshold and exceeds every earlier such lag
  // can be the first to pass, so those are held in slots, and a slot is
  // free again once twice its magnitude falls below the running maximum.
  // After the last lag the slots are scanned for the smallest lag still
  // held, which ends within the pass, and precursor_done marks the result.

  localparam int SLOT_BITS = $clog2(PRECURSOR_SLOTS);

  logic [16:0]                largest;
  logic [16:0]                largest_next;
  logic [16:0]                range_record;
  logic [16:0]                slot_magnitude [PRECURSOR_SLOTS];
  logic [5:0]                 slot_offset [PRECURSOR_SLOTS];
  logic [PRECURSOR_SLOTS-1:0] slot_valid;
  logic [PRECURSOR_SLOTS-1:0] slot_live;
  logic [PRECURSOR_SLOTS-1:0] slot_held;
  logic [SLOT_BITS-1:0]       free_slot;
  logic                       free_found;
  logic                       range_lag;
  logic                       record_lag;
  logic [5:0]                 range_offset;
  logic                       scanning;
  logic                       scan_finish;
  logic [SLOT_BITS-1:0]       scan_slot;
  logic                       answer_found;
  logic [5:0]                 answer_offset;

  assign range_lag    = estimate_lag >= 10'(frame_nc(mode) - PRECURSOR_RANGE);
  assign range_offset = 6'(estimate_lag - 10'(frame_nc(mode) - PRECURSOR_RANGE));
  assign record_lag   = estimate_valid && range_lag && (magnitude >= threshold) && (magnitude > range_record);
  assign largest_next = (estimate_valid && (magnitude > largest)) ? magnitude : largest;

  // A slot is live while twice its magnitude reaches the running maximum
  always_comb begin
    for (int j = 0; j < PRECURSOR_SLOTS; j++) begin
      slot_live[j] = slot_valid[j] && ({slot_magnitude[j], 1'b0} >= {1'b0, largest_next});
      slot_held[j] = slot_valid[j] && ({slot_magnitude[j], 1'b0} >= {1'b0, largest});
    end
  end

  always_comb begin
    free_found = 1'b0;
    free_slot  = '0;
    for (int j = PRECURSOR_SLOTS - 1; j >= 0; j--) begin
      if (!slot_live[j]) begin
        free_found = 1'b1;
        free_slot  = SLOT_BITS'(j);
      end
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      largest      <= '0;
      range_record <= '0;
      slot_valid   <= '0;
    end else if (begin_pass) begin
      largest      <= '0;
      range_record <= '0;
      slot_valid   <= '0;
    end else begin
      largest <= largest_next;
      if (record_lag) begin
        range_record <= magnitude;
        if (free_found)
          slot_valid[free_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (record_lag && free_found) begin
      slot_magnitude[free_slot] <= magnitude;
      slot_offset[free_slot]    <= range_offset;
    end
  end

  // Scan of the held slots, one a cycle, for the smallest lag
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      scanning        <= 1'b0;
      scan_finish     <= 1'b0;
      scan_slot       <= '0;
      answer_found    <= 1'b0;
      answer_offset   <= '0;
      precursor_shift <= '0;
      precursor_done  <= 1'b0;
    end else if (begin_pass || pass_abort) begin
      scanning        <= 1'b0;
      scan_finish     <= 1'b0;
      scan_slot       <= '0;
      answer_found    <= 1'b0;
      answer_offset   <= '0;
      precursor_shift <= '0;
      precursor_done  <= 1'b0;
    end else if (estimate_valid && range_lag && last_lag) begin
      scanning        <= 1'b1;
      scan_slot       <= '0;
      answer_found    <= 1'b0;
      precursor_done  <= 1'b0;
    end else if (scanning) begin
      if (slot_held[scan_slot] && (!answer_found || (slot_offset[scan_slot] < answer_offset))) begin
        answer_found  <= 1'b1;
        answer_offset <= slot_offset[scan_slot];
      end
      scan_slot   <= scan_slot + SLOT_BITS'(1);
      scanning    <= scan_slot != SLOT_BITS'(PRECURSOR_SLOTS - 1);
      scan_finish <= scan_slot == SLOT_BITS'(PRECURSOR_SLOTS - 1);
    end else if (scan_finish) begin
      scan_finish     <= 1'b0;
      precursor_done  <= 1'b1;
      precursor_shift <= answer_found ? 7'(PRECURSOR_RANGE) - 7'(answer_offset) : '0;
    end else begin
      precursor_done  <= 1'b0;
    end
  end

  // ==========================================================================
  // Tap write back
  // ==========================================================================

  // Every lag below L is written, with its kept value or zero, in the
  // cycle after the decision. The kept value is held in the load registers.

  logic write_kept;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_write  <= 1'b0;
      write_kept <= 1'b0;
    end else if (pass_abort) begin
      tap_write  <= 1'b0;
      write_kept <= 1'b0;
    end else begin
      tap_write  <= estimate_valid && !search;
      write_kept <= keep;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (estimate_valid) begin
      tap_write_lag <= estimate_lag[8:0];
    end
  end

  assign tap_write_data = write_kept ? {load_tap_i, load_tap_q} : '0;

  // ==========================================================================
  // Tap load
  // ==========================================================================

  // A kept tap enters the lane chain at the top lane and reaches lane k
  // after LANES pushes in all, so its rebuild delay is lag + LANES-1-k.
  // The lanes take load_tap in the cycle after load, so a pushed value
  // stays for two cycles. Empty pushes fill the chain after the last lag.

  logic [4:0] load_count;
  logic       finishing;
  logic [1:0] fill_delay;
  logic       load_full;

  assign load_full = (load_count == LANE_COUNT);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      load       <= 1'b0;
      load_count <= '0;
      finishing  <= 1'b0;
      fill_delay <= '0;
      done       <= 1'b0;
    end else if (pass_abort || begin_pass) begin
      load       <= 1'b0;
      load_count <= '0;
      finishing  <= 1'b0;
      fill_delay <= '0;
      done       <= 1'b0;
    end else if (estimate_valid) begin
      load       <= keep;
      load_count <= load_count + 5'(keep);
      finishing  <= last_lag && !search;
      fill_delay <= 2'd2;
      done       <= last_lag && search;
    end else if (finishing && (fill_delay != '0)) begin
      load       <= 1'b0;
      fill_delay <= fill_delay - 2'd1;
      done       <= 1'b0;
    end else if (finishing && !load_full) begin
      load       <= 1'b1;
      load_count <= load_count + 5'd1;
      done       <= 1'b0;
    end else if (finishing) begin
      load       <= 1'b0;
      finishing  <= 1'b0;
      done       <= 1'b1;
    end else begin
      load       <= 1'b0;
      done       <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (estimate_valid && keep) begin
      load_tap_i     <= estimate_i;
      load_tap_q     <= estimate_q;
      load_tap_delay <= estimate_lag + 10'(LANES - 1) - 10'(kept_count);
    end else if (finishing && (fill_delay == '0)) begin
      load_tap_i     <= '0;
      load_tap_q     <= '0;
      load_tap_delay <= '0;
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = drain || (pending != '0) || operand_valid || product_valid || update_valid
             || estimate_valid || tap_write || load || finishing || done || scanning || scan_finish
             || precursor_done;

endmodule
