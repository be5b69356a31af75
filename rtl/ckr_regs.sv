// ----------------------------------------------------------------------------
// ckr_regs.sv  APB register block across the two clocks
// ----------------------------------------------------------------------------

module ckr_regs
  import ckr_pkg::*;
(
  input  logic            clk_apb,
  input  logic            rst_apb_n_sync,
  input  logic            clk_core,
  input  logic            rst_core_n_sync,
  input  logic            scan_en,
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,
  output logic [3:0]      node_x,
  output logic [3:0]      node_y,
  output logic [3:0]      node_z,
  output logic            table_en,
  output logic            policy,
  output logic            configured,
  output logic [15:0]     z_mask,
  output logic [15:0]     idle_time,
  output logic [11:0]     wake_time,
  output logic [5:0]      override_down,
  output logic [5:0]      override_awake,
  output logic [5:0]      override_lost,
  input  logic [5:0][2:0] link_state,
  input  logic [6:0]      ev_flit_out,
  input  logic [6:0]      ev_route_discard,
  input  logic [6:0][FLUSH_BITS-1:0] ev_flushed,
  input  logic [6:0]      ev_link_reset,
  input  logic [6:0]      ev_gen_tail,
  output logic            table_req,
  output logic            table_write,
  output logic [7:0]      table_index,
  output logic [31:0]     table_wdata,
  input  logic            table_ack,
  input  logic [31:0]     table_rdata
);

  logic        req;
  logic        req_sync;
  logic        ack;
  logic        ack_sync;
  logic        core_status;
  logic        core_in_reset;
  logic        status_seen;
  logic [9:0]  held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] access_data;

  // ==========================================================================
  // APB clock side
  // ==========================================================================

  ckr_apb_slave u_apb_slave (
    .clk           (clk_apb),
    .rst_n         (rst_apb_n_sync),
    .test_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_in_reset (core_in_reset),
    .req           (req),
    .ack_sync      (ack_sync),
    .held_addr     (held_addr),
    .held_write    (held_write),
    .held_wdata    (held_wdata),
    .core_rdata    (access_data)
  );

  ckr_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk_apb),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  ckr_sync #(.WIDTH(1)) u_status_sync (
    .clk      (clk_apb),
    .async_in (core_status),
    .sync_out (core_in_reset)
  );

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  ckr_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk_core),
    .async_in (req),
    .sync_out (req_sync)
  );

  ckr_sync #(.WIDTH(1)) u_status_echo (
    .clk      (clk_core),
    .async_in (core_in_reset),
    .sync_out (status_seen)
  );

  ckr_reg_file u_reg_file (
    .clk              (clk_core),
    .rst_n            (rst_core_n_sync),
    .test_en          (scan_en),
    .req_sync         (req_sync),
    .status_seen      (status_seen),
    .ack              (ack),
    .held_addr        (held_addr),
    .held_write       (held_write),
    .held_wdata       (held_wdata),
    .access_data      (access_data),
    .core_status      (core_status),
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
    .ev_link_reset    (ev_link_reset),
    .ev_gen_tail      (ev_gen_tail),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_ack        (table_ack),
    .table_rdata      (table_rdata)
  );

endmodule
