// Deliberate bad input for the gated-flop check: one of four tile flops is
// behind a gate that can close, and one more behind a gate tied open
module sce_tile (core_clk, core_rst_n, data_in, data_out);
  input core_clk;
  input core_rst_n;
  input [3:0] data_in;
  output [3:0] data_out;
  wire gated_clk;
  wire open_clk;

  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(core_rst_n), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(gated_clk), .D(data_in[0]), .QN(data_out[0]));
  ICGx1_ASAP7_75t_R u_open_gate (.CLK(core_clk), .ENA(1'b1), .SE(1'b0), .GCLK(open_clk));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(open_clk), .D(data_in[1]), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_R u_flop_2 (.CLK(core_clk), .D(data_in[2]), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_R u_flop_3 (.CLK(core_clk), .D(data_in[3]), .QN(data_out[3]));
endmodule
