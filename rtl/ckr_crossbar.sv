// ----------------------------------------------------------------------------
// ckr_crossbar.sv  Seven-port flit crossbar with 31 crosspoints
// ----------------------------------------------------------------------------

module ckr_crossbar
  import ckr_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]       grant_source,
  input  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0]      source_data,
  output logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0]      sink_data
);

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] select;

  // Own copy of the grant, so the selects start the data cycle settled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= grant_source;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_sink
    logic [FLIT_WIDTH-1:0] merged;

    always_comb begin
      merged = '0;
      for (int s = 0; s < NUM_PORTS; s++) begin
        if (crosspoint(s, p)) begin
          merged = merged | ({FLIT_WIDTH{select[p][s]}} & source_data[s]);
        end
      end
    end

    assign sink_data[p] = merged;
  end

endmodule
