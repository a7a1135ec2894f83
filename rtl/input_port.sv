// ============================================================================
// input_port.sv
// Front-end link registers and sample counter
// ============================================================================

module input_port (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        fe_strobe,
  input  logic        fe_ctrl,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  output logic        sample_strobe,
  output logic [23:0] sample_index,
  output logic [23:0] sample_data,
  output logic [23:0] sample_count,
  output logic        packet_valid,
  output logic [23:0] packet_word
);

  logic sample_arrives;
  logic packet_arrives;

  assign sample_arrives = fe_strobe & ~fe_ctrl;
  assign packet_arrives = fe_strobe & fe_ctrl;

  // Word type
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_strobe <= 1'b0;
      packet_valid  <= 1'b0;
    end else begin
      sample_strobe <= sample_arrives;
      packet_valid  <= packet_arrives;
    end
  end

  // Sample and counters
  // The sample register holds its value until the next sample, so the
  // history write and the acquisition products read it after the strobe.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_data  <= '0;
      sample_index <= '0;
      sample_count <= '0;
    end else if (sample_arrives) begin
      sample_data  <= {fe_i, fe_q};
      sample_index <= sample_count;
      sample_count <= sample_count + 24'd1;
    end
  end

  // Packet word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_word <= '0;
    end else if (packet_arrives) begin
      packet_word <= {fe_i, fe_q};
    end
  end

endmodule
