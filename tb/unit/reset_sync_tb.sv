// ============================================================================
// reset_sync_tb.sv
// Unit testbench for the reset synchronizer
// ============================================================================

`timescale 1ns / 1ps

module reset_sync_tb;

  logic clock = 1'b0;
  logic reset_in_n = 1'b1;
  logic test_mode = 1'b0;
  logic reset_out_n;
  int   errors = 0;

  always #5 clock = ~clock;

  reset_sync u_dut (
    .clock       (clock),
    .reset_in_n  (reset_in_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_out_n)
  );

  task automatic expect_value(input logic value, input string what);
    if (reset_out_n !== value) begin
      $display("ERROR %s: reset_out_n %b, expected %b", what, reset_out_n, value);
      errors++;
    end
  endtask

  initial begin
    // Assertion without a clock edge
    #2 reset_in_n = 1'b0;
    #1 expect_value(1'b0, "asynchronous assertion");

    // Release after the second edge that samples the input high
    @(posedge clock);
    @(posedge clock);
    #1 reset_in_n = 1'b1;
    @(posedge clock);
    #1 expect_value(1'b0, "one edge after release");
    @(posedge clock);
    #1 expect_value(1'b1, "two edges after release");

    // Assertion in the middle of a cycle
    #2 reset_in_n = 1'b0;
    #1 expect_value(1'b0, "assertion mid-cycle");
    #3 reset_in_n = 1'b1;

    // Test mode passes the pin straight through
    test_mode = 1'b1;
    #1 expect_value(1'b1, "test mode, pin high");
    reset_in_n = 1'b0;
    #1 expect_value(1'b0, "test mode, pin low");
    reset_in_n = 1'b1;
    #1 expect_value(1'b1, "test mode, pin released");

    if (errors == 0)
      $display("reset_sync_tb: PASS");
    else
      $display("reset_sync_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
