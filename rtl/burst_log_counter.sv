// 32-bit event counter with a synchronous clear, split into 16-bit halves
module burst_log_counter (
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic increment,
  output logic [31:0] count
);

  // The flag is set one step ahead, so the high half carries in the same
  // cycle as the low half wraps and the count is exact in every cycle.
  logic low_all_ones;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
      low_all_ones <= 1'b0;
    end else if (increment) begin
      count[15:0] <= count[15:0] + 16'd1;
      low_all_ones <= (count[15:0] == 16'hFFFE);
      if (low_all_ones) begin
        count[31:16] <= count[31:16] + 16'd1;
      end
    end
  end

endmodule
