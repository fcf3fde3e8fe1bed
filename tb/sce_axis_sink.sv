// Egress sink that drives tready and checks every word against the reference case

`timescale 1ns/1ps

module sce_axis_sink
  import sce_tb_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic [63:0] tdata,
  input  logic [1:0]  tuser,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);

  typedef enum int {
    ALLOW_NONE,
    ALLOW_HELD,
    ALLOW_CUT,
    ALLOW_CUT_OPTIONAL
  } allowance_t;

  logic [79:0] expected [CASE_LINES];
  string case_name = "";
  int words = 0;
  int index = 0;

  // tready pattern
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_parameter = 0;
  int cycle = 0;
  int first_valid_cycle = -1;

  logic armed = 1'b0;

  // Words allowed around a core reset alone
  allowance_t allowance = ALLOW_NONE;
  logic [66:0] held_word = '0;
  logic packet_open = 1'b0;
  logic reset_fell = 1'b0;
  logic fabric_reset_fell = 1'b0;

  // The output stage sees a core reset alone only at fabric_clk edges, so it
  // may still load words at the first three edges after the pin falls (the
  // pin reaches the synchronizers up to 1 ns after it falls). Each is the
  // case's next word in order, and the last one loaded is the held beat.
  localparam int LOAD_EDGES = 3;
  logic core_alone_fell = 1'b0;
  int core_alone_edges = 0;
  logic [66:0] next_words [LOAD_EDGES];
  int next_known = 0;
  int next_loaded = 0;

  // Results of the current case and of the run
  int frames = 0;
  int jobs = 0;
  int added = 0;
  realtime last_trailer_ns = -1.0;
  int taken_total = 0;
  int frames_total = 0;
  int jobs_total = 0;
  int added_total = 0;
  int held_beats = 0;
  int loaded_at [LOAD_EDGES];
  int cut_trailers = 0;

  initial begin
    tready = 1'b1;
    foreach (loaded_at[k]) loaded_at[k] = 0;
  end

  task automatic load(input string name);
    string path;
    path = {CASE_DIR, name, ".out.hex"};
    foreach (expected[i]) expected[i] = '0;
    $readmemh(path, expected);
    words = -1;
    for (int i = 0; i < CASE_LINES; i++) begin
      if (expected[i][79] === 1'b1) begin
        words = i;
        break;
      end
    end
    if (words < 1) begin
      bench_fail({path, " is missing, empty or has no end marker"});
    end
    case_name = name;
    index = 0;
    frames = 0;
    jobs = 0;
    added = 0;
    last_trailer_ns = -1.0;
  endtask

  task automatic set_ready(input ready_mode_t mode, input int percent, input int parameter_value);
    ready_mode = mode;
    ready_percent = percent;
    ready_parameter = parameter_value;
    first_valid_cycle = -1;
  endtask

  function automatic logic finished();
    return index == words && allowance inside {ALLOW_NONE, ALLOW_CUT_OPTIONAL};
  endfunction

  // Called just before core_rst_n falls with fabric_rst_n high. A beat on
  // offer must stay until taken and, if it leaves its frame open, be followed
  // by a trailer with only CUT set. With nothing on offer we also accept that
  // trailer for a frame left open, because the ports only define it after a
  // held beat.
  task automatic core_reset(input logic offered);
    int next_index;
    next_index = offered ? index + 1 : index;
    next_known = 0;
    next_loaded = 0;
    for (int k = 0; k < LOAD_EDGES; k++) begin
      next_words[k] = '0;
      if (next_index + k < words) begin
        next_words[k] = expected[next_index + k][66:0];
        next_known = k + 1;
      end
    end
    if (offered) begin
      held_word = {tuser, tlast, tdata};
      if (index >= words || held_word !== expected[index][66:0]) begin
        bench_fail($sformatf("%s word %0d on offer at the core reset: %s, expected %s", case_name, index,
                             word_text(held_word), word_text(expected[index][66:0])));
      end
      allowance = ALLOW_HELD;
      held_beats++;
    end else if (packet_open) begin
      allowance = ALLOW_CUT_OPTIONAL;
    end else begin
      allowance = ALLOW_NONE;
    end
  endtask

  // Judge nothing until the first reset has acted
  task automatic arm();
    armed = 1'b1;
  endtask

  task automatic fabric_reset();
    allowance = ALLOW_NONE;
    packet_open = 1'b0;
  endtask

  task automatic take(input logic [66:0] word);
    taken_total++;

    // Held beat and CUT trailer after a core reset
    if (allowance == ALLOW_HELD) begin
      if (word !== held_word) begin
        bench_fail($sformatf("held egress beat lost at the core reset: got %s, held %s", word_text(word),
                             word_text(held_word)));
      end
      allowance = word[64] ? ALLOW_NONE : ALLOW_CUT;
      packet_open = !word[64];
      return;
    end
    if (allowance == ALLOW_CUT) begin
      if (word !== CUT_WORD) begin
        bench_fail($sformatf("trailer with only CUT expected after the held beat, got %s", word_text(word)));
      end
      allowance = ALLOW_NONE;
      packet_open = 1'b0;
      cut_trailers++;
      return;
    end
    if (allowance == ALLOW_CUT_OPTIONAL) begin
      allowance = ALLOW_NONE;
      if (word === CUT_WORD) begin
        packet_open = 1'b0;
        cut_trailers++;
        return;
      end
    end

    // Reference word
    if (index >= words) begin
      bench_fail($sformatf("%s: egress word %0d beyond the reference output: %s", case_name, index,
                           word_text(word)));
    end
    if (word !== expected[index][66:0]) begin
      bench_fail($sformatf("%s word %0d: got %s, expected %s", case_name, index, word_text(word),
                           word_text(expected[index][66:0])));
    end
    index++;
    packet_open = !word[64];
    if (word[66:65] == KIND_TRAILER) begin
      frames++;
      jobs += int'(word[31:16]);
      added += int'(word[15:0]);
      frames_total++;
      jobs_total += int'(word[31:16]);
      added_total += int'(word[15:0]);
      last_trailer_ns = $realtime;
    end
  endtask

  always @(negedge core_rst_n or negedge fabric_rst_n) begin
    reset_fell = 1'b1;
    if (!fabric_rst_n) begin
      fabric_reset_fell = 1'b1;
    end else if (!core_rst_n) begin
      core_alone_fell = 1'b1;
    end
  end

  always @(posedge fabric_clk) begin
    logic [66:0] word;
    logic in_reset;
    logic fabric_in_reset;
    logic allowed;
    word = {tuser, tlast, tdata};
    in_reset = !core_rst_n || !fabric_rst_n || reset_fell;
    fabric_in_reset = !fabric_rst_n || fabric_reset_fell;

    // Edges since a core reset alone fell, 1 at the first
    if (core_alone_fell) begin
      core_alone_edges = 1;
    end else if (core_alone_edges > 0 && core_alone_edges < 1000000) begin
      core_alone_edges++;
    end
    core_alone_fell = 1'b0;

    // A word loaded at one of the first edges after a core reset alone fell,
    // seen at the next edge: any beat on offer that is not the held one
    if (armed && core_alone_edges >= 2 && core_alone_edges <= LOAD_EDGES + 1 && tvalid && !fabric_in_reset &&
        !(allowance == ALLOW_HELD && word === held_word)) begin
      if (next_loaded >= next_known || word !== next_words[next_loaded]) begin
        bench_fail($sformatf("word loaded at edge %0d of a core reset: %s, expected %s", core_alone_edges - 1,
                             word_text(word), next_loaded < next_known ? word_text(next_words[next_loaded]) : "none"));
      end
      next_loaded++;
      loaded_at[core_alone_edges - 2]++;
      held_word = word;
      allowance = ALLOW_HELD;
      held_beats++;
    end

    // Nothing offered in reset but the held beat and its trailer
    if (armed && tvalid && in_reset) begin
      allowed = !fabric_in_reset && ((allowance == ALLOW_HELD && word === held_word) ||
                                     (allowance inside {ALLOW_CUT, ALLOW_CUT_OPTIONAL} && word === CUT_WORD));
      if (!allowed) begin
        bench_fail($sformatf("m_axis_tvalid high while a reset pin is low: %s", word_text(word)));
      end
    end

    if (armed && tvalid && tready) begin
      take(word);
    end
    reset_fell = 1'b0;
    fabric_reset_fell = 1'b0;

    // Next tready
    cycle++;
    if (tvalid && first_valid_cycle < 0) begin
      first_valid_cycle = cycle;
    end
    case (ready_mode)
      READY_HIGH: tready <= 1'b1;
      READY_RANDOM: tready <= $urandom_range(99) < ready_percent;
      READY_LOW_THEN_RANDOM: begin
        if (first_valid_cycle < 0 || cycle - first_valid_cycle < ready_parameter) begin
          tready <= 1'b0;
        end else begin
          tready <= $urandom_range(99) < ready_percent;
        end
      end
      READY_PERIODIC: tready <= cycle % ready_parameter == 0;
      default: tready <= 1'b0;
    endcase
  end

endmodule
