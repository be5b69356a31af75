// ----------------------------------------------------------------------------
// cell_check_tb.sv  Flop and clock gate models against the kit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cell_check_tb;

  reg clk = 1'b0;
  reg d, se, si, ena, resetn;
  reg setn = 1'b1;

  wire [3:0] high_qn;
  wire [3:0] low_qn;
  wire       reset_qn;
  wire       plain_qn;
  wire       gclk;

  always #5 clk = ~clk;

  SDFHx1_ASAP7_75t_R u_sdfh1 (.QN(high_qn[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R u_sdfh2 (.QN(high_qn[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R u_sdfh3 (.QN(high_qn[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_R u_sdfh4 (.QN(high_qn[3]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFLx1_ASAP7_75t_R u_sdfl1 (.QN(low_qn[0]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFLx2_ASAP7_75t_R u_sdfl2 (.QN(low_qn[1]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFLx3_ASAP7_75t_R u_sdfl3 (.QN(low_qn[2]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFLx4_ASAP7_75t_R u_sdfl4 (.QN(low_qn[3]),  .D(d), .SE(se), .SI(si), .CLK(clk));

  DFFHQNx1_ASAP7_75t_R u_plain (.QN(plain_qn), .D(d), .CLK(clk));

  // SETN stays high, as synthesis ties it in the netlist
  DFFASRHQNx1_ASAP7_75t_R u_reset (.QN(reset_qn), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));

  ICGx1_ASAP7_75t_R u_gate (.GCLK(gclk), .ENA(ena), .SE(se), .CLK(clk));

  // Inputs move 2 to 4 ns after each clock edge, never on it.
  integer seed = 5;
  integer step;

  initial begin
    {d, se, si, ena, resetn} = 5'b00000;
    for (step = 0; step < 4000; step = step + 1) begin
      #(1 + ($unsigned($random(seed)) % 3));
      {d, se, si, ena} = $random(seed);
      resetn = ($unsigned($random(seed)) % 8) != 0;
      $display("%0d in %b%b%b%b%b out %b %b %b %b %b", step, d, se, si, ena, resetn, high_qn, low_qn, reset_qn, plain_qn, gclk);
      @(clk);
      #1 $display("%0d edge %b out %b %b %b %b %b", step, clk, high_qn, low_qn, reset_qn, plain_qn, gclk);
    end
    $finish;
  end

endmodule
