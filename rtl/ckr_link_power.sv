// ----------------------------------------------------------------------------
// ckr_link_power.sv  Link power manager for the six network ports
// ----------------------------------------------------------------------------

module ckr_link_power (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic [5:0]      phy_active,
  output logic [5:0]      phy_sleep_req,
  output logic [5:0]      phy_wake_req,
  input  logic [15:0]     idle_time,
  input  logic [11:0]     wake_time,
  input  logic [5:0]      override_down,
  input  logic [5:0]      override_awake,
  input  logic [5:0]      request,
  input  logic [5:0]      vc_allocated,
  input  logic [5:0]      credits_full,
  input  logic [5:0]      leaving_empty,
  output logic [5:0][2:0] link_state,
  output logic [5:0]      link_reset,
  output logic [5:0]      credit_init,
  output logic [5:0]      link_usable
);

  for (genvar link = 0; link < 6; link++) begin : g_link
    ckr_link_fsm u_fsm (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (test_en),
      .phy_active     (phy_active[link]),
      .idle_time      (idle_time),
      .wake_time      (wake_time),
      .override_down  (override_down[link]),
      .override_awake (override_awake[link]),
      .request        (request[link]),
      .vc_allocated   (vc_allocated[link]),
      .credits_full   (credits_full[link]),
      .leaving_empty  (leaving_empty[link]),
      .state          (link_state[link]),
      .sleep_req      (phy_sleep_req[link]),
      .wake_req       (phy_wake_req[link]),
      .link_reset     (link_reset[link]),
      .credit_init    (credit_init[link]),
      .usable         (link_usable[link])
    );
  end

endmodule
