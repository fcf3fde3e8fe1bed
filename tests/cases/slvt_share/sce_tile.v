// Deliberate bad input for the SLVT check: two of four tile cells are SLVT
module sce_tile (core_clk, data_in, data_out);
  input core_clk;
  input [1:0] data_in;
  output [1:0] data_out;
  wire [1:0] inverted;

  INVx1_ASAP7_75t_SL u_invert_0 (.A(data_in[0]), .Y(inverted[0]));
  INVx1_ASAP7_75t_SL u_invert_1 (.A(data_in[1]), .Y(inverted[1]));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(core_clk), .D(inverted[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(core_clk), .D(inverted[1]), .QN(data_out[1]));
endmodule
