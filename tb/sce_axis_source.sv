// Ingress source that replays a reference case as an AXI4-Stream master

`timescale 1ns/1ps

module sce_axis_source
  import sce_tb_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic [63:0] tdata,
  output logic [1:0]  tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  logic [79:0] stimulus [CASE_LINES];
  string case_name = "";
  int beats = 0;

  // Requests from the test sequence
  int request_id = 0;
  int extra_gap_percent = 0;
  logic skip_first_gap = 1'b0;
  logic skip_gaps = 1'b0;
  logic halt = 1'b0;

  // Replay state
  int active_id = 0;
  logic running = 1'b0;
  logic in_packet = 1'b0;
  int index = 0;
  int wait_count = 0;

  // A source whose capture path to tready takes capture_ns decides on the
  // value that tready had that long before each edge. The port's output
  // budget lets a legal source do so, so it must count the same beats.
  realtime capture_ns = 0.0;
  realtime fabric_period_ns = 2.0;
  logic ready_early = 1'b0;

  // Progress
  int accepted_total = 0;
  int accepted_case = 0;
  realtime last_accept_ns = 0.0;
  realtime background_end_ns = -1.0;
  event accepted;

  initial begin
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
  end

  task automatic load(input string name);
    string path;
    path = {CASE_DIR, name, ".in.hex"};
    if (fabric_rst_n && (tvalid || in_packet)) begin
      bench_fail({"source reloaded in the middle of a packet of ", case_name});
    end
    foreach (stimulus[i]) stimulus[i] = '0;
    $readmemh(path, stimulus);
    beats = -1;
    for (int i = 0; i < CASE_LINES; i++) begin
      if (stimulus[i][79] === 1'b1) begin
        beats = i;
        break;
      end
    end
    if (beats < 1) begin
      bench_fail({path, " is missing, empty or has no end marker"});
    end
    case_name = name;
  endtask

  // A first beat with no gap lets the engine take it in its first ready cycle
  task automatic start(input int gap_percent, input logic no_first_gap);
    extra_gap_percent = gap_percent;
    skip_first_gap = no_first_gap;
    halt = 1'b0;
    skip_gaps = 1'b0;
    request_id++;
  endtask

  // Rest of the open packet without gaps, so a beat waits for the first ready cycle
  task automatic hurry();
    skip_gaps = 1'b1;
    wait_count = 0;
  endtask

  function automatic logic finished();
    return request_id == active_id && !running && !tvalid;
  endfunction

  function automatic int gap_before(input int beat);
    int gap;
    if (skip_gaps) begin
      return 0;
    end
    gap = int'(stimulus[beat][78:72]);
    if (extra_gap_percent > 0 && $urandom_range(99) < extra_gap_percent) begin
      gap += $urandom_range(6, 1);
    end
    return gap;
  endfunction

  initial begin : early_capture
    forever begin
      @(posedge fabric_clk);
      if (capture_ns > 0.0) begin
        #(fabric_period_ns - capture_ns);
        ready_early = tready;
      end
    end
  end

  // The source shares the fabric reset, so a fabric reset abandons the case
  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    logic offer;
    logic ready_seen;
    if (!fabric_rst_n) begin
      tvalid <= 1'b0;
      running = 1'b0;
      in_packet = 1'b0;
      wait_count = 0;
    end else begin
      offer = tvalid;
      ready_seen = capture_ns > 0.0 ? ready_early : tready;
      if (tvalid && ready_seen !== tready) begin
        bench_fail($sformatf("the source saw s_axis_tready %b %0.3f ns before the edge, and the port had %b at it",
                             ready_seen, capture_ns, tready));
      end

      // Beat taken
      if (tvalid && ready_seen) begin
        accepted_total++;
        accepted_case++;
        last_accept_ns = $realtime;
        if (tuser == KIND_BACKGROUND && tlast && background_end_ns < 0.0) begin
          background_end_ns = $realtime;
        end
        in_packet = !tlast;
        offer = 1'b0;
        index++;
        if (index >= beats) begin
          running = 1'b0;
        end else begin
          wait_count = gap_before(index);
        end
        -> accepted;
      end

      // New case once the open packet has ended
      if (request_id != active_id && !in_packet && !offer) begin
        active_id = request_id;
        running = 1'b1;
        index = 0;
        accepted_case = 0;
        background_end_ns = -1.0;
        wait_count = skip_first_gap ? 0 : gap_before(0);
      end

      // Next beat after its gap
      if (running && !offer) begin
        if (wait_count > 0) begin
          wait_count--;
        end else if (in_packet || !halt) begin
          tdata <= stimulus[index][63:0];
          tuser <= stimulus[index][66:65];
          tlast <= stimulus[index][64];
          offer = 1'b1;
        end
      end
      tvalid <= offer;
    end
  end

endmodule
