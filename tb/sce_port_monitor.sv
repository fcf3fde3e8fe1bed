// Port rules of both streams around resets and under backpressure

`timescale 1ns/1ps

module sce_port_monitor
  import sce_tb_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  input  logic [63:0] m_axis_tdata,
  input  logic [1:0]  m_axis_tuser,
  input  logic        m_axis_tlast,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // Both reset pins pass two synchronizer flops before the ports can open,
  // so s_axis_tready must still be low at the first two fabric edges after
  // the later pin rises.
  localparam int RELEASE_EDGES = 2;

  // A core reset alone reaches s_axis_tready through a fabric_clk
  // synchronizer, up to 1 ns after the pin falls, so it may still be high at
  // the first three edges after the pin falls, and must be low from the
  // fourth.
  localparam int ASSERT_EDGES = 3;

  // The port budgets: s_axis_tready settled 900 ps before each edge, the
  // egress outputs 1,000 ps, except when the fabric reset, which the
  // partner shares, falls in between.
  localparam realtime READY_SETTLED_NS = 0.9;
  localparam realtime EGRESS_SETTLED_NS = 1.0;
  realtime fabric_period_ns = 2.0;
  logic ready_early = 1'b0;
  logic [67:0] egress_early = '0;
  logic early_taken = 1'b0;
  logic early_fabric_reset = 1'b0;
  int core_alone_edges = 0;
  logic core_alone_fell = 1'b0;

  logic armed = 1'b0;
  logic reset_fell = 1'b0;
  logic fabric_reset_fell = 1'b0;
  int edges_since_release = 0;

  // First ready cycle after each release
  logic waiting_first_ready = 1'b0;
  realtime first_ready_ns = -1.0;
  logic first_ready_offered = 1'b0;
  int first_ready_edges = 0;

  logic offer_pending = 1'b0;
  logic [66:0] offer_word = '0;

  // Judge nothing until the first reset has acted
  task automatic arm();
    armed = 1'b1;
  endtask

  always @(negedge core_rst_n or negedge fabric_rst_n) begin
    reset_fell = 1'b1;
    if (!fabric_rst_n) begin
      fabric_reset_fell = 1'b1;
      early_fabric_reset = 1'b1;
    end else if (!core_rst_n) begin
      core_alone_fell = 1'b1;
    end
  end

  initial begin : early_samples
    forever begin
      @(posedge fabric_clk);
      #(fabric_period_ns - EGRESS_SETTLED_NS);
      egress_early = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata};
      #(EGRESS_SETTLED_NS - READY_SETTLED_NS);
      ready_early = s_axis_tready;
      early_taken = 1'b1;
    end
  end

  always @(posedge fabric_clk) begin
    logic [66:0] word;
    word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (!core_rst_n || !fabric_rst_n || reset_fell) begin
      edges_since_release = 0;
      waiting_first_ready = 1'b1;
    end else if (edges_since_release < 1000000) begin
      edges_since_release++;
    end

    // Edges since a core reset alone fell, 1 at the first
    if (core_alone_fell) begin
      core_alone_edges = 1;
    end else if (core_alone_edges > 0 && core_alone_edges < 1000000) begin
      core_alone_edges++;
    end
    if (!fabric_rst_n) begin
      core_alone_edges = 0;
    end
    core_alone_fell = 1'b0;

    if (armed) begin
      // Ingress closed in reset and while the synchronizers release
      if (edges_since_release <= RELEASE_EDGES && s_axis_tready !== 1'b0 &&
          !(fabric_rst_n && !fabric_reset_fell && core_alone_edges > 0 && core_alone_edges <= ASSERT_EDGES)) begin
        bench_fail($sformatf("s_axis_tready high %0d fabric edges after a reset pin was low", edges_since_release));
      end

      // Outputs settled within their budgets before the edge
      if (early_taken && !early_fabric_reset && fabric_rst_n) begin
        if (s_axis_tready !== ready_early) begin
          bench_fail($sformatf("s_axis_tready changed from %b to %b less than %0.3f ns before a fabric edge",
                               ready_early, s_axis_tready, READY_SETTLED_NS));
        end
        if ({m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata} !== egress_early) begin
          bench_fail($sformatf("an egress output changed less than %0.3f ns before a fabric edge", EGRESS_SETTLED_NS));
        end
      end
      if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
        bench_fail("s_axis_tready or m_axis_tvalid unknown after reset");
      end
      if (m_axis_tvalid && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tdata})) begin
        bench_fail("egress beat with unknown bits");
      end

      // Egress beat held until taken, except across a fabric reset
      if (offer_pending && fabric_rst_n && !fabric_reset_fell) begin
        if (!m_axis_tvalid) begin
          bench_fail($sformatf("m_axis_tvalid withdrawn before the beat was taken: %s", word_text(offer_word)));
        end else if (word !== offer_word) begin
          bench_fail($sformatf("egress beat changed while tready was low: %s, then %s", word_text(offer_word),
                               word_text(word)));
        end
      end
    end

    if (waiting_first_ready && edges_since_release > 0 && s_axis_tready) begin
      waiting_first_ready = 1'b0;
      first_ready_ns = $realtime;
      first_ready_offered = s_axis_tvalid;
      first_ready_edges = edges_since_release;
    end

    early_taken = 1'b0;
    early_fabric_reset = 1'b0;

    offer_pending = m_axis_tvalid && !m_axis_tready;
    offer_word = word;
    reset_fell = 1'b0;
    fabric_reset_fell = 1'b0;
  end

endmodule
