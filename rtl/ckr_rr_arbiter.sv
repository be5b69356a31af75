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

  logic [WIDTH-1:0] last_winner;
  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  function automatic logic [WIDTH-1:0] below(input int position);
    logic [WIDTH-1:0] bits;
    for (int i = 0; i < WIDTH; i++) begin
      bits[i] = (i < position);
    end
    return bits;
  endfunction

  // The winner is stored as it is and the priority mask is rebuilt from it
  // at the start of the next cycle, in parallel with the requests, so that
  // nothing follows the grant on its way into the register.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above_last[i] = |(last_winner & below(i));
    end
  end

  // Requests above the last winner go first
  assign masked = request & above_last;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      masked_first[i]  = masked[i] & ~|(masked & below(i));
      request_first[i] = request[i] & ~|(request & below(i));
    end
  end

  assign grant = (|masked) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= '0;
    end else if (advance && (|request)) begin
      last_winner <= grant;
    end
  end

endmodule
