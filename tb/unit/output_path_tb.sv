// ============================================================================
// output_path_tb.sv
// Unit testbench for the output path
// ============================================================================

`timescale 1ns / 1ps

module output_path_tb;

  import facade_fsd_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Sample numbers in the testbench count from 0 at the first strobe. The
  // index seen by the unit starts near the top of its 24-bit range, so it
  // wraps in the middle of the run.
  localparam int START_INDEX  = 24'hFFFFFF - 20000 + 1;
  localparam int TAIL_LATENCY = 4;
  localparam int FRAME_COUNT  = 7;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;

  logic        sample_strobe = 1'b0;
  logic [23:0] sample_index = '0;
  logic        out_read;
  logic [23:0] out_read_index;
  logic        out_read_valid = 1'b0;
  logic [23:0] out_read_data = '0;
  logic        tail_read;
  logic        tail_read_half;
  logic [8:0]  tail_read_index;
  logic        tail_read_valid = 1'b0;
  logic [31:0] tail_read_data = '0;

  logic        descriptor_push = 1'b0;
  logic [23:0] descriptor_header = '0;
  logic [1:0]  descriptor_mode = '0;
  logic [2:0]  descriptor_passes = '0;
  logic [4:0]  descriptor_kept = '0;
  logic [9:0]  descriptor_peak_lag = '0;
  logic [16:0] descriptor_peak_magnitude = '0;
  logic        descriptor_half = 1'b0;
  logic        descriptor_single_carrier = 1'b0;
  logic [11:0] descriptor_sequence = '0;

  logic [23:0] head_header;
  logic [1:0]  head_mode;
  logic [2:0]  head_passes;
  logic [4:0]  head_kept;
  logic [9:0]  head_peak_lag;
  logic [16:0] head_peak_magnitude;
  logic        head_half;
  logic        head_single_carrier;
  logic [11:0] head_sequence;

  logic        frame_event;
  logic        system_event;
  logic        symbol_valid;
  logic [4:0]  symbol_index;

  logic        packet_valid = 1'b0;
  logic [31:0] packet_word = '0;
  logic        packet_accept;

  logic        eq_strobe;
  logic        eq_ctrl;
  logic [15:0] eq_i;
  logic [15:0] eq_q;

  always #5 clock = ~clock;

  output_path u_dut (.*);

  // ==========================================================================
  // Frame schedule
  // ==========================================================================

  typedef struct {
    int          header;
    logic [1:0]  mode;
    logic        single_carrier;
    logic        half;
    logic [2:0]  passes;
    logic [4:0]  kept;
    logic [9:0]  peak_lag;
    logic [16:0] peak_magnitude;
    logic [11:0] frame_sequence;
    int          push_sample;
    int          number;
  } frame_record;

  frame_record schedule [FRAME_COUNT];
  frame_record queue [$];
  int        last_sample;

  // Back-to-back PN945, a gap, PN420 with a PN945 header starting 300
  // samples before the end of the PN420 frame, then PN595.
  task automatic make_schedule();
    int          headers [FRAME_COUNT];
    logic [1:0]  modes [FRAME_COUNT];
    logic        carriers [FRAME_COUNT];
    headers[0] = 100;
    modes[0] = MODE_PN945;
    carriers[0] = 1'b1;
    headers[1] = headers[0] + FRAME_F_PN945;
    modes[1] = MODE_PN945;
    carriers[1] = 1'b1;
    headers[2] = headers[1] + FRAME_F_PN945 + 2000;
    modes[2] = MODE_PN420;
    carriers[2] = 1'b0;
    headers[3] = headers[2] + FRAME_F_PN420;
    modes[3] = MODE_PN420;
    carriers[3] = 1'b1;
    headers[4] = headers[3] + FRAME_F_PN420 - 300;
    modes[4] = MODE_PN945;
    carriers[4] = 1'b1;
    headers[5] = headers[4] + FRAME_F_PN945 + 500;
    modes[5] = MODE_PN595;
    carriers[5] = 1'b1;
    headers[6] = headers[5] + FRAME_F_PN595;
    modes[6] = MODE_PN595;
    carriers[6] = 1'b0;

    for (int frame = 0; frame < FRAME_COUNT; frame++) begin
      schedule[frame].header         = headers[frame];
      schedule[frame].mode           = modes[frame];
      schedule[frame].single_carrier = carriers[frame];
      schedule[frame].half           = frame[0];
      schedule[frame].passes         = 3'($urandom_range(1, 3));
      schedule[frame].kept           = 5'($urandom_range(1, 16));
      schedule[frame].peak_lag       = 10'($urandom_range(0, 510));
      schedule[frame].peak_magnitude = 17'($urandom);
      schedule[frame].frame_sequence = 12'(frame + 4090);
      schedule[frame].push_sample    = headers[frame] + frame_f(modes[frame]) + frame_c(modes[frame]) - 1;
      schedule[frame].number         = frame;
    end
    last_sample = headers[FRAME_COUNT - 1] + FRAME_F_PN595 + OUTPUT_DELAY + 20;
  endtask

  // ==========================================================================
  // Stored data
  // ==========================================================================

  function automatic logic [23:0] history_value(input int sample);
    logic [63:0] mix;
    mix = 64'(sample) * 64'h9E3779B97F4A7C15;
    if (sample % 37 == 0) begin
      return {12'h800, 12'h7ff};
    end
    if (sample % 41 == 0) begin
      return {12'h7ff, 12'h800};
    end
    return mix[47:24];
  endfunction

  logic [31:0] tail_table [2][512];

  function automatic logic [15:0] reference_part(input logic [11:0] sample, input logic [15:0] tail);
    int value;
    value = 16 * int'($signed(sample)) - int'($signed(tail));
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  // ==========================================================================
  // Expected activity by cycle
  // ==========================================================================

  logic [31:0] expect_body [int];
  logic [31:0] expect_packet [int];
  int          expect_frame_event [int];
  int          expect_system_event [int];
  logic [4:0]  expect_symbol [int];
  logic [23:0] expect_out_read [int];
  logic [9:0]  expect_tail_read [int];
  logic [23:0] history_return [int];
  logic [31:0] tail_return [int];

  // Sample fetched at the previous strobe
  bit          pending_send = 0;
  logic [31:0] pending_value;
  bit          pending_last = 0;
  bit          pending_first = 0;
  bit          pending_system = 0;
  bit          pending_symbol = 0;
  logic [4:0]  pending_symbol_index;
  int          pending_frame;

  int errors = 0;
  int body_sent = 0;
  int packets_sent = 0;
  int saturated = 0;
  int cycle = 0;

  task automatic report(input string message);
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // Reference of one strobe: decide the fetched sample, then fetch the next
  task automatic strobe_reference(input int sample);
    int          fetch;
    int          offset;
    frame_record   head;
    logic [23:0] stored;
    logic [31:0] tail;

    if (pending_send) begin
      expect_body[cycle + 3] = pending_value;
      body_sent++;
      if (pending_symbol) begin
        expect_symbol[cycle + 3] = pending_symbol_index;
      end
      if (pending_first) begin
        expect_frame_event[cycle + 1] = pending_frame;
      end
      if (pending_system) begin
        expect_system_event[cycle + 1] = pending_frame;
      end
      if (pending_last) begin
        void'(queue.pop_front());
      end
    end

    pending_send = 0;
    fetch = sample - (OUTPUT_DELAY - 1);
    if (queue.size() == 0) begin
      return;
    end
    head   = queue[0];
    offset = fetch - head.header - frame_n(head.mode);
    if (offset < 0 || offset >= FRAME_BODY) begin
      return;
    end

    stored = history_value(fetch);
    tail   = (offset < frame_l(head.mode)) ? tail_table[head.half][offset] : 32'd0;
    expect_out_read[cycle + 3] = 24'(START_INDEX + fetch);
    if (offset < frame_l(head.mode)) begin
      expect_tail_read[cycle + 3] = {head.half, 9'(offset)};
    end

    pending_send         = 1;
    pending_value        = {reference_part(stored[23:12], tail[31:16]),
                            reference_part(stored[11:0], tail[15:0])};
    pending_last         = (offset == FRAME_BODY - 1);
    pending_first        = (offset == 0);
    pending_system       = head.single_carrier && (offset == 37);
    pending_symbol       = head.single_carrier && (offset >= 4) && (offset <= 35);
    pending_symbol_index = 5'(offset - 4);
    pending_frame        = head.number;
    if ((16 * int'($signed(stored[23:12])) - int'($signed(tail[31:16]))) != int'($signed(pending_value[31:16]))) begin
      saturated++;
    end
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  int          sample = 0;
  int          next_strobe = 20;
  int          push_cycle = -1;
  int          push_frame = 0;
  logic [31:0] source_word = 32'h1000_0000;
  bit          accepted = 0;
  bit          done = 0;

  always @(negedge clock) begin
    if (reset_n && !done) begin
      cycle++;

      // Body samples and packet words
      if (expect_body.exists(cycle) && expect_packet.exists(cycle)) begin
        report("body sample and packet word expected in one cycle");
      end
      if (expect_body.exists(cycle)) begin
        if (eq_strobe !== 1'b1 || eq_ctrl !== 1'b0 || {eq_i, eq_q} !== expect_body[cycle]) begin
          report($sformatf("expected body %08h, got strobe %b ctrl %b %04h %04h",
                           expect_body[cycle], eq_strobe, eq_ctrl, eq_i, eq_q));
        end
      end else if (expect_packet.exists(cycle)) begin
        if (eq_strobe !== 1'b1 || eq_ctrl !== 1'b1 || {eq_i, eq_q} !== expect_packet[cycle]) begin
          report($sformatf("expected packet word %08h, got strobe %b ctrl %b %04h %04h",
                           expect_packet[cycle], eq_strobe, eq_ctrl, eq_i, eq_q));
        end
      end else if (eq_strobe !== 1'b0 || eq_ctrl !== 1'b0 || eq_i !== '0 || eq_q !== '0) begin
        report($sformatf("expected an idle link, got strobe %b ctrl %b %04h %04h",
                         eq_strobe, eq_ctrl, eq_i, eq_q));
      end

      // Events for the packet logic and the Walsh correlator
      if (frame_event !== expect_frame_event.exists(cycle)) begin
        report($sformatf("frame event %b", frame_event));
      end else if (frame_event) begin
        if (head_header !== 24'(START_INDEX + schedule[expect_frame_event[cycle]].header)
            || head_mode !== schedule[expect_frame_event[cycle]].mode
            || head_passes !== schedule[expect_frame_event[cycle]].passes
            || head_kept !== schedule[expect_frame_event[cycle]].kept
            || head_peak_lag !== schedule[expect_frame_event[cycle]].peak_lag
            || head_peak_magnitude !== schedule[expect_frame_event[cycle]].peak_magnitude
            || head_half !== schedule[expect_frame_event[cycle]].half
            || head_single_carrier !== schedule[expect_frame_event[cycle]].single_carrier
            || head_sequence !== schedule[expect_frame_event[cycle]].frame_sequence) begin
          report("head descriptor does not match the frame of the event");
        end
      end
      if (system_event !== expect_system_event.exists(cycle)) begin
        report($sformatf("system event %b", system_event));
      end
      if (symbol_valid !== expect_symbol.exists(cycle)) begin
        report($sformatf("symbol valid %b", symbol_valid));
      end else if (symbol_valid && symbol_index !== expect_symbol[cycle]) begin
        report($sformatf("symbol index %0d, expected %0d", symbol_index, expect_symbol[cycle]));
      end

      // Reads
      if (out_read !== expect_out_read.exists(cycle)) begin
        report($sformatf("history read %b", out_read));
      end else if (out_read) begin
        if (out_read_index !== expect_out_read[cycle]) begin
          report($sformatf("history read of %06h, expected %06h", out_read_index, expect_out_read[cycle]));
        end
        history_return[cycle + $urandom_range(1, 6)] = history_value(int'(24'(out_read_index - 24'(START_INDEX))));
      end
      if (tail_read !== expect_tail_read.exists(cycle)) begin
        report($sformatf("tail read %b", tail_read));
      end else if (tail_read) begin
        if ({tail_read_half, tail_read_index} !== expect_tail_read[cycle]) begin
          report($sformatf("tail read %b %0d, expected %03h", tail_read_half, tail_read_index,
                           expect_tail_read[cycle]));
        end
        tail_return[cycle + TAIL_LATENCY] = tail_table[tail_read_half][tail_read_index];
      end

      // Inputs for this cycle
      out_read_valid  = history_return.exists(cycle);
      out_read_data   = out_read_valid ? history_return[cycle] : 24'($urandom);
      tail_read_valid = tail_return.exists(cycle);
      tail_read_data  = tail_read_valid ? tail_return[cycle] : $urandom;

      sample_strobe = 1'b0;
      sample_index  = 24'($urandom);
      if (cycle == next_strobe) begin
        sample_strobe = 1'b1;
        sample_index  = 24'(START_INDEX + sample);
        strobe_reference(sample);
        if (push_frame < FRAME_COUNT && sample == schedule[push_frame].push_sample) begin
          push_cycle = cycle + $urandom_range(1, 8);
        end
        sample++;
        next_strobe = cycle + (($urandom_range(0, 3) == 0) ? $urandom_range(16, 24) : 15);
        if (sample > last_sample) begin
          done = 1;
        end
      end

      descriptor_push           = 1'b0;
      descriptor_header         = 24'($urandom);
      descriptor_mode           = 2'($urandom);
      descriptor_passes         = 3'($urandom);
      descriptor_kept           = 5'($urandom);
      descriptor_peak_lag       = 10'($urandom);
      descriptor_peak_magnitude = 17'($urandom);
      descriptor_half           = 1'($urandom);
      descriptor_single_carrier = 1'($urandom);
      descriptor_sequence       = 12'($urandom);
      if (cycle == push_cycle) begin
        descriptor_push           = 1'b1;
        descriptor_header         = 24'(START_INDEX + schedule[push_frame].header);
        descriptor_mode           = schedule[push_frame].mode;
        descriptor_passes         = schedule[push_frame].passes;
        descriptor_kept           = schedule[push_frame].kept;
        descriptor_peak_lag       = schedule[push_frame].peak_lag;
        descriptor_peak_magnitude = schedule[push_frame].peak_magnitude;
        descriptor_half           = schedule[push_frame].half;
        descriptor_single_carrier = schedule[push_frame].single_carrier;
        descriptor_sequence       = schedule[push_frame].frame_sequence;
        for (int index = 0; index < 512; index++) begin
          tail_table[schedule[push_frame].half][index] = $urandom;
        end
        queue.push_back(schedule[push_frame]);
        push_frame++;
      end

      // Packet source, held until accepted at the edge
      if (accepted) begin
        source_word++;
        packet_valid = 1'b0;
      end
      if (!packet_valid) begin
        packet_valid = ($urandom_range(0, 9) < 6);
      end
      packet_word = packet_valid ? source_word : $urandom;
      #1;
      accepted = packet_accept;
      if (accepted) begin
        if (expect_body.exists(cycle + 1)) begin
          report("packet word accepted in a body cycle");
        end
        expect_packet[cycle + 1] = source_word;
        packets_sent++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    make_schedule();
    repeat (3) @(negedge clock);
    if (eq_strobe !== 1'b0 || eq_ctrl !== 1'b0 || eq_i !== '0 || eq_q !== '0
        || out_read !== 1'b0 || tail_read !== 1'b0 || frame_event !== 1'b0
        || system_event !== 1'b0 || symbol_valid !== 1'b0) begin
      $display("outputs unknown or active in reset");
      errors++;
    end
    reset_n = 1'b1;

    wait (done);
    repeat (10) @(posedge clock);
    if (push_frame != FRAME_COUNT || queue.size() != 0) begin
      $display("%0d of %0d descriptors pushed, %0d left in the reference queue",
               push_frame, FRAME_COUNT, queue.size());
      errors++;
    end

    $display("%0d samples, %0d body samples (%0d saturated), %0d packet words, %0d cycles",
             sample, body_sent, saturated, packets_sent, cycle);
    if (errors == 0) begin
      $display("PASS output_path_tb");
    end else begin
      $display("FAIL output_path_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
