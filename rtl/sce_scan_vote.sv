// Majority vote of the eight tiles' scan outputs
//
// Each of the four tile chains is voted across the eight tiles, and a 4 to 4
// tie votes 0. A tile is flagged whenever it differs from the vote on any chain.

module sce_scan_vote (
  input  logic [7:0][3:0] tile_scan_out,
  output logic [3:0]      scan_out,
  output logic [7:0]      scan_mismatch
);

  logic [3:0][3:0] ones;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ones[c] = '0;
      for (int t = 0; t < 8; t++) begin
        ones[c] = ones[c] + {3'd0, tile_scan_out[t][c]};
      end
      scan_out[c] = (ones[c] > 4'd4);
    end

    for (int t = 0; t < 8; t++) begin
      scan_mismatch[t] = (tile_scan_out[t] != scan_out);
    end
  end

endmodule
