// Collector
//
// Results return from the eight tiles in any order and are written by tag into
// a 16-entry reorder buffer, whose entries the job feeder allocates in job
// order. The collector writes the output ring in input order: each shot word,
// read again from its shot bank, then the added shots of that shot's jobs, and
// after the frame's last shot the trailer, which also releases the bank pair.

module sce_collector (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        result_valid,
  input  logic [7:0][31:0]  result_data,
  output logic [7:0]        result_beat,
  output logic [7:0]        result_done,

  input  logic              allocate,
  input  logic              allocate_shot_last,
  input  logic              allocate_frame_last,
  output logic [3:0]        allocate_tag,
  output logic              reorder_full,

  input  logic [1:0]        bank_shots_ready,
  input  logic [1:0][7:0]   frame_shots,
  input  logic [1:0][8:0]   frame_jobs,
  input  logic [1:0][7:0]   frame_flags,
  output logic              release_valid,
  output logic              release_bank,

  output logic              read_request,
  output logic              read_bank,
  output logic [7:0]        read_address,
  input  logic [1:0][63:0]  read_data,

  output logic              ring_write,
  output logic [8:0]        ring_address,
  output logic [63:0]       ring_data,
  output logic [9:0]        ring_written,
  input  logic [9:0]        ring_read_pointer,
  output logic              trailer_push,
  output logic [8:0]        trailer_address,
  input  logic              trailer_space,

  output logic [7:0]        oldest_count
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT_PORT,
    WAIT_DATA,
    DATA,
    JOBS,
    TRAILER
  } collect_state_t;

  // result registers at the tile edges
  logic [7:0]        result_valid_q;
  logic [7:0][31:0]  result_data_q;
  logic [7:0][1:0]   result_count;
  logic [7:0][3:0]   result_tag;
  logic [7:0]        result_added;
  logic [7:0][31:0]  result_high;
  logic [7:0]        result_pending;
  logic [2:0]        fill_tile;
  logic              fill;

  // reorder buffer
  logic [15:0]       entry_allocated;
  logic [15:0]       entry_filled;
  logic [15:0]       entry_added;
  logic [15:0]       entry_shot_last;
  logic [15:0]       entry_frame_last;
  logic [63:0]       entry_shot [16];
  logic [3:0]        allocate_pointer;
  logic [3:0]        head_pointer;
  logic [4:0]        occupancy;

  collect_state_t    state;
  logic              out_bank;
  logic [7:0]        shot_index;
  logic [8:0]        added_count;
  logic [9:0]        ring_pointer;
  logic [9:0]        read_pointer_q;
  logic [9:0]        ring_used;
  logic              ring_space;
  logic [1:0]        shots_ready_q;
  logic              trailer_space_q;
  logic              advance;
  logic              retire;
  logic              write_shot;
  logic              write_added;
  logic              write_trailer;

  logic              ring_trailer;

  // result intake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= '0;
      result_count <= '0;
      result_pending <= '0;
    end else begin
      result_valid_q <= result_valid;
      for (int k = 0; k < 8; k++) begin
        if (result_valid_q[k]) begin
          result_count[k] <= (result_count[k] == 2'd2) ? 2'd0 : result_count[k] + 2'd1;
        end
        if (result_done[k]) begin
          result_pending[k] <= 1'b1;
        end else if (fill && fill_tile == 3'(k)) begin
          result_pending[k] <= 1'b0;
        end
      end
    end
  end

  // The data register loads only on a beat, so the low word of a result stays
  // here until the tile's next result, at least 16 cycles later.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (result_valid[k]) begin
        result_data_q[k] <= result_data[k];
      end
      if (result_valid_q[k] && result_count[k] == 2'd0) begin
        {result_tag[k], result_added[k]} <= 5'(result_data_q[k] >> 27);
      end
      if (result_valid_q[k] && result_count[k] == 2'd1) begin
        result_high[k] <= result_data_q[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      result_done[k] = result_valid_q[k] && (result_count[k] == 2'd2);
    end
  end

  assign result_beat = result_valid_q;

  // one reorder write a cycle, lowest tile first
  always_comb begin
    fill_tile = '0;
    for (int k = 7; k >= 0; k--) begin
      if (result_pending[k]) begin
        fill_tile = 3'(k);
      end
    end
  end

  assign fill = (result_pending != '0);

  // reorder buffer
  assign allocate_tag = allocate_pointer;
  assign reorder_full = occupancy[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_allocated <= '0;
      entry_filled <= '0;
      allocate_pointer <= '0;
      head_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (allocate) begin
        entry_allocated[allocate_pointer] <= 1'b1;
        allocate_pointer <= allocate_pointer + 4'd1;
      end
      if (fill) begin
        entry_filled[result_tag[fill_tile]] <= 1'b1;
      end
      if (retire) begin
        entry_allocated[head_pointer] <= 1'b0;
        entry_filled[head_pointer] <= 1'b0;
        head_pointer <= head_pointer + 4'd1;
      end
      occupancy <= occupancy + {4'd0, allocate} - {4'd0, retire};
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_shot_last[allocate_pointer] <= allocate_shot_last;
      entry_frame_last[allocate_pointer] <= allocate_frame_last;
    end
    if (fill) begin
      entry_added[result_tag[fill_tile]] <= result_added[fill_tile];
      if (result_added[fill_tile]) begin
        entry_shot[result_tag[fill_tile]] <= {result_high[fill_tile], result_data_q[fill_tile]};
      end
    end
  end

  // ring space
  // ring_pointer counts the words already decided, including one in the write
  // register, so a read of the shot word is issued only with its slot free.
  // The space flag is registered from the previous cycle's pointers, with the
  // egress read pointer registered once more on arrival. A stale read pointer
  // only makes the ring look fuller, so the flag is never late to fall.
  assign ring_used = ring_pointer - read_pointer_q;
  assign advance = write_shot || write_added || write_trailer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      ring_space <= 1'b1;
      shots_ready_q <= '0;
      trailer_space_q <= 1'b0;
    end else begin
      read_pointer_q <= ring_read_pointer;
      ring_space <= advance ? (ring_used < 10'd511) : (ring_used != 10'd512);
      shots_ready_q <= bank_shots_ready;
      trailer_space_q <= trailer_space;
    end
  end

  // output sequence
  always_comb begin
    read_request = 1'b0;
    retire = 1'b0;
    write_shot = 1'b0;
    write_added = 1'b0;
    write_trailer = 1'b0;

    case (state)
      READ: begin
        read_request = ring_space;
      end
      DATA: begin
        write_shot = 1'b1;
      end
      JOBS: begin
        if (entry_allocated[head_pointer] && entry_filled[head_pointer]) begin
          if (!entry_added[head_pointer]) begin
            retire = 1'b1;
          end else if (ring_space) begin
            retire = 1'b1;
            write_added = 1'b1;
          end
        end
      end
      TRAILER: begin
        write_trailer = ring_space && trailer_space_q && !(ring_write && ring_trailer);
      end
      default: begin
      end
    endcase
  end

  assign read_bank = out_bank;
  assign read_address = shot_index;

  // The release crosses the spine to the parser, so it leaves from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= write_trailer;
    end
  end

  always_ff @(posedge clk) begin
    if (write_trailer) begin
      release_bank <= out_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      out_bank <= 1'b0;
      shot_index <= '0;
      added_count <= '0;
      oldest_count <= '0;
      ring_pointer <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (shots_ready_q[out_bank]) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_request) begin
            state <= WAIT_PORT;
          end
        end
        WAIT_PORT: begin
          state <= WAIT_DATA;
        end
        WAIT_DATA: begin
          state <= DATA;
        end
        DATA: begin
          state <= JOBS;
        end
        JOBS: begin
          if (retire && entry_shot_last[head_pointer]) begin
            oldest_count <= oldest_count + 8'd1;
            shot_index <= shot_index + 8'd1;
            if (entry_frame_last[head_pointer]) begin
              state <= TRAILER;
            end else begin
              state <= READ;
            end
          end
        end
        TRAILER: begin
          if (write_trailer) begin
            out_bank <= !out_bank;
            shot_index <= '0;
            added_count <= '0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (write_added) begin
        added_count <= added_count + 9'd1;
      end

      if (advance) begin
        ring_pointer <= ring_pointer + 10'd1;
      end
    end
  end

  // ring write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write <= 1'b0;
      ring_trailer <= 1'b0;
      ring_written <= '0;
    end else begin
      ring_write <= advance;
      ring_trailer <= write_trailer;
      if (ring_write) begin
        ring_written <= ring_written + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ring_address <= ring_pointer[8:0];
    end
    if (write_shot) begin
      ring_data <= read_data[out_bank];
    end else if (write_added) begin
      ring_data <= entry_shot[head_pointer];
    end else if (write_trailer) begin
      ring_data <= {8'd0, frame_flags[out_bank], 8'd0, frame_shots[out_bank],
                    7'd0, frame_jobs[out_bank], 7'd0, added_count};
    end
  end

  assign trailer_push = ring_write && ring_trailer;
  assign trailer_address = ring_address;

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (allocate) begin
        assert (!reorder_full) else $error("reorder buffer overflow");
        assert (!entry_allocated[allocate_pointer]) else $error("tag %0d is already in flight", allocate_pointer);
      end
      if (fill) begin
        assert (entry_allocated[result_tag[fill_tile]] && !entry_filled[result_tag[fill_tile]])
          else $error("result for tag %0d, which is not waiting", result_tag[fill_tile]);
      end
      for (int k = 0; k < 8; k++) begin
        assert (!(result_done[k] && result_pending[k])) else $error("tile %0d result overrun", k);
      end
    end
  end

endmodule
