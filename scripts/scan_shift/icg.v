// ICGx1_ASAP7_75t_R, ICGx1_ASAP7_75t_L and ICGx2_ASAP7_75t_L, modelled from the statetable and GCLK function of the
// kit's SEQ Liberty (clock_gating_integrated_cell latch_posedge_precontrol,
// the same in both flavours):
// the latch IQ takes ENA | SE while CLK is low and holds while it is high,
// and GCLK is CLK & IQ.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;
endmodule

module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;
endmodule

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;
endmodule
