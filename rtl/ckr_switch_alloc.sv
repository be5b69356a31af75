// ----------------------------------------------------------------------------
// ckr_switch_alloc.sv  Separable round-robin switch allocator
// ----------------------------------------------------------------------------

module ckr_switch_alloc
  import ckr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Input VCs
  input  logic [NUM_INPUT_VCS-1:0]                 ready,
  input  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0]  hold_port,
  input  logic [NUM_INPUT_VCS-1:0]                 hold_dateline,
  input  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0]  next_port,
  input  logic [NUM_INPUT_VCS-1:0]                 next_dateline,
  input  logic [NUM_INPUT_VCS-1:0]                 next_follows,

  // Masks, all from flops
  input  logic [NUM_OUTPUT_VCS-1:0]                credit_one,
  input  logic [NUM_OUTPUT_VCS-1:0]                credit_two,
  input  logic [NUM_LINKS-1:0]                     link_usable,

  // Grants
  output logic [NUM_INPUT_VCS-1:0]                 grant_next,
  output logic [NUM_INPUT_VCS-1:0]                 grant,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      grant_source
);

  logic [NUM_INPUT_VCS-1:0]                request;
  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0] request_port;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     port_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     source_grant;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     sink_grant;
  logic [NUM_PORTS-1:0]                    input_granted;
  logic [NUM_INPUT_VCS-1:0]                input_winner;

  // ==========================================================================
  // Requests with credit and link masks
  // ==========================================================================

  // A VC granted last cycle has that flit not yet taken off its credit
  // count, so it needs two credits to go again. A packet that follows a
  // granted tail asks with its own VC, on which nothing is in flight. The
  // three lookups are made side by side and the grant only picks one. The
  // link mask is applied once per VC and port rather than per lookup, which
  // keeps its fanout at two loads per VC.
  for (genvar vc = 0; vc < NUM_INPUT_VCS; vc++) begin : g_request
    localparam int SOURCE    = vc_port(vc);
    localparam int CLASS_BIT = vc_class(vc);

    logic [NUM_PORTS-1:0] reachable;
    logic [NUM_PORTS-1:0] has_one;
    logic [NUM_PORTS-1:0] has_two;
    logic [NUM_PORTS-1:0] next_has_one;
    logic                 held_usable;
    logic                 next_usable;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      if (!crosspoint(SOURCE, p)) begin : g_none
        assign reachable[p]    = 1'b0;
        assign has_one[p]      = 1'b0;
        assign has_two[p]      = 1'b0;
        assign next_has_one[p] = 1'b0;
      end else if (p == PORT_LOCAL) begin : g_local
        assign reachable[p]    = 1'b1;
        assign has_one[p]      = credit_one[output_vc(p, CLASS_BIT, 0)];
        assign has_two[p]      = credit_two[output_vc(p, CLASS_BIT, 0)];
        assign next_has_one[p] = has_one[p];
      end else begin : g_link
        assign reachable[p]    = link_usable[p];
        assign has_one[p]      = hold_dateline[vc] ? credit_one[output_vc(p, CLASS_BIT, 1)]
                                                   : credit_one[output_vc(p, CLASS_BIT, 0)];
        assign has_two[p]      = hold_dateline[vc] ? credit_two[output_vc(p, CLASS_BIT, 1)]
                                                   : credit_two[output_vc(p, CLASS_BIT, 0)];
        assign next_has_one[p] = next_dateline[vc] ? credit_one[output_vc(p, CLASS_BIT, 1)]
                                                   : credit_one[output_vc(p, CLASS_BIT, 0)];
      end
    end

    assign held_usable = |(hold_port[vc] & reachable);
    assign next_usable = |(next_port[vc] & reachable);

    always_comb begin
      if (!grant[vc]) begin
        request[vc] = ready[vc] & held_usable & (|(hold_port[vc] & has_one));
      end else if (next_follows[vc]) begin
        request[vc] = ready[vc] & next_usable & (|(next_port[vc] & next_has_one));
      end else begin
        request[vc] = ready[vc] & held_usable & (|(hold_port[vc] & has_two));
      end
    end

    assign request_port[vc] = (grant[vc] & next_follows[vc]) ? next_port[vc] : hold_port[vc];
  end

  // ==========================================================================
  // Input stage, one VC per input
  // ==========================================================================

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
    localparam int FIRST = first_vc(i);
    localparam int COUNT = vc_count(i);

    logic [COUNT-1:0]     winner;
    logic [NUM_PORTS-1:0] wanted;

    ckr_rr_arbiter #(
      .WIDTH (COUNT)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[FIRST+:COUNT]),
      .advance (input_granted[i]),
      .grant   (winner)
    );

    assign input_winner[FIRST+:COUNT] = winner;

    always_comb begin
      wanted = '0;
      for (int k = 0; k < COUNT; k++) begin
        wanted = wanted | ({NUM_PORTS{winner[k]}} & request_port[FIRST+k]);
      end
    end

    assign port_request[i] = wanted;

    assign input_granted[i] = |source_grant[i];
  end

  // ==========================================================================
  // Output stage over the sources that dimension order allows
  // ==========================================================================

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_output
    localparam int SOURCES = source_count(p);

    logic [SOURCES-1:0] candidate;
    logic [SOURCES-1:0] chosen;

    for (genvar s = 0; s < NUM_PORTS; s++) begin : g_source
      if (crosspoint(s, p)) begin : g_built
        assign candidate[source_slot(s, p)] = port_request[s][p];
        assign source_grant[s][p]           = chosen[source_slot(s, p)];
        assign sink_grant[p][s]             = chosen[source_slot(s, p)];
      end else begin : g_absent
        assign source_grant[s][p] = 1'b0;
        assign sink_grant[p][s]   = 1'b0;
      end
    end

    ckr_rr_arbiter #(
      .WIDTH (SOURCES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (candidate),
      .advance (1'b1),
      .grant   (chosen)
    );
  end

  // ==========================================================================
  // Grant registers
  // ==========================================================================

  for (genvar vc = 0; vc < NUM_INPUT_VCS; vc++) begin : g_grant
    assign grant_next[vc] = input_winner[vc] & input_granted[vc_port(vc)];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant        <= '0;
      grant_source <= '0;
    end else begin
      grant        <= grant_next;
      grant_source <= sink_grant;
    end
  end

endmodule
