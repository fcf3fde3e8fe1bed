// Constants and failure reporting shared by the sce testbench modules

`timescale 1ns/1ps

package sce_tb_pkg;

  // Reference cases
  localparam int CASE_LINES = 20000;
  localparam string CASE_DIR = "tests/cases/";

  // Stream words, {tuser, tlast, tdata}
  localparam logic [1:0] KIND_BACKGROUND = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [66:0] CUT_WORD = {KIND_TRAILER, 1'b1, 64'h0040_0000_0000_0000};

  // Egress tready patterns
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LOW_THEN_RANDOM,
    READY_PERIODIC,
    READY_LOW
  } ready_mode_t;

  task automatic bench_fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "bench check failed");
  endtask

  function automatic string word_text(input logic [66:0] word);
    return $sformatf("tuser %0d tlast %0d tdata %016h", word[66:65], word[64], word[63:0]);
  endfunction

endpackage
