// ----------------------------------------------------------------------------
// ckr_vc_alloc.sv  Round-robin output VC allocator
// ----------------------------------------------------------------------------

module ckr_vc_alloc
  import ckr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Heads waiting at the front of idle input VCs
  input  logic [NUM_INPUT_VCS-1:0]                 request,
  input  logic [NUM_INPUT_VCS-1:0][2:0]            request_port,
  input  logic [NUM_INPUT_VCS-1:0]                 request_dateline,
  output logic [NUM_INPUT_VCS-1:0]                 grant,

  // Held output VCs
  input  logic [NUM_INPUT_VCS-1:0]                 release_vc,
  input  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0]  hold_port,
  input  logic [NUM_INPUT_VCS-1:0]                 hold_dateline,
  output logic [NUM_INPUT_VCS-1:0]                 contended,
  input  logic [NUM_LINKS-1:0]                     link_reset,
  output logic [NUM_LINKS-1:0]                     vc_allocated
);

  logic [NUM_OUTPUT_VCS-1:0]                      busy;
  logic [NUM_OUTPUT_VCS-1:0]                      busy_next;
  logic [NUM_OUTPUT_VCS-1:0]                      requested;
  logic [NUM_OUTPUT_VCS-1:0]                      released;
  logic [NUM_OUTPUT_VCS-1:0]                      granted;
  logic [NUM_OUTPUT_VCS-1:0][NUM_INPUT_VCS-1:0]   wants;
  logic [NUM_OUTPUT_VCS-1:0][NUM_INPUT_VCS-1:0]   holds;
  logic [NUM_OUTPUT_VCS-1:0][NUM_INPUT_VCS-1:0]   chosen;

  // ==========================================================================
  // Requests and holders per output VC
  // ==========================================================================

  for (genvar out = 0; out < NUM_OUTPUT_VCS; out++) begin : g_output
    localparam int PORT     = vc_port(out);
    localparam int DATELINE = out % 2;

    for (genvar vc = 0; vc < NUM_INPUT_VCS; vc++) begin : g_input
      if (va_allowed(vc, out)) begin : g_allowed
        if (PORT == PORT_LOCAL) begin : g_local
          assign wants[out][vc] = request[vc] & (request_port[vc] == 3'(PORT));
          assign holds[out][vc] = hold_port[vc][PORT];
        end else begin : g_link
          assign wants[out][vc] = request[vc] & (request_port[vc] == 3'(PORT)) &
                                  (request_dateline[vc] == 1'(DATELINE));
          assign holds[out][vc] = hold_port[vc][PORT] & (hold_dateline[vc] == 1'(DATELINE));
        end
      end else begin : g_absent
        assign wants[out][vc] = 1'b0;
        assign holds[out][vc] = 1'b0;
      end
    end

    assign requested[out] = |wants[out];
    assign released[out]  = |(holds[out] & release_vc);
  end

  // ==========================================================================
  // Arbiters
  // ==========================================================================

  // The pointer moves past each winner, so a VC that gives up its output VC
  // under contention is served last.
  for (genvar out = 0; out < NUM_OUTPUT_VCS; out++) begin : g_arbiter
    localparam int COUNT = va_count(out);

    logic [COUNT-1:0] candidate;
    logic [COUNT-1:0] winner;

    for (genvar vc = 0; vc < NUM_INPUT_VCS; vc++) begin : g_input
      if (va_allowed(vc, out)) begin : g_allowed
        assign candidate[va_slot(vc, out)] = wants[out][vc] & ~busy[out];
        assign chosen[out][vc]             = winner[va_slot(vc, out)];
      end else begin : g_absent
        assign chosen[out][vc] = 1'b0;
      end
    end

    ckr_rr_arbiter #(
      .WIDTH (COUNT)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (candidate),
      .advance (1'b1),
      .grant   (winner)
    );

    assign granted[out] = |winner;
  end

  always_comb begin
    grant = '0;
    for (int out = 0; out < NUM_OUTPUT_VCS; out++) begin
      grant = grant | chosen[out];
    end
  end

  // ==========================================================================
  // Busy flags
  // ==========================================================================

  // A new grant wins over a link reset in the same cycle, because its input
  // VC takes the output VC after the reset.
  always_comb begin
    for (int out = 0; out < NUM_OUTPUT_VCS; out++) begin
      busy_next[out] = granted[out] | (busy[out] & ~released[out]);
      if ((vc_port(out) < NUM_LINKS) && link_reset[vc_port(out) % NUM_LINKS]) begin
        busy_next[out] = granted[out];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      vc_allocated[p] = |busy[p * LINK_VCS+:LINK_VCS];
    end
  end

  // ==========================================================================
  // Contention seen by holders
  // ==========================================================================

  always_comb begin
    contended = '0;
    for (int out = 0; out < NUM_OUTPUT_VCS; out++) begin
      contended = contended | (holds[out] & {NUM_INPUT_VCS{requested[out]}});
    end
  end

endmodule
