// Clock gate on the kit's integrated clock-gating cell

module sce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_mode),
    .GCLK (gated_clk)
  );

endmodule
