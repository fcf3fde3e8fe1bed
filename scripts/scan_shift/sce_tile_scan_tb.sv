// Scan shift through the four chains of the sce_tile netlist

module sce_tile_scan_tb;

  `include "scan_check.svh"

  localparam realtime PERIOD = 10.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        bcast_valid = 1'b0;
  logic        bcast_cfg = 1'b0;
  logic [7:0]  bcast_count = '0;
  logic [63:0] bcast_data = '0;
  logic        disp_valid = 1'b0;
  logic [31:0] disp_data = '0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [3:0]  scan_in = '0;
  logic        tile_free;
  logic        res_valid;
  logic [31:0] res_data;
  logic [3:0]  scan_out;

  sce_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bcast_valid (bcast_valid),
    .bcast_cfg   (bcast_cfg),
    .bcast_count (bcast_count),
    .bcast_data  (bcast_data),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .tile_free   (tile_free),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    int cycles;

    read_chains();
    for (int k = 0; k < chain_count; k++) begin
      if (chain_index[k] < 0 || chain_index[k] > 3) $fatal(1, "the tile has no chain %0d", chain_index[k]);
    end

    // Two chain lengths and some, so that every flop sees a varied stream
    cycles = 2 * longest_chain() + 256;
    $display("shifting %0d cycles at %0.1f ns, scan_en and scan_mode high", cycles, PERIOD);

    // The functional inputs change every cycle, since SE must shut them out
    for (int j = 0; j < cycles; j++) begin
      for (int k = 0; k < chain_count; k++) begin
        bit value;
        value = 1'($urandom);
        observed[k].push_back(scan_out[chain_index[k]]);
        pattern[k].push_back(value);
        scan_in[chain_index[k]] = value;
      end
      {bcast_valid, bcast_cfg, bcast_count} = 10'($urandom);
      bcast_data = {$urandom, $urandom};
      {disp_valid, disp_data} = {1'($urandom), $urandom};
      #(PERIOD / 2);
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
    end

    for (int k = 0; k < chain_count; k++) judge(k, "scan_in to scan_out");
    if (failures > 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, chain_count);
    $display("SCAN SHIFT PASS: %0d chains", chain_count);
    $finish;
  end

endmodule
