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
  input  logic [NUM_INPUT_VCS-1:0]                 request_pending,
  output logic [NUM_INPUT_VCS-1:0]                 grant,

  // Held output VCs
  input  logic [NUM_INPUT_VCS-1:0]                 release_vc,
  input  logic [NUM_INPUT_VCS-1:0]                 late_release,
  input  logic [NUM_INPUT_VCS-1:0]                 flush,
  input  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0]  hold_port,
  input  logic [NUM_INPUT_VCS-1:0]                 hold_dateline,
  output logic [NUM_INPUT_VCS-1:0]                 contended,
  output logic [NUM_LINKS-1:0]                     vc_allocated
);

  logic [NUM_OUTPUT_VCS-1:0]                      busy;
  logic [NUM_OUTPUT_VCS-1:0]                      busy_next;
  logic [NUM_OUTPUT_VCS-1:0]                      late_freed;
  logic [NUM_OUTPUT_VCS-1:0]                      free;
  logic [NUM_OUTPUT_VCS-1:0]                      requested;
  logic [NUM_OUTPUT_VCS-1:0]                      released;
  logic [NUM_OUTPUT_VCS-1:0]                      granted;
  logic [NUM_OUTPUT_VCS-1:0][NUM_INPUT_VCS-1:0]   wants;
  logic [NUM_OUTPUT_VCS-1:0][NUM_INPUT_VCS-1:0]   holds;
  logic [NUM_OUTPUT_VCS-1:0][NUM_INPUT_VCS-1:0]   chosen;

  // ==========================================================================
  // Requests and holders per output VC
  // ==========================================================================

  // A holder whose next head is still being checked asks only for other
  // output VCs, so its request for the held one is masked here.
  for (genvar out = 0; out < NUM_OUTPUT_VCS; out++) begin : g_output
    localparam int PORT     = vc_port(out);
    localparam int DATELINE = out % 2;

    for (genvar vc = 0; vc < NUM_INPUT_VCS; vc++) begin : g_input
      if (va_allowed(vc, out)) begin : g_allowed
        if (PORT == PORT_LOCAL) begin : g_local
          assign holds[out][vc] = hold_port[vc][PORT];
          assign wants[out][vc] = request[vc] & (request_port[vc] == 3'(PORT)) &
                                  ~(request_pending[vc] & holds[out][vc]);
        end else begin : g_link
          assign holds[out][vc] = hold_port[vc][PORT] & (hold_dateline[vc] == 1'(DATELINE));
          assign wants[out][vc] = request[vc] & (request_port[vc] == 3'(PORT)) &
                                  (request_dateline[vc] == 1'(DATELINE)) &
                                  ~(request_pending[vc] & holds[out][vc]);
        end
      end else begin : g_absent
        assign wants[out][vc] = 1'b0;
        assign holds[out][vc] = 1'b0;
      end
    end

    assign requested[out]  = |wants[out];
    assign released[out]   = |(holds[out] & (release_vc | flush));
    assign late_freed[out] = |(holds[out] & late_release);
  end

  // A VC given back one cycle after its tail can be granted in that cycle
  assign free = ~busy | late_freed;

  // ==========================================================================
  // Arbiters
  // ==========================================================================

  // The pointer moves past each winner, so a VC that gives up its output VC
  // under contention is served last. The free flag is applied after the
  // arbiter, because it settles late.
  for (genvar out = 0; out < NUM_OUTPUT_VCS; out++) begin : g_arbiter
    localparam int COUNT = va_count(out);

    logic [COUNT-1:0] candidate;
    logic [COUNT-1:0] winner;

    for (genvar vc = 0; vc < NUM_INPUT_VCS; vc++) begin : g_input
      if (va_allowed(vc, out)) begin : g_allowed
        assign candidate[va_slot(vc, out)] = wants[out][vc];
        assign chosen[out][vc]             = free[out] & winner[va_slot(vc, out)];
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
      .advance (free[out]),
      .grant   (winner)
    );

    assign granted[out] = free[out] & (|winner);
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

  // A flushed packet gives its output VC back like a finished one
  assign busy_next = granted | (busy & ~released);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      vc_allocated[p] = |(busy[p * LINK_VCS+:LINK_VCS] & ~late_freed[p * LINK_VCS+:LINK_VCS]);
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
