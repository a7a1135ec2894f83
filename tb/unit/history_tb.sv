// ============================================================================
// history_tb.sv
// Unit testbench for the history and its SRAMs
// ============================================================================

`timescale 1ns / 1ps

module history_tb;

  localparam int          FIRST_SAMPLES  = 12000;
  localparam int          SECOND_SAMPLES = 14000;
  localparam logic [23:0] SECOND_START   = 24'hFFFFFF - 24'd6999;
  localparam int          DEPTH          = 5120;
  localparam int          OUT_DEADLINE   = 6;
  localparam int          RETURN_LATENCY = 3;

  logic        clock = 1'b0;
  logic        reset_n = 1'b1;

  logic        sample_strobe = 1'b0;
  logic [23:0] sample_index = '0;
  logic [23:0] sample_data = '0;

  logic        out_read = 1'b0;
  logic [23:0] out_read_index = '0;
  logic        out_read_valid;
  logic [23:0] out_read_data;

  logic        acq_read = 1'b0;
  logic [23:0] acq_read_index = '0;
  logic        acq_read_grant;
  logic        acq_read_valid;
  logic [23:0] acq_read_data;

  logic        feed_read = 1'b0;
  logic [22:0] feed_read_pair = '0;
  logic        feed_grant;
  logic        feed_valid;
  logic [47:0] feed_data;

  logic        enable       [5];
  logic        write_enable [5];
  logic [8:0]  address      [5];
  logic [63:0] write_data   [5];
  logic [63:0] write_mask   [5];
  logic [63:0] read_data    [5];

  always #5 clock = ~clock;

  // ==========================================================================
  // Design
  // ==========================================================================

  history u_dut (
    .clock                  (clock),
    .reset_n                (reset_n),
    .sample_strobe          (sample_strobe),
    .sample_index           (sample_index),
    .sample_data            (sample_data),
    .out_read               (out_read),
    .out_read_index         (out_read_index),
    .out_read_valid         (out_read_valid),
    .out_read_data          (out_read_data),
    .acq_read               (acq_read),
    .acq_read_index         (acq_read_index),
    .acq_read_grant         (acq_read_grant),
    .acq_read_valid         (acq_read_valid),
    .acq_read_data          (acq_read_data),
    .feed_read              (feed_read),
    .feed_read_pair         (feed_read_pair),
    .feed_grant             (feed_grant),
    .feed_valid             (feed_valid),
    .feed_data              (feed_data),
    .history_0_enable       (enable[0]),
    .history_0_write_enable (write_enable[0]),
    .history_0_address      (address[0]),
    .history_0_write_data   (write_data[0]),
    .history_0_write_mask   (write_mask[0]),
    .history_0_read_data    (read_data[0]),
    .history_1_enable       (enable[1]),
    .history_1_write_enable (write_enable[1]),
    .history_1_address      (address[1]),
    .history_1_write_data   (write_data[1]),
    .history_1_write_mask   (write_mask[1]),
    .history_1_read_data    (read_data[1]),
    .history_2_enable       (enable[2]),
    .history_2_write_enable (write_enable[2]),
    .history_2_address      (address[2]),
    .history_2_write_data   (write_data[2]),
    .history_2_write_mask   (write_mask[2]),
    .history_2_read_data    (read_data[2]),
    .history_3_enable       (enable[3]),
    .history_3_write_enable (write_enable[3]),
    .history_3_address      (address[3]),
    .history_3_write_data   (write_data[3]),
    .history_3_write_mask   (write_mask[3]),
    .history_3_read_data    (read_data[3]),
    .history_4_enable       (enable[4]),
    .history_4_write_enable (write_enable[4]),
    .history_4_address      (address[4]),
    .history_4_write_data   (write_data[4]),
    .history_4_write_mask   (write_mask[4]),
    .history_4_read_data    (read_data[4])
  );

  sram_512x64 u_history_0 (.clock(clock), .scan_en(1'b0), .enable(enable[0]), .write_enable(write_enable[0]),
                           .address(address[0]), .write_data(write_data[0]), .write_mask(write_mask[0]),
                           .read_data(read_data[0]));
  sram_512x64 u_history_1 (.clock(clock), .scan_en(1'b0), .enable(enable[1]), .write_enable(write_enable[1]),
                           .address(address[1]), .write_data(write_data[1]), .write_mask(write_mask[1]),
                           .read_data(read_data[1]));
  sram_512x64 u_history_2 (.clock(clock), .scan_en(1'b0), .enable(enable[2]), .write_enable(write_enable[2]),
                           .address(address[2]), .write_data(write_data[2]), .write_mask(write_mask[2]),
                           .read_data(read_data[2]));
  sram_512x64 u_history_3 (.clock(clock), .scan_en(1'b0), .enable(enable[3]), .write_enable(write_enable[3]),
                           .address(address[3]), .write_data(write_data[3]), .write_mask(write_mask[3]),
                           .read_data(read_data[3]));
  sram_512x64 u_history_4 (.clock(clock), .scan_en(1'b0), .enable(enable[4]), .write_enable(write_enable[4]),
                           .address(address[4]), .write_data(write_data[4]), .write_mask(write_mask[4]),
                           .read_data(read_data[4]));

  // ==========================================================================
  // Reference history
  // ==========================================================================

  logic [23:0] stored [int];
  logic [23:0] newest = '0;
  int          count = 0;
  longint      cycle = 0;
  int          errors = 0;
  int          checked_out = 0;
  int          checked_acq = 0;
  int          checked_feed = 0;
  int          zero_reads = 0;
  longint      out_latency_most = 0;
  longint      feed_busy_cycles = 0;

  function automatic logic [23:0] expected(input logic [23:0] index);
    logic [23:0] age;
    age = newest - index;
    if ((count > 0) && (int'(age) < count))
      return stored[int'(index)];
    return '0;
  endfunction

  typedef struct {
    longint      due;
    logic [47:0] data;
  } expectation_t;

  expectation_t out_queue [$];
  expectation_t acq_queue [$];
  expectation_t feed_queue [$];
  longint       out_request_cycle [$];

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic        running = 1'b0;
  int          samples_left = 0;
  int          wait_cycles = 0;
  int          out_delay = -1;
  int          acq_reads_left = 0;
  int          acq_delay = -1;
  int          feed_left = 0;
  int          feed_pause = 0;

  function automatic logic [23:0] pick_index(input logic [23:0] base);
    int choice;
    choice = $urandom_range(0, 19);
    if (choice < 10)
      return base - 24'd4999;
    else if (choice < 12)
      return base + 24'($urandom_range(1, 3));
    else if (choice < 14)
      return base - 24'($urandom_range(5115, 5125));
    else
      return base - 24'($urandom_range(0, 5200));
  endfunction

  always @(posedge clock) begin
    cycle <= cycle + 1;
    sample_strobe <= 1'b0;
    out_read <= 1'b0;

    if (running) begin
      // Sample strobes
      if (wait_cycles == 0 && samples_left > 0) begin
        sample_strobe <= 1'b1;
        sample_index  <= sample_index + 24'd1;
        sample_data   <= 24'($urandom);
        samples_left  <= samples_left - 1;
        wait_cycles   <= $urandom_range(14, 19);
        out_delay     <= $urandom_range(0, 13);
        acq_delay     <= $urandom_range(0, 8);
      end else if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end

      // One output read a strobe
      if (out_delay == 0) begin
        out_read       <= 1'b1;
        out_read_index <= pick_index(newest);
        out_delay      <= -1;
      end else if (out_delay > 0) begin
        out_delay <= out_delay - 1;
      end

      // Six acquisition reads a strobe, held until granted
      if (acq_delay == 0) begin
        acq_reads_left <= 6;
        acq_delay      <= -1;
      end else if (acq_delay > 0) begin
        acq_delay <= acq_delay - 1;
      end
      if (acq_read && acq_read_grant) begin
        acq_read <= 1'b0;
      end
      if ((!acq_read || acq_read_grant) && acq_reads_left > 0) begin
        acq_read       <= 1'b1;
        acq_read_index <= newest - 24'($urandom_range(0, 1000));
        acq_reads_left <= acq_reads_left - 1;
      end

      // Feeder bursts of consecutive pairs
      if (feed_read && feed_grant) begin
        if (feed_left > 1) begin
          feed_read_pair <= feed_read_pair + 23'd1;
          feed_left      <= feed_left - 1;
        end else begin
          feed_read  <= 1'b0;
          feed_left  <= 0;
          feed_pause <= $urandom_range(0, 40);
        end
      end else if (!feed_read) begin
        if (feed_pause > 0) begin
          feed_pause <= feed_pause - 1;
        end else begin
          feed_read      <= 1'b1;
          feed_read_pair <= 23'((newest - 24'($urandom_range(0, 5300))) >> 1);
          feed_left      <= $urandom_range(20, 700);
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clock) begin
    if (reset_n) begin
      // Requests accepted in this cycle
      if (out_read)
        out_request_cycle.push_back(cycle);
      if (u_dut.out_go)
        out_queue.push_back('{due: cycle + RETURN_LATENCY, data: {24'd0, expected(u_dut.out_index)}});
      if (acq_read && acq_read_grant)
        acq_queue.push_back('{due: cycle + RETURN_LATENCY, data: {24'd0, expected(acq_read_index)}});
      if (feed_read)
        feed_busy_cycles++;
      if (feed_read && feed_grant)
        feed_queue.push_back('{due: cycle + RETURN_LATENCY,
                               data: {expected({feed_read_pair, 1'b1}), expected({feed_read_pair, 1'b0})}});

      // Returns
      if (out_read_valid) begin
        if (out_queue.size() == 0 || out_request_cycle.size() == 0) begin
          $display("ERROR cycle %0d: output data without a request", cycle);
          errors++;
        end else begin
          if (out_queue[0].due != cycle || out_read_data !== out_queue[0].data[23:0]) begin
            $display("ERROR cycle %0d: output read %h, expected %h due %0d", cycle, out_read_data,
                     out_queue[0].data[23:0], out_queue[0].due);
            errors++;
          end
          if (cycle - out_request_cycle[0] > OUT_DEADLINE) begin
            $display("ERROR cycle %0d: output read took %0d cycles", cycle, cycle - out_request_cycle[0]);
            errors++;
          end
          if (cycle - out_request_cycle[0] > out_latency_most)
            out_latency_most = cycle - out_request_cycle[0];
          if (out_read_data == '0)
            zero_reads++;
          void'(out_queue.pop_front());
          void'(out_request_cycle.pop_front());
          checked_out++;
        end
      end
      if (acq_read_valid) begin
        if (acq_queue.size() == 0 || acq_queue[0].due != cycle || acq_read_data !== acq_queue[0].data[23:0]) begin
          $display("ERROR cycle %0d: acquisition read %h", cycle, acq_read_data);
          errors++;
        end
        if (acq_queue.size() > 0)
          void'(acq_queue.pop_front());
        checked_acq++;
      end
      if (feed_valid) begin
        if (feed_queue.size() == 0 || feed_queue[0].due != cycle || feed_data !== feed_queue[0].data) begin
          $display("ERROR cycle %0d: feeder read %h, expected %h", cycle, feed_data,
                   (feed_queue.size() > 0) ? feed_queue[0].data : 48'd0);
          errors++;
        end
        if (feed_queue.size() > 0)
          void'(feed_queue.pop_front());
        checked_feed++;
      end
      if (out_request_cycle.size() > 0 && cycle - out_request_cycle[0] > OUT_DEADLINE) begin
        $display("ERROR cycle %0d: output read never returned", cycle);
        errors++;
        void'(out_request_cycle.pop_front());
      end

      // Reference write, after the reads of this cycle
      if (sample_strobe) begin
        stored[int'(sample_index)] = sample_data;
        newest = sample_index;
        if (count < DEPTH)
          count++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_phase(input logic [23:0] first_index, input int samples);
    @(posedge clock);
    sample_index <= first_index - 24'd1;
    newest       = first_index - 24'd1;
    samples_left <= samples;
    wait_cycles  <= 3;
    running      <= 1'b1;
    @(posedge clock);
    while (samples_left > 0)
      @(posedge clock);
    repeat (40)
      @(posedge clock);
    running   <= 1'b0;
    feed_read <= 1'b0;
    acq_read  <= 1'b0;
    acq_reads_left <= 0;
    acq_delay <= -1;
    out_delay <= -1;
    repeat (10)
      @(posedge clock);
  endtask

  initial begin
    #1 reset_n = 1'b0;
    repeat (4)
      @(posedge clock);
    #2 reset_n = 1'b1;

    // From reset through saturation and overwrite
    run_phase(24'd0, FIRST_SAMPLES);

    // Reset with stale SRAM contents, then across the index wrap
    #2 reset_n = 1'b0;
    stored.delete();
    count = 0;
    repeat (3)
      @(posedge clock);
    #2 reset_n = 1'b1;
    run_phase(SECOND_START, SECOND_SAMPLES);

    if (out_queue.size() != 0 || acq_queue.size() != 0 || feed_queue.size() != 0) begin
      $display("ERROR: %0d/%0d/%0d reads never returned", out_queue.size(), acq_queue.size(), feed_queue.size());
      errors++;
    end
    $display("history_tb: %0d output, %0d acquisition, %0d feeder reads checked, %0d output zeros",
             checked_out, checked_acq, checked_feed, zero_reads);
    $display("history_tb: output read latency at most %0d cycles, feeder granted in %0d of %0d request cycles",
             out_latency_most, checked_feed, feed_busy_cycles);
    if (errors == 0)
      $display("history_tb: PASS");
    else
      $display("history_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
