// ============================================================================
// acquisition_tb.sv
// Front end and acquisition against the reference model
// ============================================================================

`timescale 1ns / 1ps

module acquisition_tb;

  localparam int LANES       = 16;
  localparam int MAX_LINES   = 100000;
  localparam int MAX_SAMPLES = 80000;

  logic        clock = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        fe_strobe = 1'b0;
  logic        fe_ctrl = 1'b0;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;

  always #5 clock = ~clock;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        reset_n;
  logic        sample_strobe;
  logic [23:0] sample_index;
  logic [23:0] sample_data;
  logic [23:0] sample_count;
  logic        packet_valid;
  logic [23:0] packet_word;
  logic        restart_strobe;
  logic        status_strobe;
  logic [4:0]  shadow_write;
  logic [2:0]  staged_control;
  logic [2:0]  staged_passes;
  logic [16:0] staged_tap_threshold;
  logic [23:0] staged_acq_threshold;
  logic [16:0] staged_search_threshold;
  logic [7:0]  error_corrupt;
  logic [7:0]  error_unknown;
  logic [7:0]  error_truncated;
  logic [1:0]  shadow_mode_select;
  logic [1:0]  cfg_mode_select;
  logic        cfg_single_carrier;
  logic [2:0]  cfg_passes;
  logic [16:0] cfg_tap_threshold;
  logic [23:0] cfg_acq_threshold;
  logic [16:0] cfg_search_threshold;
  logic        cfg_mode_changed;
  logic        acq_lock;
  logic [1:0]  acq_mode;
  logic [23:0] acq_header;
  logic        acq_read;
  logic [23:0] acq_read_index;
  logic        acq_read_grant;
  logic        acq_read_valid;
  logic [23:0] acq_read_data;
  logic        out_read = 1'b0;
  logic [23:0] out_read_index = '0;
  logic        out_read_valid;
  logic [23:0] out_read_data;
  logic        feed_read = 1'b0;
  logic [22:0] feed_read_pair = '0;
  logic        feed_grant;
  logic        feed_valid;
  logic [47:0] feed_data;
  logic        locked = 1'b0;
  logic        working_load;

  logic        enable       [5];
  logic        write_enable [5];
  logic [8:0]  address      [5];
  logic [63:0] write_data   [5];
  logic [63:0] write_mask   [5];
  logic [63:0] read_data    [5];

  reset_sync u_reset_sync (
    .clock       (clock),
    .reset_in_n  (rst_core_n),
    .test_mode   (1'b0),
    .reset_out_n (reset_n)
  );

  input_port u_input_port (
    .clock         (clock),
    .reset_n       (reset_n),
    .fe_strobe     (fe_strobe),
    .fe_ctrl       (fe_ctrl),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .sample_strobe (sample_strobe),
    .sample_index  (sample_index),
    .sample_data   (sample_data),
    .sample_count  (sample_count),
    .packet_valid  (packet_valid),
    .packet_word   (packet_word)
  );

  packet_decoder u_packet_decoder (
    .clock                   (clock),
    .reset_n                 (reset_n),
    .sample_strobe           (sample_strobe),
    .packet_valid            (packet_valid),
    .packet_word             (packet_word),
    .restart_strobe          (restart_strobe),
    .status_strobe           (status_strobe),
    .shadow_write            (shadow_write),
    .staged_control          (staged_control),
    .staged_passes           (staged_passes),
    .staged_tap_threshold    (staged_tap_threshold),
    .staged_acq_threshold    (staged_acq_threshold),
    .staged_search_threshold (staged_search_threshold),
    .error_corrupt           (error_corrupt),
    .error_unknown           (error_unknown),
    .error_truncated         (error_truncated)
  );

  config_registers #(.LANES(LANES)) u_config_registers (
    .clock                   (clock),
    .reset_n                 (reset_n),
    .sample_strobe           (sample_strobe),
    .locked                  (locked),
    .working_load            (working_load),
    .shadow_write            (shadow_write),
    .staged_control          (staged_control),
    .staged_passes           (staged_passes),
    .staged_tap_threshold    (staged_tap_threshold),
    .staged_acq_threshold    (staged_acq_threshold),
    .staged_search_threshold (staged_search_threshold),
    .shadow_mode_select      (shadow_mode_select),
    .cfg_mode_select         (cfg_mode_select),
    .cfg_single_carrier      (cfg_single_carrier),
    .cfg_passes              (cfg_passes),
    .cfg_tap_threshold       (cfg_tap_threshold),
    .cfg_acq_threshold       (cfg_acq_threshold),
    .cfg_search_threshold    (cfg_search_threshold),
    .cfg_mode_changed        (cfg_mode_changed)
  );

  acquisition u_acquisition (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .sample_strobe      (sample_strobe),
    .sample_index       (sample_index),
    .sample_data        (sample_data),
    .restart_strobe     (restart_strobe),
    .locked             (locked),
    .cfg_mode_select    (cfg_mode_select),
    .shadow_mode_select (shadow_mode_select),
    .cfg_acq_threshold  (cfg_acq_threshold),
    .acq_lock           (acq_lock),
    .acq_mode           (acq_mode),
    .acq_header         (acq_header),
    .acq_read           (acq_read),
    .acq_read_index     (acq_read_index),
    .acq_read_grant     (acq_read_grant),
    .acq_read_valid     (acq_read_valid),
    .acq_read_data      (acq_read_data)
  );

  history u_history (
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

  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    sram_512x64 u_sram (
      .clock        (clock),
      .scan_en      (1'b0),
      .enable       (enable[bank]),
      .write_enable (write_enable[bank]),
      .address      (address[bank]),
      .write_data   (write_data[bank]),
      .write_mask   (write_mask[bank]),
      .read_data    (read_data[bank])
    );
  end

  // ==========================================================================
  // Expected values
  // ==========================================================================

  logic [63:0] stimulus [MAX_LINES];
  logic [63:0] expect_config [MAX_SAMPLES];
  logic [63:0] expect_flags [MAX_SAMPLES];
  logic [63:0] expect_metric [MAX_SAMPLES];
  logic [31:0] counts [3];

  int errors = 0;
  int samples = 0;
  int metrics_checked = 0;
  int locks_seen = 0;
  int busy_cycles = 0;
  int busy_longest = 0;

  // ==========================================================================
  // Pass control and output path stand-ins
  // ==========================================================================

  // The lock is taken at acq_lock and dropped where the reference model
  // marks an unlock or a restart arrives while locked.
  logic unlock_here;
  logic drop_lock;

  assign unlock_here  = expect_flags[samples][3];
  assign drop_lock    = locked && (restart_strobe || unlock_here);
  assign working_load = sample_strobe && (acq_lock || drop_lock);

  always @(posedge clock) begin
    if (!reset_n) begin
      locked   <= 1'b0;
      out_read <= 1'b0;
    end else begin
      if (sample_strobe && acq_lock)
        locked <= 1'b1;
      else if (sample_strobe && drop_lock)
        locked <= 1'b0;
      out_read       <= sample_strobe;
      out_read_index <= sample_index - 24'd4999;
    end
  end

  // Feeder traffic at the lowest priority
  always @(posedge clock) begin
    if (feed_read && feed_grant)
      feed_read_pair <= feed_read_pair + 23'd1;
    if ($urandom_range(0, 99) < 3)
      feed_read <= !feed_read;
    if ($urandom_range(0, 999) == 0)
      feed_read_pair <= 23'($urandom);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic        config_due = 1'b0;
  logic [63:0] config_actual;
  logic [63:0] flags_actual;
  logic [63:0] metric_actual;

  assign config_actual = {cfg_search_threshold, cfg_acq_threshold, cfg_tap_threshold, cfg_passes,
                          cfg_single_carrier, cfg_mode_select};
  assign flags_actual  = {8'd0, error_truncated, error_unknown, error_corrupt,
                          acq_lock ? acq_header : 24'd0, acq_lock ? {2'd0, acq_mode} : 4'd0,
                          unlock_here, acq_lock, status_strobe, restart_strobe};
  assign metric_actual = {7'd0, u_acquisition.metric_945, 7'd0, u_acquisition.metric_420};

  // Longest activity after a strobe, against the 15-cycle spacing
  always @(posedge clock) begin
    if (sample_strobe)
      busy_cycles <= 1;
    else if (u_acquisition.busy)
      busy_cycles <= busy_cycles + 1;
    if (busy_cycles > busy_longest)
      busy_longest <= busy_cycles;
  end

  always @(posedge clock) begin
    if (config_due) begin
      if (config_actual !== expect_config[samples - 1]) begin
        $display("ERROR sample %0d: working set %h, expected %h", samples - 1, config_actual,
                 expect_config[samples - 1]);
        errors++;
      end
    end
    config_due <= 1'b0;

    if (reset_n && u_acquisition.evaluate_pending) begin
      metrics_checked++;
      if (metric_actual !== expect_metric[samples - 1]) begin
        $display("ERROR sample %0d: metrics %h, expected %h", samples - 1, metric_actual,
                 expect_metric[samples - 1]);
        errors++;
      end
    end

    if (reset_n && sample_strobe) begin
      if (flags_actual !== expect_flags[samples]) begin
        $display("ERROR sample %0d: flags %h, expected %h", samples, flags_actual, expect_flags[samples]);
        errors++;
      end
      if (acq_lock) begin
        locks_seen++;
        $display("acquisition_tb: lock at sample %0d, mode %0d, header %0d", samples, acq_mode, acq_header);
      end
      if (acq_lock && locked) begin
        $display("ERROR sample %0d: lock while locked", samples);
        errors++;
      end
      samples++;
      config_due <= 1'b1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    string directory;
    logic [15:0] idle;
    logic [7:0]  kind;
    logic [23:0] value;

    if (!$value$plusargs("case=%s", directory))
      directory = "acq_case";
    $readmemh({directory, "/stim.hex"}, stimulus);
    $readmemh({directory, "/config.hex"}, expect_config);
    $readmemh({directory, "/flags.hex"}, expect_flags);
    $readmemh({directory, "/metric.hex"}, expect_metric);
    $readmemh({directory, "/counts.hex"}, counts);

    // Reset falls before the first edge and acts asynchronously
    #1 rst_core_n = 1'b0;
    repeat (10)
      @(posedge clock);
    rst_core_n <= 1'b1;
    while (!reset_n)
      @(posedge clock);

    for (int line = 0; line < int'(counts[0]); line++) begin
      {idle, kind, value} = {stimulus[line][63:48], stimulus[line][47:40], stimulus[line][23:0]};
      repeat (int'(idle))
        @(posedge clock);
      case (kind)
        8'h01, 8'h02: begin
          fe_strobe <= 1'b1;
          fe_ctrl   <= kind == 8'h02;
          {fe_i, fe_q} <= value;
          @(posedge clock);
          fe_strobe <= 1'b0;
          fe_ctrl   <= 1'b0;
        end
        8'h03: begin
          rst_core_n <= 1'b0;
          repeat (int'(value))
            @(posedge clock);
          rst_core_n <= 1'b1;
        end
        default: begin
          repeat (int'(value))
            @(posedge clock);
        end
      endcase
    end

    if (samples != int'(counts[1])) begin
      $display("ERROR: %0d samples accepted, expected %0d", samples, counts[1]);
      errors++;
    end
    if ({error_truncated, error_unknown, error_corrupt} != counts[2][23:0]) begin
      $display("ERROR: final counters %h, expected %h", {error_truncated, error_unknown, error_corrupt},
               counts[2][23:0]);
      errors++;
    end
    $display("acquisition_tb: %0d samples, %0d metric pairs, %0d locks checked", samples, metrics_checked,
             locks_seen);
    $display("acquisition_tb: longest activity after a strobe %0d cycles", busy_longest);
    if (errors == 0)
      $display("acquisition_tb: PASS");
    else
      $display("acquisition_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// Clock gate cell model
// ============================================================================

// The kit's own model holds unnamed primitive instances that the simulators
// do not read, so this bench carries an equivalent latch and AND.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
