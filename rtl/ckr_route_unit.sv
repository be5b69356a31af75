// ----------------------------------------------------------------------------
// ckr_route_unit.sv  Dimension-order route with dateline and link check
// ----------------------------------------------------------------------------

module ckr_route_unit
  import ckr_pkg::*;
#(
  parameter int PORT = PORT_XP
) (
  input  logic                 clk,
  input  logic [5:0][2:0]      link_state,
  input  logic [3:0]           node_x,
  input  logic [3:0]           node_y,
  input  logic [3:0]           node_z,
  input  logic [15:0]          z_mask,
  input  logic                 policy,
  input  logic                 head_valid,
  input  logic [11:0]          destination,
  input  logic [15:0]          y_mask,
  input  logic [15:0]          x_mask,
  input  logic                 arrived_dateline,
  output logic [2:0]           route_port,
  output logic                 route_dateline,
  output logic [NUM_LINKS-1:0] link_request
);

  localparam bit FROM_LOCAL = (PORT == PORT_LOCAL);

  logic [5:0][2:0] link_seen;
  logic [3:0]      node_x_seen;
  logic [3:0]      node_y_seen;
  logic [3:0]      node_z_seen;
  logic [15:0]     z_mask_seen;
  logic            policy_seen;

  logic [3:0]  dest_x;
  logic [3:0]  dest_y;
  logic [3:0]  dest_z;
  logic        go_z;
  logic        go_y;
  logic        go_x;
  logic        go_local;
  logic        in_ring;
  logic        out_of_order;

  logic [2:0][2:0] entry_port_of;
  logic [2:0]      entry_dateline_of;
  logic [2:0]      entry_port;
  logic            entry_dateline;

  logic [2:0]  ring_port;
  logic        ring_dateline;

  function automatic logic [15:0] at_or_above(input logic [3:0] value);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[i] = (4'(i) >= value);
    end
    return bits;
  endfunction

  // ==========================================================================
  // Own copies
  // ==========================================================================

  // Link state and configuration are copied here, one cycle behind, so that
  // the route fan-out starts next to its loads. The coordinate and policy
  // copies carry keep, because synthesis would otherwise merge the identical
  // flops of all route units into one set. Only the local unit reads z_mask.
  always_ff @(posedge clk) begin
    link_seen   <= link_state;
    z_mask_seen <= z_mask;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    node_x_seen <= node_x;
    node_y_seen <= node_y;
    node_z_seen <= node_z;
  end

  // Inputs that can only continue in their ring never steer
  if (FROM_LOCAL || PORT / 2 > 0) begin : g_steering
    (* keep *)
    always_ff @(posedge clk) begin
      policy_seen <= policy;
    end
  end else begin : g_ring_only
    assign policy_seen = policy;
  end

  // ==========================================================================
  // Dimension
  // ==========================================================================

  assign dest_x = destination[DEST_X_LSB+:4];
  assign dest_y = destination[DEST_Y_LSB+:4];
  assign dest_z = destination[DEST_Z_LSB+:4];

  assign go_z     = (dest_z != node_z_seen);
  assign go_y     = ~go_z & (dest_y != node_y_seen);
  assign go_x     = ~go_z & ~go_y & (dest_x != node_x_seen);
  assign go_local = ~go_z & ~go_y & ~go_x;

  // ==========================================================================
  // Inside a ring
  // ==========================================================================

  // A head that would return to an earlier dimension came from a broken
  // sender. It cannot be switched, because that crosspoint is not built.
  if (FROM_LOCAL) begin : g_local_input
    assign in_ring       = 1'b0;
    assign out_of_order  = 1'b0;
    assign ring_port     = PORT_DISCARD;
    assign ring_dateline = 1'b0;
  end else begin : g_link_input
    localparam int DIMENSION = PORT / 2;
    localparam int ONWARD    = PORT ^ 1;

    logic [3:0] dimension_own;

    assign in_ring       = (DIMENSION == 2) ? go_z : (DIMENSION == 1) ? go_y : go_x;
    assign out_of_order  = (DIMENSION == 0) ? (go_z | go_y) : (DIMENSION == 1) ? go_z : 1'b0;
    assign dimension_own = (DIMENSION == 2) ? node_z_seen : (DIMENSION == 1) ? node_y_seen : node_x_seen;

    assign ring_port     = (link_seen[ONWARD] == LINK_DOWN) ? PORT_DISCARD : 3'(ONWARD);
    assign ring_dateline = arrived_dateline |
                           ((ONWARD % 2 == 1) ? (dimension_own == 4'd0) : (dimension_own == 4'd15));
  end

  // ==========================================================================
  // Ring entry
  // ==========================================================================

  // Every dimension that this input can enter is checked in parallel and the
  // dimension is chosen last, so the distance and mask checks do not wait for
  // the dimension compare.
  for (genvar d = 0; d < 3; d++) begin : g_entry
    localparam int  PLUS      = (d == 2) ? PORT_ZP : (d == 1) ? PORT_YP : PORT_XP;
    localparam int  MINUS     = PLUS + 1;
    localparam bit  REACHABLE = FROM_LOCAL || (d < PORT / 2);

    if (REACHABLE) begin : g_reachable
      logic [3:0]  own;
      logic [3:0]  dest;
      logic [15:0] mask;
      logic [3:0]  distance;
      logic        plus_shorter;
      logic [15:0] from_own;
      logic [15:0] below_dest;
      logic [15:0] plus_links;
      logic [2:0]  plus_state;
      logic [2:0]  minus_state;
      logic        plus_blocked;
      logic        minus_blocked;
      logic        short_blocked;
      logic        long_blocked;
      logic        short_sleeping;
      logic        long_awake;
      logic        take_long;
      logic        go_plus;

      assign own  = (d == 2) ? node_z_seen : (d == 1) ? node_y_seen : node_x_seen;
      assign dest = (d == 2) ? dest_z : (d == 1) ? dest_y : dest_x;
      assign mask = (d == 2) ? z_mask_seen : (d == 1) ? y_mask : x_mask;

      assign distance     = dest - own;
      assign plus_shorter = ~distance[3] | (distance == 4'd8);

      // Links own .. dest-1 going up, the rest going down
      assign from_own   = at_or_above(own);
      assign below_dest = ~at_or_above(dest);
      assign plus_links = (own < dest) ? (from_own & below_dest) : (from_own | below_dest);

      assign plus_state    = link_seen[PLUS];
      assign minus_state   = link_seen[MINUS];
      assign plus_blocked  = (|(mask & plus_links)) | (plus_state == LINK_DOWN);
      assign minus_blocked = (|(mask & ~plus_links)) | (minus_state == LINK_DOWN);

      assign short_blocked  = plus_shorter ? plus_blocked : minus_blocked;
      assign long_blocked   = plus_shorter ? minus_blocked : plus_blocked;
      assign short_sleeping = plus_shorter ? (plus_state == LINK_ASLEEP) | (plus_state == LINK_WAKING)
                                           : (minus_state == LINK_ASLEEP) | (minus_state == LINK_WAKING);
      assign long_awake     = plus_shorter ? (minus_state == LINK_ACTIVE) | (minus_state == LINK_DRAINING)
                                           : (plus_state == LINK_ACTIVE) | (plus_state == LINK_DRAINING);

      assign take_long = ~long_blocked & (short_blocked | (short_sleeping & policy_seen & long_awake));
      assign go_plus   = plus_shorter ^ take_long;

      assign entry_port_of[d]     = (short_blocked & long_blocked) ? PORT_DISCARD :
                                    go_plus ? 3'(PLUS) : 3'(MINUS);
      assign entry_dateline_of[d] = go_plus ? (own == 4'd15) : (own == 4'd0);
    end else begin : g_unreachable
      assign entry_port_of[d]     = PORT_DISCARD;
      assign entry_dateline_of[d] = 1'b0;
    end
  end

  assign entry_port     = go_z ? entry_port_of[2] : go_y ? entry_port_of[1] : entry_port_of[0];
  assign entry_dateline = go_z ? entry_dateline_of[2] : go_y ? entry_dateline_of[1] : entry_dateline_of[0];

  // ==========================================================================
  // Result
  // ==========================================================================

  always_comb begin
    if (go_local) begin
      route_port     = 3'(PORT_LOCAL);
      route_dateline = 1'b0;
    end else if (out_of_order) begin
      route_port     = PORT_DISCARD;
      route_dateline = 1'b0;
    end else if (in_ring) begin
      route_port     = ring_port;
      route_dateline = ring_dateline;
    end else begin
      route_port     = entry_port;
      route_dateline = entry_dateline;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      link_request[p] = head_valid & (route_port == 3'(p));
    end
  end

endmodule
