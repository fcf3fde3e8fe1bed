// Deliberate bad input for the SLVT check: eight tiles and two RVT cells at the top
module sce (core_clk, fabric_clk, data_in, data_out);
  input core_clk;
  input fabric_clk;
  input [1:0] data_in;
  output [1:0] data_out;
  wire [15:0] tile_out;

  DFFHQNx1_ASAP7_75t_R u_core_flop (.CLK(core_clk), .D(tile_out[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R u_fabric_flop (.CLK(fabric_clk), .D(tile_out[15]), .QN(data_out[1]));
  sce_tile u_tile_0 (.core_clk(core_clk), .data_in(data_in), .data_out(tile_out[1:0]));
  sce_tile u_tile_1 (.core_clk(core_clk), .data_in(data_in), .data_out(tile_out[3:2]));
  sce_tile u_tile_2 (.core_clk(core_clk), .data_in(data_in), .data_out(tile_out[5:4]));
  sce_tile u_tile_3 (.core_clk(core_clk), .data_in(data_in), .data_out(tile_out[7:6]));
  sce_tile u_tile_4 (.core_clk(core_clk), .data_in(data_in), .data_out(tile_out[9:8]));
  sce_tile u_tile_5 (.core_clk(core_clk), .data_in(data_in), .data_out(tile_out[11:10]));
  sce_tile u_tile_6 (.core_clk(core_clk), .data_in(data_in), .data_out(tile_out[13:12]));
  sce_tile u_tile_7 (.core_clk(core_clk), .data_in(data_in), .data_out(tile_out[15:14]));
endmodule
