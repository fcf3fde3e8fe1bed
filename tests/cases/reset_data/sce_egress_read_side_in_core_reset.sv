// Deliberate bad input for the reset-as-data check: the design as it was before the egress FIFO left
// the core reset, with the FIFO's read side cleared by fabric_link_reset_n, so that the output stage,
// which only the fabric reset clears, reads half-cleared read-side state at the edge after the assertion.
// Egress
//
// Egress reads the output ring behind the collector and passes each word with
// its trailer mark through an asynchronous FIFO to the fabric-side output
// stage. The ring address of every trailer comes from a short queue that the
// collector fills. The output stage is cleared only by the fabric reset, and it
// sees a core reset only through the registered link_up, so it changes at
// fabric_clk edges alone. It may still load one word at the first edge after a
// core reset's assertion, from the FIFO's state before it; the beat on offer
// after that edge stays offered until taken, and a packet that the core reset
// left open is then closed with a trailer carrying CUT.

module sce_egress (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [9:0]   ring_written,
  output logic [9:0]   ring_read_pointer,
  output logic         read_request,
  output logic [8:0]   read_address,
  input  logic         read_grant,
  input  logic [63:0]  read_data,

  input  logic         trailer_push,
  input  logic [8:0]   trailer_address,
  output logic         trailer_space,

  input  logic         fabric_clk,
  input  logic         fabric_port_rst_n,
  input  logic         fabric_link_rst_n,
  input  logic         link_up,

  output logic [63:0]  m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam logic [63:0] CUT_TRAILER = 64'h0040_0000_0000_0000;

  // trailer queue
  logic [8:0]  trailer_queue [4];
  logic [1:0]  trailer_head;
  logic [1:0]  trailer_tail;
  logic [2:0]  trailer_count;
  logic        trailer_pop;
  logic        is_trailer;

  // ring reads
  logic [9:0]  written_q;
  logic        issue;
  logic        stage1_valid;
  logic        stage1_trailer;
  logic        stage2_valid;
  logic        stage2_trailer;
  logic        stage3_valid;
  logic        stage3_trailer;
  logic [3:0]  fifo_used;
  logic        fifo_full;

  // output stage
  logic        fifo_empty;
  logic        fifo_pop;
  logic [64:0] fifo_data;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_trailer;
  logic        out_cut;
  logic        packet_open;
  logic        cut_pending;
  logic        transfer;
  logic        open_after;
  logic        send_cut;

  assign trailer_space = !trailer_count[2];
  assign is_trailer = (trailer_count != '0) && (trailer_queue[trailer_head] == ring_read_pointer[8:0]);
  assign trailer_pop = issue && is_trailer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trailer_head <= '0;
      trailer_tail <= '0;
      trailer_count <= '0;
    end else begin
      if (trailer_push) begin
        trailer_tail <= trailer_tail + 2'd1;
      end
      if (trailer_pop) begin
        trailer_head <= trailer_head + 2'd1;
      end
      trailer_count <= trailer_count + {2'd0, trailer_push} - {2'd0, trailer_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (trailer_push) begin
      trailer_queue[trailer_tail] <= trailer_address;
    end
  end

  // ring reads, at most eight words between here and the fabric side
  // The collector's write count is registered on arrival. A late count only
  // holds a read back.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      written_q <= '0;
    end else begin
      written_q <= ring_written;
    end
  end

  assign read_request = (written_q != ring_read_pointer)
                     && ({1'b0, fifo_used} + {4'd0, stage1_valid} + {4'd0, stage2_valid}
                         + {4'd0, stage3_valid} < 5'd8);
  assign read_address = ring_read_pointer[8:0];
  assign issue = read_request && read_grant;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_read_pointer <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      if (issue) begin
        ring_read_pointer <= ring_read_pointer + 10'd1;
      end
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      stage1_trailer <= is_trailer;
    end
    if (stage1_valid) begin
      stage2_trailer <= stage1_trailer;
    end
    if (stage2_valid) begin
      stage3_trailer <= stage2_trailer;
    end
  end

  sce_async_fifo #(.WIDTH(65)) u_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .push        (stage3_valid),
    .push_data   ({stage3_trailer, read_data}),
    .full        (fifo_full),
    .write_used  (fifo_used),
    .read_clk    (fabric_clk),
    .read_rst_n  (fabric_link_rst_n),
    .pop         (fifo_pop),
    .pop_data    (fifo_data),
    .empty       (fifo_empty)
  );

  // output stage
  assign transfer = m_axis_tvalid && m_axis_tready;
  assign open_after = transfer ? !out_trailer : packet_open;
  assign send_cut = link_up && cut_pending && (!out_valid || transfer) && open_after;
  assign fifo_pop = link_up && !cut_pending && !fifo_empty && (!out_valid || transfer);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_port_rst_n) begin
      out_valid <= 1'b0;
      out_trailer <= 1'b0;
      out_cut <= 1'b0;
      packet_open <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      packet_open <= open_after;

      if (!link_up) begin
        cut_pending <= 1'b1;
      end else if (!out_valid || transfer) begin
        cut_pending <= 1'b0;
      end

      if (send_cut || fifo_pop) begin
        out_valid <= 1'b1;
      end else if (transfer) begin
        out_valid <= 1'b0;
      end

      if (send_cut) begin
        out_trailer <= 1'b1;
        out_cut <= 1'b1;
      end else if (fifo_pop) begin
        out_trailer <= fifo_data[64];
        out_cut <= 1'b0;
      end
    end
  end

  // The CUT trailer is muxed in after the data register, so that the register
  // keeps a plain load enable and stays behind a clock gate.
  always_ff @(posedge fabric_clk) begin
    if (fifo_pop) begin
      out_data <= fifo_data[63:0];
    end
  end

  // The output is dropped at once by the fabric reset. A core reset alone
  // leaves an offered beat in place, as AXI4-Stream requires.
  assign m_axis_tvalid = out_valid && fabric_port_rst_n;
  assign m_axis_tdata = out_cut ? CUT_TRAILER : out_data;
  assign m_axis_tuser = out_trailer ? 2'd2 : 2'd0;
  assign m_axis_tlast = out_trailer;

  // checks
  always @(posedge core_clk) begin
    if (core_rst_n && stage3_valid) begin
      assert (!fifo_full) else $error("egress FIFO overrun");
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_port_rst_n && fifo_pop) begin
      assert (link_up) else $error("egress FIFO read while the core side is in reset");
    end
  end

endmodule
