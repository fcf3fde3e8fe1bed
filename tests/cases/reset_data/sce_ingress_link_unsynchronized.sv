// Deliberate bad input for the reset-as-data check: s_axis_tready and the packet state take that link_up,
// so a core reset's assertion reaches the fabric-side port state between edges.
// Ingress
//
// The AXI4-Stream slave writes each beat with its kind and tlast into an
// asynchronous FIFO, which the parser empties on core_clk. The port's packet
// state is kept on fabric_clk and cleared only by the fabric reset. When a core
// reset alone cuts a packet, the rest of that packet is accepted and dropped
// after the reset, so that it is not read as a new packet.

module sce_ingress (
  input  logic             fabric_clk,
  input  logic             fabric_port_rst_n,
  input  logic             fabric_link_rst_n,
  input  logic             link_up,

  input  logic [63:0]      s_axis_tdata,
  input  logic [1:0]       s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  input  logic             core_clk,
  input  logic             core_rst_n,

  output logic             shot_write,
  output logic             shot_write_bank,
  output logic [7:0]       shot_write_address,
  output logic [63:0]      shot_write_data,

  output logic             background_write,
  output logic             background_write_bank,
  output logic [7:0]       background_write_address,
  output logic [127:0]     background_write_data,

  output logic [1:0]       bank_free,
  output logic [1:0]       bank_shots_ready,
  output logic [1:0]       bank_closed,
  output logic [1:0][7:0]  frame_first,
  output logic [1:0][7:0]  frame_last,
  output logic [1:0][7:0]  frame_shots,
  output logic [1:0][8:0]  frame_jobs,
  output logic [1:0][8:0]  frame_records,
  output logic [1:0][7:0]  frame_flags,
  input  logic             release_valid,
  input  logic             release_bank,

  output logic             config_valid,
  output logic [63:0]      config_data,
  input  logic             config_ready,
  output logic [11:0]      line_width
);

  logic        accept;
  logic        in_packet;
  logic        dropping;
  logic        fifo_full;
  logic        fifo_empty;
  logic        fifo_pop;
  logic [66:0] fifo_data;

  // port and packet state
  assign s_axis_tready = link_up && (dropping || !fifo_full);
  assign accept = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_port_rst_n) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (accept) begin
        in_packet <= !s_axis_tlast;
      end

      if (!link_up && in_packet) begin
        dropping <= 1'b1;
      end else if (accept && s_axis_tlast) begin
        dropping <= 1'b0;
      end
    end
  end

  sce_async_fifo #(.WIDTH(67)) u_fifo (
    .write_clk   (fabric_clk),
    .write_rst_n (fabric_link_rst_n),
    .push        (accept && !dropping),
    .push_data   ({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .full        (fifo_full),
    // verilator lint_off PINCONNECTEMPTY
    .write_used  (),
    // verilator lint_on PINCONNECTEMPTY
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .pop         (fifo_pop),
    .pop_data    (fifo_data),
    .empty       (fifo_empty)
  );

  sce_parser u_parser (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .beat_available           (!fifo_empty),
    .beat_in                  (fifo_data),
    .beat_pop                 (fifo_pop),
    .shot_write               (shot_write),
    .shot_write_bank          (shot_write_bank),
    .shot_write_address       (shot_write_address),
    .shot_write_data          (shot_write_data),
    .background_write         (background_write),
    .background_write_bank    (background_write_bank),
    .background_write_address (background_write_address),
    .background_write_data    (background_write_data),
    .bank_free                (bank_free),
    .bank_shots_ready         (bank_shots_ready),
    .bank_closed              (bank_closed),
    .frame_first              (frame_first),
    .frame_last               (frame_last),
    .frame_shots              (frame_shots),
    .frame_jobs               (frame_jobs),
    .frame_records            (frame_records),
    .frame_flags              (frame_flags),
    .release_valid            (release_valid),
    .release_bank             (release_bank),
    .config_valid             (config_valid),
    .config_data              (config_data),
    .config_ready             (config_ready),
    .line_width               (line_width)
  );

  // checks
  always @(posedge fabric_clk) begin
    if (accept) begin
      assert (fabric_port_rst_n && fabric_link_rst_n && link_up) else $error("ingress beat accepted in reset");
    end
  end

endmodule
