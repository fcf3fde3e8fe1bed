// Clock gate model for the four-state bench: an unknown enable passes no pulse
//
// Icarus takes a rise from 0 to X on a gated clock as an edge, so with the
// kit's model an unknown enable at power-up resets the tiles by accident. With
// this model the gate behaves as one that powered up closed, which is the case
// that the reset must still clear.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) open_latch <= ENA | SE;
  end

  assign GCLK = CLK & (open_latch === 1'b1);

endmodule
