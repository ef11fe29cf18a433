// Carry-save reduction of ROWS addends to KEPT rows with the same sum modulo
// 2^WIDTH, in levels of full adders.
module channelizer_compress #(
  parameter int ROWS = 6,
  parameter int KEPT = 2,
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] rows_in [ROWS],
  output logic [WIDTH-1:0] rows_out [KEPT]
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > KEPT) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_rows
    logic [WIDTH-1:0] row [ROWS];
  end

  assign g_rows[0].row = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] carry;

      assign x = g_rows[level].row[3*group];
      assign y = g_rows[level].row[3*group+1];
      assign z = g_rows[level].row[3*group+2];
      assign carry = (x & y) | (x & z) | (y & z);
      assign g_rows[level+1].row[2*group] = x ^ y ^ z;
      assign g_rows[level+1].row[2*group+1] = carry << 1;
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign g_rows[level+1].row[2*GROUPS+row-3*GROUPS] = g_rows[level].row[row];
    end

    for (genvar row = rows_after(level + 1); row < ROWS; row++) begin : g_idle
      assign g_rows[level+1].row[row] = '0;
    end
  end

  for (genvar row = 0; row < KEPT; row++) begin : g_out
    if (row < rows_after(LEVELS)) begin : g_used
      assign rows_out[row] = g_rows[LEVELS].row[row];
    end else begin : g_empty
      assign rows_out[row] = '0;
    end
  end

endmodule
