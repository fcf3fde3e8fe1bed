// Four-state reset bench of sce for Icarus

`timescale 1ns/1ps

module sce_four_state_tb;

  localparam realtime RESET_NS = 4.0;
  localparam int QUIET_CYCLES = 200;
  localparam int FRAME_LIMIT_CYCLES = 20000;
  localparam int CASE_WORDS = 4096;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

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
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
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

  // clocks
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.317;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  // checks
  // Outputs are sampled on both core_clk edges, which never meet a fabric_clk
  // edge, so a zero-delay update inside a time step is never judged.
  bit      armed = 1'b0;
  string   phase = "start";
  int      failures = 0;
  int      samples = 0;
  realtime phase_ns;

  task automatic unknown(input string name, input logic [63:0] value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FOUR-STATE FAIL %s is %0b at %0.3f ns (%s)", name, value, $realtime, phase);
    end
  endtask

  always @(core_clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", 64'(s_axis_tready));
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", 64'(m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", 64'(m_axis_tlast));
      if ($isunknown(scan_out)) unknown("scan_out", 64'(scan_out));
      if ($isunknown(scan_mismatch)) unknown("scan_mismatch", 64'(scan_mismatch));
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tdata)) unknown("m_axis_tdata", m_axis_tdata);
        if ($isunknown(m_axis_tuser)) unknown("m_axis_tuser", 64'(m_axis_tuser));
      end

      // Tile boundary. The gated clock counts because a tile clocked by X can
      // still show known outputs. res_data is zero while res_valid is low, so it
      // counts in every cycle.
      if ($isunknown(dut.tile_clk)) unknown("tile_clk[7:0]", 64'(dut.tile_clk));
      if ($isunknown(dut.tile_rst_n)) unknown("tile_rst_n[7:0]", 64'(dut.tile_rst_n));
      if ($isunknown(dut.tile_free)) unknown("tile_free[7:0]", 64'(dut.tile_free));
      if ($isunknown(dut.result_valid)) unknown("res_valid[7:0]", 64'(dut.result_valid));
      if ($isunknown(dut.tile_scan_out)) unknown("tile scan_out", 64'(dut.tile_scan_out));
      for (int tile = 0; tile < 8; tile++) begin
        if ($isunknown(dut.result_data[tile])) begin
          unknown($sformatf("res_data of tile %0d", tile), 64'(dut.result_data[tile]));
        end
      end
    end
  end

  // egress
  int words = 0;
  int trailers = 0;

  always @(negedge fabric_clk) begin
    if (armed && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      words++;
      if (m_axis_tlast === 1'b1) trailers++;
    end
  end

  // ingress
  logic [79:0] case_words [CASE_WORDS];
  int          case_length;

  task automatic idle_inputs();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 'x;
  endtask

  task automatic send_case();
    int index;
    bit taken;
    for (index = 0; index < case_length; index++) begin
      repeat (case_words[index][78:72]) @(posedge fabric_clk);
      #0.1;
      s_axis_tvalid = 1'b1;
      s_axis_tuser = case_words[index][66:65];
      s_axis_tlast = case_words[index][64];
      s_axis_tdata = case_words[index][63:0];
      do begin
        @(negedge fabric_clk);
        taken = s_axis_tready === 1'b1;
        @(posedge fabric_clk);
      end while (!taken);
      #0.1;
      idle_inputs();
    end
  endtask

  task automatic run_frame(input string name);
    int expected;
    int cycles;
    phase = {name, ", frame"};
    expected = trailers + 1;
    send_case();
    cycles = 0;
    while (trailers < expected && cycles < FRAME_LIMIT_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    if (trailers < expected) begin
      failures++;
      $display("FOUR-STATE FAIL no trailer within %0d core_clk cycles (%s)", FRAME_LIMIT_CYCLES, phase);
      end_run();
    end
  endtask

  task automatic end_run();
    $display("FIGURE samples %0d", samples);
    $display("FIGURE egress_words %0d", words);
    $display("FIGURE trailers %0d", trailers);
    if (failures != 0) begin
      $display("FOUR-STATE FAIL %0d unknown samples or missing trailers", failures);
      $fatal(1, "four-state check failed");
    end
    $display("FOUR-STATE PASS");
    $finish;
  endtask

  // Pins fall a set time after a core_clk edge and rise after exactly the
  // minimum length
  task automatic pulse(input bit core, input bit fabric, input string name);
    @(posedge core_clk);
    #(phase_ns);
    phase = {name, ", in reset"};
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    armed = 1'b1;
    phase = {name, ", quiet"};
    repeat (QUIET_CYCLES) @(posedge fabric_clk);
  endtask

  // sequence
  string start;
  string case_file;

  initial begin
    if (!$value$plusargs("start=%s", start)) start = "both";
    if (!$value$plusargs("phase_ns=%f", phase_ns)) phase_ns = 0.1;
    if (!$value$plusargs("case=%s", case_file)) case_file = "tests/cases/idle.in.hex";

    for (int index = 0; index < CASE_WORDS; index++) case_words[index] = 'x;
    $readmemh(case_file, case_words);
    case_length = 0;
    while (case_length < CASE_WORDS && case_words[case_length][79] === 1'b0) case_length++;
    if (case_length == CASE_WORDS || case_words[case_length][79] !== 1'b1) begin
      $display("FOUR-STATE FAIL case %s has no end marker", case_file);
      $fatal(1, "unreadable case");
    end

    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    m_axis_tready = 1'b1;
    idle_inputs();

    // First reset from the unknown start, where every register is X
    if (start == "both") begin
      pulse(1'b1, 1'b1, "both resets from X");
    end else if (start == "fabric") begin
      pulse(1'b0, 1'b1, "fabric reset from X");
    end else begin
      $fatal(1, "unknown start %s", start);
    end
    run_frame("first reset");

    // Each reset again, from a known state
    pulse(1'b0, 1'b1, "fabric reset");
    run_frame("fabric reset");
    pulse(1'b1, 1'b0, "core reset");
    run_frame("core reset");
    pulse(1'b1, 1'b1, "both resets");
    run_frame("both resets");

    end_run();
  end

endmodule
