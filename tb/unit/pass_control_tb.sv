// ============================================================================
// pass_control_tb.sv
// Pass engine, tap store and rebuild store test
// ============================================================================

module pass_control_tb;
  import facade_fsd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter  int LANES     = 16;
  localparam int SAMPLES   = 30000;
  localparam int AMPLITUDE = 400;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // +mode=420|595|945 picks the header mode. Frames 0 and 1 carry a header
  // and are checked, frame 2 is silent and loses lock. With +restart a
  // restart lands in frame 1, +restart_at samples after its passes start
  // (+mode_change unlocks there instead), the block is locked again on
  // frame 2, and frame 3 is the silent one. +gain scales the channel,
  // +spacing sets the cycles between strobes, +quiet stops the background
  // tail reads and +trace prints the engine states.
  //
  // +late=D (PN420, PN945) gives the lock D samples after the header start.
  // The first decision must then realign by D without a descriptor, and
  // frames 1 and 2 are checked on the true start. +header=N moves the first
  // header, so that a PN595 sweep can cover the echo but not the first path.
  //
  // The background tail reads also meet the residual tail reads of PN595
  // passes 2 and later. Each such meeting must hold the issue for a cycle,
  // and a PN595 run with background reads must see at least one.

  int mode_number;
  int mode_code;
  int spacing;
  int header_first;
  int restart_test;
  int frame_count;
  int silent_frame;
  int lock_point;
  int restart_point;
  int search_frames;
  int restart_offset;
  int mode_change_test;
  int gain;
  int late;

  int length_n;
  int length_pre;
  int length_nc;
  int length_f;
  int length_l;
  int length_c;
  int scale_k;

  initial begin
    if (!$value$plusargs("mode=%d", mode_number))
      mode_number = 945;
    if (!$value$plusargs("spacing=%d", spacing))
      spacing = 15;
    mode_change_test = $test$plusargs("mode_change") ? 1 : 0;
    restart_test = ($test$plusargs("restart") || mode_change_test) ? 1 : 0;
    if (!$value$plusargs("restart_at=%d", restart_offset))
      restart_offset = 300;
    if (!$value$plusargs("gain=%d", gain))
      gain = 1;
    if (!$value$plusargs("late=%d", late))
      late = 0;
    case (mode_number)
      420:     mode_code = 1;
      595:     mode_code = 2;
      default: mode_code = 3;
    endcase
    length_n   = frame_n(2'(mode_code));
    length_pre = frame_pre(2'(mode_code));
    length_nc  = frame_nc(2'(mode_code));
    length_f   = frame_f(2'(mode_code));
    length_l   = frame_l(2'(mode_code));
    length_c   = frame_c(2'(mode_code));
    scale_k    = frame_k(2'(mode_code));
    if (!$value$plusargs("header=%d", header_first))
      header_first = (mode_code == 2) ? 1030 : 1200;
    // A PN595 lock comes one frame after the header it finds
    search_frames = (mode_code == 2) ? 1 : 0;
    silent_frame  = ((restart_test || (late != 0)) ? 3 : 2) + search_frames;
    frame_count   = silent_frame + 1;
    lock_point    = header_first + length_n + 64 + late;
    restart_point = header_first + (1 + search_frames) * length_f + length_c + restart_offset;
  end

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clock;
  logic reset_n;

  initial begin
    clock = 1'b0;
    forever #4.35 clock = ~clock;
  end

  initial begin
    reset_n = 1'b0;
    repeat (5) @(negedge clock);
    reset_n = 1'b1;
  end

  // ==========================================================================
  // Sequences and signal
  // ==========================================================================

  int          chips [1:3][1023];
  logic [23:0] sample_memory [SAMPLES];
  int          error_count;

  function automatic int header_chip(input int code, input int position);
    int nc;
    int pre;
    nc  = frame_nc(2'(code));
    pre = frame_pre(2'(code));
    if ((position < 0) || (position >= frame_n(2'(code))))
      return 0;
    if (code == 2)
      return chips[code][position];
    return chips[code][((position - pre) % nc + nc) % nc];
  endfunction

  task automatic make_chips();
    int stages [11];
    int degree;
    int bit_value;
    for (int code = 1; code <= 3; code++) begin
      degree = (code == 1) ? 8 : (code == 2) ? 10 : 9;
      for (int index = 1; index <= degree; index++)
        stages[index] = 1;
      for (int index = 0; index < 1023; index++) begin
        chips[code][index] = 1 - 2 * stages[degree];
        case (code)
          1:       bit_value = stages[8] ^ stages[6] ^ stages[5] ^ stages[1];
          2:       bit_value = stages[10] ^ stages[3];
          default: bit_value = stages[9] ^ stages[4];
        endcase
        for (int stage = degree; stage > 1; stage--)
          stages[stage] = stages[stage - 1];
        stages[1] = bit_value;
      end
    end
  endtask

  int unsigned seed;

  function automatic int random15();
    seed = seed * 32'd1103515245 + 32'd12345;
    return int'((seed >> 16) & 32'h7fff);
  endfunction

  function automatic int saturate(input longint value, input int width);
    longint upper;
    upper = (64'sd1 <<< (width - 1)) - 1;
    if (value > upper)
      return int'(upper);
    if (value < -upper - 1)
      return int'(-upper - 1);
    return int'(value);
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    longint magnitude;
    magnitude = (value < 0) ? -value : value;
    magnitude = (magnitude + (64'sd1 <<< (shift - 1))) >>> shift;
    return (value < 0) ? -magnitude : magnitude;
  endfunction

  int symbol_i [SAMPLES];
  int symbol_q [SAMPLES];

  // Three paths, gains in 1/256
  int path_delay  [3] = '{0, 5, 23};
  int path_gain_i [3] = '{200, -70, 40};
  int path_gain_q [3] = '{60, 110, -35};

  task automatic make_signal();
    int offset;
    int frame;
    int position;
    int chip;
    int total_i;
    int total_q;
    int noise_i;
    int noise_q;
    seed = 32'(mode_code + 1);
    for (int index = 0; index < SAMPLES; index++) begin
      offset   = index - header_first;
      frame    = (offset >= 0) ? offset / length_f : -1;
      position = (offset >= 0) ? offset % length_f : -1;
      if ((frame >= 0) && (frame < frame_count) && (position < length_n)) begin
        chip            = header_chip(mode_code, position);
        symbol_i[index] = chip * AMPLITUDE;
        symbol_q[index] = chip * AMPLITUDE;
      end else begin
        symbol_i[index] = (random15() & 1) ? AMPLITUDE : -AMPLITUDE;
        symbol_q[index] = (random15() & 1) ? AMPLITUDE : -AMPLITUDE;
      end
    end
    for (int index = 0; index < SAMPLES; index++) begin
      total_i = 0;
      total_q = 0;
      for (int path = 0; path < 3; path++) begin
        if (index - path_delay[path] >= 0) begin
          total_i += gain * (path_gain_i[path] * symbol_i[index - path_delay[path]]
                           - path_gain_q[path] * symbol_q[index - path_delay[path]]);
          total_q += gain * (path_gain_i[path] * symbol_q[index - path_delay[path]]
                           + path_gain_q[path] * symbol_i[index - path_delay[path]]);
        end
      end
      noise_i = (random15() % 41) - 20;
      noise_q = (random15() % 41) - 20;
      total_i = saturate((total_i >>> 8) + noise_i, 12);
      total_q = saturate((total_q >>> 8) + noise_q, 12);
      offset = index - header_first - silent_frame * length_f;
      if ((offset >= 0) && (offset <= length_c)) begin
        total_i = 0;
        total_q = 0;
      end
      sample_memory[index] = {12'(total_i), 12'(total_q)};
    end
  endtask

  initial begin
    error_count = 0;
    #1;
    make_chips();
    make_signal();
  end

  // ==========================================================================
  // Reference passes
  // ==========================================================================

  int reference_tap_i  [512];
  int reference_tap_q  [512];
  int reference_tail_i [512];
  int reference_tail_q [512];
  int reference_kept;
  int reference_peak_lag;
  int reference_peak_magnitude;
  int reference_shift;

  task automatic reference_passes(input int header, input int passes, input int threshold);
    int     build_i    [1500];
    int     build_q    [1500];
    int     residual_i [1500];
    int     residual_q [1500];
    int     tap_i      [512];
    int     tap_q      [512];
    int     sample_i;
    int     sample_q;
    int     kept;
    int     magnitude;
    longint sum_i;
    longint sum_q;
    int     update_i;
    int     update_q;
    int     estimate_i;
    int     estimate_q;
    int     chip;
    int     base;
    int     position;
    int     estimate_magnitude [512];
    int     largest;

    for (int index = 0; index < 1500; index++) begin
      build_i[index] = 0;
      build_q[index] = 0;
    end
    for (int lag = 0; lag < 512; lag++) begin
      tap_i[lag] = 0;
      tap_q[lag] = 0;
    end

    // Cyclic modes correlate the last Nc header samples
    base = (mode_code == 2) ? 0 : length_n - length_nc;

    for (int pass = 1; pass <= passes; pass++) begin

      // Residual over header and tail
      for (position = 0; position < length_n + length_l; position++) begin
        sample_i = int'($signed(sample_memory[header + position][23:12]));
        sample_q = int'($signed(sample_memory[header + position][11:0]));
        residual_i[position] = saturate(sample_i - round_shift(build_i[position], 4), 12);
        residual_q[position] = saturate(sample_q - round_shift(build_q[position], 4), 12);
      end

      kept = 0;
      reference_peak_lag = 0;
      reference_peak_magnitude = 0;
      for (int lag = 0; lag < length_l; lag++) begin
        sum_i = 0;
        sum_q = 0;
        for (int step = 0; step < length_nc; step++) begin
          if (mode_code == 2) begin
            chip = chips[2][step];
            sum_i += residual_i[step + lag] * chip;
            sum_q += residual_q[step + lag] * chip;
          end else begin
            position = base + step;
            chip = chips[mode_code][((position - length_pre - lag) % length_nc + length_nc) % length_nc];
            sum_i += residual_i[position] * chip;
            sum_q += residual_q[position] * chip;
          end
        end
        update_i   = saturate(round_shift(sum_i * scale_k, 16), 16);
        update_q   = saturate(round_shift(sum_q * scale_k, 16), 16);
        estimate_i = saturate(tap_i[lag] + update_i, 16);
        estimate_q = saturate(tap_q[lag] + update_q, 16);
        magnitude  = ((estimate_i < 0) ? -estimate_i : estimate_i) + ((estimate_q < 0) ? -estimate_q : estimate_q);
        estimate_magnitude[lag] = magnitude;
        if ((magnitude >= threshold) && (kept < LANES)) begin
          tap_i[lag] = estimate_i;
          tap_q[lag] = estimate_q;
          if ((kept == 0) || (magnitude > reference_peak_magnitude)) begin
            reference_peak_lag       = lag;
            reference_peak_magnitude = magnitude;
          end
          kept++;
        end else begin
          tap_i[lag] = 0;
          tap_q[lag] = 0;
        end
      end

      for (int position = 0; position < length_n + length_l; position++) begin
        sum_i = 0;
        sum_q = 0;
        for (int lag = 0; lag < length_l; lag++) begin
          if ((tap_i[lag] != 0) || (tap_q[lag] != 0)) begin
            chip = header_chip(mode_code, position - lag);
            sum_i += tap_i[lag] * chip;
            sum_q += tap_q[lag] * chip;
          end
        end
        build_i[position] = saturate(sum_i, 16);
        build_q[position] = saturate(sum_q, 16);
      end
      reference_kept = kept;
    end

    // Pre-cursor from the last estimate of every lag, ahead of the lane limit
    reference_shift = 0;
    largest = 0;
    for (int lag = 0; lag < length_l; lag++)
      largest = (estimate_magnitude[lag] > largest) ? estimate_magnitude[lag] : largest;
    if (mode_code != 2) begin
      for (int lag = length_nc - 1; lag >= length_nc - PRECURSOR_RANGE; lag--)
        if ((estimate_magnitude[lag] >= threshold) && (2 * estimate_magnitude[lag] >= largest))
          reference_shift = length_nc - lag;
    end

    for (int lag = 0; lag < 512; lag++) begin
      reference_tap_i[lag]  = (lag < length_l) ? tap_i[lag] : 0;
      reference_tap_q[lag]  = (lag < length_l) ? tap_q[lag] : 0;
      reference_tail_i[lag] = (lag < length_l) ? build_i[length_n + lag] : 0;
      reference_tail_q[lag] = (lag < length_l) ? build_q[length_n + lag] : 0;
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic            sample_strobe;
  logic [23:0]     sample_index;
  logic            restart_strobe;
  logic [1:0]      cfg_mode_select;
  logic            cfg_mode_changed;
  logic            acq_lock;
  logic [1:0]      acq_mode;
  logic [23:0]     acq_header;
  logic            locked;
  logic [1:0]      lock_mode;
  logic            working_load;
  logic            feed_read;
  logic [22:0]     feed_read_pair;
  logic            feed_grant;
  logic            feed_valid;
  logic [47:0]     feed_data;
  logic            descriptor_push;
  logic [23:0]     descriptor_header;
  logic [1:0]      descriptor_mode;
  logic [2:0]      descriptor_passes;
  logic [4:0]      descriptor_kept;
  logic [9:0]      descriptor_peak_lag;
  logic [16:0]     descriptor_peak_magnitude;
  logic            descriptor_half;
  logic            descriptor_single_carrier;
  logic [11:0]     descriptor_sequence;
  logic [23:0]     last_pass_cycles;
  logic            half_start;
  logic            start_half;
  logic [1:0]      start_mode;
  logic            half_accept;
  logic            frame_half;
  logic            tap_read;
  logic [8:0]      tap_read_lag;
  logic [31:0]     tap_read_data;
  logic            tap_write;
  logic [8:0]      tap_write_lag;
  logic [31:0]     tap_write_data;
  logic            rebuild_abort;
  logic            header_read;
  logic [9:0]      header_read_position;
  logic [31:0]     header_read_data;
  logic            residual_tail_read;
  logic [8:0]      residual_tail_index;
  logic [31:0]     residual_tail_data;
  logic            rebuild_write;
  logic            rebuild_tail;
  logic [9:0]      rebuild_index;
  logic [31:0]     rebuild_data;
  logic            rebuild_stall;
  logic            rebuild_pending;
  logic            taps_read;
  logic            taps_read_half;
  logic [8:0]      taps_read_lag;
  logic            taps_read_grant;
  logic            taps_read_valid;
  logic [31:0]     taps_read_data;
  logic [1:0]      tap_half_valid;
  logic [1:0][1:0] tap_half_mode;
  logic            tail_read;
  logic            tail_read_half;
  logic [8:0]      tail_read_index;
  logic            tail_read_valid;
  logic [31:0]     tail_read_data;

  logic            taps_enable;
  logic            taps_write_enable;
  logic [8:0]      taps_address;
  logic [63:0]     taps_write_data;
  logic [63:0]     taps_write_mask;
  logic [63:0]     taps_sram_read_data;
  logic            rebuild_0_enable;
  logic            rebuild_0_write_enable;
  logic [8:0]      rebuild_0_address;
  logic [63:0]     rebuild_0_write_data;
  logic [63:0]     rebuild_0_write_mask;
  logic [63:0]     rebuild_0_read_data;
  logic            rebuild_1_enable;
  logic            rebuild_1_write_enable;
  logic [8:0]      rebuild_1_address;
  logic [63:0]     rebuild_1_write_data;
  logic [63:0]     rebuild_1_write_mask;
  logic [63:0]     rebuild_1_read_data;

  pass_control #(
    .LANES (LANES)
  ) u_pass_control (
    .clock                     (clock),
    .reset_n                   (reset_n),
    .scan_en                   (1'b0),
    .sample_strobe             (sample_strobe),
    .sample_index              (sample_index),
    .restart_strobe            (restart_strobe),
    .cfg_mode_select           (cfg_mode_select),
    .cfg_single_carrier        (1'b0),
    .cfg_passes                (3'(pmax(LANES))),
    .cfg_tap_threshold         (17'd256),
    .cfg_search_threshold      (17'(4000 * gain)),
    .cfg_mode_changed          (cfg_mode_changed),
    .acq_lock                  (acq_lock),
    .acq_mode                  (acq_mode),
    .acq_header                (acq_header),
    .locked                    (locked),
    .lock_mode                 (lock_mode),
    .working_load              (working_load),
    .feed_read                 (feed_read),
    .feed_read_pair            (feed_read_pair),
    .feed_grant                (feed_grant),
    .feed_valid                (feed_valid),
    .feed_data                 (feed_data),
    .descriptor_push           (descriptor_push),
    .descriptor_header         (descriptor_header),
    .descriptor_mode           (descriptor_mode),
    .descriptor_passes         (descriptor_passes),
    .descriptor_kept           (descriptor_kept),
    .descriptor_peak_lag       (descriptor_peak_lag),
    .descriptor_peak_magnitude (descriptor_peak_magnitude),
    .descriptor_half           (descriptor_half),
    .descriptor_single_carrier (descriptor_single_carrier),
    .descriptor_sequence       (descriptor_sequence),
    .last_pass_cycles          (last_pass_cycles),
    .half_start                (half_start),
    .start_half                (start_half),
    .start_mode                (start_mode),
    .half_accept               (half_accept),
    .frame_half                (frame_half),
    .tap_read                  (tap_read),
    .tap_read_lag              (tap_read_lag),
    .tap_read_data             (tap_read_data),
    .tap_write                 (tap_write),
    .tap_write_lag             (tap_write_lag),
    .tap_write_data            (tap_write_data),
    .rebuild_abort             (rebuild_abort),
    .header_read               (header_read),
    .header_read_position      (header_read_position),
    .header_read_data          (header_read_data),
    .residual_tail_read        (residual_tail_read),
    .residual_tail_index       (residual_tail_index),
    .residual_tail_data        (residual_tail_data),
    .output_tail_read          (tail_read),
    .rebuild_write             (rebuild_write),
    .rebuild_tail              (rebuild_tail),
    .rebuild_index             (rebuild_index),
    .rebuild_data              (rebuild_data),
    .rebuild_stall             (rebuild_stall),
    .rebuild_pending           (rebuild_pending)
  );

  tap_store u_tap_store (
    .clock               (clock),
    .reset_n             (reset_n),
    .half_start          (half_start),
    .start_half          (start_half),
    .start_mode          (start_mode),
    .half_accept         (half_accept),
    .frame_half          (frame_half),
    .tap_half_valid      (tap_half_valid),
    .tap_half_mode       (tap_half_mode),
    .tap_read            (tap_read),
    .tap_read_lag        (tap_read_lag),
    .tap_read_data       (tap_read_data),
    .tap_write           (tap_write),
    .tap_write_lag       (tap_write_lag),
    .tap_write_data      (tap_write_data),
    .taps_read           (taps_read),
    .taps_read_half      (taps_read_half),
    .taps_read_lag       (taps_read_lag),
    .taps_read_grant     (taps_read_grant),
    .taps_read_valid     (taps_read_valid),
    .taps_read_data      (taps_read_data),
    .taps_enable         (taps_enable),
    .taps_write_enable   (taps_write_enable),
    .taps_address        (taps_address),
    .taps_write_data     (taps_write_data),
    .taps_write_mask     (taps_write_mask),
    .taps_sram_read_data (taps_sram_read_data)
  );

  rebuild_store u_rebuild_store (
    .clock                  (clock),
    .reset_n                (reset_n),
    .abort                  (rebuild_abort),
    .frame_half             (frame_half),
    .header_read            (header_read),
    .header_read_position   (header_read_position),
    .header_read_data       (header_read_data),
    .rebuild_write          (rebuild_write),
    .rebuild_tail           (rebuild_tail),
    .rebuild_index          (rebuild_index),
    .rebuild_data           (rebuild_data),
    .rebuild_stall          (rebuild_stall),
    .rebuild_pending        (rebuild_pending),
    .residual_tail_read     (residual_tail_read),
    .residual_tail_index    (residual_tail_index),
    .residual_tail_data     (residual_tail_data),
    .tail_read              (tail_read),
    .tail_read_half         (tail_read_half),
    .tail_read_index        (tail_read_index),
    .tail_read_valid        (tail_read_valid),
    .tail_read_data         (tail_read_data),
    .rebuild_0_enable       (rebuild_0_enable),
    .rebuild_0_write_enable (rebuild_0_write_enable),
    .rebuild_0_address      (rebuild_0_address),
    .rebuild_0_write_data   (rebuild_0_write_data),
    .rebuild_0_write_mask   (rebuild_0_write_mask),
    .rebuild_0_read_data    (rebuild_0_read_data),
    .rebuild_1_enable       (rebuild_1_enable),
    .rebuild_1_write_enable (rebuild_1_write_enable),
    .rebuild_1_address      (rebuild_1_address),
    .rebuild_1_write_data   (rebuild_1_write_data),
    .rebuild_1_write_mask   (rebuild_1_write_mask),
    .rebuild_1_read_data    (rebuild_1_read_data)
  );

  sram_512x64 u_taps (
    .clock        (clock),
    .scan_en      (1'b0),
    .enable       (taps_enable),
    .write_enable (taps_write_enable),
    .address      (taps_address),
    .write_data   (taps_write_data),
    .write_mask   (taps_write_mask),
    .read_data    (taps_sram_read_data)
  );

  sram_512x64 u_rebuild_0 (
    .clock        (clock),
    .scan_en      (1'b0),
    .enable       (rebuild_0_enable),
    .write_enable (rebuild_0_write_enable),
    .address      (rebuild_0_address),
    .write_data   (rebuild_0_write_data),
    .write_mask   (rebuild_0_write_mask),
    .read_data    (rebuild_0_read_data)
  );

  sram_512x64 u_rebuild_1 (
    .clock        (clock),
    .scan_en      (1'b0),
    .enable       (rebuild_1_enable),
    .write_enable (rebuild_1_write_enable),
    .address      (rebuild_1_address),
    .write_data   (rebuild_1_write_data),
    .write_mask   (rebuild_1_write_mask),
    .read_data    (rebuild_1_read_data)
  );

  // ==========================================================================
  // Sample strobes, lock and restart
  // ==========================================================================

  int strobe_count;
  int cycle_in_strobe;
  int cycle;

  always @(posedge clock) begin
    if (!reset_n) begin
      sample_strobe    <= 1'b0;
      sample_index     <= '0;
      restart_strobe   <= 1'b0;
      acq_lock         <= 1'b0;
      acq_mode         <= '0;
      acq_header       <= '0;
      cfg_mode_select  <= 2'(mode_code);
      cfg_mode_changed <= 1'b0;
      strobe_count     <= 0;
      cycle_in_strobe  <= 0;
      cycle            <= 0;
    end else begin
      cycle <= cycle + 1;
      sample_strobe    <= 1'b0;
      restart_strobe   <= 1'b0;
      acq_lock         <= 1'b0;
      cfg_mode_changed <= mode_change_test && sample_strobe && (int'(sample_index) == restart_point);
      if (cycle_in_strobe == spacing - 1) begin
        cycle_in_strobe <= 0;
        if (strobe_count < SAMPLES) begin
          sample_strobe <= 1'b1;
          sample_index  <= 24'(strobe_count);
          strobe_count  <= strobe_count + 1;
          if ((mode_code != 2) && (strobe_count == lock_point)) begin
            acq_lock   <= 1'b1;
            acq_mode   <= 2'(mode_code);
            acq_header <= 24'(header_first + late);
          end
          if (restart_test && !mode_change_test && (strobe_count == restart_point))
            restart_strobe <= 1'b1;
          if (restart_test && (strobe_count == lock_point + (2 + search_frames) * length_f)) begin
            acq_lock   <= 1'b1;
            acq_mode   <= 2'(mode_code);
            acq_header <= 24'(header_first + (2 + search_frames) * length_f);
          end
        end
      end else begin
        cycle_in_strobe <= cycle_in_strobe + 1;
      end
    end
  end

  // ==========================================================================
  // History feeder
  // ==========================================================================

  // Grants are withheld one cycle in five, and data returns three cycles
  // after the grant. Samples not yet written read as zero.

  logic [3:1]  feed_pipe_valid;
  logic [22:0] feed_pipe_pair [3:1];

  assign feed_grant = feed_read && ((cycle % 5) != 2);

  function automatic logic [23:0] stored_sample(input int index);
    if ((index < 0) || (index >= strobe_count) || (index >= SAMPLES))
      return '0;
    return sample_memory[index];
  endfunction

  always @(posedge clock) begin
    if (!reset_n) begin
      feed_pipe_valid <= '0;
      feed_valid      <= 1'b0;
    end else begin
      feed_pipe_valid   <= {feed_pipe_valid[2:1], feed_read && feed_grant};
      feed_pipe_pair[1] <= feed_read_pair;
      feed_pipe_pair[2] <= feed_pipe_pair[1];
      feed_pipe_pair[3] <= feed_pipe_pair[2];
      feed_valid        <= feed_pipe_valid[3];
      feed_data         <= {stored_sample(2 * int'(feed_pipe_pair[3]) + 1),
                            stored_sample(2 * int'(feed_pipe_pair[3]))};
    end
  end

  // ==========================================================================
  // Output side reads
  // ==========================================================================

  // A tail read three cycles after every strobe, from a changing index and
  // half, stands in for the output path and stalls the rebuild when it
  // meets a tail write. +quiet turns it off.

  int          check_active;
  int          tail_traffic;
  int          tail_received;
  int          taps_received;
  logic [31:0] tail_values [512];
  logic [31:0] taps_values [512];

  always @(posedge clock) begin
    if (!reset_n) begin
      tail_read       <= 1'b0;
      tail_read_half  <= 1'b0;
      tail_read_index <= '0;
    end else if (!check_active) begin
      tail_read <= 1'b0;
      if (tail_traffic && (cycle_in_strobe == 3)) begin
        tail_read       <= 1'b1;
        tail_read_half  <= 1'(cycle / 7);
        tail_read_index <= 9'(cycle % 509);
      end
    end
  end

  always @(posedge clock) begin
    if (tail_read_valid && check_active) begin
      tail_values[tail_received] = tail_read_data;
      tail_received++;
    end
    if (taps_read_valid && check_active) begin
      taps_values[taps_received] = taps_read_data;
      taps_received++;
    end
  end

  task automatic read_half(input logic half);
    int lag;
    check_active = 1;
    tail_received = 0;
    taps_received = 0;
    @(posedge clock);
    for (int index = 0; index < length_l; index++) begin
      tail_read       <= 1'b1;
      tail_read_half  <= half;
      tail_read_index <= 9'(index);
      @(posedge clock);
    end
    tail_read <= 1'b0;
    lag = 0;
    taps_read      <= 1'b1;
    taps_read_half <= half;
    taps_read_lag  <= 9'(lag);
    while (lag < length_l) begin
      @(posedge clock);
      if (taps_read_grant) begin
        lag++;
        taps_read_lag <= 9'(lag);
        if (lag == length_l)
          taps_read <= 1'b0;
      end
    end
    repeat (8) @(posedge clock);
    check_active = 0;
  endtask

  initial begin
    check_active = 0;
    tail_traffic = $test$plusargs("quiet") ? 0 : 1;
    taps_read    = 1'b0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int expected_sequence;
  int frames_checked;
  int pass_figure;

  task automatic check_frame(input int header);
    logic [31:0] expected;
    longint      checksum;
    reference_passes(header, pmax(LANES), 256);
    $display("FRAME header %0d kept %0d peak_lag %0d peak_magnitude %0d",
             header, reference_kept, reference_peak_lag, reference_peak_magnitude);
    if (reference_shift != 0) begin
      $display("ERROR header %0d kept with a pre-cursor %0d samples ahead", header, reference_shift);
      error_count++;
    end
    if ((descriptor_header != 24'(header)) || (descriptor_mode != 2'(mode_code))
        || (descriptor_passes != 3'(pmax(LANES))) || (descriptor_kept != 5'(reference_kept))
        || (descriptor_peak_lag != 10'(reference_peak_lag))
        || (descriptor_peak_magnitude != 17'(reference_peak_magnitude))
        || (descriptor_sequence != 12'(expected_sequence))
        || (descriptor_half != 1'(expected_sequence))) begin
      $display("ERROR descriptor header %0d mode %0d passes %0d kept %0d peak %0d/%0d sequence %0d half %0d",
               descriptor_header, descriptor_mode, descriptor_passes, descriptor_kept,
               descriptor_peak_lag, descriptor_peak_magnitude, descriptor_sequence, descriptor_half);
      error_count++;
    end
    if (!tap_half_valid[1'(expected_sequence)] || (tap_half_mode[1'(expected_sequence)] != 2'(mode_code))) begin
      $display("ERROR tap half %0d valid %b mode %0d", expected_sequence % 2, tap_half_valid,
               tap_half_mode[1'(expected_sequence)]);
      error_count++;
    end
    read_half(1'(expected_sequence));
    if ((tail_received != length_l) || (taps_received != length_l)) begin
      $display("ERROR reads returned %0d tails and %0d taps", tail_received, taps_received);
      error_count++;
    end
    for (int lag = 0; lag < length_l; lag++) begin
      expected = {16'(reference_tap_i[lag]), 16'(reference_tap_q[lag])};
      if (expected != 32'(0))
        $display("TAP %0d %0d %0d", lag, reference_tap_i[lag], reference_tap_q[lag]);
      if (taps_values[lag] != expected) begin
        $display("ERROR tap %0d got %08h expected %08h", lag, taps_values[lag], expected);
        error_count++;
      end
      expected = {16'(reference_tail_i[lag]), 16'(reference_tail_q[lag])};
      if (tail_values[lag] != expected) begin
        $display("ERROR tail %0d got %08h expected %08h", lag, tail_values[lag], expected);
        error_count++;
      end
    end
    checksum = 0;
    for (int index = 0; index < length_l; index++)
      checksum += longint'(index + 1) * (reference_tail_i[index] * 3 + reference_tail_q[index]);
    $display("TAIL checksum %0d", checksum);
    frames_checked++;
  endtask

  int decision_strobe;
  int header_now;
  int realigned_count;
  int lock_sample;
  int expected_lock;

  initial begin
    expected_sequence = 0;
    frames_checked    = 0;
    pass_figure       = 0;
    header_now        = 0;
    lock_sample       = -1;
    wait (reset_n);
    forever begin
      @(posedge clock);
      if (sample_strobe && (mode_code == 2) && !locked && u_pass_control.search_lock) begin
        $display("LOCK PN595 at sample %0d header %0d", sample_index, u_pass_control.search_base);
        // The first sweep whose candidates reach the first path chooses it,
        // or its echo at lag 5 when the path lies just ahead of the sweep.
        // Either way the look-back finds the first path, and the block
        // locks one frame after it.
        expected_lock = header_first + length_f;
        if ((lock_sample < 0) && ((int'(u_pass_control.search_base) != header_first)
                                  || (int'(sample_index) != expected_lock))) begin
          $display("ERROR PN595 lock on %0d at sample %0d, expected %0d at %0d",
                   u_pass_control.search_base, sample_index, header_first, expected_lock);
          error_count++;
        end
        if (lock_sample < 0)
          lock_sample = int'(sample_index);
      end
      if (descriptor_push) begin
        header_now = int'(descriptor_header);
        if (int'(sample_index) != header_now + length_f + length_c - 1) begin
          $display("ERROR decision at sample %0d for header %0d", sample_index, header_now);
          error_count++;
        end
        if (pass_figure == 0) begin
          pass_figure = int'(last_pass_cycles);
          $display("FIGURE pass_cycles PN%0d %0d", mode_number, pass_figure);
        end
        check_frame(header_now);
        expected_sequence++;
      end
    end
  end

  // ==========================================================================
  // Realignment
  // ==========================================================================

  // The decision on the late header must drop it without a descriptor,
  // keep the lock and move the next header to the first path's start.

  initial begin
    realigned_count = 0;
    wait (reset_n);
    forever begin
      @(posedge clock);
      if ((late != 0) && sample_strobe && locked
          && (int'(sample_index) == header_first + late + length_f + length_c - 1)) begin
        reference_passes(header_first + late, pmax(LANES), 256);
        @(posedge clock);
        if (descriptor_push || !locked || (reference_shift != late)) begin
          $display("ERROR realignment: descriptor %0d locked %0d reference shift %0d, expected %0d",
                   descriptor_push, locked, reference_shift, late);
          error_count++;
        end
        @(posedge clock);
        if (int'(u_pass_control.frame_header) != header_first + length_f) begin
          $display("ERROR next header %0d after the realignment, expected %0d",
                   u_pass_control.frame_header, header_first + length_f);
          error_count++;
        end
        $display("REALIGNED header %0d by %0d at sample %0d", header_first + late, late, sample_index);
        expected_sequence++;
        realigned_count++;
      end
    end
  end

  // ==========================================================================
  // Half flags
  // ==========================================================================

  // A valid flag falls only when passes start in its half and rises only
  // with the descriptor of its half. Restart, mode change and lost lock
  // leave both flags alone.

  logic [1:0] valid_seen;
  logic       start_seen;
  logic       start_half_seen;
  int         decided_half;

  always @(posedge clock) begin
    if (!reset_n) begin
      valid_seen   <= '0;
      start_seen   <= 1'b0;
      decided_half <= -1;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (valid_seen[half] && !tap_half_valid[half] && !(start_seen && (start_half_seen == 1'(half)))) begin
          $display("ERROR cycle %0d half %0d valid flag cleared without a start of passes in it", cycle, half);
          error_count++;
        end
        if (!valid_seen[half] && tap_half_valid[half] && !(descriptor_push && (descriptor_half == 1'(half)))) begin
          $display("ERROR cycle %0d half %0d valid flag set without a descriptor", cycle, half);
          error_count++;
        end
      end
      valid_seen      <= tap_half_valid;
      start_seen      <= half_start;
      start_half_seen <= start_half;
      if (descriptor_push)
        decided_half <= int'(descriptor_half);
    end
  end

  task automatic check_decided_half(input string event_name);
    if (decided_half < 0) begin
      $display("ERROR %s before any positive decision", event_name);
      error_count++;
    end else if (!tap_half_valid[decided_half] || (tap_half_mode[decided_half] != 2'(mode_code))) begin
      $display("ERROR %s cleared decided half %0d, valid %b mode %0d", event_name, decided_half,
               tap_half_valid, tap_half_mode[decided_half]);
      error_count++;
    end
  endtask

  // ==========================================================================
  // Tail port sharing
  // ==========================================================================

  // A held issue is a cycle in which a PN595 residual pass has a tail
  // position ready to issue while the output side reads the tail port.

  localparam int SWEEP_STATE = 2;

  int   stall_count;
  int   residual_tail_count;
  logic tail_wanted;

  assign tail_wanted = (int'(u_pass_control.engine_state) == SWEEP_STATE) && u_pass_control.data_ready
                       && (u_pass_control.pass_number > 3'd1) && !u_pass_control.engine_search
                       && (int'(u_pass_control.consume_position) >= length_n);

  always @(posedge clock) begin
    if (!reset_n) begin
      stall_count         <= 0;
      residual_tail_count <= 0;
    end else begin
      if (residual_tail_read && tail_read) begin
        $display("ERROR cycle %0d residual tail read beside an output tail read", cycle);
        error_count++;
      end
      if (residual_tail_read && (mode_code != 2)) begin
        $display("ERROR cycle %0d residual tail read in a cyclic mode", cycle);
        error_count++;
      end
      if (tail_wanted && tail_read) begin
        if (residual_tail_read || header_read) begin
          $display("ERROR cycle %0d issue not held for an output tail read", cycle);
          error_count++;
        end
        stall_count <= stall_count + 1;
      end
      if (residual_tail_read)
        residual_tail_count <= residual_tail_count + 1;
    end
  end

  // ==========================================================================
  // Restart, mode change and lost lock
  // ==========================================================================

  initial begin
    wait (reset_n);
    forever begin
      @(posedge clock);
      if ((sample_strobe && restart_strobe) || cfg_mode_changed) begin
        @(posedge clock);
        if (locked) begin
          $display("ERROR restart left the block locked");
          error_count++;
        end
        check_decided_half(mode_change_test ? "mode change" : "restart");
        $display("RESTART at sample %0d halves %b", sample_index, tap_half_valid);
      end
      if (sample_strobe && locked && u_pass_control.decision_due && !u_pass_control.positive) begin
        @(posedge clock);
        if (locked || descriptor_push) begin
          $display("ERROR lost lock left locked %0d descriptor %0d", locked, descriptor_push);
          error_count++;
        end
        check_decided_half("lost lock");
        $display("LOST LOCK at sample %0d halves %b", sample_index, tap_half_valid);
        expected_sequence++;
        repeat (100) @(posedge clock);
        finish_run();
      end
    end
  end

  task automatic finish_run();
    $display("STALLS %0d held issues, %0d residual tail reads", stall_count, residual_tail_count);
    if (frames_checked != 2) begin
      $display("ERROR %0d frames checked, expected 2", frames_checked);
      error_count++;
    end
    if (realigned_count != ((late != 0) ? 1 : 0)) begin
      $display("ERROR %0d realigned frames with +late=%0d", realigned_count, late);
      error_count++;
    end
    if ((mode_code == 2) && (residual_tail_count == 0)) begin
      $display("ERROR no residual tail reads in PN595");
      error_count++;
    end
    if ((mode_code == 2) && tail_traffic && (stall_count == 0)) begin
      $display("ERROR no held issue in PN595 with background tail reads");
      error_count++;
    end
    if (error_count == 0)
      $display("TEST PASS mode PN%0d frames %0d", mode_number, frames_checked);
    else
      $display("TEST FAIL mode PN%0d errors %0d", mode_number, error_count);
    $finish;
  endtask

  // Engine trace
  int trace;
  int state_seen;

  initial trace = $test$plusargs("trace") ? 1 : 0;

  always @(posedge clock) begin
    if (trace && (int'(u_pass_control.engine_state) != state_seen)) begin
      $display("TRACE cycle %0d sample %0d state %0d pass %0d position %0d kept %0d",
               cycle, sample_index, u_pass_control.engine_state, u_pass_control.pass_number,
               u_pass_control.frame_position, u_pass_control.frame_kept);
    end
    state_seen = int'(u_pass_control.engine_state);
  end

  // Watchdog, the whole stimulus and 2,000 strobes more
  initial begin
    #1;
    repeat ((SAMPLES + 2000) * spacing) @(posedge clock);
    $display("TEST FAIL timeout");
    $finish;
  end

endmodule
