// ----------------------------------------------------------------------------
// ckr_vc_alloc.sv  Round-robin output VC allocator
// ----------------------------------------------------------------------------

module ckr_vc_alloc
  import ckr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Heads waiting for an output VC
  input  logic [NUM_INPUT_VCS-1:0]                 request,
  input  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0]  request_port,
  input  logic [NUM_INPUT_VCS-1:0]                 request_dateline,
  input  logic [NUM_INPUT_VCS-1:0]                 request_pending,
  output logic [NUM_INPUT_VCS-1:0]                 grant,

  // Held output VCs
  input  logic [NUM_INPUT_VCS-1:0]                 release_vc,
  input  logic [NUM_INPUT_VCS-1:0]                 leaving,
  input  logic [NUM_INPUT_VCS-1:0]                 late_release,
  input  logic [NUM_INPUT_VCS-1:0]                 flush,
  input  logic [NUM_INPUT_VCS-1:0]                 inherit_start,
  input  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0]  hold_port,
  input  logic [NUM_INPUT_VCS-1:0]                 hold_dateline,
  output logic [NUM_INPUT_VCS-1:0]                 contended,
  output logic [NUM_LINKS-1:0]                     vc_allocated,
  output logic [NUM_LINKS-1:0][LINK_VCS-1:0]       head_allocated,

  // Output VCs held for the packets behind
  input  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0]  next_port,
  input  logic [NUM_INPUT_VCS-1:0]                 next_dateline,
  input  logic [NUM_INPUT_VCS-1:0]                 next_return,
  output logic [NUM_INPUT_VCS-1:0]                 next_contended,
  output logic [NUM_LINKS-1:0][LINK_VCS-1:0]       head_returned,

  // Lost links
  input  logic [NUM_LINKS-1:0]                     lost
);

  logic [NUM_OUTPUT_VCS-1:0]                      busy;
  logic [NUM_OUTPUT_VCS-1:0]                      busy_next;
  logic [NUM_OUTPUT_VCS-1:0]                      late_freed;
  logic [NUM_OUTPUT_VCS-1:0]                      left;
  logic [NUM_OUTPUT_VCS-1:0]                      free;
  logic [NUM_OUTPUT_VCS-1:0]                      requested;
  logic [NUM_OUTPUT_VCS-1:0]                      released;
  logic [NUM_OUTPUT_VCS-1:0]                      inherited;
  logic [NUM_OUTPUT_VCS-1:0]                      returned;
  logic [NUM_OUTPUT_VCS-1:0]                      granted;
  logic [NUM_OUTPUT_VCS-1:0][NUM_INPUT_VCS-1:0]   wants;
  logic [NUM_OUTPUT_VCS-1:0][NUM_INPUT_VCS-1:0]   holds;
  logic [NUM_OUTPUT_VCS-1:0][NUM_INPUT_VCS-1:0]   holds_next;
  logic [NUM_OUTPUT_VCS-1:0][NUM_INPUT_VCS-1:0]   chosen;
  logic [NUM_LINKS-1:0]                           lost_seen;

  // ==========================================================================
  // Lost links
  // ==========================================================================

  // Registered like the input units' copies, so that a head that the queues
  // drop for a lost link is never granted in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_seen <= '0;
    end else begin
      lost_seen <= lost;
    end
  end

  // ==========================================================================
  // Requests and holders per output VC
  // ==========================================================================

  // A holder whose next head is still being checked, or whose head right
  // behind the front packet asks early, asks only for other output VCs, so
  // its request for the held one is masked here. A head behind a packet
  // that holds its next VC asks only for others than that one.
  for (genvar out = 0; out < NUM_OUTPUT_VCS; out++) begin : g_output
    localparam int PORT     = vc_port(out);
    localparam int DATELINE = out % 2;

    for (genvar vc = 0; vc < NUM_INPUT_VCS; vc++) begin : g_input
      if (va_allowed(vc, out)) begin : g_allowed
        if (PORT == PORT_LOCAL) begin : g_local
          assign holds[out][vc]      = hold_port[vc][PORT];
          assign holds_next[out][vc] = next_port[vc][PORT];
          assign wants[out][vc]      = request[vc] & request_port[vc][PORT] &
                                       ~(request_pending[vc] & holds[out][vc]) & ~holds_next[out][vc];
        end else begin : g_link
          assign holds[out][vc]      = hold_port[vc][PORT] & (hold_dateline[vc] == 1'(DATELINE));
          assign holds_next[out][vc] = next_port[vc][PORT] & (next_dateline[vc] == 1'(DATELINE));
          assign wants[out][vc]      = request[vc] & request_port[vc][PORT] &
                                       (request_dateline[vc] == 1'(DATELINE)) &
                                       ~(request_pending[vc] & holds[out][vc]) & ~holds_next[out][vc] &
                                       ~lost_seen[PORT];
        end
      end else begin : g_absent
        assign wants[out][vc]      = 1'b0;
        assign holds[out][vc]      = 1'b0;
        assign holds_next[out][vc] = 1'b0;
      end
    end

    assign requested[out]  = |wants[out];
    assign returned[out]   = |(holds_next[out] & next_return);
    assign released[out]   = |(holds[out] & (release_vc | flush)) | returned[out];
    assign late_freed[out] = |(holds[out] & late_release);
    assign left[out]       = |(holds[out] & leaving);
    assign inherited[out]  = |(holds[out] & inherit_start);
  end

  // A VC given back one cycle after its tail, or released by a tail that
  // leaves with a packet behind it, can be granted in that cycle
  assign free = ~busy | late_freed | left;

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

  // A head leaves the link's count of routed heads when it is granted an
  // output VC or keeps the one of the packet before it. It is counted again
  // when it gives back a VC that it took behind another packet.
  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      vc_allocated[p]   = |(busy[p * LINK_VCS+:LINK_VCS] & ~late_freed[p * LINK_VCS+:LINK_VCS]);
      head_allocated[p] = granted[p * LINK_VCS+:LINK_VCS] | inherited[p * LINK_VCS+:LINK_VCS];
      head_returned[p]  = returned[p * LINK_VCS+:LINK_VCS];
    end
  end

  // ==========================================================================
  // Contention seen by holders
  // ==========================================================================

  always_comb begin
    contended      = '0;
    next_contended = '0;
    for (int out = 0; out < NUM_OUTPUT_VCS; out++) begin
      contended      = contended | (holds[out] & {NUM_INPUT_VCS{requested[out]}});
      next_contended = next_contended | (holds_next[out] & {NUM_INPUT_VCS{requested[out]}});
    end
  end

endmodule
