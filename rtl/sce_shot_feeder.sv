// Shot feeder
//
// The feeder broadcasts each frame's shots to all tiles in running-count order,
// once the frame's shot packet is complete, and the configuration beats that
// the parser passes on. Shot j is read from its bank only while it is at most
// 19 counts ahead of the oldest job that the collector has not written out. A
// shot beat is decided four cycles before it is driven and a configuration beat
// two, and the registered wake runs ahead of both so that the tiles' clocks are
// running.

module sce_shot_feeder (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       bank_free,
  input  logic [1:0]       bank_shots_ready,
  input  logic [1:0][7:0]  frame_last,
  input  logic [7:0]       oldest_count,
  input  logic [11:0]      line_width,

  output logic             read_request,
  output logic             read_bank,
  output logic [7:0]       read_address,
  input  logic             read_grant,
  input  logic [1:0][63:0] read_data,

  input  logic             config_valid,
  input  logic [63:0]      config_data,
  output logic             config_ready,

  output logic             broadcast_valid,
  output logic             broadcast_config,
  output logic [7:0]       broadcast_count,
  output logic [63:0]      broadcast_data,
  output logic [1:0]       broadcast_kind,
  output logic             wake
);

  localparam logic signed [7:0] WINDOW_LEAD = 8'sd19;

  logic [1:0]       bank_free_q;
  logic [1:0]       shots_ready_q;
  logic [1:0][7:0]  frame_last_q;
  logic [7:0]       oldest_q;

  logic       feed_bank;
  logic [7:0] feed_index;
  logic [7:0] next_count;
  logic [1:0] bank_done;

  logic       lead_ok;
  logic       issue;
  logic       config_accept;
  logic       frame_end;

  logic       stage1_shot;
  logic       stage1_config;
  logic       stage1_bank;
  logic [7:0] stage1_count;
  logic [63:0] stage1_config_data;

  logic       stage2_shot;
  logic       stage2_bank;
  logic [7:0] stage2_count;

  logic       stage3_shot;
  logic       stage3_bank;
  logic [7:0] stage3_count;

  logic [63:0] shot;
  logic        narrow_x;
  logic        narrow_y;

  // frame state from the parser and the collector
  // Both sit far along the spine, so their state is registered on arrival. The
  // copies are a cycle late, which only delays a read. A frame's last count is
  // final once its shots are ready, so its copy loads only then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free_q <= '0;
      shots_ready_q <= '0;
      oldest_q <= '0;
    end else begin
      bank_free_q <= bank_free;
      shots_ready_q <= bank_shots_ready;
      oldest_q <= oldest_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_shots_ready[b] && !shots_ready_q[b]) begin
        frame_last_q[b] <= frame_last[b];
      end
    end
  end

  // shot read
  // The window test is registered so that the request to the far banks is a
  // few gates from registers. An issue this cycle moves next_count up by one,
  // so the test is taken one count tighter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_ok <= 1'b0;
    end else if (issue) begin
      lead_ok <= $signed(next_count - oldest_q) < WINDOW_LEAD;
    end else begin
      lead_ok <= $signed(next_count - oldest_q) <= WINDOW_LEAD;
    end
  end

  assign read_request = shots_ready_q[feed_bank] && !bank_done[feed_bank] && lead_ok;
  assign read_bank = feed_bank;
  assign read_address = feed_index;
  assign issue = read_request && read_grant;
  assign frame_end = (next_count == frame_last_q[feed_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_bank <= 1'b0;
      feed_index <= '0;
      next_count <= '0;
      bank_done <= '0;
    end else begin
      if (issue) begin
        next_count <= next_count + 8'd1;
        if (frame_end) begin
          feed_index <= '0;
          feed_bank <= !feed_bank;
        end else begin
          feed_index <= feed_index + 8'd1;
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (bank_free_q[b]) begin
          bank_done[b] <= 1'b0;
        end else if (issue && frame_end && feed_bank == 1'(b)) begin
          bank_done[b] <= 1'b1;
        end
      end
    end
  end

  // configuration beats
  // They arrive only while both banks are free, so they never meet a shot in
  // the pipeline. The test below keeps that true. config_ready is a register,
  // because it runs back along the spine to the parser, and it rises only a
  // cycle after config_valid so that the registered wake reaches the tile
  // gates first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ready <= 1'b0;
    end else begin
      config_ready <= config_valid && !issue && !stage1_shot && !stage2_shot && (bank_shots_ready == '0);
    end
  end

  assign config_accept = config_valid && config_ready;

  // pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_shot <= 1'b0;
      stage1_config <= 1'b0;
      stage2_shot <= 1'b0;
      stage3_shot <= 1'b0;
    end else begin
      stage1_shot <= issue;
      stage1_config <= config_accept;
      stage2_shot <= stage1_shot;
      stage3_shot <= stage2_shot;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_bank <= feed_bank;
      stage1_count <= next_count;
    end
    if (config_accept) begin
      stage1_config_data <= config_data;
    end
    if (stage1_shot) begin
      stage2_bank <= stage1_bank;
      stage2_count <= stage1_count;
    end
    if (stage2_shot) begin
      stage3_bank <= stage2_bank;
      stage3_count <= stage2_count;
    end
  end

  // kind of the shot, from the top's copy of line_width
  assign shot = read_data[stage3_bank];
  assign narrow_x = shot[31:20] < line_width;
  assign narrow_y = shot[19:8] < line_width;

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= stage3_shot || stage1_config;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_shot) begin
      broadcast_config <= 1'b0;
      broadcast_count <= stage3_count;
      broadcast_data <= shot;
      broadcast_kind <= {narrow_x ^ narrow_y, narrow_y};
    end else if (stage1_config) begin
      broadcast_config <= 1'b1;
      broadcast_count <= '0;
      broadcast_data <= stage1_config_data;
      broadcast_kind <= '0;
    end
  end

  // wake register
  // It fans out to all eight tile gates, so it is registered here. A shot is
  // decided four cycles ahead of its beat and a configuration beat waits for
  // config_seen, which keeps the gates' two-cycle lead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 1'b0;
    end else begin
      wake <= issue || config_valid || stage1_shot || stage2_shot || stage3_shot || stage1_config;
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(stage3_shot && stage1_config)) else $error("configuration beat meets a shot on the broadcast");
    end
  end

endmodule
