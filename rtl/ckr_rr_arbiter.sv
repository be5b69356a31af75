// ----------------------------------------------------------------------------
// ckr_rr_arbiter.sv  Round-robin arbiter with one-hot grant
// ----------------------------------------------------------------------------

module ckr_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;
  logic [WIDTH-1:0] above_next;

  function automatic logic [WIDTH-1:0] lowest_one(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] result;
    logic             seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      result[i] = bits[i] & ~seen;
      seen      = seen | bits[i];
    end
    return result;
  endfunction

  // Requests above the last winner go first
  assign masked        = request & above_last;
  assign masked_first  = lowest_one(masked);
  assign request_first = lowest_one(request);
  assign grant         = (|masked) ? masked_first : request_first;

  // Positions above the new winner
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      above_next[i] = seen;
      seen          = seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance && (|request)) begin
      above_last <= above_next;
    end
  end

endmodule
