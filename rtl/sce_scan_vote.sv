// Majority vote of the eight tiles' scan outputs
//
// Each of the four tile chains is voted across the eight tiles, and a 4 to 4
// tie votes 0. A tile is flagged whenever it differs from the vote on any chain.

module sce_scan_vote (
  input  logic [7:0][3:0] tile_scan_out,
  output logic [3:0]      scan_out,
  output logic [7:0]      scan_mismatch
);

  logic [3:0][7:0] chain;

  for (genvar c = 0; c < 4; c++) begin : g_chain
    for (genvar t = 0; t < 8; t++) begin : g_tile
      assign chain[c][t] = tile_scan_out[t][c];
    end
    assign scan_out[c] = ($countones(chain[c]) > 4);
  end

  for (genvar t = 0; t < 8; t++) begin : g_mismatch
    assign scan_mismatch[t] = (tile_scan_out[t] != scan_out);
  end

endmodule
