// ----------------------------------------------------------------------------
// ckr_link_power.sv  Link power manager for the six network ports
// ----------------------------------------------------------------------------

module ckr_link_power
  import ckr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_en,
  input  logic [NUM_LINKS-1:0]                 phy_active,
  output logic [NUM_LINKS-1:0]                 phy_sleep_req,
  output logic [NUM_LINKS-1:0]                 phy_wake_req,
  input  logic [15:0]                          idle_time,
  input  logic [11:0]                          wake_time,
  input  logic [NUM_LINKS-1:0]                 override_down,
  input  logic [NUM_LINKS-1:0]                 override_awake,
  input  logic [NUM_LINKS-1:0]                 override_lost,
  input  logic [NUM_LINKS-1:0]                 request,
  input  logic [NUM_LINKS-1:0]                 vc_allocated,
  input  logic [NUM_LINKS-1:0]                 credits_full,
  input  logic [NUM_LINKS-1:0]                 leaving_empty,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]  head_routed,
  input  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]  head_dropped,
  input  logic [NUM_LINKS-1:0][LINK_VCS-1:0]   head_allocated,
  input  logic [NUM_LINKS-1:0][LINK_VCS-1:0]   head_returned,
  output logic [5:0][2:0]                      link_state,
  output logic [5:0][2:0]                      route_state,
  output logic [NUM_LINKS-1:0]                 link_reset,
  output logic [NUM_LINKS-1:0]                 link_up,
  output logic [NUM_LINKS-1:0]                 link_fall,
  output logic [NUM_LINKS-1:0]                 link_usable
);

  // Enough for every head that the buffers of all inputs can hold
  localparam int HEAD_BITS = 10;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    logic [NUM_PORTS-1:0] routed_now;
    logic [NUM_PORTS-1:0] routed_seen;
    logic [NUM_PORTS-1:0] dropped_now;
    logic [NUM_PORTS-1:0] dropped_seen;
    logic [LINK_VCS-1:0]  allocated_seen;
    logic [LINK_VCS-1:0]  returned_seen;
    logic [HEAD_BITS-1:0] heads;

    // ========================================================================
    // Heads routed to the link and not holding an output VC or dropped
    // ========================================================================

    for (genvar source = 0; source < NUM_PORTS; source++) begin : g_source
      assign routed_now[source]  = head_routed[source][link];
      assign dropped_now[source] = head_dropped[source][link];
    end

    // The events come from all route units and the VC allocator, so they are
    // registered before they are counted.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        routed_seen    <= '0;
        dropped_seen   <= '0;
        allocated_seen <= '0;
        returned_seen  <= '0;
        heads          <= '0;
      end else begin
        routed_seen    <= routed_now;
        dropped_seen   <= dropped_now;
        allocated_seen <= head_allocated[link];
        returned_seen  <= head_returned[link];
        heads          <= heads + HEAD_BITS'($countones(routed_seen)) - HEAD_BITS'($countones(allocated_seen)) -
                          HEAD_BITS'($countones(dropped_seen)) + HEAD_BITS'($countones(returned_seen));
      end
    end

    // ========================================================================
    // State machine
    // ========================================================================

    ckr_link_fsm u_fsm (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (test_en),
      .phy_active     (phy_active[link]),
      .idle_time      (idle_time),
      .wake_time      (wake_time),
      .override_down  (override_down[link]),
      .override_awake (override_awake[link]),
      .lost           (override_lost[link]),
      .request        (request[link]),
      .vc_allocated   (vc_allocated[link]),
      .credits_full   (credits_full[link]),
      .leaving_empty  (leaving_empty[link]),
      .heads_routed   (heads != '0),
      .state          (link_state[link]),
      .route_state    (route_state[link]),
      .sleep_req      (phy_sleep_req[link]),
      .wake_req       (phy_wake_req[link]),
      .link_reset     (link_reset[link]),
      .link_up        (link_up[link]),
      .link_fall      (link_fall[link]),
      .usable         (link_usable[link])
    );
  end

endmodule
