// ============================================================================
// pass_control.sv
// Lock state, pass schedule, feeder and lane control
// ============================================================================

module pass_control
  import facade_fsd_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        sample_strobe,
  input  logic [23:0] sample_index,
  input  logic        restart_strobe,
  input  logic [1:0]  cfg_mode_select,
  input  logic        cfg_single_carrier,
  input  logic [2:0]  cfg_passes,
  input  logic [16:0] cfg_tap_threshold,
  input  logic [16:0] cfg_search_threshold,
  input  logic        cfg_mode_changed,
  input  logic        acq_lock,
  input  logic [1:0]  acq_mode,
  input  logic [23:0] acq_header,

  output logic        locked,
  output logic [1:0]  lock_mode,
  output logic        working_load,

  output logic        feed_read,
  output logic [22:0] feed_read_pair,
  input  logic        feed_grant,
  input  logic        feed_valid,
  input  logic [47:0] feed_data,

  output logic        descriptor_push,
  output logic [23:0] descriptor_header,
  output logic [1:0]  descriptor_mode,
  output logic [2:0]  descriptor_passes,
  output logic [4:0]  descriptor_kept,
  output logic [9:0]  descriptor_peak_lag,
  output logic [16:0] descriptor_peak_magnitude,
  output logic        descriptor_half,
  output logic        descriptor_single_carrier,
  output logic [11:0] descriptor_sequence,
  output logic [23:0] last_pass_cycles,

  output logic        half_start,
  output logic        start_half,
  output logic [1:0]  start_mode,
  output logic        half_accept,
  output logic        frame_half,
  output logic        tap_read,
  output logic [8:0]  tap_read_lag,
  input  logic [31:0] tap_read_data,
  output logic        tap_write,
  output logic [8:0]  tap_write_lag,
  output logic [31:0] tap_write_data,

  output logic        rebuild_abort,
  output logic        header_read,
  output logic [9:0]  header_read_position,
  input  logic [31:0] header_read_data,
  output logic        residual_tail_read,
  output logic [8:0]  residual_tail_index,
  input  logic [31:0] residual_tail_data,
  input  logic        output_tail_read,
  output logic        rebuild_write,
  output logic        rebuild_tail,
  output logic [9:0]  rebuild_index,
  output logic [31:0] rebuild_data,
  input  logic        rebuild_stall,
  input  logic        rebuild_pending
);

  // ==========================================================================
  // Geometry
  // ==========================================================================

  // A PN595 sweep broadcasts Nc + LANES - 1 samples. Cyclic sweeps cover
  // the last Nc header samples, from base B = N - Nc, and start where the
  // chip chain left off, so sweep s begins at header position
  // B + ((s+1)*LANES - 1 - B) mod Nc and wraps from N - 1 to B.

  localparam int SEARCH_LENGTH    = FRAME_NC_PN595 + LANES - 1;
  localparam int LOOK_BACK_SPAN   = ((LOOK_BACK_REACH + LANES - 1) / LANES) * LANES;

  function automatic int window_base(input logic [1:0] mode);
    return (mode == MODE_PN595) ? 0 : frame_n(mode) - frame_nc(mode);
  endfunction

  function automatic logic [9:0] sweep_length(input logic [1:0] mode);
    return (mode == MODE_PN595) ? 10'(SEARCH_LENGTH) : 10'(frame_nc(mode));
  endfunction

  function automatic logic [5:0] sweep_total(input logic [1:0] mode);
    return 6'((frame_l(mode) + LANES - 1) / LANES);
  endfunction

  function automatic logic [10:0] first_start(input logic [1:0] mode);
    int offset;
    // Mode code 0 has no sequence, and the modulo below would divide by zero
    if ((mode == MODE_PN595) || (mode == MODE_NONE))
      return '0;
    offset = (LANES - 1 - window_base(mode)) % frame_nc(mode);
    if (offset < 0)
      offset = offset + frame_nc(mode);
    return 11'(window_base(mode) + offset);
  endfunction

  function automatic logic [10:0] next_start(input logic [1:0]  mode,
                                             input logic [10:0] start);
    logic [10:0] moved;
    moved = start + 11'(LANES);
    if ((mode != MODE_PN595) && (moved >= 11'(frame_n(mode))))
      return moved - 11'(frame_nc(mode));
    return moved;
  endfunction

  function automatic logic [10:0] next_position(input logic [1:0]  mode,
                                                input logic [10:0] position,
                                                input logic [1:0]  count);
    logic [10:0] moved;
    moved = position + 11'(count);
    if ((mode != MODE_PN595) && (moved == 11'(frame_n(mode))))
      return 11'(window_base(mode));
    return moved;
  endfunction

  function automatic logic wrap_point(input logic [1:0]  mode,
                                      input logic [10:0] position);
    return (mode != MODE_PN595) && (position == 11'(frame_n(mode) - 1));
  endfunction

  function automatic logic [10:0] rebuild_steps(input logic [1:0] mode);
    return 11'(frame_n(mode) + frame_l(mode) + LANES - 1);
  endfunction

  // ==========================================================================
  // Strobe events
  // ==========================================================================

  // Order at one strobe: restart, decision, working set load, lock and
  // start of passes. A mode change reported with the load arrives in the
  // cycle after the strobe and unlocks from there.

  logic [12:0] frame_position;
  logic [23:0] frame_header;
  logic [4:0]  frame_kept;
  logic [6:0]  frame_shift;
  logic [9:0]  frame_peak_lag;
  logic [16:0] frame_peak_magnitude;
  logic [2:0]  frame_passes;
  logic        frame_single_carrier;
  logic        frame_waiting;
  logic [11:0] decision_count;
  logic        decision_due;
  logic        positive;
  logic        realign;
  logic        realign_now;
  logic        search_lock;
  logic        lock_now;
  logic [23:0] lock_header;
  logic        start_pending;
  logic        start_after_decision;
  logic        decision_taken;
  logic        engine_abort;
  logic        engine_idle;

  logic [5:0]  search_phase;
  logic        search_strobe;
  logic        search_found;
  logic        look_back_done;
  logic        engine_look_back;
  logic [23:0] search_base;
  logic [23:0] search_choice;
  logic [8:0]  look_back_offset;
  logic [8:0]  look_back_skip;
  logic        lock_due;
  logic [4:0]  search_first;
  logic [16:0] search_threshold;
  logic        search_request;
  logic        search_eligible;
  logic        index_wrapped;

  logic        engine_search;
  logic        peak_done;
  logic        peak_found;
  logic [9:0]  peak_lag;
  logic [6:0]  peak_shift;
  logic        peak_shift_done;

  // A header is decided at h + F + C - 1, one strobe before the next
  // header's last correlated sample, where its acquisition metric peaks. A
  // block unlocked by the decision can then still acquire that header, and
  // the next passes wait for frame_ready.
  assign decision_due  = locked && (frame_position == 13'(frame_f(lock_mode) + frame_c(lock_mode) - 2));
  assign positive      = frame_kept != '0;
  assign realign       = frame_shift != '0;
  assign realign_now   = sample_strobe && !restart_strobe && decision_due && realign;
  assign search_strobe = search_phase == 6'd46;
  assign lock_due      = (sample_index - search_base) == 24'(frame_f(MODE_PN595));
  assign search_lock   = !locked && search_found && look_back_done && lock_due && !restart_strobe;
  assign lock_now      = !locked && !restart_strobe && (acq_lock || search_lock);
  assign lock_header   = acq_lock ? acq_header : sample_index;
  assign engine_abort  = (sample_strobe && restart_strobe) || cfg_mode_changed;

  assign working_load = sample_strobe && (restart_strobe || decision_due || lock_now);
  assign half_accept  = sample_strobe && !restart_strobe && decision_due && positive && !realign;

  // Lock state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      locked         <= 1'b0;
      lock_mode      <= MODE_NONE;
      frame_position <= '0;
      frame_header   <= '0;
    end else if (cfg_mode_changed) begin
      locked         <= 1'b0;
      lock_mode      <= MODE_NONE;
    end else if (sample_strobe) begin
      if (restart_strobe) begin
        locked         <= 1'b0;
        lock_mode      <= MODE_NONE;
      end else if (decision_due) begin
        locked         <= positive;
        lock_mode      <= positive ? lock_mode : MODE_NONE;
        frame_position <= 13'(frame_c(lock_mode) - 1) + 13'(frame_shift);
      end else if (locked) begin
        frame_position <= frame_position + 13'd1;
      end else if (lock_now) begin
        locked         <= 1'b1;
        lock_mode      <= acq_lock ? acq_mode : MODE_PN595;
        frame_header   <= lock_header;
        frame_position <= 13'(sample_index - lock_header);
      end
    end else if (start_pending && start_after_decision) begin
      // half_start clears frame_shift at the end of this same cycle
      frame_header <= frame_header + 24'(frame_f(lock_mode)) - 24'(frame_shift);
    end
  end

  // Decisions and frame start
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decision_taken       <= 1'b0;
      descriptor_push      <= 1'b0;
      start_pending        <= 1'b0;
      start_after_decision <= 1'b0;
      decision_count       <= '0;
    end else begin
      decision_taken       <= sample_strobe && !restart_strobe && decision_due;
      descriptor_push      <= half_accept;
      start_pending        <= sample_strobe && (half_accept || realign_now || lock_now);
      start_after_decision <= half_accept || realign_now;
      decision_count       <= decision_count + 12'(decision_taken);
    end
  end

  assign half_start = start_pending && !cfg_mode_changed;
  assign start_half = decision_count[0] ^ start_after_decision;
  assign start_mode = lock_mode;
  assign frame_half = decision_count[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_passes         <= '0;
      frame_single_carrier <= 1'b0;
    end else if (half_start) begin
      frame_passes         <= cfg_passes;
      frame_single_carrier <= cfg_single_carrier;
    end
  end

  // Descriptor of the decided frame, in the cycle after its decision
  assign descriptor_header         = frame_header;
  assign descriptor_mode           = lock_mode;
  assign descriptor_passes         = frame_passes;
  assign descriptor_kept           = frame_kept;
  assign descriptor_peak_lag       = frame_peak_lag;
  assign descriptor_peak_magnitude = frame_peak_magnitude;
  assign descriptor_half           = decision_count[0];
  assign descriptor_single_carrier = frame_single_carrier;
  assign descriptor_sequence       = decision_count;

  always_ff @(posedge clock) begin
    if (sample_strobe && decision_due && !restart_strobe) begin
      assert (engine_idle && !frame_waiting);
    end
    if (realign_now) begin
      assert (positive && (lock_mode != MODE_PN595) && (frame_shift <= 7'(PRECURSOR_RANGE)));
    end
  end

  // ==========================================================================
  // PN595 search schedule
  // ==========================================================================

  // The search runs at strobes of t with t mod 48 = 47 and covers the
  // candidates s + j with s = t - 594 - (LANES-1). search_phase holds the
  // previous index mod 48, counted from reset, so that it does not follow
  // the 24-bit wrap of the sample index.

  assign search_eligible = index_wrapped || (sample_index >= 24'(FRAME_NC_PN595 - 1));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      search_phase   <= 6'd47;
      index_wrapped  <= 1'b0;
      search_request <= 1'b0;
    end else begin
      search_request <= sample_strobe && search_strobe && !locked && !restart_strobe
                        && !acq_lock && !(search_found && look_back_done) && search_eligible;
      if (sample_strobe) begin
        search_phase <= (search_phase == 6'd47) ? 6'd0 : search_phase + 6'd1;
        if (sample_index == '1)
          index_wrapped <= 1'b1;
      end
    end
  end

  // The chosen candidate c can be a post-echo, so the search strobes after
  // it sweep c - LOOK_BACK_SPAN .. c - 1, LANES candidates at a time from
  // the earliest, up to the sweep that finds one or the last. search_base
  // then holds the header h, and the block locks at the strobe of h + F.
  // That strobe always comes after the last sweep, because the look-back
  // spans less than F - LOOK_BACK_REACH samples. look_back_offset is c
  // minus the base of the next sweep.
  assign look_back_skip = look_back_offset - 9'(search_choice);

  always_ff @(posedge clock) begin
    if (sample_strobe && search_strobe && search_found && !look_back_done) begin
      search_base <= search_choice - 24'(look_back_offset);
      if (!index_wrapped && (search_choice < 24'(look_back_offset)))
        search_first <= (look_back_skip >= 9'(LANES)) ? 5'(LANES) : look_back_skip[4:0];
      else
        search_first <= '0;
    end else if (sample_strobe && search_strobe && !search_found) begin
      search_base <= sample_index - 24'(SEARCH_LENGTH - 1);
      if (!index_wrapped && (sample_index < 24'(SEARCH_LENGTH - 1)))
        search_first <= 5'(24'(SEARCH_LENGTH - 1) - sample_index);
      else
        search_first <= '0;
    end else if (peak_done && engine_search && engine_look_back) begin
      look_back_offset <= look_back_offset - 9'(LANES);
      if (peak_found)
        search_base <= search_base + 24'(peak_lag);
      else if (look_back_offset == 9'(LANES))
        search_base <= search_choice;
    end else if (peak_done && engine_search && peak_found) begin
      search_base      <= search_base + 24'(peak_lag);
      search_choice    <= search_base + 24'(peak_lag);
      look_back_offset <= 9'(LOOK_BACK_SPAN);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      search_found   <= 1'b0;
      look_back_done <= 1'b0;
    end else if (engine_abort || (sample_strobe && search_lock)) begin
      search_found   <= 1'b0;
      look_back_done <= 1'b0;
    end else if (peak_done && engine_search && engine_look_back) begin
      look_back_done <= peak_found || (look_back_offset == 9'(LANES));
    end else if (peak_done && engine_search) begin
      search_found   <= peak_found;
    end
  end

  // A search must end within the 48 strobes before the next one
  always_ff @(posedge clock) begin
    if (sample_strobe && search_strobe) begin
      assert (engine_idle || !engine_search);
    end
    if (peak_done && engine_search && engine_look_back) begin
      assert (search_found && !look_back_done);
    end
  end

  // ==========================================================================
  // Engine
  // ==========================================================================

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_FILL,
    ENGINE_SWEEP,
    ENGINE_CAPTURE,
    ENGINE_THRESHOLD,
    ENGINE_REBUILD,
    ENGINE_FINISH
  } engine_state_t;

  engine_state_t engine_state;
  logic [1:0]    engine_mode;
  logic [23:0]   engine_header;
  logic [2:0]    pass_number;
  logic          pass_begin;
  logic [10:0]   issue_count;
  logic [5:0]    sweeps_left;
  logic [10:0]   consume_start;
  logic [10:0]   consume_position;
  logic [23:0]   pass_cycles;
  logic          frame_ready;
  logic          search_start;
  logic          pass_end;
  logic          issue_step;
  logic          issue_fill;
  logic          issue_capture;
  logic          consume_parity;
  logic          consume_release;
  logic          data_ready;
  logic          residual_step;
  logic          residual_tail;
  logic          tail_conflict;

  logic [4:0]    peak_kept;
  logic [16:0]   peak_magnitude;

  logic [10:0]   rebuild_count;

  // A PN595 sweep leaves c[0] in lane 0 and invalid chips above it, which
  // is the state a fill would make, so the next PN595 run starts without it.
  logic          chain_ready;
  logic          fill_skipped;
  logic          ready_now;
  logic          ready_again;

  assign ready_now   = chain_ready && (lock_mode == MODE_PN595);
  assign ready_again = chain_ready && (engine_mode == MODE_PN595);

  assign engine_idle   = engine_state == ENGINE_IDLE;
  assign frame_ready   = frame_waiting && (frame_position >= 13'(frame_c(lock_mode)));
  assign search_start  = search_request && (cfg_mode_select == MODE_PN595) && !cfg_mode_changed;
  assign pass_end      = (engine_state == ENGINE_FINISH) && (rebuild_count == rebuild_steps(engine_mode))
                         && !rebuild_pending;
  assign issue_fill    = engine_state == ENGINE_FILL;
  assign issue_capture = engine_state == ENGINE_CAPTURE;
  assign issue_step    = (engine_state == ENGINE_SWEEP) && data_ready && !tail_conflict;
  assign rebuild_abort = engine_abort;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_waiting <= 1'b0;
    end else if (engine_abort) begin
      frame_waiting <= 1'b0;
    end else if (half_start) begin
      frame_waiting <= 1'b1;
    end else if (frame_ready && engine_idle) begin
      frame_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (search_request) begin
      assert (engine_idle || !search_start);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      engine_state     <= ENGINE_IDLE;
      engine_search    <= 1'b0;
      engine_look_back <= 1'b0;
      engine_mode      <= MODE_PN945;
      pass_number      <= '0;
      pass_begin       <= 1'b0;
      fill_skipped     <= 1'b0;
      chain_ready      <= 1'b0;
      issue_count      <= '0;
      sweeps_left      <= '0;
    end else if (engine_abort) begin
      engine_state  <= ENGINE_IDLE;
      pass_begin    <= 1'b0;
      chain_ready   <= 1'b0;
    end else begin
      pass_begin <= 1'b0;
      case (engine_state)
        ENGINE_IDLE: begin
          if (search_start) begin
            engine_state     <= chain_ready ? ENGINE_SWEEP : ENGINE_FILL;
            engine_search    <= 1'b1;
            engine_look_back <= search_found;
            engine_mode      <= MODE_PN595;
            pass_number      <= 3'd1;
            pass_begin       <= 1'b1;
            fill_skipped     <= chain_ready;
            issue_count      <= chain_ready ? 11'(SEARCH_LENGTH) : 11'(LANES);
            sweeps_left      <= 6'd1;
          end else if (frame_ready) begin
            engine_state     <= ready_now ? ENGINE_SWEEP : ENGINE_FILL;
            engine_search    <= 1'b0;
            engine_look_back <= 1'b0;
            engine_mode      <= lock_mode;
            pass_number      <= 3'd1;
            pass_begin       <= 1'b1;
            fill_skipped     <= ready_now;
            issue_count      <= ready_now ? 11'(sweep_length(lock_mode)) : 11'(LANES);
            sweeps_left      <= sweep_total(lock_mode);
          end
        end
        ENGINE_FILL: begin
          issue_count <= issue_count - 11'd1;
          if (issue_count == 11'd1) begin
            engine_state <= ENGINE_SWEEP;
            issue_count  <= 11'(sweep_length(engine_mode));
          end
        end
        ENGINE_SWEEP: begin
          if (issue_step) begin
            issue_count <= issue_count - 11'd1;
            if (issue_count == 11'd1)
              engine_state <= ENGINE_CAPTURE;
          end
        end
        ENGINE_CAPTURE: begin
          sweeps_left <= sweeps_left - 6'd1;
          chain_ready <= engine_mode == MODE_PN595;
          if (sweeps_left == 6'd1) begin
            engine_state <= ENGINE_THRESHOLD;
          end else begin
            engine_state <= ENGINE_SWEEP;
            issue_count  <= 11'(sweep_length(engine_mode));
          end
        end
        ENGINE_THRESHOLD: begin
          if (peak_done) begin
            if (engine_search) begin
              engine_state <= ENGINE_IDLE;
            end else begin
              engine_state <= ENGINE_REBUILD;
              issue_count  <= rebuild_steps(engine_mode);
            end
          end
        end
        ENGINE_REBUILD: begin
          if (!rebuild_stall) begin
            issue_count <= issue_count - 11'd1;
            if (issue_count == 11'd1)
              engine_state <= ENGINE_FINISH;
          end
        end
        ENGINE_FINISH: begin
          if (pass_end) begin
            if (pass_number < frame_passes) begin
              engine_state <= ready_again ? ENGINE_SWEEP : ENGINE_FILL;
              pass_number  <= pass_number + 3'd1;
              pass_begin   <= 1'b1;
              fill_skipped <= ready_again;
              issue_count  <= ready_again ? 11'(sweep_length(engine_mode)) : 11'(LANES);
              sweeps_left  <= sweep_total(engine_mode);
            end else begin
              engine_state <= ENGINE_IDLE;
            end
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Run parameters
  always_ff @(posedge clock) begin
    if (engine_idle && search_start) begin
      engine_header    <= search_base;
      search_threshold <= cfg_search_threshold;
    end else if (engine_idle && frame_ready) begin
      engine_header    <= frame_header;
    end
  end

  // Results of each pass, the last one stands for the frame
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_kept           <= '0;
      frame_shift          <= '0;
      frame_peak_lag       <= '0;
      frame_peak_magnitude <= '0;
    end else if (half_start) begin
      frame_kept           <= '0;
      frame_shift          <= '0;
      frame_peak_lag       <= '0;
      frame_peak_magnitude <= '0;
    end else begin
      if (peak_done && !engine_search && (engine_state == ENGINE_THRESHOLD)) begin
        frame_kept           <= peak_kept;
        frame_peak_lag       <= peak_lag;
        frame_peak_magnitude <= peak_magnitude;
      end
      if (peak_shift_done && !engine_search)
        frame_shift <= peak_shift;
    end
  end

  // Pass length, from the first fill cycle to the last tail write
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_cycles      <= '0;
      last_pass_cycles <= '0;
    end else begin
      if (pass_begin)
        pass_cycles <= 24'd1;
      else if (!engine_idle)
        pass_cycles <= pass_cycles + 24'd1;
      if (pass_end)
        last_pass_cycles <= pass_cycles;
    end
  end

  // ==========================================================================
  // Feeder requests
  // ==========================================================================

  // Sample pairs are requested in sweep order, ahead of the lanes, as long
  // as the FIFO has a free entry. A pair serves two consecutive positions
  // when its even sample comes first, otherwise one.

  localparam int FIFO_DEPTH = 8;

  logic [10:0] request_start;
  logic [10:0] request_position;
  logic [9:0]  request_remaining;
  logic [5:0]  request_sweeps;
  logic        request_active;
  logic [23:0] request_sample;
  logic        request_both;
  logic [1:0]  request_count;
  logic        request_load;
  logic [3:0]  free_entries;
  logic        entry_release;

  assign request_sample = engine_header + 24'(request_position);
  assign request_both   = !request_sample[0] && (request_remaining >= 10'd2) && !wrap_point(engine_mode, request_position);
  assign request_count  = request_both ? 2'd2 : 2'd1;
  assign request_load   = request_active && ((free_entries != '0) || entry_release) && (!feed_read || feed_grant);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      feed_read      <= 1'b0;
      feed_read_pair <= '0;
      request_active <= 1'b0;
      free_entries   <= 4'(FIFO_DEPTH);
    end else if (engine_abort) begin
      feed_read      <= 1'b0;
      request_active <= 1'b0;
    end else if (pass_begin) begin
      feed_read      <= 1'b0;
      request_active <= 1'b1;
      free_entries   <= 4'(FIFO_DEPTH);
    end else begin
      if (request_load) begin
        feed_read      <= 1'b1;
        feed_read_pair <= request_sample[23:1];
      end else if (feed_grant) begin
        feed_read      <= 1'b0;
      end

      free_entries <= free_entries - 4'(request_load) + 4'(entry_release);

      if (request_load && (request_remaining <= 10'(request_count)) && (request_sweeps == 6'd1))
        request_active <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (pass_begin) begin
      request_start     <= first_start(engine_mode);
      request_position  <= first_start(engine_mode);
      request_remaining <= sweep_length(engine_mode);
      request_sweeps    <= engine_search ? 6'd1 : sweep_total(engine_mode);
    end else if (request_load) begin
      if (request_remaining > 10'(request_count)) begin
        request_position  <= next_position(engine_mode, request_position, request_count);
        request_remaining <= request_remaining - 10'(request_count);
      end else begin
        request_start     <= next_start(engine_mode, request_start);
        request_position  <= next_start(engine_mode, request_start);
        request_remaining <= sweep_length(engine_mode);
        request_sweeps    <= request_sweeps - 6'd1;
      end
    end
  end

  // ==========================================================================
  // Feeder FIFO
  // ==========================================================================

  logic [47:0] fifo_data [FIFO_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  consume_pointer;

  assign data_ready = write_pointer != consume_pointer;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (pass_begin) begin
      write_pointer <= '0;
    end else if (feed_valid) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (feed_valid)
      fifo_data[write_pointer[2:0]] <= feed_data;
  end

  // ==========================================================================
  // Issue to the lanes
  // ==========================================================================

  assign consume_parity  = engine_header[0] ^ consume_position[0];
  assign consume_release = consume_parity || (issue_count < 11'd2) || wrap_point(engine_mode, consume_position);
  assign residual_step   = (pass_number != 3'd1) && !engine_search;
  assign residual_tail   = consume_position >= 11'(frame_n(engine_mode));

  // Tail positions of the residual share the tail port with the output
  // path, which wins. An output read in the issue cycle holds the issue.
  assign tail_conflict = residual_step && residual_tail && output_tail_read;

  assign header_read          = issue_step && residual_step && !residual_tail;
  assign header_read_position = consume_position[9:0];
  assign residual_tail_read   = issue_step && residual_step && residual_tail;
  assign residual_tail_index  = 9'(consume_position - 11'(frame_n(engine_mode)));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      consume_pointer <= '0;
    end else if (pass_begin) begin
      consume_pointer <= '0;
    end else if (issue_step && consume_release) begin
      consume_pointer <= consume_pointer + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (pass_begin) begin
      consume_start    <= first_start(engine_mode);
      consume_position <= first_start(engine_mode);
    end else if (issue_capture) begin
      consume_start    <= next_start(engine_mode, consume_start);
      consume_position <= next_start(engine_mode, consume_start);
    end else if (issue_step) begin
      consume_position <= next_position(engine_mode, consume_position, 2'd1);
    end
  end

  // ==========================================================================
  // Residual pipeline
  // ==========================================================================

  // Stage 3 meets the header rebuild or tail word read at issue. The
  // residual is sat(r - rnd(b, 4), 12) per part, and b is zero in pass 1.

  logic [3:1]         stage_valid;
  logic [3:1]         stage_fill;
  logic [3:1]         stage_capture;
  logic [3:1]         stage_residual;
  logic [3:1]         stage_tail;
  logic [23:0]        stage_sample [3:1];
  logic [47:0]        issue_pair;

  assign issue_pair    = fifo_data[consume_pointer[2:0]];
  assign entry_release = issue_step && consume_release;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid   <= '0;
      stage_fill    <= '0;
      stage_capture <= '0;
    end else if (engine_abort) begin
      stage_valid   <= '0;
      stage_fill    <= '0;
      stage_capture <= '0;
    end else begin
      stage_valid   <= {stage_valid[2:1], issue_step};
      stage_fill    <= {stage_fill[2:1], issue_fill};
      stage_capture <= {stage_capture[2:1], issue_capture};
    end
  end

  always_ff @(posedge clock) begin
    stage_residual  <= {stage_residual[2:1], residual_step};
    stage_tail      <= {stage_tail[2:1], residual_tail};
    stage_sample[1] <= consume_parity ? issue_pair[47:24] : issue_pair[23:0];
    stage_sample[2] <= stage_sample[1];
    stage_sample[3] <= stage_sample[2];
  end

  // Rounded rebuild
  function automatic logic signed [12:0] round_rebuild(input logic signed [15:0] value);
    logic signed [16:0] biased;
    biased = 17'(value) + 17'sd8 - 17'(value[15]);
    return biased[16:4];
  endfunction

  logic               round_valid;
  logic               round_fill;
  logic               round_capture;
  logic signed [11:0] round_sample_i;
  logic signed [11:0] round_sample_q;
  logic signed [12:0] round_rebuild_i;
  logic signed [12:0] round_rebuild_q;
  logic [31:0]        rebuild_word;

  assign rebuild_word = stage_tail[3] ? residual_tail_data : header_read_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      round_valid   <= 1'b0;
      round_fill    <= 1'b0;
      round_capture <= 1'b0;
    end else if (engine_abort) begin
      round_valid   <= 1'b0;
      round_fill    <= 1'b0;
      round_capture <= 1'b0;
    end else begin
      round_valid   <= stage_valid[3];
      round_fill    <= stage_fill[3];
      round_capture <= stage_capture[3];
    end
  end

  always_ff @(posedge clock) begin
    if (stage_valid[3]) begin
      round_sample_i  <= stage_sample[3][23:12];
      round_sample_q  <= stage_sample[3][11:0];
      round_rebuild_i <= stage_residual[3] ? round_rebuild(rebuild_word[31:16]) : '0;
      round_rebuild_q <= stage_residual[3] ? round_rebuild(rebuild_word[15:0])  : '0;
    end
  end

  // Residual
  function automatic logic [11:0] residual(input logic signed [11:0] sample,
                                           input logic signed [12:0] rounded);
    logic signed [13:0] difference;
    difference = 14'(sample) - 14'(rounded);
    if (difference > 14'sd2047)
      return 12'h7ff;
    else if (difference < -14'sd2048)
      return 12'h800;
    return difference[11:0];
  endfunction

  // ==========================================================================
  // Lane commands
  // ==========================================================================

  // These registers feed the broadcast registers in every lane column.
  // The lanes act on a command two cycles after it is loaded here.

  logic        lane_sample_valid;
  logic [11:0] lane_sample_i;
  logic [11:0] lane_sample_q;
  logic        lane_fill;
  logic        lane_capture;
  logic        lane_rebuild;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_sample_valid <= 1'b0;
      lane_fill         <= 1'b0;
      lane_capture      <= 1'b0;
      lane_rebuild      <= 1'b0;
    end else if (engine_abort) begin
      lane_sample_valid <= 1'b0;
      lane_fill         <= 1'b0;
      lane_capture      <= 1'b0;
      lane_rebuild      <= 1'b0;
    end else begin
      lane_sample_valid <= round_valid;
      lane_fill         <= round_fill;
      lane_capture      <= round_capture;
      if (!rebuild_stall)
        lane_rebuild <= engine_state == ENGINE_REBUILD;
    end
  end

  always_ff @(posedge clock) begin
    if (round_valid) begin
      lane_sample_i <= residual(round_sample_i, round_rebuild_i);
      lane_sample_q <= residual(round_sample_q, round_rebuild_q);
    end
  end

  // ==========================================================================
  // Chip source
  // ==========================================================================

  // These copies follow the lane broadcast registers, so the generator
  // steps with the chip chain. PN595 sweeps feed LANES-1 invalid chips
  // after the 595 real ones, which leaves c[0] in lane 0 for the next sweep.

  logic       chip_shift;
  logic       capture_seen;
  logic [9:0] chip_count;
  logic       chip_bit;
  logic       chip_valid;
  logic       chip_restart;

  assign chip_restart = (engine_mode == MODE_PN595) && chip_shift && (chip_count == 10'(SEARCH_LENGTH - 1));
  assign chip_valid   = (engine_mode != MODE_PN595) || (chip_count < 10'(FRAME_NC_PN595));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_shift   <= 1'b0;
      capture_seen <= 1'b0;
    end else if (engine_abort) begin
      chip_shift   <= 1'b0;
      capture_seen <= 1'b0;
    end else begin
      chip_shift   <= lane_sample_valid || lane_fill;
      capture_seen <= lane_capture;
    end
  end

  always_ff @(posedge clock) begin
    if (pass_begin && !fill_skipped)
      chip_count <= 10'(FRAME_NC_PN595);
    else if (chip_restart)
      chip_count <= '0;
    else if (chip_shift)
      chip_count <= chip_count + 10'd1;
  end

  pn_generator u_chip_generator (
    .clock   (clock),
    .mode    (engine_mode),
    .start   ((pass_begin && !fill_skipped) || chip_restart),
    .advance (chip_shift),
    .chip    (chip_bit)
  );

  // ==========================================================================
  // Lane array
  // ==========================================================================

  logic        lane_enable;
  logic        array_busy;
  logic        array_busy_seen;
  logic        peak_drain;
  logic        peak_load;
  logic [15:0] load_tap_i;
  logic [15:0] load_tap_q;
  logic [9:0]  load_tap_delay;
  logic [21:0] result_i;
  logic [21:0] result_q;
  logic [21:0] rebuild_sum_i;
  logic [21:0] rebuild_sum_q;

  // The lanes are clocked while a command is here or in their own
  // registers, and stopped for a rebuild stall.
  assign array_busy  = lane_sample_valid || lane_fill || lane_capture || lane_rebuild || peak_drain || peak_load;
  assign lane_enable = (array_busy || array_busy_seen) && !rebuild_stall;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      array_busy_seen <= 1'b0;
    else if (!rebuild_stall)
      array_busy_seen <= array_busy;
  end

  lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .clock_enable   (lane_enable),
    .mode           (engine_mode),
    .sample_valid   (lane_sample_valid),
    .sample_i       (lane_sample_i),
    .sample_q       (lane_sample_q),
    .chip_fill      (lane_fill),
    .sweep_capture  (lane_capture),
    .result_drain   (peak_drain),
    .tap_load       (peak_load),
    .rebuild_step   (lane_rebuild),
    .chip           (chip_bit),
    .chip_valid     (chip_valid),
    .load_tap_i     (load_tap_i),
    .load_tap_q     (load_tap_q),
    .load_tap_delay (load_tap_delay),
    .result_i       (result_i),
    .result_q       (result_q),
    .rebuild_sum_i  (rebuild_sum_i),
    .rebuild_sum_q  (rebuild_sum_q)
  );

  // ==========================================================================
  // Peak search
  // ==========================================================================

  peak_search #(
    .LANES (LANES)
  ) u_peak_search (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .begin_pass      (pass_begin),
    .pass_abort      (engine_abort),
    .mode            (engine_mode),
    .search          (engine_search),
    .look_back       (engine_look_back),
    .residual        (pass_number != 3'd1),
    .threshold       (engine_search ? search_threshold : cfg_tap_threshold),
    .first_candidate (search_first),
    .capture         (capture_seen),
    .result_i        (result_i),
    .result_q        (result_q),
    .drain           (peak_drain),
    .load            (peak_load),
    .load_tap_i      (load_tap_i),
    .load_tap_q      (load_tap_q),
    .load_tap_delay  (load_tap_delay),
    .tap_read        (tap_read),
    .tap_read_lag    (tap_read_lag),
    .tap_read_data   (tap_read_data),
    .tap_write       (tap_write),
    .tap_write_lag   (tap_write_lag),
    .tap_write_data  (tap_write_data),
    .done            (peak_done),
    .found           (peak_found),
    .kept_count      (peak_kept),
    .peak_lag        (peak_lag),
    .peak_magnitude  (peak_magnitude),
    .precursor_shift (peak_shift),
    .precursor_done  (peak_shift_done)
  );

  // ==========================================================================
  // Rebuild output
  // ==========================================================================

  // Lane 0 holds the sum of position m after step m + LANES-1. Header
  // positions go to the header rebuild, the rest to the frame's tail half.

  logic       rebuild_acting;
  logic       rebuild_output;
  logic       rebuild_accept;

  function automatic logic [15:0] saturate_rebuild(input logic signed [21:0] value);
    if (value > 22'sd32767)
      return 16'h7fff;
    else if (value < -22'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  assign rebuild_write  = rebuild_output && (rebuild_count >= 11'(LANES - 1));
  assign rebuild_data   = {saturate_rebuild(rebuild_sum_i), saturate_rebuild(rebuild_sum_q)};
  assign rebuild_accept = rebuild_output && !rebuild_stall;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rebuild_acting <= 1'b0;
      rebuild_output <= 1'b0;
    end else if (engine_abort) begin
      rebuild_acting <= 1'b0;
      rebuild_output <= 1'b0;
    end else if (!rebuild_stall) begin
      rebuild_acting <= lane_rebuild;
      rebuild_output <= rebuild_acting;
    end
  end

  always_ff @(posedge clock) begin
    if (pass_begin) begin
      rebuild_count <= '0;
      rebuild_tail  <= 1'b0;
      rebuild_index <= '0;
    end else if (rebuild_accept) begin
      rebuild_count <= rebuild_count + 11'd1;
      if (rebuild_write) begin
        if (!rebuild_tail && (rebuild_index == 10'(frame_n(engine_mode) - 1))) begin
          rebuild_tail  <= 1'b1;
          rebuild_index <= '0;
        end else begin
          rebuild_index <= rebuild_index + 10'd1;
        end
      end
    end
  end

endmodule
