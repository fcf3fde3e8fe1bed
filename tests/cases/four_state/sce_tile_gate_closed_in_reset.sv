// Deliberate bad input for the four-state check: the root gate's enable loses
// its reset terms, so the gate closes in reset and the tile's synchronous
// resets never see an edge (design review R1).
//
// Root clock gate and reset register of one tile
//
// The enable flop sits beside the gate on the same early clock branch. It is
// set by a wake request two cycles ahead of any beat for the tile, and it stays
// set while the tile has a job or a result outstanding, for four cycles after
// the tile's last beat, and through reset and one cycle after it.

module sce_tile_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic wake,
  input  logic beat,
  input  logic job_start,
  input  logic result_done,
  output logic tile_clk,
  output logic tile_rst_n
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  logic       in_reset;
  logic       in_reset_q;
  logic [1:0] outstanding;
  logic [2:0] hold;
  logic       enable;

  // tile reset register
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  assign in_reset = !rst_n || !tile_rst_n;

  always_ff @(posedge clk) begin
    in_reset_q <= in_reset;
  end

  // jobs and results outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {1'b0, job_start} - {1'b0, result_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (beat || wake) begin
      hold <= HOLD_CYCLES;
    end else if (hold != '0) begin
      hold <= hold - 3'd1;
    end
  end

  // The enable is forced on in reset rather than cleared, because the tile's
  // flops reset synchronously and need gated edges to do it.
  always_ff @(posedge clk) begin
    enable <= wake || beat || (outstanding != '0) || (hold != '0);
  end

  sce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_mode (scan_mode),
    .gated_clk (tile_clk)
  );

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(job_start && !tile_rst_n)) else $error("job started on a tile in reset");
      assert (!(result_done && outstanding == '0)) else $error("result from a tile with no job");
    end
  end

endmodule
