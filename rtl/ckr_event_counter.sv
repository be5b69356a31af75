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
  input  logic [WIDTH-1:0] load_value_plus_one,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  localparam int HALF = WIDTH / 2;

  logic             counter_clk;
  logic             low_all_ones;
  logic [HALF-1:0]  high_plus_one;
  logic [WIDTH-1:0] count_plus_one;
  logic [WIDTH-1:0] count_next;

  ckr_clock_gate u_gate (
    .clk     (clk),
    .en      (load | increment | ~rst_n),
    .test_en (test_en),
    .gclk    (counter_clk)
  );

  // Carry-select increment, so the carry chain spans half the width
  assign low_all_ones   = &count[HALF-1:0];
  assign high_plus_one  = count[WIDTH-1:HALF] + HALF'(1);
  assign count_plus_one = {low_all_ones ? high_plus_one : count[WIDTH-1:HALF], count[HALF-1:0] + HALF'(1)};

  // The gate opens only for a load or an event, so without a load the next
  // value is always the increment. An event in the cycle of a write is added
  // to the written value.
  always_comb begin
    if (load) begin
      count_next = increment ? load_value_plus_one : load_value;
    end else begin
      count_next = count_plus_one;
    end
  end

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
