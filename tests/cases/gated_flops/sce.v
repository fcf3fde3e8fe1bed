// Deliberate bad input for the gated-flop check: the tiles hang on the clock
// buffer with no root gate, and the top's two flops are not gated
module sce (core_clk, fabric_clk, core_rst_n, data_in, data_out);
  input core_clk;
  input fabric_clk;
  input core_rst_n;
  input [3:0] data_in;
  output [7:0] data_out;
  wire tile_clk;
  wire [31:0] tile_out;

  BUFx4_ASAP7_75t_R u_clock_buffer (.A(core_clk), .Y(tile_clk));
  DFFHQNx1_ASAP7_75t_R u_core_flop (.CLK(core_clk), .D(tile_out[0]), .QN(data_out[6]));
  DFFHQNx1_ASAP7_75t_R u_fabric_flop (.CLK(fabric_clk), .D(tile_out[1]), .QN(data_out[7]));
  sce_tile u_tile_0 (.core_clk(tile_clk), .core_rst_n(core_rst_n), .data_in(data_in), .data_out(tile_out[3:0]));
  sce_tile u_tile_1 (.core_clk(tile_clk), .core_rst_n(core_rst_n), .data_in(data_in), .data_out(tile_out[7:4]));
  sce_tile u_tile_2 (.core_clk(tile_clk), .core_rst_n(core_rst_n), .data_in(data_in), .data_out(tile_out[11:8]));
  sce_tile u_tile_3 (.core_clk(tile_clk), .core_rst_n(core_rst_n), .data_in(data_in), .data_out(tile_out[15:12]));
  sce_tile u_tile_4 (.core_clk(tile_clk), .core_rst_n(core_rst_n), .data_in(data_in), .data_out(tile_out[19:16]));
  sce_tile u_tile_5 (.core_clk(tile_clk), .core_rst_n(core_rst_n), .data_in(data_in), .data_out(tile_out[23:20]));
  sce_tile u_tile_6 (.core_clk(tile_clk), .core_rst_n(core_rst_n), .data_in(data_in), .data_out(tile_out[27:24]));
  sce_tile u_tile_7 (.core_clk(tile_clk), .core_rst_n(core_rst_n), .data_in(data_in), .data_out(tile_out[31:28]));
  assign data_out[5:0] = tile_out[5:0];
endmodule
