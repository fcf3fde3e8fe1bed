// Job feeder
//
// The feeder derives each frame's jobs from its shots in order, two line-end
// jobs or four corner jobs a shot, and sends each job as five beats to the
// lowest-numbered free tile with its control points read from the background
// bank. A job goes out only when its frame is closed, the shots it may need have
// been broadcast and a reorder entry is free. Each job is decided three cycles
// before its first beat, and one job leaves every five cycles at most.

module sce_job_feeder (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        bank_free,
  input  logic [1:0]        bank_closed,
  input  logic [1:0][7:0]   frame_first,
  input  logic [1:0][7:0]   frame_last,
  input  logic [1:0][8:0]   frame_records,

  input  logic              broadcast_valid,
  input  logic              broadcast_config,
  input  logic [7:0]        broadcast_count,
  input  logic [1:0]        broadcast_kind,

  output logic              read_request,
  output logic              read_bank,
  output logic [7:0]        read_address,
  input  logic [1:0][127:0] read_data,

  input  logic              reorder_full,
  input  logic [3:0]        reorder_tag,
  output logic              allocate,
  output logic              allocate_shot_last,
  output logic              allocate_frame_last,

  input  logic [7:0]        tile_free,
  output logic [7:0]        job_start,
  output logic [7:0]        dispatch_valid,
  output logic [7:0][31:0]  dispatch_data
);

  localparam logic signed [7:0] WINDOW_AHEAD = 8'sd11;

  // Decisions on one tile are kept eleven cycles apart. The first beat leaves
  // three cycles after the decision, tile_free may take six cycles to fall
  // after it, and the registers on both sides of the tile edge add two more.
  localparam logic [3:0] TILE_HOLDOFF = 4'd10;

  logic [1:0]       bank_free_q;
  logic [1:0]       bank_closed_q;
  logic [1:0][7:0]  frame_first_q;
  logic [1:0][7:0]  frame_last_q;
  logic [1:0][8:0]  frame_records_q;

  logic [7:0]       tile_free_q;
  logic [7:0][3:0]  holdoff;
  logic [7:0]       eligible;
  logic [2:0]       pick;

  logic [1:0]       shot_kind [32];
  logic [7:0]       broadcast_next;

  logic             job_bank;
  logic [7:0]       job_count;
  logic [1:0]       job_step;
  logic [7:0]       job_index;
  logic [1:0]       bank_done;

  logic [1:0]       kind;
  logic [2:0]       code;
  logic             shot_last;
  logic             frame_last_job;
  logic             background_present;
  logic [7:0]       needed;
  logic             ready;
  logic             ready_q;
  logic             decide;

  logic [2:0]       step;
  logic [2:0]       sequence_tile;
  logic [31:0]      sequence_head;
  logic             sequence_bank;
  logic             sequence_background;
  logic [2:0]       beat_step;
  logic [2:0]       beat_tile;
  logic             beat_bank;
  logic             beat_background;
  logic [31:0]      word;
  logic [127:0]     record;

  // frame state from the parser
  // The parser sits at the far end of the spine, so its state is registered
  // on arrival. Every field that the feeder reads is final once bank_closed
  // rises, so the copies load only then and are read only while the bank is
  // closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free_q <= '0;
      bank_closed_q <= '0;
    end else begin
      bank_free_q <= bank_free;
      bank_closed_q <= bank_closed;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_closed[b] && !bank_closed_q[b]) begin
        frame_first_q[b] <= frame_first[b];
        frame_last_q[b] <= frame_last[b];
        frame_records_q[b] <= frame_records[b];
      end
    end
  end

  // tile state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_free_q <= '0;
    end else begin
      tile_free_q <= tile_free;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      eligible[k] = tile_free_q[k] && (holdoff[k] == '0);
    end
    pick = '0;
    for (int k = 7; k >= 0; k--) begin
      if (eligible[k]) begin
        pick = 3'(k);
      end
    end
  end

  // broadcast snoop
  // A shot's kind is kept by its count until its jobs are dispatched. The
  // broadcast runs at most 19 shots ahead of the oldest job, so 32 entries hold.
  always_ff @(posedge clk) begin
    if (broadcast_valid && !broadcast_config) begin
      shot_kind[broadcast_count[4:0]] <= broadcast_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_next <= '0;
    end else if (broadcast_valid && !broadcast_config) begin
      broadcast_next <= broadcast_count + 8'd1;
    end
  end

  // current job
  assign kind = shot_kind[job_count[4:0]];
  assign code = kind[1] ? {1'b1, kind[0], job_step[0]} : {1'b0, job_step};
  assign shot_last = kind[1] ? (job_step == 2'd1) : (job_step == 2'd3);
  assign frame_last_job = shot_last && (job_count == frame_last_q[job_bank]);
  assign background_present = ({1'b0, job_index} < frame_records_q[job_bank]);

  // Shot min(i + 11, last) must have been broadcast.
  assign needed = ($signed(frame_last_q[job_bank] - job_count) < WINDOW_AHEAD)
                ? frame_last_q[job_bank] : job_count + 8'd11;
  assign ready = bank_closed_q[job_bank]
              && !bank_done[job_bank]
              && ($signed(broadcast_next - needed) > 8'sd0)
              && !reorder_full;

  // The readiness is registered for timing. It is one cycle old, which is safe
  // because no two decisions come closer than five cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready && !decide;
    end
  end

  assign decide = ready_q && (step == 3'd0 || step == 3'd5) && (eligible != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_bank <= 1'b0;
      job_count <= '0;
      job_step <= '0;
      job_index <= '0;
      bank_done <= '0;
    end else begin
      if (decide) begin
        job_index <= job_index + 8'd1;
        if (shot_last) begin
          job_step <= '0;
          job_count <= job_count + 8'd1;
        end else begin
          job_step <= job_step + 2'd1;
        end
        if (frame_last_job) begin
          job_index <= '0;
          job_bank <= !job_bank;
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (bank_free_q[b]) begin
          bank_done[b] <= 1'b0;
        end else if (decide && frame_last_job && job_bank == 1'(b)) begin
          bank_done[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        holdoff[k] <= '0;
      end else if (decide && pick == 3'(k)) begin
        holdoff[k] <= TILE_HOLDOFF;
      end else if (holdoff[k] != '0) begin
        holdoff[k] <= holdoff[k] - 4'd1;
      end
    end
  end

  // The tile gates stand along the whole spine, so job_start leaves from a
  // register. The first beat follows two cycles later.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        job_start[k] <= 1'b0;
      end else begin
        job_start[k] <= decide && (pick == 3'(k));
      end
    end
  end

  assign allocate = decide;
  assign allocate_shot_last = shot_last;
  assign allocate_frame_last = frame_last_job;

  assign read_request = decide && background_present;
  assign read_bank = job_bank;
  assign read_address = job_index;

  // five-beat sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (decide) begin
      step <= 3'd1;
    end else if (step == 3'd5) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      sequence_tile <= pick;
      sequence_head <= {reorder_tag, job_count, frame_first_q[job_bank], frame_last_q[job_bank], code, 1'b0};
      sequence_bank <= job_bank;
      sequence_background <= background_present;
    end
  end

  // The beats run one cycle behind the sequence, because the background
  // bank's port is registered and its record arrives three cycles after the
  // decision. The head is read at beat 1, before the next decision can load it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_step <= '0;
    end else begin
      beat_step <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step != '0) begin
      beat_tile <= sequence_tile;
      beat_bank <= sequence_bank;
      beat_background <= sequence_background;
    end
  end

  assign record = beat_background ? read_data[beat_bank] : '0;

  always_comb begin
    case (beat_step)
      3'd1: word = sequence_head;
      3'd2: word = record[31:0];
      3'd3: word = record[63:32];
      3'd4: word = record[95:64];
      default: word = record[127:96];
    endcase
  end

  // dispatch registers at each tile edge
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        dispatch_valid[k] <= 1'b0;
      end else begin
        dispatch_valid[k] <= (beat_step != '0) && (beat_tile == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (beat_step != '0 && beat_tile == 3'(k)) begin
        dispatch_data[k] <= word;
      end
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n && decide && job_step == '0 && job_index == '0) begin
      assert (job_count == frame_first_q[job_bank]) else $error("job count out of step with the frame");
    end
  end

endmodule
