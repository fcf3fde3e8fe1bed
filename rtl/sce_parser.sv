// Packet parser
//
// The parser takes ingress beats in stream order and writes each frame into a
// bank pair: its shots into a shot bank and its background records into the
// matching background bank. It keeps each bank's frame record (counts, flags
// and state) for the feeders and the collector, and it holds a configuration
// packet until both bank pairs are free before passing it to the broadcast.

module sce_parser (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             beat_available,
  input  logic [66:0]      beat_in,
  output logic             beat_pop,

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

  localparam logic [1:0] KIND_SHOTS      = 2'd0;
  localparam logic [1:0] KIND_BACKGROUND = 2'd1;
  localparam logic [1:0] KIND_CONFIG     = 2'd2;

  localparam int MISSING_BG   = 0;
  localparam int SHORT_BG     = 1;
  localparam int LONG_BG      = 2;
  localparam int UNKNOWN_KIND = 4;
  localparam int STRAY_BG     = 5;

  localparam logic [7:0] OVERSIZE_FLAG = 8'h08;

  localparam logic [15:0] LINE_WIDTH_ADDRESS = 16'h0014;

  typedef enum logic [2:0] {
    HEAD,
    SHOTS,
    BACKGROUND,
    CONFIG,
    DROP
  } packet_state_t;

  typedef enum logic [2:0] {
    BANK_FREE,
    BANK_SHOTS,
    BANK_WAIT_BG,
    BANK_BACKGROUND,
    BANK_CLOSED
  } bank_state_t;

  packet_state_t packet_state;
  packet_state_t packet_state_next;
  bank_state_t   bank_state [2];

  logic        beat_valid;
  logic [66:0] beat;
  logic        take;

  logic [1:0]  kind;
  logic        last;
  logic [63:0] data;

  logic        fill_bank;
  logic [7:0]  count;
  logic [7:0]  pending_flags;
  logic        dropping_shots;
  logic        record_half;
  logic [63:0] record_low;
  logic        long_background;

  logic        waiting;
  logic        open_frame;
  logic        close_frame;
  logic [7:0]  close_flags;
  logic        shots_done;
  logic        background_start;
  logic        set_stray;
  logic        set_unknown;

  logic [1:0]  beat_narrow;
  logic        two_jobs;
  logic        room;
  logic [8:0]  fill_records;
  logic [8:0]  jobs_after;
  logic        shot_accept;
  logic        shot_drop;
  logic        record_complete;
  logic        record_write;
  logic [8:0]  records_after;

  // beat register
  assign beat_pop = beat_available && (!beat_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_pop) begin
      beat_valid <= 1'b1;
    end else if (take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      beat <= beat_in;
    end
  end

  // Width and height against line_width are compared as a beat loads, to keep
  // the compare off the shot-accept path. A beat that waits in the register is
  // compared again every cycle, because a configuration beat ahead of it may
  // have just written line_width. The first shot of a packet always waits a
  // cycle in HEAD.
  always_ff @(posedge clk) begin
    if (beat_pop) begin
      beat_narrow <= {beat_in[31:20] < line_width, beat_in[19:8] < line_width};
    end else begin
      beat_narrow <= {beat[31:20] < line_width, beat[19:8] < line_width};
    end
  end

  assign kind = beat[66:65];
  assign last = beat[64];
  assign data = beat[63:0];

  // jobs of a shot
  // A frame never holds more than 256 jobs, so the room test compares the
  // count alone with a constant.
  assign two_jobs = beat_narrow[1] ^ beat_narrow[0];
  assign jobs_after = frame_jobs[fill_bank] + (two_jobs ? 9'd2 : 9'd4);
  assign room = two_jobs ? (frame_jobs[fill_bank] <= 9'd254) : (frame_jobs[fill_bank] <= 9'd252);

  assign waiting = (bank_state[fill_bank] == BANK_WAIT_BG);

  // packet state
  always_comb begin
    packet_state_next = packet_state;
    take = 1'b0;
    open_frame = 1'b0;
    close_frame = 1'b0;
    close_flags = pending_flags;
    shots_done = 1'b0;
    background_start = 1'b0;
    set_stray = 1'b0;
    set_unknown = 1'b0;
    shot_accept = 1'b0;
    shot_drop = 1'b0;
    record_complete = 1'b0;
    config_valid = 1'b0;

    case (packet_state)
      HEAD: begin
        if (beat_valid) begin
          case (kind)
            KIND_SHOTS: begin
              if (waiting) begin
                close_frame = 1'b1;
                close_flags[MISSING_BG] = 1'b1;
              end else if (bank_state[!fill_bank] == BANK_FREE) begin
                open_frame = 1'b1;
                packet_state_next = SHOTS;
              end
            end
            KIND_BACKGROUND: begin
              if (waiting) begin
                background_start = 1'b1;
                packet_state_next = BACKGROUND;
              end else begin
                set_stray = 1'b1;
                packet_state_next = DROP;
              end
            end
            KIND_CONFIG: begin
              if (waiting) begin
                close_frame = 1'b1;
                close_flags[MISSING_BG] = 1'b1;
              end else if (bank_state[0] == BANK_FREE && bank_state[1] == BANK_FREE) begin
                packet_state_next = CONFIG;
              end
            end
            default: begin
              set_unknown = 1'b1;
              packet_state_next = DROP;
            end
          endcase
        end
      end

      SHOTS: begin
        if (beat_valid) begin
          take = 1'b1;
          shot_accept = !dropping_shots && room;
          shot_drop = !shot_accept;
          if (last) begin
            shots_done = 1'b1;
            packet_state_next = HEAD;
          end
        end
      end

      BACKGROUND: begin
        if (beat_valid) begin
          take = 1'b1;
          record_complete = record_half;
          if (last) begin
            close_frame = 1'b1;
            close_flags[SHORT_BG] = (records_after < frame_jobs[fill_bank]);
            close_flags[LONG_BG] = long_background || (record_complete && !record_write);
            packet_state_next = HEAD;
          end
        end
      end

      CONFIG: begin
        config_valid = beat_valid;
        if (beat_valid && config_ready) begin
          take = 1'b1;
          if (last) begin
            packet_state_next = HEAD;
          end
        end
      end

      default: begin
        if (beat_valid) begin
          take = 1'b1;
          if (last) begin
            packet_state_next = HEAD;
          end
        end
      end
    endcase
  end

  assign fill_records = frame_records[fill_bank];
  assign record_write = record_complete && (fill_records < frame_jobs[fill_bank]);
  assign records_after = fill_records + {8'd0, record_write};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_state <= HEAD;
      fill_bank <= 1'b1;
      count <= '0;
      pending_flags <= '0;
      dropping_shots <= 1'b0;
      record_half <= 1'b0;
      long_background <= 1'b0;
      line_width <= '0;
    end else begin
      packet_state <= packet_state_next;

      if (open_frame) begin
        fill_bank <= !fill_bank;
        dropping_shots <= 1'b0;
      end

      if (shot_accept) begin
        count <= count + 8'd1;
      end

      if (shot_drop) begin
        dropping_shots <= 1'b1;
      end

      if (background_start) begin
        record_half <= 1'b0;
        long_background <= 1'b0;
      end else if (take && packet_state == BACKGROUND) begin
        record_half <= !record_half;
        if (record_complete && !record_write) begin
          long_background <= 1'b1;
        end
      end

      if (close_frame) begin
        pending_flags <= '0;
      end else if (set_stray) begin
        pending_flags[STRAY_BG] <= 1'b1;
      end else if (set_unknown) begin
        pending_flags[UNKNOWN_KIND] <= 1'b1;
      end

      if (take && packet_state == CONFIG && data[63:48] == LINE_WIDTH_ADDRESS) begin
        line_width <= data[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && packet_state == BACKGROUND && !record_half) begin
      record_low <= data;
    end
  end

  // frame records
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        bank_state[b] <= BANK_FREE;
        frame_first[b] <= '0;
        frame_last[b] <= '0;
        frame_shots[b] <= '0;
        frame_jobs[b] <= '0;
        frame_records[b] <= '0;
        frame_flags[b] <= '0;
      end else begin
        if (open_frame && fill_bank != 1'(b)) begin
          bank_state[b] <= BANK_SHOTS;
          frame_first[b] <= count;
          frame_last[b] <= count;
          frame_shots[b] <= '0;
          frame_jobs[b] <= '0;
          frame_records[b] <= '0;
          frame_flags[b] <= '0;
        end

        if (fill_bank == 1'(b)) begin
          if (shot_accept) begin
            frame_last[b] <= count;
            frame_shots[b] <= frame_shots[b] + 8'd1;
            frame_jobs[b] <= jobs_after;
          end
          if (shot_drop) begin
            frame_flags[b] <= frame_flags[b] | OVERSIZE_FLAG;
          end
          if (shots_done) begin
            bank_state[b] <= BANK_WAIT_BG;
          end
          if (background_start) begin
            bank_state[b] <= BANK_BACKGROUND;
          end
          if (record_write) begin
            frame_records[b] <= records_after;
          end
          if (close_frame) begin
            bank_state[b] <= BANK_CLOSED;
            frame_flags[b] <= frame_flags[b] | close_flags;
          end
        end

        if (release_valid && release_bank == 1'(b)) begin
          bank_state[b] <= BANK_FREE;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = (bank_state[b] == BANK_FREE);
      bank_shots_ready[b] = (bank_state[b] == BANK_WAIT_BG)
                         || (bank_state[b] == BANK_BACKGROUND)
                         || (bank_state[b] == BANK_CLOSED);
      bank_closed[b] = (bank_state[b] == BANK_CLOSED);
    end
  end

  // bank writes
  assign shot_write = shot_accept;
  assign shot_write_bank = fill_bank;
  assign shot_write_address = frame_shots[fill_bank];
  assign shot_write_data = data;

  assign background_write = record_write;
  assign background_write_bank = fill_bank;
  assign background_write_address = fill_records[7:0];
  assign background_write_data = {data, record_low};

  assign config_data = data;

  // checks
  always @(posedge clk) begin
    if (rst_n && release_valid) begin
      assert (bank_state[release_bank] == BANK_CLOSED) else $error("release of a bank that is not closed");
    end
  end

endmodule
