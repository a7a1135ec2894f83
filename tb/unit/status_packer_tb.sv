// ============================================================================
// status_packer_tb.sv
// Unit testbench for the packet queue and word builder
// ============================================================================

`timescale 1ns / 1ps

module status_packer_tb #(
  parameter int LANES = 16
);

  import facade_fsd_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int FRAMES       = 40;
  localparam int TAPS_LATENCY = 3;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic            clock = 1'b0;
  logic            reset_n = 1'b0;
  logic            scan_en = 1'b0;

  logic            sample_strobe = 1'b0;
  logic            status_strobe = 1'b0;
  logic [23:0]     sample_count = '0;
  logic [7:0]      error_corrupt = '0;
  logic [7:0]      error_unknown = '0;
  logic [7:0]      error_truncated = '0;
  logic            locked = 1'b0;
  logic [1:0]      lock_mode = '0;
  logic [23:0]     last_pass_cycles = '0;

  logic            descriptor_push = 1'b0;
  logic            descriptor_half = 1'b0;
  logic [4:0]      descriptor_kept = '0;
  logic [1:0]      tap_half_valid = '0;
  logic [1:0][1:0] tap_half_mode = '0;

  logic [23:0]     head_header = '0;
  logic [1:0]      head_mode = '0;
  logic [2:0]      head_passes = '0;
  logic [4:0]      head_kept = '0;
  logic [9:0]      head_peak_lag = '0;
  logic [16:0]     head_peak_magnitude = '0;
  logic            head_half = 1'b0;
  logic            head_single_carrier = 1'b0;
  logic [11:0]     head_sequence = '0;

  logic            frame_event = 1'b0;
  logic            system_event = 1'b0;
  logic [5:0]      codeword = '0;
  logic [21:0]     metric = '0;

  logic            taps_read;
  logic            taps_read_half;
  logic [8:0]      taps_read_lag;
  logic            taps_read_grant = 1'b0;
  logic            taps_read_valid = 1'b0;
  logic [31:0]     taps_read_data = '0;

  logic            packet_valid;
  logic [31:0]     packet_word;
  logic            packet_accept = 1'b0;

  always #5 clock = ~clock;

  status_packer #(.LANES(LANES)) u_dut (.*);

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [31:0] tap_memory [2][512];
  logic [31:0] expected [$];
  int          errors = 0;
  int          cycle = 0;
  int          words_out = 0;
  int          packets_frame = 0;
  int          packets_status = 0;
  int          packets_system = 0;
  int          empty_taps = 0;
  int          most_requests = 0;
  int          most_status = 0;

  task automatic report(input string message);
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  function automatic logic [31:0] header_word(input int kind, input int length, input logic [11:0] sequence_number);
    return {8'ha5, 4'(kind), 8'(length), sequence_number};
  endfunction

  // Frame packets as they must leave, with the valid flag held from the
  // event until the taps packet is out
  task automatic expect_frame();
    int taps;
    expected.push_back(header_word(1, 3, head_sequence));
    expected.push_back({3'b000, head_passes, head_mode, head_header});
    expected.push_back({11'b0, head_kept, 6'b0, head_peak_lag});
    expected.push_back({13'b0, head_half, head_single_carrier, head_peak_magnitude});
    taps = tap_half_valid[head_half] ? 2 * int'(head_kept) : 0;
    expected.push_back(header_word(2, taps, head_sequence));
    if (taps != 0) begin
      for (int lag = 0; lag < frame_l(tap_half_mode[head_half]); lag++) begin
        if (tap_memory[head_half][lag] != '0) begin
          expected.push_back(32'(lag));
          expected.push_back(tap_memory[head_half][lag]);
        end
      end
    end else begin
      empty_taps++;
    end
    packets_frame++;
  endtask

  // ==========================================================================
  // Tap store model
  // ==========================================================================

  logic [31:0] taps_return [int];
  int          next_lag = 0;
  int          scan_half = 0;
  int          grant_percent = 80;

  // Kept taps include lags 0 and L-1 and some single-bit values, and every
  // word beyond the window is nonzero, so a scan past L is seen.
  task automatic fill_half(input int half, input logic [1:0] mode, input int kept);
    int length;
    int lag;
    int placed;
    length = frame_l(mode);
    for (int index = 0; index < 512; index++) begin
      tap_memory[half][index] = (index >= length) ? $urandom | 32'h1 : '0;
    end
    placed = 0;
    while (placed < kept) begin
      lag = (placed == 0 && kept > 2) ? 0 : (placed == 1 && kept > 2) ? length - 1 : $urandom_range(0, length - 1);
      if (tap_memory[half][lag] == '0) begin
        tap_memory[half][lag] = ($urandom_range(0, 3) == 0) ? 32'h0000_0001 << $urandom_range(0, 31) : $urandom;
        if (tap_memory[half][lag] == '0) begin
          tap_memory[half][lag] = 32'h8000_0000;
        end
        placed++;
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef enum {
    IDLE,
    WAIT_EVENT,
    WAIT_SYSTEM
  } frame_state;

  frame_state state = IDLE;
  int         frame = 0;
  int         strobes = 0;
  int         strobe_spacing = 15;
  int         next_strobe = 20;
  int         last_strobe = -10;
  int         event_strobe = 0;
  int         status_percent = 30;
  bit         system_frame = 0;
  int         status_stage [int];
  bit         body_slot [int];
  logic [23:0] captured_samples [int];
  logic [23:0] captured_errors [int];
  bit         done = 0;

  always @(negedge clock) begin
    if (reset_n && !done) begin
      cycle++;

      // Tap store: grants and returns in order
      taps_read_valid = taps_return.exists(cycle);
      taps_read_data  = taps_read_valid ? taps_return[cycle] : $urandom;
      taps_read_grant = taps_read && ($urandom_range(0, 99) < grant_percent);
      if (taps_read_grant) begin
        if (int'(taps_read_lag) != next_lag || int'(taps_read_half) != scan_half) begin
          report($sformatf("taps read of half %0d lag %0d, expected half %0d lag %0d",
                           taps_read_half, taps_read_lag, scan_half, next_lag));
        end
        taps_return[cycle + TAPS_LATENCY] = tap_memory[taps_read_half][taps_read_lag];
        next_lag++;
      end

      // Status values move at random cycles
      if ($urandom_range(0, 9) == 0) error_corrupt    = 8'($urandom);
      if ($urandom_range(0, 9) == 0) error_unknown    = 8'($urandom);
      if ($urandom_range(0, 9) == 0) error_truncated  = 8'($urandom);
      if ($urandom_range(0, 9) == 0) locked           = 1'($urandom);
      if ($urandom_range(0, 9) == 0) lock_mode        = 2'($urandom);
      if ($urandom_range(0, 9) == 0) last_pass_cycles = 24'($urandom);

      sample_strobe   = 1'b0;
      status_strobe   = 1'b0;
      frame_event     = 1'b0;
      system_event    = 1'b0;
      descriptor_push = 1'b0;
      descriptor_half = 1'($urandom);
      descriptor_kept = 5'($urandom);

      // Frame and system events one cycle after their strobe
      if (cycle == last_strobe + 1 && strobes == event_strobe) begin
        if (state == WAIT_EVENT) begin
          frame_event = 1'b1;
          expect_frame();
          event_strobe = strobes + 37;
          state = system_frame ? WAIT_SYSTEM : IDLE;
          frame += system_frame ? 0 : 1;
        end else if (state == WAIT_SYSTEM) begin
          system_event = 1'b1;
          expected.push_back(header_word(3, 1, head_sequence));
          expected.push_back({2'b00, metric, 2'b00, codeword});
          packets_system++;
          state = IDLE;
          frame++;
        end
      end

      // Status snapshot points: count at the strobe, errors one cycle
      // later, lock state and pass length two cycles later
      if (status_stage.exists(cycle - 1)) begin
        captured_errors[cycle] = {error_truncated, error_unknown, error_corrupt};
      end
      if (status_stage.exists(cycle - 2)) begin
        expected.push_back(header_word(4, 4, 12'd0));
        expected.push_back({29'b0, locked, lock_mode});
        expected.push_back({8'b0, captured_errors[cycle - 1]});
        expected.push_back({8'b0, captured_samples[cycle - 2]});
        expected.push_back({8'b0, last_pass_cycles});
        packets_status++;
      end

      // Sample strobes
      if (cycle == next_strobe) begin
        sample_strobe = 1'b1;
        sample_count  = sample_count + 24'd1;
        last_strobe   = cycle;
        strobes++;
        if ($urandom_range(0, 99) < status_percent) begin
          status_strobe = 1'b1;
          status_stage[cycle] = 1;
          captured_samples[cycle] = sample_count;
        end
        if ($urandom_range(0, 9) != 0) begin
          body_slot[cycle + 2] = 1;
        end
        next_strobe = cycle + strobe_spacing + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 5) : 0);
      end

      // A new frame once the previous one has left and its scan is over
      if (state == IDLE && frame < FRAMES && !sample_strobe && expected.size() == 0 && !u_dut.loading) begin
        setup_frame();
      end else if (state == IDLE && frame == FRAMES && expected.size() == 0 && strobes > event_strobe + 5) begin
        done = 1;
      end

      // Body cycles take the link first
      #1;
      packet_accept = packet_valid && !body_slot.exists(cycle);
      if (packet_valid === 1'bx) begin
        report("packet valid unknown");
      end
      if (packet_accept) begin
        if (expected.size() == 0) begin
          report($sformatf("unexpected packet word %08h", packet_word));
        end else begin
          if (packet_word !== expected[0]) begin
            report($sformatf("packet word %08h, expected %08h", packet_word, expected[0]));
          end
          void'(expected.pop_front());
        end
        words_out++;
      end
      if (int'(u_dut.request_count) > most_requests) most_requests = int'(u_dut.request_count);
      if (int'(u_dut.status_count) > most_status) most_status = int'(u_dut.status_count);
    end
  end

  // Frame setup with a mix of cases by frame number
  task automatic setup_frame();
    logic [1:0] mode;
    int         kept;
    int         half;
    mode = 2'($urandom_range(1, 3));
    kept = (frame % 4 == 1) ? LANES : $urandom_range(1, LANES);
    half = frame % 2;

    // Frames 8 to 15 are the worst case: 15-cycle strobes, a status
    // request at every strobe and a full taps packet
    strobe_spacing = 15;
    status_percent = (frame >= 8 && frame < 16) ? 100 : 30;
    if (frame >= 8 && frame < 16) begin
      kept = LANES;
      mode = MODE_PN945;
    end

    // Frames 20 to 23 starve the tap scan, so the taps header waits. Status
    // requests are left out there, as the queue is not sized for a scan
    // that never ends.
    grant_percent = (frame >= 20 && frame < 24) ? 5 : 80;
    if (frame >= 20 && frame < 24) begin
      status_percent = 0;
    end

    fill_half(half, mode, kept);
    tap_half_mode[half] = mode;
    tap_half_valid[half] = 1'b1;
    next_lag  = 0;
    scan_half = half;

    descriptor_push = 1'b1;
    descriptor_half = 1'(half);
    descriptor_kept = 5'(kept);

    head_header         = 24'($urandom);
    head_mode           = mode;
    head_passes         = 3'($urandom_range(1, 3));
    head_kept           = 5'(kept);
    head_peak_lag       = 10'($urandom_range(0, 510));
    head_peak_magnitude = 17'($urandom);
    head_half           = 1'(half);
    head_single_carrier = 1'($urandom);
    head_sequence       = 12'($urandom);
    codeword            = 6'($urandom);
    metric              = 22'($urandom);
    system_frame        = head_single_carrier;

    // Some halves are marked invalid before their taps packet, which the
    // block does only when passes start in that half again. The packet
    // must then hold no taps.
    if (frame % 5 == 3 && !(frame >= 20 && frame < 24)) begin
      fork
        begin
          repeat ($urandom_range(20, 200)) @(negedge clock);
          tap_half_valid[half] = 1'b0;
        end
      join_none
    end
    event_strobe = strobes + ((frame >= 20 && frame < 24) ? 3 : $urandom_range(60, 80));
    state = WAIT_EVENT;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (3) @(negedge clock);
    if (packet_valid !== 1'b0 || taps_read !== 1'b0) begin
      $display("outputs unknown or active in reset");
      errors++;
    end
    reset_n = 1'b1;

    fork
      wait (done);
      begin
        repeat (2_000_000) @(negedge clock);
        $display("timeout with %0d words outstanding", expected.size());
        errors++;
      end
    join_any

    $display("LANES %0d: %0d frame, %0d system and %0d status packets, %0d empty taps packets, %0d words",
             LANES, packets_frame, packets_system, packets_status, empty_taps, words_out);
    $display("most requests queued %0d, most status snapshots %0d", most_requests, most_status);
    if (errors == 0) begin
      $display("PASS status_packer_tb");
    end else begin
      $display("FAIL status_packer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
