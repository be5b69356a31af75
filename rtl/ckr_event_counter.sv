// ----------------------------------------------------------------------------
// ckr_event_counter.sv  Loadable event counter
// ----------------------------------------------------------------------------

module ckr_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             load,
  input  logic [WIDTH-1:0] load_value,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] base;
  logic             counter_clk;

  ckr_clock_gate u_gate (
    .clk     (clk),
    .en      (load | increment | ~rst_n),
    .test_en (test_en),
    .gclk    (counter_clk)
  );

  // An event in the cycle of a write is added to the written value.
  assign base = load ? load_value : count;

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= base + WIDTH'(increment);
    end
  end

endmodule
