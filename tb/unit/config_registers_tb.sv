// ============================================================================
// config_registers_tb.sv
// Unit testbench for the configuration registers
// ============================================================================

`timescale 1ns / 1ps

module config_registers_tb;

  localparam int TAP    = 2;
  localparam int ACQ    = 3;
  localparam int SEARCH = 4;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        sample_strobe = 1'b0;
  logic        locked = 1'b0;
  logic        working_load = 1'b0;
  logic [4:0]  shadow_write = '0;
  logic [2:0]  staged_control = '0;
  logic [2:0]  staged_passes = '0;
  logic [16:0] staged_tap_threshold = '0;
  logic [23:0] staged_acq_threshold = '0;
  logic [16:0] staged_search_threshold = '0;

  logic [1:0]  shadow_mode_select;
  logic [1:0]  cfg_mode_select;
  logic        cfg_single_carrier;
  logic [2:0]  cfg_passes;
  logic [16:0] cfg_tap_threshold;
  logic [23:0] cfg_acq_threshold;
  logic [16:0] cfg_search_threshold;
  logic        cfg_mode_changed;

  int errors = 0;

  always #5 clock = ~clock;

  config_registers u_dut (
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
  // Register access
  // ==========================================================================

  function automatic string register_name(input int address);
    case (address)
      TAP:     return "TAP_THRESHOLD";
      ACQ:     return "ACQ_THRESHOLD";
      default: return "SEARCH_THRESHOLD";
    endcase
  endfunction

  function automatic logic [23:0] largest(input int address);
    return (address == ACQ) ? 24'hFFFFFF : 24'h01FFFF;
  endfunction

  function automatic logic [23:0] working(input int address);
    case (address)
      TAP:     return 24'(cfg_tap_threshold);
      ACQ:     return cfg_acq_threshold;
      default: return 24'(cfg_search_threshold);
    endcase
  endfunction

  task automatic write_shadow(input int address, input logic [23:0] value);
    @(negedge clock);
    staged_tap_threshold    = 17'(value);
    staged_acq_threshold    = value;
    staged_search_threshold = 17'(value);
    shadow_write            = 5'(1 << address);
    @(negedge clock);
    shadow_write = '0;
  endtask

  task automatic strobe(input logic lock_state, input logic load_point);
    @(negedge clock);
    sample_strobe = 1'b1;
    locked        = lock_state;
    working_load  = load_point;
    @(negedge clock);
    sample_strobe = 1'b0;
    working_load  = 1'b0;
  endtask

  task automatic expect_working(input int address, input logic [23:0] value, input string what);
    if (working(address) !== value) begin
      $display("FAIL %s %s: working value %0d, expected %0d",
               register_name(address), what, working(address), value);
      errors++;
    end
  endtask

  task automatic expect_reset_values(input string what);
    expect_working(TAP, 24'd256, what);
    expect_working(ACQ, 24'd2048, what);
    expect_working(SEARCH, 24'd1024, what);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [23:0] values [3];
    logic [23:0] loaded;
    logic [23:0] held;

    repeat (3) @(negedge clock);
    reset_n = 1'b1;

    // Reset values, then a load from the untouched shadows
    @(negedge clock);
    expect_reset_values("after reset");
    strobe(1'b0, 1'b0);
    expect_reset_values("after a load with no write");

    // 0, 1 and the largest value, loaded while unlocked
    for (int address = TAP; address <= SEARCH; address++) begin
      values[0] = 24'd0;
      values[1] = 24'd1;
      values[2] = largest(address);
      foreach (values[index]) begin
        held = working(address);
        write_shadow(address, values[index]);
        expect_working(address, held, $sformatf("written as %0d, before the strobe", values[index]));
        strobe(1'b0, 1'b0);
        loaded = (values[index] == '0) ? 24'd1 : values[index];
        expect_working(address, loaded, $sformatf("written as %0d, loaded while unlocked", values[index]));
      end
    end

    // 0 written while locked waits for the load point
    for (int address = TAP; address <= SEARCH; address++) begin
      write_shadow(address, largest(address));
      strobe(1'b0, 1'b0);
      write_shadow(address, 24'd0);
      strobe(1'b1, 1'b0);
      expect_working(address, largest(address), "written as 0 while locked, no load point");
      strobe(1'b1, 1'b1);
      expect_working(address, 24'd1, "written as 0, loaded at the load point");
    end

    if (errors == 0)
      $display("config_registers_tb: PASS");
    else
      $display("config_registers_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
