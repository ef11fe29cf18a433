// Rounding and saturation of a product held as carry-save rows that already
// include the +8192. The rows are reduced to two and registered; a cycle
// later they are added, shifted by 14 and clipped to WIDTH bits.
module channelizer_round #(
  parameter int ROWS = 4,
  parameter int SUM_WIDTH = 40,
  parameter int WIDTH = 23
) (
  input  logic clk,
  input  logic [SUM_WIDTH-1:0] rows [ROWS],
  output logic signed [WIDTH-1:0] result
);

  localparam int HIGH_WIDTH = SUM_WIDTH - 14;
  localparam logic signed [WIDTH-1:0] MAXIMUM = {1'b0, {(WIDTH-1){1'b1}}};
  localparam logic signed [WIDTH-1:0] MINIMUM = {1'b1, {(WIDTH-1){1'b0}}};

  logic [SUM_WIDTH-1:0] reduced [2];
  logic [SUM_WIDTH-1:0] pair [2];
  logic [SUM_WIDTH-1:0] total;
  logic signed [HIGH_WIDTH-1:0] shifted;
  logic unused_bits;

  channelizer_compress #(
    .ROWS(ROWS),
    .KEPT(2),
    .WIDTH(SUM_WIDTH)
  ) u_compress (
    .rows_in(rows),
    .rows_out(reduced)
  );

  always_ff @(posedge clk) begin
    pair <= reduced;
  end

  // Sum and saturation
  assign total = pair[0] + pair[1];
  assign shifted = total[SUM_WIDTH-1:14];
  assign unused_bits = ^total[13:0];

  always_ff @(posedge clk) begin
    if (shifted > HIGH_WIDTH'(MAXIMUM)) begin
      result <= MAXIMUM;
    end else if (shifted < HIGH_WIDTH'(MINIMUM)) begin
      result <= MINIMUM;
    end else begin
      result <= shifted[WIDTH-1:0];
    end
  end

endmodule
