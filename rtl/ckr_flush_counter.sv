// ----------------------------------------------------------------------------
// ckr_flush_counter.sv  Loadable counter of several events a cycle
// ----------------------------------------------------------------------------

module ckr_flush_counter
  import ckr_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  load,
  input  logic [WIDTH-1:0]      load_value,
  input  logic [FLUSH_BITS-1:0] amount,
  output logic [WIDTH-1:0]      count
);

  logic             counter_clk;
  logic [WIDTH-1:0] base;

  ckr_clock_gate u_gate (
    .clk     (clk),
    .en      (load | (amount != '0) | ~rst_n),
    .test_en (test_en),
    .gclk    (counter_clk)
  );

  // Events in the cycle of a write are added to the written value
  assign base = load ? load_value : count;

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= base + WIDTH'(amount);
    end
  end

endmodule
