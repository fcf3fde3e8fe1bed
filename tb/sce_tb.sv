// Top-level testbench of sce, checked word for word against the reference model

`timescale 1ns/1ps

module sce_tb;
  import sce_tb_pkg::*;

  localparam realtime WATCHDOG_NS = 20000.0;
  localparam realtime RUN_LIMIT_NS = 3000000.0;
  localparam realtime RESET_NS = 4.0;
  localparam int SWEEP_STEPS = 12;
  localparam realtime SWEEP_STEP_NS = 0.5;
  localparam int FIRST_READY_LIMIT = 64;
  // With egress stalled, a reset step waits this long after the first
  // offered word, so that the egress FIFO is full behind the held beat
  localparam int HOLD_FILL_CYCLES = 300;
  localparam int IDLE_CYCLES = 4000;

  // A source that captures s_axis_tready 850 ps before its edge, inside the
  // port's 900 ps budget, and core resets alone that fall this long before
  // the edge that takes a packet's first or last beat
  localparam realtime CAPTURE_NS = 0.85;
  localparam realtime CAPTURE_RESET_NS [3] = '{0.80, 0.50, 0.05};

  // The limits case gives 706 words, so a stall this long fills the 512-word output ring
  localparam int RING_FILL_CYCLES = 3000;

  // The small frames give a trailer every few words, so a shorter stall leaves many trailers waiting
  localparam int TRAILER_FILL_CYCLES = 1000;

  // Clocks and resets
  realtime core_period = 1.0;
  realtime fabric_period = 2.0;
  realtime fabric_phase = 0.317;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // Streams and test ports
  logic [63:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [7:0]  scan_mismatch;

  sce dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_mismatch (scan_mismatch)
  );

  sce_axis_source u_source (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .tdata        (s_axis_tdata),
    .tuser        (s_axis_tuser),
    .tlast        (s_axis_tlast),
    .tvalid       (s_axis_tvalid),
    .tready       (s_axis_tready)
  );

  sce_axis_sink u_sink (
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .tdata        (m_axis_tdata),
    .tuser        (m_axis_tuser),
    .tlast        (m_axis_tlast),
    .tvalid       (m_axis_tvalid),
    .tready       (m_axis_tready)
  );

  sce_port_monitor u_monitor (
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Clocks start once the plusargs are read
  logic clocks_set = 1'b0;

  initial begin : core_clock
    wait (clocks_set);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : fabric_clock
    wait (clocks_set);
    #(fabric_phase);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period / 2.0);
      fabric_clk = 1'b0;
      #(fabric_period / 2.0);
    end
  end

  string test_name = "";
  int seed = 1;
  int cases_run = 0;

  // Watchdog
  realtime last_progress_ns = 0.0;

  always @(posedge fabric_clk) begin
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready)) begin
      last_progress_ns = $realtime;
    end
  end

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime - last_progress_ns > WATCHDOG_NS) begin
        bench_fail($sformatf("watchdog: no beat moved on either stream for %0.0f ns", WATCHDOG_NS));
      end
      if ($realtime > RUN_LIMIT_NS) begin
        bench_fail("watchdog: run time limit reached");
      end
    end
  end

  // Scan outputs outside shift
  // Every chain leaves through an AND with scan_en, and the functional SDC
  // cuts the paths from the tiles' scan_out on that ground.
  always @(posedge core_clk) begin
    if (core_rst_n && !scan_en && (scan_out != '0 || scan_mismatch != '0)) begin
      bench_fail($sformatf("scan_out %h and scan_mismatch %h with scan_en low", scan_out, scan_mismatch));
    end
  end

  // Case sequencing
  task automatic run_case(input string name, input ready_mode_t mode, input int percent, input int parameter_value,
                          input int gap_percent);
    u_source.load(name);
    u_sink.load(name);
    u_sink.set_ready(mode, percent, parameter_value);
    u_source.start(gap_percent, 1'b0);
    wait_case_done();
  endtask

  task automatic wait_case_done();
    wait (u_sink.index == u_sink.words && u_source.active_id == u_source.request_id && !u_source.running &&
          !s_axis_tvalid);
    cases_run++;
    @(negedge fabric_clk);
  endtask

  // Both pins low between cases, away from any clock edge
  task automatic restart();
    @(negedge fabric_clk);
    u_sink.fabric_reset();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #10.0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(negedge fabric_clk);
  endtask

  // Core cycles per job from the first frame's last background beat to the last trailer
  task automatic measure_window(output real cycles, output realtime start_ns, output realtime end_ns);
    start_ns = u_source.background_end_ns;
    end_ns = u_sink.last_trailer_ns;
    if (start_ns < 0.0 || end_ns < start_ns || u_sink.jobs == 0) begin
      bench_fail($sformatf("%s has no measurable window (background end %0.3f ns, last trailer %0.3f ns, %0d jobs)",
                           u_sink.case_name, start_ns, end_ns, u_sink.jobs));
    end
    cycles = (end_ns - start_ns) / core_period / u_sink.jobs;
  endtask

  // Workload and power runs
  task automatic run_workload();
    realtime start_ns;
    realtime end_ns;
    real cycles;
    run_case("workload", READY_HIGH, 100, 0, 0);
    measure_window(cycles, start_ns, end_ns);
    $display("workload: %0d frames, %0d jobs, %0d added shots", u_sink.frames, u_sink.jobs, u_sink.added);
    $display("FIGURE cycles_per_corner %0.3f", cycles);
    $display("FIGURE busy_start_ns %0.3f", start_ns);
    $display("FIGURE busy_end_ns %0.3f", end_ns);
  endtask

  task automatic run_idle();
    realtime idle_start_ns;
    int taken_before;
    run_case("idle", READY_HIGH, 100, 0, 0);

    // Halted as at a stripe turnaround, tiles empty
    repeat (200) @(posedge core_clk);
    taken_before = u_sink.taken_total;
    idle_start_ns = $realtime;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    if (u_sink.taken_total != taken_before || m_axis_tvalid) begin
      bench_fail("egress word offered while the engine was idle");
    end
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  task automatic run_two_tile();
    realtime start_ns;
    realtime end_ns;
    real cycles;
    run_case("two_tile", READY_HIGH, 100, 0, 0);
    measure_window(cycles, start_ns, end_ns);
    $display("two_tile: %0d jobs at %0.3f core cycles a job", u_sink.jobs, cycles);
    $display("FIGURE two_tile_start_ns %0.3f", start_ns);
    $display("FIGURE two_tile_end_ns %0.3f", end_ns);
  endtask

  // Error, limit and backpressure runs
  task automatic run_errors();
    run_case("errors", READY_HIGH, 100, 0, 15);
    restart();
    run_case("edges", READY_HIGH, 100, 0, 15);
    restart();
    run_case("review", READY_HIGH, 100, 0, 15);

    // Test mode handed back under reset
    // scan_mode opens every clock gate, so it only rises once both pins are
    // low, and it falls a full minimum reset before they rise again.
    @(negedge fabric_clk);
    u_sink.fabric_reset();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #0.75;
    scan_mode = 1'b1;
    #(RESET_NS);
    scan_mode = 1'b0;
    #(RESET_NS + 1.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(negedge fabric_clk);
    run_case("idle", READY_HIGH, 100, 0, 0);
  endtask

  task automatic run_limits();
    realtime start_ns;
    realtime end_ns;
    real cycles;
    run_case("limits", READY_HIGH, 100, 0, 0);
    restart();
    run_case("small_frames", READY_HIGH, 100, 0, 0);
    measure_window(cycles, start_ns, end_ns);
    $display("FIGURE small_frames_cycles_per_job %0.3f", cycles);
    restart();
    run_case("tuned", READY_HIGH, 100, 0, 0);
    restart();
    run_case("full_tiles", READY_HIGH, 100, 0, 0);
  endtask

  // One frame under two more tready patterns must still give the model's words
  task automatic run_backpressure();
    run_case("stall", READY_LOW_THEN_RANDOM, 50, 300, 0);
    restart();
    run_case("review", READY_RANDOM, 35, 0, 20);
    restart();
    run_case("review", READY_PERIODIC, 0, 4, 0);
    restart();
    run_case("limits", READY_LOW_THEN_RANDOM, 50, RING_FILL_CYCLES, 0);
    restart();
    run_case("small_frames", READY_LOW_THEN_RANDOM, 50, TRAILER_FILL_CYCLES, 0);
  endtask

  // Waits for a beat to enter the ingress FIFO. For a core reset alone the
  // beat must leave its packet open, so the cut packet has a remainder.
  task automatic wait_for_beat(input logic mid_packet_only, output logic found);
    found = 1'b0;
    for (int tries = 0; tries < 8 && !found; tries++) begin
      fork
        begin
          fork
            begin
              @(u_source.accepted);
            end
            begin
              repeat (100) @(posedge fabric_clk);
            end
          join_any
          disable fork;
        end
      join
      found = u_source.last_accept_ns == $realtime && (u_source.in_packet || !mid_packet_only);
    end
  endtask

  task automatic wait_first_ready(input realtime release_ns, output int edges);
    for (int cycle = 0; cycle < FIRST_READY_LIMIT && u_monitor.first_ready_ns <= release_ns; cycle++) begin
      @(negedge fabric_clk);
    end
    if (u_monitor.first_ready_ns <= release_ns) begin
      bench_fail($sformatf("s_axis_tready still low %0d fabric cycles after the reset", FIRST_READY_LIMIT));
    end
    if (!u_monitor.first_ready_offered) begin
      bench_fail("no beat on offer in the first ready cycle after the reset");
    end
    edges = u_monitor.first_ready_edges;
  endtask

  // Resets at the minimum length in mid-traffic, swept in half core cycles
  // across the crossing of an ingress beat, each followed by reset_tail
  task automatic run_resets(input logic hit_core, input logic hit_fabric);
    string traffic [4] = '{"workload", "stall", "two_tile", "review"};
    logic core_alone;
    realtime offset_ns;
    int in_flight = 0;
    int cut_packets = 0;
    int ready_min = FIRST_READY_LIMIT;
    int ready_max = 0;

    core_alone = hit_core && !hit_fabric;
    do begin
      offset_ns = real'($urandom_range(450, 50)) / 1000.0;
    end while (fabric_phase + offset_ns - 0.5 * $floor((fabric_phase + offset_ns) / 0.5) < 0.05 ||
               fabric_phase + offset_ns - 0.5 * $floor((fabric_phase + offset_ns) / 0.5) > 0.45);

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      string name;
      logic hold;
      logic found;
      logic offered;
      logic mid_packet;
      realtime release_ns;
      int edges;
      int target;
      logic tail_started;

      // Traffic from a random point of a case, or with egress stalled
      name = traffic[step % 4];
      hold = step % 3 == 1;
      u_source.load(name);
      u_sink.load(name);
      u_sink.set_ready(hold ? READY_LOW : READY_RANDOM, 60, 0);
      u_source.start(0, 1'b0);
      if (hold) begin
        do begin
          @(negedge fabric_clk);
        end while (!m_axis_tvalid);
        repeat (HOLD_FILL_CYCLES) @(negedge fabric_clk);
      end else begin
        target = $urandom_range(u_source.beats - 2 < 1500 ? u_source.beats - 2 : 1500, 4);
        wait (u_source.accepted_case >= target);
      end
      wait_for_beat(core_alone, found);
      if (found) begin
        in_flight++;
      end
      if (core_alone) begin
        u_source.halt = 1'b1;
      end
      #(offset_ns + SWEEP_STEP_NS * step);

      // Reset
      offered = m_axis_tvalid;
      mid_packet = u_source.in_packet;
      if (core_alone && s_axis_tvalid && !mid_packet) begin
        bench_fail("a new packet was on offer at a core reset");
      end
      if (core_alone) begin
        u_sink.core_reset(offered);
      end else begin
        u_sink.fabric_reset();
      end
      if (hit_core) begin
        core_rst_n = 1'b0;
      end
      if (hit_fabric) begin
        fabric_rst_n = 1'b0;
      end
      u_sink.load("reset_tail");
      u_sink.set_ready(READY_RANDOM, 70, 0);
      if (core_alone && mid_packet) begin
        u_source.hurry();
      end else if (!core_alone) begin
        u_source.load("reset_tail");
        u_source.start(0, 1'b1);
      end
      #(RESET_NS);
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      release_ns = $realtime;

      // After a core reset alone the port may take beats at the first three
      // edges, which go to the cut packet, so a new packet waits for the
      // release. Those beats may also have ended the cut packet.
      tail_started = !core_alone;
      if (core_alone && !u_source.in_packet) begin
        u_source.load("reset_tail");
        u_source.start(0, 1'b1);
        tail_started = 1'b1;
      end

      // The first beat on offer must be taken in the first ready cycle
      wait_first_ready(release_ns, edges);
      ready_min = edges < ready_min ? edges : ready_min;
      ready_max = edges > ready_max ? edges : ready_max;

      // A packet cut by a core reset alone is finished, then dropped
      if (core_alone && mid_packet) begin
        cut_packets++;
      end
      if (!tail_started) begin
        wait (!u_source.in_packet);
        @(negedge fabric_clk);
        u_source.load("reset_tail");
        u_source.start(0, 1'b1);
      end
      wait_case_done();
    end

    // Coverage of the cases that the rules are about
    $display("resets: %0d at %0.1f ns, %0.3f to %0.3f ns after an ingress beat, %0d with a beat in flight",
             SWEEP_STEPS, RESET_NS, offset_ns, offset_ns + SWEEP_STEP_NS * (SWEEP_STEPS - 1), in_flight);
    $display("resets: %0d ingress packets cut and dropped, %0d egress beats held, %0d CUT trailers",
             cut_packets, u_sink.held_beats, u_sink.cut_trailers);
    $display("resets: s_axis_tready first high %0d to %0d fabric edges after release", ready_min, ready_max);
    $display("resets: egress words loaded at the first three edges after the fall: %0d, %0d, %0d",
             u_sink.loaded_at[0], u_sink.loaded_at[1], u_sink.loaded_at[2]);
    if (in_flight < 8) begin
      bench_fail("fewer than 8 resets met a beat entering the ingress FIFO");
    end
    if (core_alone && (cut_packets == 0 || u_sink.held_beats == 0 || u_sink.cut_trailers == 0)) begin
      bench_fail("a core reset alone never cut an ingress packet, held an egress beat or gave a CUT trailer");
    end
  endtask

  // Core resets alone between the source's capture of s_axis_tready and the
  // edge, once on a packet's first beat and once on its last at each
  // distance. The rest of the cut packet must be dropped and reset_tail
  // taken whole.
  task automatic run_reset_capture();
    int first_beats = 0;
    int last_beats = 0;
    u_source.capture_ns = CAPTURE_NS;
    for (int step = 0; step < 2 * $size(CAPTURE_RESET_NS); step++) begin
      logic on_last;
      realtime before_ns;
      int target;
      on_last = step % 2 == 1;
      before_ns = CAPTURE_RESET_NS[step / 2];
      u_source.load("workload");
      u_sink.load("workload");
      u_sink.set_ready(READY_RANDOM, 60, 0);
      u_source.start(0, 1'b0);
      target = $urandom_range(600, 20);
      wait (u_source.accepted_case >= target);

      // A beat on offer that the port will take at the next edge: the first
      // of a packet of several beats, or the last of one
      do begin
        @(negedge fabric_clk);
      end while (!(s_axis_tvalid && s_axis_tready &&
                   (on_last ? (s_axis_tlast && u_source.in_packet) : (!s_axis_tlast && !u_source.in_packet))));
      #(fabric_period / 2.0 - before_ns);
      if (on_last) begin
        last_beats++;
      end else begin
        first_beats++;
      end

      u_sink.core_reset(m_axis_tvalid);
      u_source.halt = 1'b1;
      core_rst_n = 1'b0;
      u_sink.load("reset_tail");
      u_sink.set_ready(READY_RANDOM, 70, 0);
      u_source.hurry();
      #(RESET_NS);
      core_rst_n = 1'b1;

      // The source ends the packet that it was in, then sends reset_tail
      wait (!u_source.in_packet);
      @(negedge fabric_clk);
      u_source.load("reset_tail");
      u_source.start(0, 1'b1);
      wait_case_done();
    end
    u_source.capture_ns = 0.0;
    $display("reset_capture: %0d core resets on a first beat and %0d on a last beat, %0.3f to %0.3f ns before the edge, tready captured %0.3f ns before it",
             first_beats, last_beats, CAPTURE_RESET_NS[$size(CAPTURE_RESET_NS) - 1], CAPTURE_RESET_NS[0], CAPTURE_NS);
  endtask

  initial begin : test_sequence
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no +test given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end

    // Reset runs start the fabric clock at a random phase
    if (test_name.substr(0, 4) == "reset") begin
      do begin
        fabric_phase = real'($urandom_range(950, 150)) / 1000.0;
      end while (fabric_phase > 0.45 && fabric_phase < 0.55);
    end

    // The design's assertions judge nothing before the power-on reset has
    // acted: a netlist started from random or all-ones flops holds any state
    // until then, its tile resets among it.
    $assertoff;
    u_source.fabric_period_ns = fabric_period;
    u_monitor.fabric_period_ns = fabric_period;
    clocks_set = 1'b1;

    // Power-on reset
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (3) @(negedge fabric_clk);
    u_monitor.arm();
    u_sink.arm();
    repeat (7) @(negedge fabric_clk);
    $asserton;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(negedge fabric_clk);

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "two_tile": run_two_tile();
      "errors": run_errors();
      "limits": run_limits();
      "backpressure": run_backpressure();
      "reset_core": begin
        run_resets(1'b1, 1'b0);
        run_reset_capture();
      end
      "reset_fabric": run_resets(1'b0, 1'b1);
      "reset_both": run_resets(1'b1, 1'b1);
      default: bench_fail({"unknown test ", test_name});
    endcase

    // Nothing may follow the last expected word
    u_sink.set_ready(READY_HIGH, 100, 0);
    repeat (200) @(negedge fabric_clk);
    if (m_axis_tvalid) begin
      bench_fail("egress word offered after the last expected word");
    end

    $display("%s seed %0d: %0d cases, %0d beats in, %0d words out, %0d frames, %0d jobs, %0d added, %0.1f us",
             test_name, seed, cases_run, u_source.accepted_total, u_sink.taken_total, u_sink.frames_total,
             u_sink.jobs_total, u_sink.added_total, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
