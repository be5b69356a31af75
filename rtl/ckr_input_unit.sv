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
  input  logic [NUM_LINKS-1:0]               link_reset,
  input  logic                               credit_init,

  // VC allocation
  output logic [LINK_VCS-1:0]                va_request,
  output logic [LINK_VCS-1:0][2:0]           va_port,
  output logic [LINK_VCS-1:0]                va_dateline,
  output logic [LINK_VCS-1:0]                va_pending,
  input  logic [LINK_VCS-1:0]                va_grant,
  input  logic [LINK_VCS-1:0]                contended,
  output logic [LINK_VCS-1:0]                release_vc,
  output logic [LINK_VCS-1:0]                late_release,

  // Switch allocation
  output logic [LINK_VCS-1:0]                ready,
  output logic [LINK_VCS-1:0][NUM_PORTS-1:0] hold_port,
  output logic [LINK_VCS-1:0]                hold_dateline,
  input  logic [LINK_VCS-1:0]                grant,

  // Granted flit
  output logic                               grant_head,
  output logic                               grant_tail,
  output logic [1:0]                         grant_vc,
  output logic [FLIT_WIDTH-1:0]              read_data,

  // Link power and events
  output logic [NUM_LINKS-1:0]               link_request,
  output logic [LINK_VCS-1:0]                flush,
  output logic                               route_discard,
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

  logic [NUM_PORTS-1:0]                  link_down;
  logic [NUM_PORTS-1:0]                  reset_seen;

  logic [LINK_VCS-1:0]                   write_vc;
  logic                                  write_any;
  logic [LINK_VCS-1:0][SLOT_BITS-1:0]    write_slot;
  logic [LINK_VCS-1:0][SLOT_BITS-1:0]    read_slot;
  logic [LINK_VCS-1:0][COUNT_BITS-1:0]   count;
  logic [LINK_VCS-1:0]                   advance;
  logic [LINK_VCS-1:0]                   front_head;
  logic [LINK_VCS-1:0]                   front_tail;
  logic [LINK_VCS-1:0]                   drop_candidate;
  logic [LINK_VCS-1:0]                   drop;
  logic [LINK_VCS-1:0]                   discard_head;
  logic [6:0]                            write_addr;
  logic [6:0]                            read_addr;
  logic [FLIT_WIDTH-1:0]                 write_data;

  logic [LINK_VCS-1:0]                   worm_open;
  logic [LINK_VCS-1:0]                   worm_open_next;
  logic [LINK_VCS-1:0]                   tail_pending;
  logic [LINK_VCS-1:0]                   tail_room;
  logic [LINK_VCS-1:0]                   tail_write;
  logic                                  generating;

  logic                                  credits_lost;
  logic                                  init_pending;
  logic                                  init_apply;
  logic                                  own_reset;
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

  always_comb begin
    for (int p = 0; p < NUM_LINKS; p++) begin
      link_down[p]  = (link_state[p] == LINK_DOWN);
      reset_seen[p] = link_reset[p];
    end
    link_down[PORT_LOCAL]  = 1'b0;
    reset_seen[PORT_LOCAL] = 1'b0;
  end

  // ==========================================================================
  // Generated tails
  // ==========================================================================

  // A link reset of this port leaves the worm of every open VC without its
  // tail. A zero tail is written after the last received flit, as soon as
  // the link is quiet and the VC has a free slot.
  always_comb begin
    for (int v = 0; v < LINK_VCS; v++) begin
      worm_open_next[v] = worm_open[v];
      if (write_vc[v]) begin
        worm_open_next[v] = generating ? 1'b0 : ~arrive_tail;
      end
      tail_room[v] = (count[v] != COUNT_BITS'(BUFFER_DEPTH));
    end
  end

  always_comb begin
    logic taken;
    taken = arrive_valid;
    for (int v = 0; v < LINK_VCS; v++) begin
      tail_write[v] = ~taken & tail_pending[v] & tail_room[v];
      taken         = taken | tail_write[v];
    end
  end

  assign generating     = |tail_write;
  assign tail_generated = generating;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      worm_open    <= '0;
      tail_pending <= '0;
    end else begin
      worm_open <= worm_open_next;
      if (own_reset) begin
        tail_pending <= worm_open_next;
      end else begin
        tail_pending <= tail_pending & ~tail_write;
      end
    end
  end

  // ==========================================================================
  // VC queues
  // ==========================================================================

  always_comb begin
    for (int v = 0; v < LINK_VCS; v++) begin
      write_vc[v] = (arrive_valid & (arrive_vc == 2'(v))) | tail_write[v];
    end
  end

  assign write_any = arrive_valid | generating;

  for (genvar v = 0; v < LINK_VCS; v++) begin : g_vc
    ckr_vc_queue #(
      .DEPTH (BUFFER_DEPTH)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (test_en),
      .write_valid    (write_vc[v]),
      .write_head     (arrive_head & ~generating),
      .write_tail     (arrive_tail | generating),
      .write_port     (route_port),
      .write_dateline (route_dateline),
      .write_slot     (write_slot[v]),
      .count          (count[v]),
      .grant          (grant[v]),
      .drop           (drop[v]),
      .read_slot      (read_slot[v]),
      .advance        (advance[v]),
      .front_head     (front_head[v]),
      .front_tail     (front_tail[v]),
      .va_request     (va_request[v]),
      .va_port        (va_port[v]),
      .va_dateline    (va_dateline[v]),
      .va_pending     (va_pending[v]),
      .va_grant       (va_grant[v]),
      .contended      (contended[v]),
      .release_vc     (release_vc[v]),
      .late_release   (late_release[v]),
      .ready          (ready[v]),
      .hold_port      (hold_port[v]),
      .hold_dateline  (hold_dateline[v]),
      .drop_candidate (drop_candidate[v]),
      .discard_head   (discard_head[v]),
      .flush          (flush[v]),
      .link_down      (link_down),
      .link_reset     (reset_seen)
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

  assign write_data = generating ? '0 : arrive_data;

  ckr_sram_2p128x64 u_buffer_low (
    .clk        (clk),
    .write_en   (write_any),
    .write_addr (write_addr),
    .write_data (write_data[63:0]),
    .read_en    (|grant),
    .read_addr  (read_addr),
    .read_data  (read_data[63:0])
  );

  ckr_sram_2p128x64 u_buffer_high (
    .clk        (clk),
    .write_en   (write_any),
    .write_addr (write_addr),
    .write_data (write_data[127:64]),
    .read_en    (|grant),
    .read_addr  (read_addr),
    .read_data  (read_data[127:64])
  );

  // ==========================================================================
  // Granted flit
  // ==========================================================================

  always_comb begin
    grant_head = 1'b0;
    grant_tail = 1'b0;
    grant_vc   = 2'd0;
    for (int v = 0; v < LINK_VCS; v++) begin
      grant_head = grant_head | (grant[v] & front_head[v]);
      grant_tail = grant_tail | (grant[v] & front_tail[v]);
      grant_vc   = grant_vc | ({2{grant[v]}} & {1'(v / 2), hold_dateline[v]});
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // From the link reset cycle on no credit goes back until the link is
  // active again. Then each VC returns its free slots, after any generated
  // tail is in.
  assign own_reset  = link_reset[PORT];
  assign init_apply = (init_pending | (credit_init & credits_lost)) & ~|tail_pending;

  always_comb begin
    for (int v = 0; v < LINK_VCS; v++) begin
      send[v] = ~credits_lost & ~own_reset & ((owed[v] != '0) | advance[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_lost <= 1'b1;
      init_pending <= 1'b0;
      owed         <= '0;
      rx_credit    <= '0;
    end else begin
      rx_credit <= send;
      if (own_reset) begin
        credits_lost <= 1'b1;
        init_pending <= 1'b0;
        owed         <= '0;
      end else if (init_apply) begin
        credits_lost <= 1'b0;
        init_pending <= 1'b0;
        for (int v = 0; v < LINK_VCS; v++) begin
          owed[v] <= COUNT_BITS'(BUFFER_DEPTH) - (count[v] - COUNT_BITS'(advance[v]) + COUNT_BITS'(write_vc[v]));
        end
      end else begin
        init_pending <= init_pending | (credit_init & credits_lost);
        for (int v = 0; v < LINK_VCS; v++) begin
          owed[v] <= owed[v] + COUNT_BITS'(advance[v] && !credits_lost) - COUNT_BITS'(send[v]);
        end
      end
    end
  end

endmodule
