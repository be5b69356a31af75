// ----------------------------------------------------------------------------
// ckr_reset_sync.sv  Reset synchroniser with a clocked output stage
// ----------------------------------------------------------------------------

module ckr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_quiet,
  output logic rst_n_sync
);

  logic [1:0] stage;
  logic       distributed;

  // Asynchronous stages, kept as written
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Plain flop, so that the synchronous-reset registers see the reset assert
  // and release at a clock edge, on an ordinary single-cycle path.
  always_ff @(posedge clk) begin
    distributed <= stage[1];
  end

  // Both are held released in scan so that the shift reaches every flop.
  // rst_n_quiet falls at once with rst_n and gates the port outputs.
  assign rst_n_quiet = stage[1] | scan_mode;
  assign rst_n_sync  = distributed | scan_mode;

endmodule
