// ----------------------------------------------------------------------------
// ckr_downlink_table.sv  Down-link table with lookup and APB arbitration
// ----------------------------------------------------------------------------

module ckr_downlink_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        table_en,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_index,
  output logic [31:0] lookup_data,
  input  logic        apb_req,
  input  logic        apb_write,
  input  logic [7:0]  apb_index,
  input  logic [31:0] apb_wdata,
  output logic        apb_ack,
  output logic [31:0] apb_rdata,
  output logic        apb_waiting
);

  logic        lookup_read;
  logic        apb_issue;
  logic        lookup_pending;
  logic        lookup_enabled;
  logic [31:0] macro_rdata;
  logic        lookup_clk;

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  // A disabled lookup leaves the macro idle and the cycle free for APB.
  assign lookup_read = lookup_valid & table_en;

  // The ack cycle is masked because the request is still high in it.
  assign apb_issue   = apb_req & ~apb_ack & ~lookup_read;
  assign apb_waiting = apb_req & ~apb_ack;

  // Table macro
  ckr_sram_1p256x32 u_sram (
    .clk        (clk),
    .enable     (lookup_read | apb_issue),
    .write_en   (apb_issue & apb_write),
    .addr       (lookup_read ? lookup_index : apb_index),
    .write_data (apb_wdata),
    .read_data  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_ack        <= 1'b0;
      lookup_pending <= 1'b0;
      lookup_enabled <= 1'b0;
    end else begin
      apb_ack        <= apb_issue;
      lookup_pending <= lookup_valid;
      lookup_enabled <= lookup_read;
    end
  end

  assign apb_rdata = macro_rdata;

  // ==========================================================================
  // Lookup result register
  // ==========================================================================

  ckr_clock_gate u_lookup_gate (
    .clk     (clk),
    .en      (lookup_pending),
    .test_en (test_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_data <= lookup_enabled ? macro_rdata : 32'd0;
  end

endmodule
