// Asserts and releases a domain's reset on its clock. The first pair is
// cleared asynchronously by the pin; the two plain flops behind it keep the
// asynchronous edge away from synchronous resets and clock-gate enables.
// In test mode the pin drives the reset directly.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic stage_1;
  logic stage_2;
  logic stage_3;
  logic stage_4;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  always_ff @(posedge clk) begin
    stage_3 <= stage_2;
    stage_4 <= stage_3;
  end

  // Test-mode bypass
  //   Each arm is a kept net, gated by test_mode on its own. As a plain mux,
  //   synthesis added the consensus term of the pin and the last stage,
  //   which no constant on test_mode blocks, so the raw pin reached the
  //   domain's logic in functional mode as far as the crossing check could see.
  (* keep *) logic pin_reset;
  (* keep *) logic synchronized_reset;

  assign pin_reset = test_mode & !reset_n_in;
  assign synchronized_reset = !test_mode & !stage_4;
  assign reset = pin_reset | synchronized_reset;

endmodule
