// ----------------------------------------------------------------------------
// chilkat_rtr.sv  Inter-chip torus router, top level
// ----------------------------------------------------------------------------

module chilkat_rtr
  import ckr_pkg::*;
#(
  parameter int LOCAL_FIFO_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  // Network port xp
  input  logic         link_xp_rx_valid,
  input  logic         link_xp_rx_head,
  input  logic         link_xp_rx_tail,
  input  logic [1:0]   link_xp_rx_vc,
  input  logic [127:0] link_xp_rx_data,
  output logic [3:0]   link_xp_rx_credit,
  output logic         link_xp_tx_valid,
  output logic         link_xp_tx_head,
  output logic         link_xp_tx_tail,
  output logic [1:0]   link_xp_tx_vc,
  output logic [127:0] link_xp_tx_data,
  input  logic [3:0]   link_xp_tx_credit,

  // Network port xn
  input  logic         link_xn_rx_valid,
  input  logic         link_xn_rx_head,
  input  logic         link_xn_rx_tail,
  input  logic [1:0]   link_xn_rx_vc,
  input  logic [127:0] link_xn_rx_data,
  output logic [3:0]   link_xn_rx_credit,
  output logic         link_xn_tx_valid,
  output logic         link_xn_tx_head,
  output logic         link_xn_tx_tail,
  output logic [1:0]   link_xn_tx_vc,
  output logic [127:0] link_xn_tx_data,
  input  logic [3:0]   link_xn_tx_credit,

  // Network port yp
  input  logic         link_yp_rx_valid,
  input  logic         link_yp_rx_head,
  input  logic         link_yp_rx_tail,
  input  logic [1:0]   link_yp_rx_vc,
  input  logic [127:0] link_yp_rx_data,
  output logic [3:0]   link_yp_rx_credit,
  output logic         link_yp_tx_valid,
  output logic         link_yp_tx_head,
  output logic         link_yp_tx_tail,
  output logic [1:0]   link_yp_tx_vc,
  output logic [127:0] link_yp_tx_data,
  input  logic [3:0]   link_yp_tx_credit,

  // Network port yn
  input  logic         link_yn_rx_valid,
  input  logic         link_yn_rx_head,
  input  logic         link_yn_rx_tail,
  input  logic [1:0]   link_yn_rx_vc,
  input  logic [127:0] link_yn_rx_data,
  output logic [3:0]   link_yn_rx_credit,
  output logic         link_yn_tx_valid,
  output logic         link_yn_tx_head,
  output logic         link_yn_tx_tail,
  output logic [1:0]   link_yn_tx_vc,
  output logic [127:0] link_yn_tx_data,
  input  logic [3:0]   link_yn_tx_credit,

  // Network port zp
  input  logic         link_zp_rx_valid,
  input  logic         link_zp_rx_head,
  input  logic         link_zp_rx_tail,
  input  logic [1:0]   link_zp_rx_vc,
  input  logic [127:0] link_zp_rx_data,
  output logic [3:0]   link_zp_rx_credit,
  output logic         link_zp_tx_valid,
  output logic         link_zp_tx_head,
  output logic         link_zp_tx_tail,
  output logic [1:0]   link_zp_tx_vc,
  output logic [127:0] link_zp_tx_data,
  input  logic [3:0]   link_zp_tx_credit,

  // Network port zn
  input  logic         link_zn_rx_valid,
  input  logic         link_zn_rx_head,
  input  logic         link_zn_rx_tail,
  input  logic [1:0]   link_zn_rx_vc,
  input  logic [127:0] link_zn_rx_data,
  output logic [3:0]   link_zn_rx_credit,
  output logic         link_zn_tx_valid,
  output logic         link_zn_tx_head,
  output logic         link_zn_tx_tail,
  output logic [1:0]   link_zn_tx_vc,
  output logic [127:0] link_zn_tx_data,
  input  logic [3:0]   link_zn_tx_credit,

  // Local port
  input  logic         local_rx_valid,
  input  logic         local_rx_head,
  input  logic         local_rx_tail,
  input  logic         local_rx_class,
  input  logic [127:0] local_rx_data,
  output logic [1:0]   local_rx_credit,
  output logic         local_tx_valid,
  output logic         local_tx_head,
  output logic         local_tx_tail,
  output logic         local_tx_class,
  output logic [127:0] local_tx_data,
  input  logic [1:0]   local_tx_credit,
  output logic         local_router_ready,
  input  logic         local_bridge_ready,

  // PHY sideband
  output logic         phy_xp_sleep_req,
  output logic         phy_xp_wake_req,
  input  logic         phy_xp_active,
  output logic         phy_xn_sleep_req,
  output logic         phy_xn_wake_req,
  input  logic         phy_xn_active,
  output logic         phy_yp_sleep_req,
  output logic         phy_yp_wake_req,
  input  logic         phy_yp_active,
  output logic         phy_yn_sleep_req,
  output logic         phy_yn_wake_req,
  input  logic         phy_yn_active,
  output logic         phy_zp_sleep_req,
  output logic         phy_zp_wake_req,
  input  logic         phy_zp_active,
  output logic         phy_zn_sleep_req,
  output logic         phy_zn_wake_req,
  input  logic         phy_zn_active,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                                     rst_core_n_sync;
  logic                                     rst_core_n_quiet;
  logic                                     rst_apb_n_sync;
  logic                                     rst_apb_n_quiet;
  logic                                     apb_ready;
  logic                                     apb_error;

  // Pins as arrays, port numbering of the package
  logic [NUM_LINKS-1:0]                     rx_valid;
  logic [NUM_LINKS-1:0]                     rx_head;
  logic [NUM_LINKS-1:0]                     rx_tail;
  logic [NUM_LINKS-1:0][1:0]                rx_vc;
  logic [NUM_LINKS-1:0][FLIT_WIDTH-1:0]     rx_data;
  logic [NUM_LINKS-1:0][LINK_VCS-1:0]       rx_credit;
  logic [NUM_LINKS-1:0]                     tx_valid;
  logic [NUM_LINKS-1:0]                     tx_head;
  logic [NUM_LINKS-1:0]                     tx_tail;
  logic [NUM_LINKS-1:0][1:0]                tx_vc;
  logic [NUM_LINKS-1:0][FLIT_WIDTH-1:0]     tx_data;
  logic [NUM_LINKS-1:0][LINK_VCS-1:0]       tx_credit;
  logic [NUM_LINKS-1:0]                     phy_active;
  logic [NUM_LINKS-1:0]                     phy_sleep_req;
  logic [NUM_LINKS-1:0]                     phy_wake_req;
  logic [LOCAL_VCS-1:0]                     local_credit;
  logic                                     local_valid;
  logic                                     router_ready;
  logic                                     bridge_seen;
  logic                                     bridge_last;
  logic                                     local_up;
  logic                                     bridge_fall;

  // Configuration
  logic [3:0]                               node_x;
  logic [3:0]                               node_y;
  logic [3:0]                               node_z;
  logic                                     table_en;
  logic                                     policy;
  logic                                     configured;
  logic [15:0]                              z_mask;
  logic [15:0]                              idle_time;
  logic [11:0]                              wake_time;
  logic [NUM_LINKS-1:0]                     override_down;
  logic [NUM_LINKS-1:0]                     override_awake;
  logic [NUM_LINKS-1:0]                     override_lost;

  // Down-link table
  logic                                     lookup_valid;
  logic [7:0]                               lookup_index;
  logic [31:0]                              lookup_data;
  logic                                     apb_waiting;
  logic                                     table_req;
  logic                                     table_write;
  logic [7:0]                               table_index;
  logic [31:0]                              table_wdata;
  logic                                     table_ack;
  logic [31:0]                              table_rdata;

  // Link power
  logic [NUM_LINKS-1:0]                     link_wanted;
  logic [NUM_LINKS-1:0]                     link_request;
  logic [NUM_LINKS-1:0]                     vc_allocated;
  logic [NUM_LINKS-1:0]                     credits_full;
  logic [NUM_LINKS-1:0]                     leaving_empty;
  logic [5:0][2:0]                          link_state;
  logic [5:0][2:0]                          route_state;
  logic [NUM_LINKS-1:0]                     link_reset;
  logic [NUM_LINKS-1:0]                     link_up;
  logic [NUM_LINKS-1:0]                     link_fall;
  logic [NUM_LINKS-1:0]                     credit_sample;
  logic [NUM_LINKS-1:0]                     link_usable;
  logic [NUM_LINKS-1:0][LINK_VCS-1:0]       head_allocated;
  logic [NUM_LINKS-1:0][LINK_VCS-1:0]       head_returned;

  // Allocation
  logic [NUM_INPUT_VCS-1:0]                 va_request;
  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0]  va_port;
  logic [NUM_INPUT_VCS-1:0]                 va_dateline;
  logic [NUM_INPUT_VCS-1:0]                 va_pending;
  logic [NUM_INPUT_VCS-1:0]                 va_grant;
  logic [NUM_INPUT_VCS-1:0]                 contended;
  logic [NUM_INPUT_VCS-1:0]                 release_vc;
  logic [NUM_INPUT_VCS-1:0]                 leaving;
  logic [NUM_INPUT_VCS-1:0]                 late_release;
  logic [NUM_INPUT_VCS-1:0]                 inherit_start;
  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0]  next_port;
  logic [NUM_INPUT_VCS-1:0]                 next_dateline;
  logic [NUM_INPUT_VCS-1:0]                 next_follows;
  logic [NUM_INPUT_VCS-1:0]                 next_return;
  logic [NUM_INPUT_VCS-1:0]                 next_contended;
  logic [NUM_INPUT_VCS-1:0]                 ready;
  logic [NUM_INPUT_VCS-1:0][NUM_PORTS-1:0]  hold_port;
  logic [NUM_INPUT_VCS-1:0]                 hold_dateline;
  logic [NUM_INPUT_VCS-1:0]                 sa_grant;
  logic [NUM_INPUT_VCS-1:0]                 sa_grant_next;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      grant_source;
  logic [NUM_OUTPUT_VCS-1:0]                credit_one;
  logic [NUM_OUTPUT_VCS-1:0]                credit_two;
  logic [NUM_INPUT_VCS-1:0]                 flush;
  logic [NUM_INPUT_VCS-1:0]                 flush_seen;
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]      lost_discard;
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]      lost_seen;
  logic [NUM_LINKS-1:0][1:0]                tail_dropped;
  logic [NUM_LINKS-1:0][1:0]                tail_seen;

  // Data path
  logic [NUM_PORTS-1:0]                     source_head;
  logic [NUM_PORTS-1:0]                     source_tail;
  logic [NUM_PORTS-1:0]                     source_generated;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      data_source;
  logic [NUM_PORTS-1:0][1:0]                source_vc;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0]     source_data;
  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0]     sink_data;
  logic [NUM_PORTS-1:0][NUM_LINKS-1:0]      route_request;

  // Events
  logic [NUM_PORTS-1:0]                     ev_flit_out;
  logic [NUM_PORTS-1:0]                     ev_route_discard;
  logic                                     ev_local_flushed;
  logic [NUM_PORTS-1:0][FLUSH_BITS-1:0]     ev_flushed;
  logic [NUM_PORTS-1:0]                     ev_gen_tail;

  // ==========================================================================
  // Port wiring
  // ==========================================================================

  // Valid, credit and ready outputs are gated with the asynchronous stage of
  // their reset synchroniser, so the ports are quiet before the flops clear.
  assign rx_valid[0]           = link_xp_rx_valid;
  assign rx_head[0]            = link_xp_rx_head;
  assign rx_tail[0]            = link_xp_rx_tail;
  assign rx_vc[0]              = link_xp_rx_vc;
  assign rx_data[0]            = link_xp_rx_data;
  assign link_xp_rx_credit     = rx_credit[0] & {4{rst_core_n_quiet}};
  assign link_xp_tx_valid      = tx_valid[0] & rst_core_n_quiet;
  assign link_xp_tx_head       = tx_head[0];
  assign link_xp_tx_tail       = tx_tail[0];
  assign link_xp_tx_vc         = tx_vc[0];
  assign link_xp_tx_data       = tx_data[0];
  assign tx_credit[0]          = link_xp_tx_credit;
  assign phy_active[0]         = phy_xp_active;
  assign phy_xp_sleep_req      = phy_sleep_req[0];
  assign phy_xp_wake_req       = phy_wake_req[0];

  assign rx_valid[1]           = link_xn_rx_valid;
  assign rx_head[1]            = link_xn_rx_head;
  assign rx_tail[1]            = link_xn_rx_tail;
  assign rx_vc[1]              = link_xn_rx_vc;
  assign rx_data[1]            = link_xn_rx_data;
  assign link_xn_rx_credit     = rx_credit[1] & {4{rst_core_n_quiet}};
  assign link_xn_tx_valid      = tx_valid[1] & rst_core_n_quiet;
  assign link_xn_tx_head       = tx_head[1];
  assign link_xn_tx_tail       = tx_tail[1];
  assign link_xn_tx_vc         = tx_vc[1];
  assign link_xn_tx_data       = tx_data[1];
  assign tx_credit[1]          = link_xn_tx_credit;
  assign phy_active[1]         = phy_xn_active;
  assign phy_xn_sleep_req      = phy_sleep_req[1];
  assign phy_xn_wake_req       = phy_wake_req[1];

  assign rx_valid[2]           = link_yp_rx_valid;
  assign rx_head[2]            = link_yp_rx_head;
  assign rx_tail[2]            = link_yp_rx_tail;
  assign rx_vc[2]              = link_yp_rx_vc;
  assign rx_data[2]            = link_yp_rx_data;
  assign link_yp_rx_credit     = rx_credit[2] & {4{rst_core_n_quiet}};
  assign link_yp_tx_valid      = tx_valid[2] & rst_core_n_quiet;
  assign link_yp_tx_head       = tx_head[2];
  assign link_yp_tx_tail       = tx_tail[2];
  assign link_yp_tx_vc         = tx_vc[2];
  assign link_yp_tx_data       = tx_data[2];
  assign tx_credit[2]          = link_yp_tx_credit;
  assign phy_active[2]         = phy_yp_active;
  assign phy_yp_sleep_req      = phy_sleep_req[2];
  assign phy_yp_wake_req       = phy_wake_req[2];

  assign rx_valid[3]           = link_yn_rx_valid;
  assign rx_head[3]            = link_yn_rx_head;
  assign rx_tail[3]            = link_yn_rx_tail;
  assign rx_vc[3]              = link_yn_rx_vc;
  assign rx_data[3]            = link_yn_rx_data;
  assign link_yn_rx_credit     = rx_credit[3] & {4{rst_core_n_quiet}};
  assign link_yn_tx_valid      = tx_valid[3] & rst_core_n_quiet;
  assign link_yn_tx_head       = tx_head[3];
  assign link_yn_tx_tail       = tx_tail[3];
  assign link_yn_tx_vc         = tx_vc[3];
  assign link_yn_tx_data       = tx_data[3];
  assign tx_credit[3]          = link_yn_tx_credit;
  assign phy_active[3]         = phy_yn_active;
  assign phy_yn_sleep_req      = phy_sleep_req[3];
  assign phy_yn_wake_req       = phy_wake_req[3];

  assign rx_valid[4]           = link_zp_rx_valid;
  assign rx_head[4]            = link_zp_rx_head;
  assign rx_tail[4]            = link_zp_rx_tail;
  assign rx_vc[4]              = link_zp_rx_vc;
  assign rx_data[4]            = link_zp_rx_data;
  assign link_zp_rx_credit     = rx_credit[4] & {4{rst_core_n_quiet}};
  assign link_zp_tx_valid      = tx_valid[4] & rst_core_n_quiet;
  assign link_zp_tx_head       = tx_head[4];
  assign link_zp_tx_tail       = tx_tail[4];
  assign link_zp_tx_vc         = tx_vc[4];
  assign link_zp_tx_data       = tx_data[4];
  assign tx_credit[4]          = link_zp_tx_credit;
  assign phy_active[4]         = phy_zp_active;
  assign phy_zp_sleep_req      = phy_sleep_req[4];
  assign phy_zp_wake_req       = phy_wake_req[4];

  assign rx_valid[5]           = link_zn_rx_valid;
  assign rx_head[5]            = link_zn_rx_head;
  assign rx_tail[5]            = link_zn_rx_tail;
  assign rx_vc[5]              = link_zn_rx_vc;
  assign rx_data[5]            = link_zn_rx_data;
  assign link_zn_rx_credit     = rx_credit[5] & {4{rst_core_n_quiet}};
  assign link_zn_tx_valid      = tx_valid[5] & rst_core_n_quiet;
  assign link_zn_tx_head       = tx_head[5];
  assign link_zn_tx_tail       = tx_tail[5];
  assign link_zn_tx_vc         = tx_vc[5];
  assign link_zn_tx_data       = tx_data[5];
  assign tx_credit[5]          = link_zn_tx_credit;
  assign phy_active[5]         = phy_zn_active;
  assign phy_zn_sleep_req      = phy_sleep_req[5];
  assign phy_zn_wake_req       = phy_wake_req[5];

  // The local port is also quiet while the link to the bridge is not UP
  assign local_rx_credit    = local_credit & {LOCAL_VCS{local_up & rst_core_n_quiet}};
  assign local_tx_valid     = local_valid & local_up & rst_core_n_quiet;
  assign local_router_ready = router_ready & rst_core_n_quiet;

  assign apb_pready  = apb_ready & rst_apb_n_quiet;
  assign apb_pslverr = apb_error & rst_apb_n_quiet;

  // Chains are stitched by the scan flow
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The core reset's fan-out hangs off the clocked stage, so the asynchronous
  // stage can also drive the port gates.
  ckr_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n_quiet (rst_core_n_quiet),
    .rst_n_sync  (rst_core_n_sync)
  );

  ckr_reset_sync u_apb_reset (
    .clk         (clk_apb),
    .rst_n       (rst_apb_n),
    .scan_mode   (scan_mode),
    .rst_n_quiet (rst_apb_n_quiet),
    .rst_n_sync  (rst_apb_n_sync)
  );

  // ==========================================================================
  // Local link
  // ==========================================================================

  // The local link is UP while the router is ready and its sample of the
  // bridge's ready is high. local_router_ready rises at the first edge after
  // the router is configured.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      router_ready <= 1'b0;
      bridge_seen  <= 1'b0;
      bridge_last  <= 1'b0;
    end else begin
      router_ready <= configured;
      bridge_seen  <= local_bridge_ready;
      bridge_last  <= bridge_seen;
    end
  end

  assign local_up    = router_ready & bridge_seen;
  assign bridge_fall = bridge_last & ~bridge_seen;

  // ==========================================================================
  // Registers and down-link table
  // ==========================================================================

  ckr_regs u_regs (
    .clk_apb          (clk_apb),
    .rst_apb_n_sync   (rst_apb_n_sync),
    .clk_core         (clk_core),
    .rst_core_n_sync  (rst_core_n_sync),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_ready),
    .apb_pslverr      (apb_error),
    .node_x           (node_x),
    .node_y           (node_y),
    .node_z           (node_z),
    .table_en         (table_en),
    .policy           (policy),
    .configured       (configured),
    .z_mask           (z_mask),
    .idle_time        (idle_time),
    .wake_time        (wake_time),
    .override_down    (override_down),
    .override_awake   (override_awake),
    .override_lost    (override_lost),
    .link_state       (link_state),
    .ev_flit_out      (ev_flit_out),
    .ev_route_discard (ev_route_discard),
    .ev_flushed       (ev_flushed),
    .ev_link_reset    ({bridge_fall, link_reset}),
    .ev_gen_tail      (ev_gen_tail),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_ack        (table_ack),
    .table_rdata      (table_rdata)
  );

  ckr_downlink_table u_table (
    .clk          (clk_core),
    .rst_n        (rst_core_n_sync),
    .test_en      (scan_en),
    .table_en     (table_en),
    .lookup_valid (lookup_valid),
    .lookup_index (lookup_index),
    .lookup_data  (lookup_data),
    .apb_req      (table_req),
    .apb_write    (table_write),
    .apb_index    (table_index),
    .apb_wdata    (table_wdata),
    .apb_ack      (table_ack),
    .apb_rdata    (table_rdata),
    .apb_waiting  (apb_waiting)
  );

  // ==========================================================================
  // Link power
  // ==========================================================================

  ckr_link_power u_link_power (
    .clk            (clk_core),
    .rst_n          (rst_core_n_sync),
    .test_en        (scan_en),
    .phy_active     (phy_active),
    .phy_sleep_req  (phy_sleep_req),
    .phy_wake_req   (phy_wake_req),
    .idle_time      (idle_time),
    .wake_time      (wake_time),
    .override_down  (override_down),
    .override_awake (override_awake),
    .override_lost  (override_lost),
    .request        (link_request),
    .vc_allocated   (vc_allocated),
    .credits_full   (credits_full),
    .leaving_empty  (leaving_empty),
    .head_routed    (route_request),
    .head_dropped   (lost_discard),
    .head_allocated (head_allocated),
    .head_returned  (head_returned),
    .link_state     (link_state),
    .route_state    (route_state),
    .link_reset     (link_reset),
    .link_up        (link_up),
    .link_fall      (link_fall),
    .link_usable    (link_usable)
  );

  // Heads routed to a link, heads waiting for an output VC on it and
  // allocated VCs with a flit for it all keep the link awake.
  for (genvar p = 0; p < NUM_LINKS; p++) begin : g_link_wanted
    logic [NUM_PORTS-1:0]     routed;
    logic [NUM_INPUT_VCS-1:0] waiting;

    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_source
      assign routed[i] = route_request[i][p];
    end

    for (genvar vc = 0; vc < NUM_INPUT_VCS; vc++) begin : g_vc
      assign waiting[vc] = (va_request[vc] & va_port[vc][p]) |
                           (ready[vc] & (hold_port[vc][p] | next_port[vc][p]));
    end

    assign link_wanted[p] = (|routed) | (|waiting);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      link_request <= '0;
    end else begin
      link_request <= link_wanted;
    end
  end

  // ==========================================================================
  // Input units
  // ==========================================================================

  // The input units return credits on a sample of phy_active of their own,
  // taken only while the router is configured. Like the link state
  // machines' sample, it has no reset.
  always_ff @(posedge clk_core) begin
    credit_sample <= phy_active & {NUM_LINKS{configured}};
  end

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_input
    localparam int FIRST = first_vc(i);

    ckr_input_unit #(
      .PORT (i)
    ) u_input (
      .clk            (clk_core),
      .rst_n          (rst_core_n_sync),
      .test_en        (scan_en),
      .rx_valid       (rx_valid[i]),
      .rx_head        (rx_head[i]),
      .rx_tail        (rx_tail[i]),
      .rx_vc          (rx_vc[i]),
      .rx_data        (rx_data[i]),
      .rx_credit      (rx_credit[i]),
      .node_x         (node_x),
      .node_y         (node_y),
      .node_z         (node_z),
      .z_mask         (z_mask),
      .policy         (policy),
      .link_state     (route_state),
      .link_fall      (link_fall),
      .credit_up      (credit_sample[i]),
      .lost           (override_lost),
      .va_request     (va_request[FIRST+:LINK_VCS]),
      .va_port        (va_port[FIRST+:LINK_VCS]),
      .va_dateline    (va_dateline[FIRST+:LINK_VCS]),
      .va_pending     (va_pending[FIRST+:LINK_VCS]),
      .va_grant       (va_grant[FIRST+:LINK_VCS]),
      .contended      (contended[FIRST+:LINK_VCS]),
      .release_vc     (release_vc[FIRST+:LINK_VCS]),
      .leaving        (leaving[FIRST+:LINK_VCS]),
      .late_release   (late_release[FIRST+:LINK_VCS]),
      .inherit_start  (inherit_start[FIRST+:LINK_VCS]),
      .next_port      (next_port[FIRST+:LINK_VCS]),
      .next_dateline  (next_dateline[FIRST+:LINK_VCS]),
      .next_follows   (next_follows[FIRST+:LINK_VCS]),
      .next_return    (next_return[FIRST+:LINK_VCS]),
      .next_contended (next_contended[FIRST+:LINK_VCS]),
      .ready          (ready[FIRST+:LINK_VCS]),
      .hold_port      (hold_port[FIRST+:LINK_VCS]),
      .hold_dateline  (hold_dateline[FIRST+:LINK_VCS]),
      .grant          (sa_grant[FIRST+:LINK_VCS]),
      .grant_head     (source_head[i]),
      .grant_tail     (source_tail[i]),
      .grant_generated (source_generated[i]),
      .grant_vc       (source_vc[i]),
      .read_data      (source_data[i]),
      .link_request   (route_request[i]),
      .flush          (flush[FIRST+:LINK_VCS]),
      .route_discard  (ev_route_discard[i]),
      .lost_discard   (lost_discard[i]),
      .tail_generated (ev_gen_tail[i])
    );
  end

  // ==========================================================================
  // Injection unit
  // ==========================================================================

  ckr_injection_unit #(
    .DEPTH (LOCAL_FIFO_DEPTH)
  ) u_injection (
    .clk           (clk_core),
    .rst_n         (rst_core_n_sync),
    .test_en       (scan_en),
    .rx_valid      (local_rx_valid),
    .rx_head       (local_rx_head),
    .rx_tail       (local_rx_tail),
    .rx_class      (local_rx_class),
    .rx_data       (local_rx_data),
    .rx_credit     (local_credit),
    .link_up       (local_up),
    .gen_tail      (ev_gen_tail[PORT_LOCAL]),
    .node_x        (node_x),
    .node_y        (node_y),
    .node_z        (node_z),
    .z_mask        (z_mask),
    .policy        (policy),
    .link_state    (route_state),
    .link_fall     (link_fall),
    .lost          (override_lost),
    .lookup_valid  (lookup_valid),
    .lookup_index  (lookup_index),
    .lookup_data   (lookup_data),
    .apb_waiting   (apb_waiting),
    .va_request    (va_request[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .va_port       (va_port[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .va_dateline   (va_dateline[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .va_pending    (va_pending[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .va_grant      (va_grant[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .contended     (contended[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .release_vc    (release_vc[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .leaving       (leaving[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .late_release  (late_release[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .inherit_start (inherit_start[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .next_port     (next_port[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .next_dateline (next_dateline[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .next_follows  (next_follows[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .next_return   (next_return[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .next_contended (next_contended[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .ready         (ready[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .hold_port     (hold_port[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .hold_dateline (hold_dateline[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .grant         (sa_grant[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .grant_next    (sa_grant_next[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .grant_head    (source_head[PORT_LOCAL]),
    .grant_tail    (source_tail[PORT_LOCAL]),
    .grant_vc      (source_vc[PORT_LOCAL]),
    .read_data     (source_data[PORT_LOCAL]),
    .link_request  (route_request[PORT_LOCAL]),
    .flush         (flush[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .route_discard (ev_route_discard[PORT_LOCAL]),
    .lost_discard  (lost_discard[PORT_LOCAL])
  );

  // ==========================================================================
  // Allocators and crossbar
  // ==========================================================================

  ckr_vc_alloc u_vc_alloc (
    .clk              (clk_core),
    .rst_n            (rst_core_n_sync),
    .request          (va_request),
    .request_port     (va_port),
    .request_dateline (va_dateline),
    .request_pending  (va_pending),
    .grant            (va_grant),
    .release_vc       (release_vc),
    .leaving          (leaving),
    .late_release     (late_release),
    .flush            (flush),
    .inherit_start    (inherit_start),
    .hold_port        (hold_port),
    .hold_dateline    (hold_dateline),
    .contended        (contended),
    .vc_allocated     (vc_allocated),
    .head_allocated   (head_allocated),
    .next_port        (next_port),
    .next_dateline    (next_dateline),
    .next_return      (next_return),
    .next_contended   (next_contended),
    .head_returned    (head_returned),
    .lost             (override_lost)
  );

  ckr_switch_alloc u_switch_alloc (
    .clk           (clk_core),
    .rst_n         (rst_core_n_sync),
    .ready         (ready),
    .hold_port     (hold_port),
    .hold_dateline (hold_dateline),
    .next_port     (next_port),
    .next_dateline (next_dateline),
    .next_follows  (next_follows),
    .credit_one    (credit_one),
    .credit_two    (credit_two),
    .link_usable   (link_usable),
    .grant_next    (sa_grant_next),
    .grant         (sa_grant),
    .grant_source  (grant_source)
  );

  // A generated tail takes its source's crosspoint with the select held
  // off, so that it carries zero data.
  assign source_generated[PORT_LOCAL] = 1'b0;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_data_source
    assign data_source[p] = grant_source[p] & ~source_generated;
  end

  ckr_crossbar u_crossbar (
    .clk          (clk_core),
    .rst_n        (rst_core_n_sync),
    .grant_source (data_source),
    .source_data  (source_data),
    .sink_data    (sink_data)
  );

  // ==========================================================================
  // Output units
  // ==========================================================================

  for (genvar p = 0; p < NUM_LINKS; p++) begin : g_output
    ckr_output_unit u_output (
      .clk           (clk_core),
      .rst_n         (rst_core_n_sync),
      .test_en       (scan_en),
      .grant_source  (grant_source[p]),
      .source_head   (source_head),
      .source_tail   (source_tail),
      .source_vc     (source_vc),
      .crossbar_data (sink_data[p]),
      .tx_valid      (tx_valid[p]),
      .tx_head       (tx_head[p]),
      .tx_tail       (tx_tail[p]),
      .tx_vc         (tx_vc[p]),
      .tx_data       (tx_data[p]),
      .tx_credit     (tx_credit[p]),
      .link_up       (link_up[p]),
      .link_fall     (link_fall[p]),
      .credit_one    (credit_one[first_vc(p)+:LINK_VCS]),
      .credit_two    (credit_two[first_vc(p)+:LINK_VCS]),
      .credits_full  (credits_full[p]),
      .leaving_empty (leaving_empty[p]),
      .flit_sent     (ev_flit_out[p]),
      .tail_dropped  (tail_dropped[p])
    );
  end

  ckr_ejection_unit #(
    .DEPTH (LOCAL_FIFO_DEPTH)
  ) u_ejection (
    .clk           (clk_core),
    .rst_n         (rst_core_n_sync),
    .test_en       (scan_en),
    .grant_source  (grant_source[PORT_LOCAL]),
    .source_head   (source_head),
    .source_tail   (source_tail),
    .source_vc     (source_vc),
    .crossbar_data (sink_data[PORT_LOCAL]),
    .tx_valid      (local_valid),
    .tx_head       (local_tx_head),
    .tx_tail       (local_tx_tail),
    .tx_class      (local_tx_class),
    .tx_data       (local_tx_data),
    .tx_credit     (local_tx_credit),
    .link_up       (local_up),
    .credit_one    (credit_one[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .credit_two    (credit_two[first_vc(PORT_LOCAL)+:LOCAL_VCS]),
    .flit_sent     (ev_flit_out[PORT_LOCAL]),
    .flushed       (ev_local_flushed)
  );

  // ==========================================================================
  // Flush events
  // ==========================================================================

  // FLUSHED takes every packet of a cycle: VC queues flushed at a fall or
  // for a lost link, heads dropped for a lost link, and tails dropped by the
  // output units at a fall. The events are registered first, because they
  // come from every input unit. The flushing VC is dropping by then, so its
  // hold_port still names the flushed port.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n_sync) begin
      flush_seen <= '0;
      lost_seen  <= '0;
      tail_seen  <= '0;
    end else begin
      flush_seen <= flush;
      lost_seen  <= lost_discard;
      tail_seen  <= tail_dropped;
    end
  end

  for (genvar p = 0; p < NUM_LINKS; p++) begin : g_flush
    logic [NUM_INPUT_VCS-1:0] flushed;
    logic [NUM_PORTS-1:0]     dropped;

    for (genvar vc = 0; vc < NUM_INPUT_VCS; vc++) begin : g_vc
      assign flushed[vc] = flush_seen[vc] & hold_port[vc][p];
    end

    for (genvar source = 0; source < NUM_PORTS; source++) begin : g_source
      assign dropped[source] = lost_seen[source][p];
    end

    assign ev_flushed[p] = FLUSH_BITS'($countones(flushed)) + FLUSH_BITS'($countones(dropped)) +
                           FLUSH_BITS'($countones(tail_seen[p]));
  end

  assign ev_flushed[PORT_LOCAL] = FLUSH_BITS'(ev_local_flushed);

endmodule
