// ============================================================================
// acquisition.sv
// Cyclic-prefix metric and header search, PN420 and PN945
// ============================================================================

module acquisition
  import facade_fsd_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        sample_strobe,
  input  logic [23:0] sample_index,
  input  logic [23:0] sample_data,
  input  logic        restart_strobe,
  input  logic        locked,
  input  logic [1:0]  cfg_mode_select,
  input  logic [1:0]  shadow_mode_select,
  input  logic [23:0] cfg_acq_threshold,
  output logic        acq_lock,
  output logic [1:0]  acq_mode,
  output logic [23:0] acq_header,
  output logic        acq_read,
  output logic [23:0] acq_read_index,
  input  logic        acq_read_grant,
  input  logic        acq_read_valid,
  input  logic [23:0] acq_read_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LAG_420     = FRAME_NC_PN420;
  localparam int WINDOW_420  = FRAME_N_PN420 - FRAME_NC_PN420;
  localparam int LAG_945     = FRAME_NC_PN945;
  localparam int WINDOW_945  = FRAME_N_PN945 - FRAME_NC_PN945;
  localparam int SEARCH_SPAN = 64;
  localparam int SUM_WIDTH   = 34;
  localparam int METRIC_SHIFT = 10;
  localparam int METRIC_WIDTH = SUM_WIDTH + 1 - METRIC_SHIFT;
  localparam int READS       = 6;

  // Reads for sample n+1, issued after the strobe of n, as offsets from n
  function automatic logic [23:0] read_offset(input logic [2:0] slot);
    case (slot)
      3'd0:    return 24'(LAG_420 - 1);
      3'd1:    return 24'(WINDOW_420 - 1);
      3'd2:    return 24'(WINDOW_420 + LAG_420 - 1);
      3'd3:    return 24'(LAG_945 - 1);
      3'd4:    return 24'(WINDOW_945 - 1);
      default: return 24'(WINDOW_945 + LAG_945 - 1);
    endcase
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clock;
  logic busy;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (sample_strobe | busy),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // ==========================================================================
  // History reads
  // ==========================================================================

  // The sum for sample n+1 only needs samples that are already stored, so
  // its reads and the products r[n+1-W] * conj(r[n+1-W-D]) are done in the
  // interval after the strobe of n. At the next strobe only the product with
  // the new sample remains.

  logic [23:0] base_index;
  logic [2:0]  read_slot;
  logic [2:0]  return_slot;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      base_index     <= '0;
      read_slot      <= '0;
      acq_read       <= 1'b0;
      acq_read_index <= '0;
    end else begin
      // Everything for one sample ends inside the 15-cycle strobe spacing
      assert (!(sample_strobe && busy));
      if (sample_strobe) begin
        base_index     <= sample_index;
        read_slot      <= 3'd0;
        acq_read       <= 1'b1;
        acq_read_index <= sample_index - read_offset(3'd0);
      end else if (acq_read && acq_read_grant) begin
        read_slot <= read_slot + 3'd1;
        if (read_slot == 3'(READS - 1))
          acq_read <= 1'b0;
        else
          acq_read_index <= base_index - read_offset(read_slot + 3'd1);
      end
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic [23:0] delayed_420;
  logic [23:0] delayed_945;
  logic [23:0] window_left;
  logic [23:0] window_right;
  logic [3:0]  strobe_phase;
  logic [1:0]  window_phase;
  logic        window_mode;

  // The delayed samples r[n-D] start at zero, which is r[i] for i < 0
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      return_slot  <= 3'(READS);
      delayed_420  <= '0;
      delayed_945  <= '0;
      window_left  <= '0;
      window_right <= '0;
      window_phase <= '0;
      window_mode  <= 1'b0;
    end else begin
      window_phase <= {window_phase[0], 1'b0};
      if (sample_strobe) begin
        return_slot <= '0;
      end else if (acq_read_valid) begin
        return_slot <= return_slot + 3'd1;
        case (return_slot)
          3'd0:    delayed_420  <= acq_read_data;
          3'd1:    window_left  <= acq_read_data;
          3'd3:    delayed_945  <= acq_read_data;
          3'd4:    window_left  <= acq_read_data;
          default: window_right <= acq_read_data;
        endcase
        if ((return_slot == 3'd2) || (return_slot == 3'd5)) begin
          window_phase <= 2'b01;
          window_mode  <= return_slot == 3'd5;
        end
      end
    end
  end

  // Strobe products run 420 real, 420 imaginary, 945 real, 945 imaginary
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      strobe_phase <= '0;
    else
      strobe_phase <= {strobe_phase[2:0], sample_strobe};
  end

  // ==========================================================================
  // Multiply
  // ==========================================================================

  // (x_r + j x_i) * conj(y_r + j y_i): real = x_r y_r + x_i y_i,
  // imaginary = x_i y_r - x_r y_i. Two multipliers give one part a cycle.

  logic               phase_active;
  logic               phase_imaginary;
  logic               phase_mode;
  logic               phase_subtract;
  logic [23:0]        left;
  logic [23:0]        right;
  logic signed [11:0] multiplicand_a;
  logic signed [11:0] multiplicand_b;
  logic signed [11:0] multiplier_a;
  logic signed [11:0] multiplier_b;

  assign phase_active    = (|strobe_phase) || (|window_phase);
  assign phase_imaginary = strobe_phase[1] || strobe_phase[3] || window_phase[1];
  assign phase_subtract  = |window_phase;
  assign phase_mode      = phase_subtract ? window_mode : (strobe_phase[2] || strobe_phase[3]);

  assign left  = phase_subtract ? window_left : sample_data;
  assign right = phase_subtract ? window_right : (phase_mode ? delayed_945 : delayed_420);

  assign multiplicand_a = phase_imaginary ? left[11:0] : left[23:12];
  assign multiplicand_b = phase_imaginary ? left[23:12] : left[11:0];
  assign multiplier_a   = right[23:12];
  assign multiplier_b   = right[11:0];

  // Each 12x12 product is split into two 12x6 halves to fit a cycle
  logic               product_valid;
  logic               product_imaginary;
  logic               product_mode;
  logic               product_subtract;
  logic signed [18:0] product_a_low;
  logic signed [17:0] product_a_high;
  logic signed [18:0] product_b_low;
  logic signed [17:0] product_b_high;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid     <= 1'b0;
      product_imaginary <= 1'b0;
      product_mode      <= 1'b0;
      product_subtract  <= 1'b0;
      product_a_low     <= '0;
      product_a_high    <= '0;
      product_b_low     <= '0;
      product_b_high    <= '0;
    end else begin
      product_valid <= phase_active;
      if (phase_active) begin
        product_imaginary <= phase_imaginary;
        product_mode      <= phase_mode;
        product_subtract  <= phase_subtract;
        product_a_low     <= multiplicand_a * signed'({1'b0, multiplier_a[5:0]});
        product_a_high    <= multiplicand_a * signed'(multiplier_a[11:6]);
        product_b_low     <= multiplicand_b * signed'({1'b0, multiplier_b[5:0]});
        product_b_high    <= multiplicand_b * signed'(multiplier_b[11:6]);
      end
    end
  end

  logic signed [24:0] full_product_a;
  logic signed [24:0] full_product_b;

  assign full_product_a = (25'(product_a_high) <<< 6) + 25'(product_a_low);
  assign full_product_b = (25'(product_b_high) <<< 6) + 25'(product_b_low);

  logic               term_valid;
  logic               term_imaginary;
  logic               term_mode;
  logic               term_subtract;
  logic signed [25:0] term;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      term_valid     <= 1'b0;
      term_imaginary <= 1'b0;
      term_mode      <= 1'b0;
      term_subtract  <= 1'b0;
      term           <= '0;
    end else begin
      term_valid <= product_valid;
      if (product_valid) begin
        term_imaginary <= product_imaginary;
        term_mode      <= product_mode;
        term_subtract  <= product_subtract;
        if (product_imaginary)
          term <= 26'(full_product_a) - 26'(full_product_b);
        else
          term <= 26'(full_product_a) + 26'(full_product_b);
      end
    end
  end

  // ==========================================================================
  // Window sums
  // ==========================================================================

  // Index 0 is PN420, 1 is PN945. The sums are cleared by reset only.
  logic signed [SUM_WIDTH-1:0] sum_real [2];
  logic signed [SUM_WIDTH-1:0] sum_imaginary [2];
  logic signed [SUM_WIDTH-1:0] sum_selected;
  logic signed [SUM_WIDTH-1:0] sum_updated;

  assign sum_selected = term_imaginary ? sum_imaginary[term_mode] : sum_real[term_mode];
  assign sum_updated  = term_subtract ? sum_selected - SUM_WIDTH'(term)
                                      : sum_selected + SUM_WIDTH'(term);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_real[0]      <= '0;
      sum_real[1]      <= '0;
      sum_imaginary[0] <= '0;
      sum_imaginary[1] <= '0;
    end else if (term_valid) begin
      if (term_imaginary)
        sum_imaginary[term_mode] <= sum_updated;
      else
        sum_real[term_mode] <= sum_updated;
    end
  end

  // ==========================================================================
  // Metric
  // ==========================================================================

  logic                           metric_pending;
  logic                           metric_mode;
  logic                           evaluate_pending;
  logic [SUM_WIDTH-1:0]           magnitude_real;
  logic [SUM_WIDTH-1:0]           magnitude_imaginary;
  logic [SUM_WIDTH:0]             magnitude;
  logic [METRIC_WIDTH-1:0]        metric_value;
  logic [METRIC_WIDTH-1:0]        metric_420;
  logic [METRIC_WIDTH-1:0]        metric_945;

  always_comb begin
    magnitude_real      = sum_real[metric_mode][SUM_WIDTH-1] ? SUM_WIDTH'(-sum_real[metric_mode])
                                                             : SUM_WIDTH'(sum_real[metric_mode]);
    magnitude_imaginary = sum_imaginary[metric_mode][SUM_WIDTH-1] ? SUM_WIDTH'(-sum_imaginary[metric_mode])
                                                                  : SUM_WIDTH'(sum_imaginary[metric_mode]);
    magnitude           = (SUM_WIDTH+1)'(magnitude_real) + (SUM_WIDTH+1)'(magnitude_imaginary);
    metric_value        = METRIC_WIDTH'(magnitude >> METRIC_SHIFT);
  end

  // The metric of a mode is taken right after its strobe product, before
  // the window product for the next sample is subtracted.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      metric_pending   <= 1'b0;
      metric_mode      <= 1'b0;
      evaluate_pending <= 1'b0;
      metric_420       <= '0;
      metric_945       <= '0;
    end else begin
      metric_pending   <= term_valid && term_imaginary && !term_subtract;
      metric_mode      <= term_mode;
      evaluate_pending <= metric_pending && metric_mode;
      if (metric_pending && !metric_mode)
        metric_420 <= metric_value;
      if (metric_pending && metric_mode)
        metric_945 <= metric_value;
    end
  end

  // ==========================================================================
  // Search
  // ==========================================================================

  // search_count counts the samples since the largest metric, so the search
  // follows a rising metric from a crossing early on its ramp to the peak
  // and locks SEARCH_SPAN + 1 samples after it.

  logic                    searching;
  logic                    search_mode;
  logic [6:0]              search_count;
  logic [METRIC_WIDTH-1:0] best_metric;
  logic                    eligible;
  logic [9:0]              samples_seen;
  logic                    mode_change;
  logic                    abort;
  logic                    lock_point;

  // While unlocked the working set loads at every strobe, so a shadow that
  // differs from the working mode is a mode change at this strobe. A
  // restart or mode change also keeps its own sample from starting a search.
  assign mode_change = shadow_mode_select != cfg_mode_select;
  assign abort       = restart_strobe || mode_change || locked;
  assign lock_point  = sample_strobe && searching && (search_count == 7'(SEARCH_SPAN)) && !abort;
  assign acq_lock    = lock_point;

  logic                    allow_420;
  logic                    allow_945;
  logic                    qualify_420;
  logic                    qualify_945;
  logic [METRIC_WIDTH-1:0] threshold;
  logic [METRIC_WIDTH-1:0] search_metric;
  logic                    improve;

  assign threshold     = METRIC_WIDTH'(cfg_acq_threshold);
  assign allow_420     = (cfg_mode_select == MODE_NONE) || (cfg_mode_select == MODE_PN420);
  assign allow_945     = (cfg_mode_select == MODE_NONE) || (cfg_mode_select == MODE_PN945);
  assign qualify_420   = eligible && allow_420 && (samples_seen >= 10'(FRAME_N_PN420)) && (metric_420 >= threshold);
  assign qualify_945   = eligible && allow_945 && (samples_seen >= 10'(FRAME_N_PN945)) && (metric_945 >= threshold);
  assign search_metric = search_mode ? metric_945 : metric_420;
  assign improve       = (search_count < 7'(SEARCH_SPAN)) && (search_metric > best_metric);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      searching    <= 1'b0;
      search_mode  <= 1'b0;
      search_count <= '0;
      best_metric  <= '0;
      eligible     <= 1'b0;
      samples_seen <= '0;
      acq_mode     <= MODE_NONE;
      acq_header   <= '0;
    end else if (sample_strobe) begin
      eligible <= !abort && !lock_point;
      if (samples_seen != 10'h3FF)
        samples_seen <= samples_seen + 10'd1;
      if (abort || lock_point)
        searching <= 1'b0;
      else if (searching)
        search_count <= search_count + 7'd1;
    end else if (evaluate_pending) begin
      if (searching) begin
        if (improve) begin
          search_count <= '0;
          best_metric  <= search_metric;
          acq_header   <= search_mode ? base_index - 24'(FRAME_N_PN945 - 1)
                                      : base_index - 24'(FRAME_N_PN420 - 1);
        end
      end else if (qualify_945 || qualify_420) begin
        searching    <= 1'b1;
        search_mode  <= qualify_945;
        search_count <= '0;
        best_metric  <= qualify_945 ? metric_945 : metric_420;
        acq_mode     <= qualify_945 ? MODE_PN945 : MODE_PN420;
        acq_header   <= qualify_945 ? base_index - 24'(FRAME_N_PN945 - 1)
                                    : base_index - 24'(FRAME_N_PN420 - 1);
      end
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = acq_read || (return_slot != 3'(READS)) || phase_active || product_valid
                || term_valid || metric_pending || evaluate_pending;

endmodule
