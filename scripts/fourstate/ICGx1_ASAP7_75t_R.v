// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Clock gate cell model for Icarus
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The LVT gate, which the final stage may swap in for clock slew, has the
// same function.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
