// Lowest of COUNT scores, the lowest index winning a tie. Every pair is
// compared at once, so the depth is one compare, an AND and a one-hot mux.
module track_best #(
  parameter int COUNT = 8
) (
  input  logic [COUNT-1:0][8:0] scores,
  output logic [COUNT-1:0] winner,
  output logic [8:0] best
);

  // Pairwise order
  logic [COUNT-1:0][COUNT-1:0] beats;

  always_comb begin
    beats = '0;
    for (int i = 0; i < COUNT; i++) begin
      for (int j = i + 1; j < COUNT; j++) begin
        beats[i][j] = scores[i] <= scores[j];
        beats[j][i] = ~beats[i][j];
      end
    end
  end

  // Winner and its score
  always_comb begin
    best = '0;
    for (int i = 0; i < COUNT; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < COUNT; j++) begin
        if (j != i) begin
          winner[i] = winner[i] & beats[i][j];
        end
      end
      best = best | (scores[i] & {9{winner[i]}});
    end
  end

endmodule
