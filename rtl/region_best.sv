// Best match among the outer slots of one candidate: the matching pair of smallest bend
// size, then of lowest index. The search drops, bit by bit from the top, every pair whose
// size has a 1 where some remaining pair has a 0, and the first pair left wins.
module region_best
  import weymouth_pkg::*;
#(
  parameter int PAIRS = 6
) (
  input  logic [PAIRS-1:0]             match,
  input  logic [PAIRS-1:0][BEND_W-1:0] distance,
  output logic [PAIRS-1:0]             winner
);

  logic [BEND_W:0][PAIRS-1:0] alive;
  logic [BEND_W-1:0][PAIRS-1:0] ones;

  assign alive[BEND_W] = match;

  for (genvar b = BEND_W - 1; b >= 0; b--) begin : g_bit
    logic any_zero;

    for (genvar j = 0; j < PAIRS; j++) begin : g_pair
      assign ones[b][j] = distance[j][b];
    end

    assign any_zero = |(alive[b+1] & ~ones[b]);
    assign alive[b] = any_zero ? alive[b+1] & ~ones[b] : alive[b+1];
  end

  for (genvar j = 0; j < PAIRS; j++) begin : g_first
    if (j == 0) begin : g_lowest
      assign winner[j] = alive[0][j];
    end else begin : g_above
      assign winner[j] = alive[0][j] && alive[0][j-1:0] == '0;
    end
  end

endmodule
