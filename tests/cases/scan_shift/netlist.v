// Five scan flops on two chains, for the chain file cases
module scan_cases (clk, se, d, scan_in, scan_out);
 input clk;
 input se;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire scan_in_1_buffered;
 wire scan_out_0_port;

 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(clk),
    .QN(n0),
    .D(d),
    .SE(se),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_out_0_port),
    .D(d),
    .SE(se),
    .SI(n0));
 BUFx4_ASAP7_75t_R scan_in_1_port_buffer (.A(scan_in[1]),
    .Y(scan_in_1_buffered));
 SDFHx2_ASAP7_75t_R b_reg (.CLK(clk),
    .QN(n1),
    .D(d),
    .SE(se),
    .SI(scan_in_1_buffered));
 BUFx2_ASAP7_75t_R load_1 (.A(n1));
 SDFHx1_ASAP7_75t_R \c[0]$_DFF_P_  (.CLK(clk),
    .QN(n2),
    .D(d),
    .SE(se),
    .SI(n1));
 HB1xp67_ASAP7_75t_R hold_1 (.A(n2),
    .Y(n3));
 SDFHx1_ASAP7_75t_R \c[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_out[1]),
    .D(d),
    .SE(se),
    .SI(n3));
 assign scan_out[0] = scan_out_0_port;
endmodule
