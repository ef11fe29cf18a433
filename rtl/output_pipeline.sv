// Carries reports and the confirmation event from the matcher region to the
// east pins. The depth sets the report latency, so it is part of the
// specified timing and not a free choice.
module output_pipeline #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic burst_valid,
  input  logic [63:0] burst_report,
  input  logic confirm_event,
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic radar_confirmed
);

  logic [DEPTH-1:0] valid_stage;
  logic [DEPTH-1:0] confirm_stage;
  logic [63:0] data_stage [DEPTH];

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      confirm_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[DEPTH-2:0], burst_valid};
      confirm_stage <= {confirm_stage[DEPTH-2:0], confirm_event};
    end
  end

  // Report data
  always_ff @(posedge clk) begin
    data_stage[0] <= burst_report;
    for (int stage = 1; stage < DEPTH; stage++) begin
      data_stage[stage] <= data_stage[stage-1];
    end
  end

  assign m_axis_tvalid = valid_stage[DEPTH-1];
  assign radar_confirmed = confirm_stage[DEPTH-1];
  assign m_axis_tdata = data_stage[DEPTH-1];

endmodule
