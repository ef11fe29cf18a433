// Behavioural model of the 128x64 fakeram, whose kit view is an empty stub.
// It acts as the kit's other fakerams do once their write is corrected: a
// write stores the word, every access returns the old word at the next edge,
// and a cycle without an access leaves the output unknown.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input [6:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
