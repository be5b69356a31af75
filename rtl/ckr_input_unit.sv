// ----------------------------------------------------------------------------
// ckr_input_unit.sv  Network input port with SRAM flit buffer
// ----------------------------------------------------------------------------

module ckr_input_unit
  import ckr_pkg::*;
#(
  parameter int PORT = PORT_XP
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_en,

  // Link
  input  logic                               rx_valid,
  input  logic                               rx_head,
  input  logic                               rx_tail,
  input  logic [1:0]                         rx_vc,
  input  logic [FLIT_WIDTH-1:0]              rx_data,
  output logic [LINK_VCS-1:0]                rx_credit,

  // Configuration and link state
  input  logic [3:0]                         node_x,
  input  logic [3:0]                         node_y,
  input  logic [3:0]                         node_z,
  input  logic [15:0]                        z_mask,
  input  logic                               policy,
  input  logic [5:0][2:0]                    link_state,
  input  logic [NUM_LINKS-1:0]               link_fall,
  input  logic                               credit_up,
  input  logic [NUM_LINKS-1:0]               lost,

  // VC allocation
  output logic [LINK_VCS-1:0]                va_request,
  output logic [LINK_VCS-1:0][NUM_PORTS-1:0] va_port,
  output logic [LINK_VCS-1:0]                va_dateline,
  output logic [LINK_VCS-1:0]                va_pending,
  input  logic [LINK_VCS-1:0]                va_grant,
  input  logic [LINK_VCS-1:0]                contended,
  output logic [LINK_VCS-1:0]                release_vc,
  output logic [LINK_VCS-1:0]                leaving,
  output logic [LINK_VCS-1:0]                late_release,
  output logic [LINK_VCS-1:0]                inherit_start,

  // Output VC of the packet behind
  output logic [LINK_VCS-1:0][NUM_PORTS-1:0] next_port,
  output logic [LINK_VCS-1:0]                next_dateline,
  output logic [LINK_VCS-1:0]                next_follows,
  output logic [LINK_VCS-1:0]                next_return,
  input  logic [LINK_VCS-1:0]                next_contended,

  // Switch allocation
  output logic [LINK_VCS-1:0]                ready,
  output logic [LINK_VCS-1:0][NUM_PORTS-1:0] hold_port,
  output logic [LINK_VCS-1:0]                hold_dateline,
  input  logic [LINK_VCS-1:0]                grant,

  // Granted flit
  output logic                               grant_head,
  output logic                               grant_tail,
  output logic                               grant_generated,
  output logic [1:0]                         grant_vc,
  output logic [FLIT_WIDTH-1:0]              read_data,

  // Link power and events
  output logic [NUM_LINKS-1:0]               link_request,
  output logic [LINK_VCS-1:0]                flush,
  output logic                               route_discard,
  output logic [NUM_LINKS-1:0]               lost_discard,
  output logic                               tail_generated
);

  localparam int SLOT_BITS  = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  logic                                  arrive_valid;
  logic                                  arrive_head;
  logic                                  arrive_tail;
  logic [1:0]                            arrive_vc;
  logic [FLIT_WIDTH-1:0]                 arrive_data;
  logic                                  arrive_clk;

  logic [2:0]                            route_port;
  logic                                  route_dateline;

  logic [NUM_PORTS-1:0]                  fall_seen;

  logic [LINK_VCS-1:0]                   write_vc;
  logic                                  write_any;
  logic [LINK_VCS-1:0][SLOT_BITS-1:0]    write_slot;
  logic [LINK_VCS-1:0][SLOT_BITS-1:0]    read_slot;
  logic [LINK_VCS-1:0][COUNT_BITS-1:0]   count;
  logic [LINK_VCS-1:0]                   advance;
  logic [LINK_VCS-1:0]                   front_head;
  logic [LINK_VCS-1:0]                   front_tail;
  logic [LINK_VCS-1:0]                   generated;
  logic [LINK_VCS-1:0]                   drop_candidate;
  logic [LINK_VCS-1:0]                   drop;
  logic [LINK_VCS-1:0]                   discard_head;
  logic [LINK_VCS-1:0]                   lost_head;
  logic [LINK_VCS-1:0][NUM_LINKS-1:0]    lost_ports;
  logic [NUM_LINKS-1:0]                  lost_seen;
  logic [6:0]                            write_addr;
  logic [6:0]                            read_addr;

  logic                                  own_fall;
  logic [LINK_VCS-1:0]                   closed;
  logic [2:0]                            tails_pending;

  logic [LINK_VCS-1:0][COUNT_BITS-1:0]   owed;
  logic [LINK_VCS-1:0]                   send;

  // ==========================================================================
  // Arriving register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      arrive_head  <= 1'b0;
      arrive_tail  <= 1'b0;
      arrive_vc    <= 2'd0;
    end else begin
      arrive_valid <= rx_valid;
      arrive_head  <= rx_head;
      arrive_tail  <= rx_tail;
      arrive_vc    <= rx_vc;
    end
  end

  ckr_clock_gate u_arrive_gate (
    .clk     (clk),
    .en      (rx_valid),
    .test_en (test_en),
    .gclk    (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    if (rx_valid) begin
      arrive_data <= rx_data;
    end
  end

  // ==========================================================================
  // Route
  // ==========================================================================

  ckr_route_unit #(
    .PORT (PORT)
  ) u_route (
    .clk              (clk),
    .link_state       (link_state),
    .node_x           (node_x),
    .node_y           (node_y),
    .node_z           (node_z),
    .z_mask           (z_mask),
    .policy           (policy),
    .head_valid       (arrive_valid & arrive_head),
    .destination      (arrive_data[11:0]),
    .y_mask           (arrive_data[Y_MASK_LSB+:16]),
    .x_mask           (arrive_data[X_MASK_LSB+:16]),
    .arrived_dateline (arrive_vc[0]),
    .route_port       (route_port),
    .route_dateline   (route_dateline),
    .link_request     (link_request)
  );

  assign fall_seen = {1'b0, link_fall};

  // Own copy of the lost bits, so that the fan-out to the queues starts here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_seen <= '0;
    end else begin
      lost_seen <= lost;
    end
  end
  assign own_fall  = link_fall[PORT];

  // ==========================================================================
  // Generated tails
  // ==========================================================================

  // A fall of this port closes the open worm of each VC. Up to four tails
  // are counted at once, and the register block takes one event per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tails_pending <= '0;
    end else begin
      tails_pending <= tails_pending + 3'($countones(closed)) - 3'(tails_pending != '0);
    end
  end

  assign tail_generated = (tails_pending != '0);

  // ==========================================================================
  // VC queues
  // ==========================================================================

  always_comb begin
    for (int v = 0; v < LINK_VCS; v++) begin
      write_vc[v] = arrive_valid & (arrive_vc == 2'(v));
    end
  end

  assign write_any = arrive_valid;

  for (genvar v = 0; v < LINK_VCS; v++) begin : g_vc
    ckr_vc_queue #(
      .DEPTH (BUFFER_DEPTH)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (test_en),
      .write_valid    (write_vc[v]),
      .write_head     (arrive_head),
      .write_tail     (arrive_tail),
      .write_port     (route_port),
      .write_dateline (route_dateline),
      .write_slot     (write_slot[v]),
      .count          (count[v]),
      .close          (own_fall),
      .closed         (closed[v]),
      .grant          (grant[v]),
      .drop           (drop[v]),
      .read_slot      (read_slot[v]),
      .advance        (advance[v]),
      .front_head     (front_head[v]),
      .front_tail     (front_tail[v]),
      .generated      (generated[v]),
      .va_request     (va_request[v]),
      .va_port        (va_port[v]),
      .va_dateline    (va_dateline[v]),
      .va_pending     (va_pending[v]),
      .va_grant       (va_grant[v]),
      .contended      (contended[v]),
      .release_vc     (release_vc[v]),
      .leaving        (leaving[v]),
      .late_release   (late_release[v]),
      .inherit_start  (inherit_start[v]),
      .next_port      (next_port[v]),
      .next_dateline  (next_dateline[v]),
      .next_follows   (next_follows[v]),
      .next_return    (next_return[v]),
      .next_contended (next_contended[v]),
      .ready          (ready[v]),
      .hold_port      (hold_port[v]),
      .hold_dateline  (hold_dateline[v]),
      .drop_candidate (drop_candidate[v]),
      .discard_head   (discard_head[v]),
      .flush          (flush[v]),
      .link_fall      (fall_seen),
      .lost           ({1'b0, lost_seen}),
      .lost_head      (lost_head[v])
    );
  end

  // ==========================================================================
  // Discard
  // ==========================================================================

  // Dropped flits bypass the switch, one per cycle for the whole port
  ckr_rr_arbiter #(
    .WIDTH (LINK_VCS)
  ) u_drop_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (drop_candidate),
    .advance (1'b1),
    .grant   (drop)
  );

  assign route_discard = |(drop & discard_head);

  // A head dropped for a lost link leaves that link's count of routed heads
  for (genvar v = 0; v < LINK_VCS; v++) begin : g_lost
    assign lost_ports[v] = {NUM_LINKS{drop[v] & lost_head[v]}} & va_port[v][NUM_LINKS-1:0];
  end

  always_comb begin
    lost_discard = '0;
    for (int v = 0; v < LINK_VCS; v++) begin
      lost_discard = lost_discard | lost_ports[v];
    end
  end

  // ==========================================================================
  // Flit buffer
  // ==========================================================================

  always_comb begin
    write_addr = '0;
    read_addr  = '0;
    for (int v = 0; v < LINK_VCS; v++) begin
      if (write_vc[v]) begin
        write_addr = {2'(v), write_slot[v]};
      end
      if (grant[v]) begin
        read_addr = {2'(v), read_slot[v]};
      end
    end
  end

  ckr_sram_2p128x64 u_buffer_low (
    .clk        (clk),
    .write_en   (write_any),
    .write_addr (write_addr),
    .write_data (arrive_data[63:0]),
    .read_en    (|grant),
    .read_addr  (read_addr),
    .read_data  (read_data[63:0])
  );

  ckr_sram_2p128x64 u_buffer_high (
    .clk        (clk),
    .write_en   (write_any),
    .write_addr (write_addr),
    .write_data (arrive_data[127:64]),
    .read_en    (|grant),
    .read_addr  (read_addr),
    .read_data  (read_data[127:64])
  );

  // ==========================================================================
  // Granted flit
  // ==========================================================================

  // A generated tail reads a stale slot, and its data are cleared at the
  // crossbar select.
  always_comb begin
    grant_head      = 1'b0;
    grant_tail      = 1'b0;
    grant_generated = 1'b0;
    grant_vc        = 2'd0;
    for (int v = 0; v < LINK_VCS; v++) begin
      grant_head      = grant_head | (grant[v] & front_head[v]);
      grant_tail      = grant_tail | (grant[v] & front_tail[v]);
      grant_generated = grant_generated | (grant[v] & generated[v]);
      grant_vc        = grant_vc | ({2{grant[v]}} & {1'(v / 2), hold_dateline[v]});
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // Each fall of phy_active ends the credits of the far end. From then on
  // the VC owes its free slots, and every slot freed later adds one. They
  // are returned while the sampled phy_active is high and the router is
  // configured, whatever the state of the link.
  always_comb begin
    for (int v = 0; v < LINK_VCS; v++) begin
      send[v] = credit_up & ((owed[v] != '0) | advance[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed      <= {LINK_VCS{COUNT_BITS'(BUFFER_DEPTH)}};
      rx_credit <= '0;
    end else begin
      rx_credit <= send;
      for (int v = 0; v < LINK_VCS; v++) begin
        if (own_fall) begin
          owed[v] <= COUNT_BITS'(BUFFER_DEPTH) - (count[v] - COUNT_BITS'(advance[v]) + COUNT_BITS'(write_vc[v]));
        end else begin
          owed[v] <= owed[v] + COUNT_BITS'(advance[v]) - COUNT_BITS'(send[v]);
        end
      end
    end
  end

endmodule
