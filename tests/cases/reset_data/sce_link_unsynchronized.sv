// Deliberate bad input for the reset-as-data check: link_up is the combinational AND of the link reset and the core-up flag,
// so a core reset's assertion reaches the fabric-side port state between edges.
// Shape-correction engine: ingress, SRAM banks, feeders, collector, egress and eight tiles

module sce (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  output logic [7:0]  scan_mismatch
);

  logic              core_reset_n;
  logic              fabric_port_reset_n;
  logic              fabric_link_reset_n;
  logic              core_port_reset_n;
  logic              core_up;
  logic              egress_drained;
  logic              core_up_synced;
  logic              link_up;

  logic              shot_write;
  logic              shot_write_bank;
  logic [7:0]        shot_write_address;
  logic [63:0]       shot_write_data;
  logic              background_write;
  logic              background_write_bank;
  logic [7:0]        background_write_address;
  logic [127:0]      background_write_data;

  logic [1:0]        bank_free;
  logic [1:0]        bank_shots_ready;
  logic [1:0]        bank_closed;
  logic [1:0][7:0]   frame_first;
  logic [1:0][7:0]   frame_last;
  logic [1:0][7:0]   frame_shots;
  logic [1:0][8:0]   frame_jobs;
  logic [1:0][8:0]   frame_records;
  logic [1:0][7:0]   frame_flags;
  logic              release_valid;
  logic              release_bank;

  logic              config_valid;
  logic [63:0]       config_data;
  logic              config_ready;
  logic [11:0]       line_width;

  logic              feeder_read;
  logic              feeder_bank;
  logic [7:0]        feeder_address;
  logic              feeder_grant;
  logic              collector_read;
  logic              collector_bank;
  logic [7:0]        collector_address;
  logic [1:0][63:0]  shot_read_data;

  logic              background_read;
  logic              background_read_bank;
  logic [7:0]        background_read_address;
  logic [1:0][127:0] background_read_data;

  logic              broadcast_valid;
  logic              broadcast_config;
  logic [7:0]        broadcast_count;
  logic [63:0]       broadcast_data;
  logic [1:0]        broadcast_kind;
  logic              broadcast_wake;
  logic [7:0]        oldest_count;

  logic              reorder_full;
  logic [3:0]        reorder_tag;
  logic              allocate;
  logic              allocate_shot_last;
  logic              allocate_frame_last;

  logic              ring_write;
  logic [8:0]        ring_address;
  logic [63:0]       ring_data;
  logic [9:0]        ring_written;
  logic [9:0]        ring_read_pointer;
  logic              ring_read_request;
  logic [8:0]        ring_read_address;
  logic              ring_read_grant;
  logic [63:0]       ring_read_data;
  logic              trailer_push;
  logic [8:0]        trailer_address;
  logic              trailer_space;

  logic [7:0]        tile_clk;
  logic [7:0]        tile_rst_n;
  logic [7:0]        tile_free;
  logic [7:0]        job_start;
  logic [7:0]        dispatch_valid;
  logic [7:0][31:0]  dispatch_data;
  logic [7:0]        result_valid;
  logic [7:0][31:0]  result_data;
  logic [7:0]        result_beat;
  logic [7:0]        result_done;
  logic [7:0][3:0]   tile_scan_out;

  // resets
  // Either reset pin clears the whole core and the ingress FIFO. The port
  // state on fabric_clk, the egress FIFO and its write side on core_clk
  // follow fabric_rst_n alone.
  sce_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n & fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  sce_reset_sync u_fabric_port_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_port_reset_n)
  );

  sce_reset_sync u_fabric_link_reset (
    .clk       (fabric_clk),
    .rst_n_in  (core_rst_n & fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_link_reset_n)
  );

  sce_reset_sync u_core_port_reset (
    .clk       (core_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_port_reset_n)
  );

  // The ports open only once the core side is out of reset too, and after a
  // core reset alone only once the egress FIFO's write side sees that the
  // read side has emptied it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_up <= 1'b0;
    end else if (egress_drained) begin
      core_up <= 1'b1;
    end
  end

  sce_sync u_core_up_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_link_reset_n),
    .d     (core_up),
    .q     (core_up_synced)
  );

  assign link_up = fabric_link_reset_n && core_up_synced;

  // ingress
  sce_ingress u_ingress (
    .fabric_clk               (fabric_clk),
    .fabric_port_rst_n        (fabric_port_reset_n),
    .fabric_link_rst_n        (fabric_link_reset_n),
    .link_up                  (link_up),
    .s_axis_tdata             (s_axis_tdata),
    .s_axis_tuser             (s_axis_tuser),
    .s_axis_tlast             (s_axis_tlast),
    .s_axis_tvalid            (s_axis_tvalid),
    .s_axis_tready            (s_axis_tready),
    .core_clk                 (core_clk),
    .core_rst_n               (core_reset_n),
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

  // SRAM banks
  sce_shot_buf u_shot_buf (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_mode         (scan_mode),
    .write             (shot_write),
    .write_bank        (shot_write_bank),
    .write_address     (shot_write_address),
    .write_data        (shot_write_data),
    .collector_read    (collector_read),
    .collector_bank    (collector_bank),
    .collector_address (collector_address),
    .feeder_read       (feeder_read),
    .feeder_bank       (feeder_bank),
    .feeder_address    (feeder_address),
    .feeder_grant      (feeder_grant),
    .read_data         (shot_read_data)
  );

  sce_bg_buf u_bg_buf (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .write         (background_write),
    .write_bank    (background_write_bank),
    .write_address (background_write_address),
    .write_data    (background_write_data),
    .read          (background_read),
    .read_bank     (background_read_bank),
    .read_address  (background_read_address),
    .read_data     (background_read_data)
  );

  sce_out_buf u_out_buf (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .write         (ring_write),
    .write_address (ring_address),
    .write_data    (ring_data),
    .read_request  (ring_read_request),
    .read_address  (ring_read_address),
    .read_grant    (ring_read_grant),
    .read_data     (ring_read_data)
  );

  // feeders
  sce_shot_feeder u_shot_feeder (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .bank_free        (bank_free),
    .bank_shots_ready (bank_shots_ready),
    .frame_last       (frame_last),
    .oldest_count     (oldest_count),
    .line_width       (line_width),
    .read_request     (feeder_read),
    .read_bank        (feeder_bank),
    .read_address     (feeder_address),
    .read_grant       (feeder_grant),
    .read_data        (shot_read_data),
    .config_valid     (config_valid),
    .config_data      (config_data),
    .config_ready     (config_ready),
    .broadcast_valid  (broadcast_valid),
    .broadcast_config (broadcast_config),
    .broadcast_count  (broadcast_count),
    .broadcast_data   (broadcast_data),
    .broadcast_kind   (broadcast_kind),
    .wake             (broadcast_wake)
  );

  sce_job_feeder u_job_feeder (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .bank_free           (bank_free),
    .bank_closed         (bank_closed),
    .frame_first         (frame_first),
    .frame_last          (frame_last),
    .frame_records       (frame_records),
    .broadcast_valid     (broadcast_valid),
    .broadcast_config    (broadcast_config),
    .broadcast_count     (broadcast_count),
    .broadcast_kind      (broadcast_kind),
    .read_request        (background_read),
    .read_bank           (background_read_bank),
    .read_address        (background_read_address),
    .read_data           (background_read_data),
    .reorder_full        (reorder_full),
    .reorder_tag         (reorder_tag),
    .allocate            (allocate),
    .allocate_shot_last  (allocate_shot_last),
    .allocate_frame_last (allocate_frame_last),
    .tile_free           (tile_free),
    .job_start           (job_start),
    .dispatch_valid      (dispatch_valid),
    .dispatch_data       (dispatch_data)
  );

  // collector
  sce_collector u_collector (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_beat         (result_beat),
    .result_done         (result_done),
    .allocate            (allocate),
    .allocate_shot_last  (allocate_shot_last),
    .allocate_frame_last (allocate_frame_last),
    .allocate_tag        (reorder_tag),
    .reorder_full        (reorder_full),
    .bank_shots_ready    (bank_shots_ready),
    .frame_shots         (frame_shots),
    .frame_jobs          (frame_jobs),
    .frame_flags         (frame_flags),
    .release_valid       (release_valid),
    .release_bank        (release_bank),
    .read_request        (collector_read),
    .read_bank           (collector_bank),
    .read_address        (collector_address),
    .read_data           (shot_read_data),
    .ring_write          (ring_write),
    .ring_address        (ring_address),
    .ring_data           (ring_data),
    .ring_written        (ring_written),
    .ring_read_pointer   (ring_read_pointer),
    .trailer_push        (trailer_push),
    .trailer_address     (trailer_address),
    .trailer_space       (trailer_space),
    .oldest_count        (oldest_count)
  );

  // egress
  sce_egress u_egress (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ring_written      (ring_written),
    .ring_read_pointer (ring_read_pointer),
    .read_request      (ring_read_request),
    .read_address      (ring_read_address),
    .read_grant        (ring_read_grant),
    .read_data         (ring_read_data),
    .trailer_push      (trailer_push),
    .trailer_address   (trailer_address),
    .trailer_space     (trailer_space),
    .fifo_write_rst_n  (core_port_reset_n),
    .drained           (egress_drained),
    .fabric_clk        (fabric_clk),
    .fabric_port_rst_n (fabric_port_reset_n),
    .link_up           (link_up),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

  // tile clock gates and reset registers
  for (genvar k = 0; k < 8; k++) begin : g_tile_gate
    sce_tile_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_mode   (scan_mode),
      .wake        (broadcast_wake || job_start[k]),
      .beat        (broadcast_valid || dispatch_valid[k] || result_beat[k]),
      .job_start   (job_start[k]),
      .result_done (result_done[k]),
      .tile_clk    (tile_clk[k]),
      .tile_rst_n  (tile_rst_n[k])
    );
  end

  // tiles, 0 to 3 in the north row and 4 to 7 in the south row
  sce_tile u_tile_0 (
    .core_clk    (tile_clk[0]),
    .core_rst_n  (tile_rst_n[0]),
    .bcast_valid (broadcast_valid),
    .bcast_cfg   (broadcast_config),
    .bcast_count (broadcast_count),
    .bcast_data  (broadcast_data),
    .disp_valid  (dispatch_valid[0]),
    .disp_data   (dispatch_data[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .tile_free   (tile_free[0]),
    .res_valid   (result_valid[0]),
    .res_data    (result_data[0]),
    .scan_out    (tile_scan_out[0])
  );

  sce_tile u_tile_1 (
    .core_clk    (tile_clk[1]),
    .core_rst_n  (tile_rst_n[1]),
    .bcast_valid (broadcast_valid),
    .bcast_cfg   (broadcast_config),
    .bcast_count (broadcast_count),
    .bcast_data  (broadcast_data),
    .disp_valid  (dispatch_valid[1]),
    .disp_data   (dispatch_data[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .tile_free   (tile_free[1]),
    .res_valid   (result_valid[1]),
    .res_data    (result_data[1]),
    .scan_out    (tile_scan_out[1])
  );

  sce_tile u_tile_2 (
    .core_clk    (tile_clk[2]),
    .core_rst_n  (tile_rst_n[2]),
    .bcast_valid (broadcast_valid),
    .bcast_cfg   (broadcast_config),
    .bcast_count (broadcast_count),
    .bcast_data  (broadcast_data),
    .disp_valid  (dispatch_valid[2]),
    .disp_data   (dispatch_data[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .tile_free   (tile_free[2]),
    .res_valid   (result_valid[2]),
    .res_data    (result_data[2]),
    .scan_out    (tile_scan_out[2])
  );

  sce_tile u_tile_3 (
    .core_clk    (tile_clk[3]),
    .core_rst_n  (tile_rst_n[3]),
    .bcast_valid (broadcast_valid),
    .bcast_cfg   (broadcast_config),
    .bcast_count (broadcast_count),
    .bcast_data  (broadcast_data),
    .disp_valid  (dispatch_valid[3]),
    .disp_data   (dispatch_data[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .tile_free   (tile_free[3]),
    .res_valid   (result_valid[3]),
    .res_data    (result_data[3]),
    .scan_out    (tile_scan_out[3])
  );

  sce_tile u_tile_4 (
    .core_clk    (tile_clk[4]),
    .core_rst_n  (tile_rst_n[4]),
    .bcast_valid (broadcast_valid),
    .bcast_cfg   (broadcast_config),
    .bcast_count (broadcast_count),
    .bcast_data  (broadcast_data),
    .disp_valid  (dispatch_valid[4]),
    .disp_data   (dispatch_data[4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .tile_free   (tile_free[4]),
    .res_valid   (result_valid[4]),
    .res_data    (result_data[4]),
    .scan_out    (tile_scan_out[4])
  );

  sce_tile u_tile_5 (
    .core_clk    (tile_clk[5]),
    .core_rst_n  (tile_rst_n[5]),
    .bcast_valid (broadcast_valid),
    .bcast_cfg   (broadcast_config),
    .bcast_count (broadcast_count),
    .bcast_data  (broadcast_data),
    .disp_valid  (dispatch_valid[5]),
    .disp_data   (dispatch_data[5]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .tile_free   (tile_free[5]),
    .res_valid   (result_valid[5]),
    .res_data    (result_data[5]),
    .scan_out    (tile_scan_out[5])
  );

  sce_tile u_tile_6 (
    .core_clk    (tile_clk[6]),
    .core_rst_n  (tile_rst_n[6]),
    .bcast_valid (broadcast_valid),
    .bcast_cfg   (broadcast_config),
    .bcast_count (broadcast_count),
    .bcast_data  (broadcast_data),
    .disp_valid  (dispatch_valid[6]),
    .disp_data   (dispatch_data[6]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .tile_free   (tile_free[6]),
    .res_valid   (result_valid[6]),
    .res_data    (result_data[6]),
    .scan_out    (tile_scan_out[6])
  );

  sce_tile u_tile_7 (
    .core_clk    (tile_clk[7]),
    .core_rst_n  (tile_rst_n[7]),
    .bcast_valid (broadcast_valid),
    .bcast_cfg   (broadcast_config),
    .bcast_count (broadcast_count),
    .bcast_data  (broadcast_data),
    .disp_valid  (dispatch_valid[7]),
    .disp_data   (dispatch_data[7]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:0]),
    .tile_free   (tile_free[7]),
    .res_valid   (result_valid[7]),
    .res_data    (result_data[7]),
    .scan_out    (tile_scan_out[7])
  );

  // scan
  // The top's own chains 4 to 7 are stitched after synthesis.
  sce_scan_vote u_scan_vote (
    .tile_scan_out (tile_scan_out),
    .scan_out      (scan_out[3:0]),
    .scan_mismatch (scan_mismatch)
  );

  assign scan_out[7:4] = 4'd0;

endmodule
