// ----------------------------------------------------------------------------
// ckr_reset_sync.sv  Reset synchroniser, asynchronous assert
// ----------------------------------------------------------------------------

module ckr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [1:0] stage;

  // Kept, because synthesis would merge two synchronisers on one clock
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Held released in scan so that the shift reaches every flop.
  assign rst_n_sync = stage[1] | scan_mode;

endmodule
