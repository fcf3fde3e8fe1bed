// Scan shift through the sce netlist and its eight tiles

`include "break.svh"

module sce_scan_tb;

  `include "scan_check.svh"

  localparam realtime PERIOD = 10.0;

  // Settings that the bad cases change: the chain on fabric_clk, the tile
  // whose flag must rise, and a break that is in place from the start
  int fabric_chain = 7;
  int broken_tile = `BREAK_TILE;
  bit break_at_start = 0;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [7:0]  scan_mismatch;

  sce dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_mismatch (scan_mismatch)
  );

  logic [7:0] mismatch_seen [$];
  logic [7:0] scan_out_seen [$];

  // Chains 4 to 6 run on core_clk, chain 7 on fabric_clk, and the tile
  // chains 0 to 3 on the tiles' gated core_clk
  function automatic bit on_fabric_clk(int index);
    return index == fabric_chain;
  endfunction

  function automatic int longest_tile_chain();
    int longest = 0;
    for (int k = 0; k < chain_count; k++) begin
      if (chain_index[k] < 4 && file_length[k] > longest) longest = file_length[k];
    end
    return longest;
  endfunction

  function automatic int longest_on(bit fabric);
    int longest = 0;
    for (int k = 0; k < chain_count; k++) begin
      if (on_fabric_clk(chain_index[k]) == fabric && file_length[k] > longest) longest = file_length[k];
    end
    return longest;
  endfunction

  // Shift with one clock running and the other held low. Every chain gets
  // a fresh pattern, and the record of every output starts again.
  task automatic shift(input bit fabric, input int cycles);
    for (int k = 0; k < chain_count; k++) begin
      pattern[k].delete();
      observed[k].delete();
    end
    mismatch_seen.delete();
    scan_out_seen.delete();

    for (int j = 0; j < cycles; j++) begin
      mismatch_seen.push_back(scan_mismatch);
      scan_out_seen.push_back(scan_out);
      for (int k = 0; k < chain_count; k++) begin
        bit value;
        value = 1'($urandom);
        observed[k].push_back(scan_out[chain_index[k]]);
        pattern[k].push_back(value);
        scan_in[chain_index[k]] = value;
      end
      s_axis_tdata = {$urandom, $urandom};
      {s_axis_tuser, s_axis_tlast, s_axis_tvalid, m_axis_tready} = 5'($urandom);
      #(PERIOD / 2);
      if (fabric) fabric_clk = 1'b1;
      else core_clk = 1'b1;
      #(PERIOD / 2);
      fabric_clk = 1'b0;
      core_clk = 1'b0;
    end
  endtask

  // Outputs of the chains on the stopped clock must hold
  task automatic check_held(input bit fabric);
    for (int k = 0; k < chain_count; k++) begin
      int index = chain_index[k];
      int moved = -1;
      if (on_fabric_clk(index) == fabric) continue;
      for (int j = 1; j < scan_out_seen.size() && moved < 0; j++) begin
        if (scan_out_seen[j][index] != scan_out_seen[0][index]) moved = j;
      end
      if (moved < 0) begin
        $display("chain %0d: scan_out[%0d] held for %0d cycles with its clock stopped, pass",
                 index, index, scan_out_seen.size());
      end else begin
        failures++;
        $display("chain %0d: FAIL, scan_out[%0d] moved at cycle %0d with its clock stopped", index, index, moved);
      end
    end
  endtask

  // Once every tile chain is full, the eight tiles agree
  task automatic check_agreement(input string label);
    int start = longest_tile_chain();
    int flagged = 0;
    for (int j = start; j < mismatch_seen.size(); j++) begin
      if (mismatch_seen[j] != '0) begin
        if (flagged == 0) $display("scan_mismatch %s: FAIL, %b at cycle %0d", label, mismatch_seen[j], j);
        flagged++;
      end
    end
    if (flagged == 0) begin
      $display("scan_mismatch %s: zero on all %0d cycles after the tile chains filled, pass", label, mismatch_seen.size() - start);
    end else begin
      failures++;
    end
  endtask

  // With one flop of a tile chain forced, that tile's output on the chain is
  // a constant once the chain has flushed, so its flag follows the vote
  // against that constant. Every other flag stays low.
  task automatic check_broken();
    int start = longest_tile_chain();
    int broken = -1;
    int raised = 0;
    int wrong = 0;
    bit constant = 0;

    for (int k = 0; k < chain_count; k++) begin
      if (chain_index[k] == `BREAK_CHAIN) broken = k;
    end
    for (int j = start; j < mismatch_seen.size(); j++) begin
      bit expected = pattern[broken][j - file_length[broken]] ^ file_inverted[broken][0];
      if (j == start) constant = mismatch_seen[j][broken_tile] ^ expected;
      if (mismatch_seen[j][broken_tile]) raised++;
      if ((mismatch_seen[j] & ~(8'd1 << broken_tile)) != '0 || (mismatch_seen[j][broken_tile] ^ expected) != constant) begin
        if (wrong == 0) $display("broken chain: FAIL, scan_mismatch %b at cycle %0d", mismatch_seen[j], j);
        wrong++;
      end
    end
    if (wrong == 0 && raised > 0) begin
      $display("broken chain: scan_mismatch[%0d] alone, raised on %0d of %0d cycles as tile %0d holds %0d, pass",
               broken_tile, raised, mismatch_seen.size() - start, broken_tile, constant);
    end else begin
      if (raised == 0) $display("broken chain: FAIL, scan_mismatch[%0d] never rose", broken_tile);
      failures++;
    end
  endtask

  initial begin
    int cycles;

    read_chains();
    void'($value$plusargs("fabric_chain=%d", fabric_chain));
    void'($value$plusargs("broken_tile=%d", broken_tile));
    break_at_start = $test$plusargs("break_at_start");
    if (break_at_start) force dut.`BREAK_PIN = 1'b0;

    // core_clk: the tile chains through the vote and chains 4 to 6
    cycles = 2 * longest_on(1'b0) + 256;
    $display("core_clk: shifting %0d cycles at %0.1f ns, fabric_clk stopped", cycles, PERIOD);
    shift(1'b0, cycles);
    for (int k = 0; k < chain_count; k++) begin
      if (!on_fabric_clk(chain_index[k])) judge(k, chain_index[k] < 4 ? "through the tiles and the vote" : "of the top");
    end
    check_agreement("core_clk");
    check_held(1'b0);

    // fabric_clk: chain 7
    cycles = 2 * longest_on(1'b1) + 256;
    $display("fabric_clk: shifting %0d cycles at %0.1f ns, core_clk stopped", cycles, PERIOD);
    shift(1'b1, cycles);
    for (int k = 0; k < chain_count; k++) begin
      if (on_fabric_clk(chain_index[k])) judge(k, "of the top");
    end
    check_held(1'b1);

    // One tile chain broken inside one tile
    force dut.`BREAK_PIN = 1'b0;
    $display("broken chain: SI of %s, flop %0d of chain %0d in u_tile_%0d, forced to 0",
             `BREAK_FLOP, `BREAK_POSITION, `BREAK_CHAIN, `BREAK_TILE);
    cycles = 2 * longest_tile_chain() + 256;
    shift(1'b0, cycles);
    for (int k = 0; k < chain_count; k++) begin
      if (chain_index[k] < 4) judge(k, "through the vote, one tile broken");
    end
    check_broken();
    release dut.`BREAK_PIN;

    if (failures > 0) $fatal(1, "SCAN SHIFT FAIL: %0d checks", failures);
    $display("SCAN SHIFT PASS: %0d chains", chain_count);
    $finish;
  end

endmodule
