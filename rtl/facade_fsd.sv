// ============================================================================
// facade_fsd.sv
// DTMB frame synchronizer and header removal, top level
// ============================================================================

module facade_fsd
  import facade_fsd_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        fe_strobe,
  input  logic        fe_ctrl,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,

  output logic        eq_strobe,
  output logic        eq_ctrl,
  output logic [15:0] eq_i,
  output logic [15:0] eq_q
);

  // ==========================================================================
  // Clock, reset and scan
  // ==========================================================================

  logic clock;
  logic reset_n;

  assign clock = clk_core;

  // Scan chains are stitched after placement; the ports stand here so that
  // the netlist and the RTL keep the same interface.
  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clock       (clock),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // sample stream
  logic        sample_strobe;
  logic [23:0] sample_index;
  logic [23:0] sample_data;
  logic [23:0] sample_count;

  // configuration packets
  logic        packet_in_valid;
  logic [23:0] packet_in_word;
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

  // working set
  logic [1:0]  shadow_mode_select;
  logic [1:0]  cfg_mode_select;
  logic        cfg_single_carrier;
  logic [2:0]  cfg_passes;
  logic [16:0] cfg_tap_threshold;
  logic [23:0] cfg_acq_threshold;
  logic [16:0] cfg_search_threshold;
  logic        cfg_mode_changed;

  // acquisition
  logic        acq_lock;
  logic [1:0]  acq_mode;
  logic [23:0] acq_header;
  logic        acq_read;
  logic [23:0] acq_read_index;
  logic        acq_read_grant;
  logic        acq_read_valid;
  logic [23:0] acq_read_data;

  // history reads
  logic        out_read;
  logic [23:0] out_read_index;
  logic        out_read_valid;
  logic [23:0] out_read_data;
  logic        feed_read;
  logic [22:0] feed_read_pair;
  logic        feed_grant;
  logic        feed_valid;
  logic [47:0] feed_data;

  // lock and frame results
  logic        locked;
  logic [1:0]  lock_mode;
  logic        working_load;
  logic        descriptor_push;
  logic [23:0] descriptor_header;
  logic [1:0]  descriptor_mode;
  logic [2:0]  descriptor_passes;
  logic [4:0]  descriptor_kept;
  logic [9:0]  descriptor_peak_lag;
  logic [16:0] descriptor_peak_magnitude;
  logic        descriptor_half;
  logic        descriptor_single_carrier;
  logic [11:0] descriptor_sequence;
  logic [23:0] last_pass_cycles;

  // tap store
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
  logic [1:0]      tap_half_valid;
  logic [1:0][1:0] tap_half_mode;
  logic            taps_read;
  logic            taps_read_half;
  logic [8:0]      taps_read_lag;
  logic            taps_read_grant;
  logic            taps_read_valid;
  logic [31:0]     taps_read_data;

  // rebuild store
  logic        rebuild_abort;
  logic        header_read;
  logic [9:0]  header_read_position;
  logic [31:0] header_read_data;
  logic        residual_tail_read;
  logic [8:0]  residual_tail_index;
  logic [31:0] residual_tail_data;
  logic        rebuild_write;
  logic        rebuild_tail;
  logic [9:0]  rebuild_index;
  logic [31:0] rebuild_data;
  logic        rebuild_stall;
  logic        rebuild_pending;
  logic        tail_read;
  logic        tail_read_half;
  logic [8:0]  tail_read_index;
  logic        tail_read_valid;
  logic [31:0] tail_read_data;

  // output path and packets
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
  logic        packet_out_valid;
  logic [31:0] packet_out_word;
  logic        packet_accept;
  logic [5:0]  codeword;
  logic [21:0] metric;

  // SRAM ports
  logic        history_enable       [5];
  logic        history_write_enable [5];
  logic [8:0]  history_address      [5];
  logic [63:0] history_write_data   [5];
  logic [63:0] history_write_mask   [5];
  logic [63:0] history_read_data    [5];
  logic        taps_enable;
  logic        taps_write_enable;
  logic [8:0]  taps_address;
  logic [63:0] taps_write_data;
  logic [63:0] taps_write_mask;
  logic [63:0] taps_read_word;
  logic        rebuild_0_enable;
  logic        rebuild_0_write_enable;
  logic [8:0]  rebuild_0_address;
  logic [63:0] rebuild_0_write_data;
  logic [63:0] rebuild_0_write_mask;
  logic [63:0] rebuild_0_read_data;
  logic        rebuild_1_enable;
  logic        rebuild_1_write_enable;
  logic [8:0]  rebuild_1_address;
  logic [63:0] rebuild_1_write_data;
  logic [63:0] rebuild_1_write_mask;
  logic [63:0] rebuild_1_read_data;

  // ==========================================================================
  // Front end and configuration
  // ==========================================================================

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
    .packet_valid  (packet_in_valid),
    .packet_word   (packet_in_word)
  );

  packet_decoder u_packet_decoder (
    .clock                   (clock),
    .reset_n                 (reset_n),
    .sample_strobe           (sample_strobe),
    .packet_valid            (packet_in_valid),
    .packet_word             (packet_in_word),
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

  config_registers #(
    .LANES (LANES)
  ) u_config_registers (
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

  // ==========================================================================
  // History and acquisition
  // ==========================================================================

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
    .history_0_enable       (history_enable[0]),
    .history_0_write_enable (history_write_enable[0]),
    .history_0_address      (history_address[0]),
    .history_0_write_data   (history_write_data[0]),
    .history_0_write_mask   (history_write_mask[0]),
    .history_0_read_data    (history_read_data[0]),
    .history_1_enable       (history_enable[1]),
    .history_1_write_enable (history_write_enable[1]),
    .history_1_address      (history_address[1]),
    .history_1_write_data   (history_write_data[1]),
    .history_1_write_mask   (history_write_mask[1]),
    .history_1_read_data    (history_read_data[1]),
    .history_2_enable       (history_enable[2]),
    .history_2_write_enable (history_write_enable[2]),
    .history_2_address      (history_address[2]),
    .history_2_write_data   (history_write_data[2]),
    .history_2_write_mask   (history_write_mask[2]),
    .history_2_read_data    (history_read_data[2]),
    .history_3_enable       (history_enable[3]),
    .history_3_write_enable (history_write_enable[3]),
    .history_3_address      (history_address[3]),
    .history_3_write_data   (history_write_data[3]),
    .history_3_write_mask   (history_write_mask[3]),
    .history_3_read_data    (history_read_data[3]),
    .history_4_enable       (history_enable[4]),
    .history_4_write_enable (history_write_enable[4]),
    .history_4_address      (history_address[4]),
    .history_4_write_data   (history_write_data[4]),
    .history_4_write_mask   (history_write_mask[4]),
    .history_4_read_data    (history_read_data[4])
  );

  acquisition u_acquisition (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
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

  // ==========================================================================
  // Pass engine
  // ==========================================================================

  pass_control #(
    .LANES (LANES)
  ) u_pass_control (
    .clock                     (clock),
    .reset_n                   (reset_n),
    .scan_en                   (scan_en),
    .sample_strobe             (sample_strobe),
    .sample_index              (sample_index),
    .restart_strobe            (restart_strobe),
    .cfg_mode_select           (cfg_mode_select),
    .cfg_single_carrier        (cfg_single_carrier),
    .cfg_passes                (cfg_passes),
    .cfg_tap_threshold         (cfg_tap_threshold),
    .cfg_search_threshold      (cfg_search_threshold),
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
    .taps_sram_read_data (taps_read_word)
  );

  rebuild_store u_rebuild_store (
    .clock                  (clock),
    .reset_n                (reset_n),
    .abort                  (rebuild_abort),
    .frame_half             (frame_half),
    .header_read            (header_read),
    .header_read_position   (header_read_position),
    .header_read_data       (header_read_data),
    .residual_tail_read     (residual_tail_read),
    .residual_tail_index    (residual_tail_index),
    .residual_tail_data     (residual_tail_data),
    .rebuild_write          (rebuild_write),
    .rebuild_tail           (rebuild_tail),
    .rebuild_index          (rebuild_index),
    .rebuild_data           (rebuild_data),
    .rebuild_stall          (rebuild_stall),
    .rebuild_pending        (rebuild_pending),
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

  // ==========================================================================
  // Output path, system information and packets
  // ==========================================================================

  output_path u_output_path (
    .clock                     (clock),
    .reset_n                   (reset_n),
    .sample_strobe             (sample_strobe),
    .sample_index              (sample_index),
    .out_read                  (out_read),
    .out_read_index            (out_read_index),
    .out_read_valid            (out_read_valid),
    .out_read_data             (out_read_data),
    .tail_read                 (tail_read),
    .tail_read_half            (tail_read_half),
    .tail_read_index           (tail_read_index),
    .tail_read_valid           (tail_read_valid),
    .tail_read_data            (tail_read_data),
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
    .head_header               (head_header),
    .head_mode                 (head_mode),
    .head_passes               (head_passes),
    .head_kept                 (head_kept),
    .head_peak_lag             (head_peak_lag),
    .head_peak_magnitude       (head_peak_magnitude),
    .head_half                 (head_half),
    .head_single_carrier       (head_single_carrier),
    .head_sequence             (head_sequence),
    .frame_event               (frame_event),
    .system_event              (system_event),
    .symbol_valid              (symbol_valid),
    .symbol_index              (symbol_index),
    .packet_valid              (packet_out_valid),
    .packet_word               (packet_out_word),
    .packet_accept             (packet_accept),
    .eq_strobe                 (eq_strobe),
    .eq_ctrl                   (eq_ctrl),
    .eq_i                      (eq_i),
    .eq_q                      (eq_q)
  );

  walsh_correlator u_walsh_correlator (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .symbol_valid (symbol_valid),
    .symbol_index (symbol_index),
    .symbol_i     (eq_i),
    .symbol_q     (eq_q),
    .codeword     (codeword),
    .metric       (metric)
  );

  status_packer #(
    .LANES (LANES)
  ) u_status_packer (
    .clock               (clock),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .sample_strobe       (sample_strobe),
    .status_strobe       (status_strobe),
    .sample_count        (sample_count),
    .error_corrupt       (error_corrupt),
    .error_unknown       (error_unknown),
    .error_truncated     (error_truncated),
    .locked              (locked),
    .lock_mode           (lock_mode),
    .last_pass_cycles    (last_pass_cycles),
    .descriptor_push     (descriptor_push),
    .descriptor_half     (descriptor_half),
    .descriptor_kept     (descriptor_kept),
    .tap_half_valid      (tap_half_valid),
    .tap_half_mode       (tap_half_mode),
    .head_header         (head_header),
    .head_mode           (head_mode),
    .head_passes         (head_passes),
    .head_kept           (head_kept),
    .head_peak_lag       (head_peak_lag),
    .head_peak_magnitude (head_peak_magnitude),
    .head_half           (head_half),
    .head_single_carrier (head_single_carrier),
    .head_sequence       (head_sequence),
    .frame_event         (frame_event),
    .system_event        (system_event),
    .codeword            (codeword),
    .metric              (metric),
    .taps_read           (taps_read),
    .taps_read_half      (taps_read_half),
    .taps_read_lag       (taps_read_lag),
    .taps_read_grant     (taps_read_grant),
    .taps_read_valid     (taps_read_valid),
    .taps_read_data      (taps_read_data),
    .packet_valid        (packet_out_valid),
    .packet_word         (packet_out_word),
    .packet_accept       (packet_accept)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  sram_512x64 u_history_0 (
    .clock        (clock),
    .scan_en      (scan_en),
    .enable       (history_enable[0]),
    .write_enable (history_write_enable[0]),
    .address      (history_address[0]),
    .write_data   (history_write_data[0]),
    .write_mask   (history_write_mask[0]),
    .read_data    (history_read_data[0])
  );

  sram_512x64 u_history_1 (
    .clock        (clock),
    .scan_en      (scan_en),
    .enable       (history_enable[1]),
    .write_enable (history_write_enable[1]),
    .address      (history_address[1]),
    .write_data   (history_write_data[1]),
    .write_mask   (history_write_mask[1]),
    .read_data    (history_read_data[1])
  );

  sram_512x64 u_history_2 (
    .clock        (clock),
    .scan_en      (scan_en),
    .enable       (history_enable[2]),
    .write_enable (history_write_enable[2]),
    .address      (history_address[2]),
    .write_data   (history_write_data[2]),
    .write_mask   (history_write_mask[2]),
    .read_data    (history_read_data[2])
  );

  sram_512x64 u_history_3 (
    .clock        (clock),
    .scan_en      (scan_en),
    .enable       (history_enable[3]),
    .write_enable (history_write_enable[3]),
    .address      (history_address[3]),
    .write_data   (history_write_data[3]),
    .write_mask   (history_write_mask[3]),
    .read_data    (history_read_data[3])
  );

  sram_512x64 u_history_4 (
    .clock        (clock),
    .scan_en      (scan_en),
    .enable       (history_enable[4]),
    .write_enable (history_write_enable[4]),
    .address      (history_address[4]),
    .write_data   (history_write_data[4]),
    .write_mask   (history_write_mask[4]),
    .read_data    (history_read_data[4])
  );

  sram_512x64 u_taps (
    .clock        (clock),
    .scan_en      (scan_en),
    .enable       (taps_enable),
    .write_enable (taps_write_enable),
    .address      (taps_address),
    .write_data   (taps_write_data),
    .write_mask   (taps_write_mask),
    .read_data    (taps_read_word)
  );

  sram_512x64 u_rebuild_0 (
    .clock        (clock),
    .scan_en      (scan_en),
    .enable       (rebuild_0_enable),
    .write_enable (rebuild_0_write_enable),
    .address      (rebuild_0_address),
    .write_data   (rebuild_0_write_data),
    .write_mask   (rebuild_0_write_mask),
    .read_data    (rebuild_0_read_data)
  );

  sram_512x64 u_rebuild_1 (
    .clock        (clock),
    .scan_en      (scan_en),
    .enable       (rebuild_1_enable),
    .write_enable (rebuild_1_write_enable),
    .address      (rebuild_1_address),
    .write_data   (rebuild_1_write_data),
    .write_mask   (rebuild_1_write_mask),
    .read_data    (rebuild_1_read_data)
  );

endmodule
