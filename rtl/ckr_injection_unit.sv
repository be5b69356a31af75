// ----------------------------------------------------------------------------
// ckr_injection_unit.sv  Local injection FIFOs with route at entry
// ----------------------------------------------------------------------------

module ckr_injection_unit
  import ckr_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_en,

  // NoC side
  input  logic                                rx_valid,
  input  logic                                rx_head,
  input  logic                                rx_tail,
  input  logic                                rx_class,
  input  logic [FLIT_WIDTH-1:0]               rx_data,
  output logic [LOCAL_VCS-1:0]                rx_credit,
  input  logic                                link_up,
  output logic                                gen_tail,

  // Configuration and link state
  input  logic [3:0]                          node_x,
  input  logic [3:0]                          node_y,
  input  logic [3:0]                          node_z,
  input  logic [15:0]                         z_mask,
  input  logic                                policy,
  input  logic [5:0][2:0]                     link_state,
  input  logic [NUM_LINKS-1:0]                link_fall,
  input  logic [NUM_LINKS-1:0]                lost,

  // Down-link table
  output logic                                lookup_valid,
  output logic [7:0]                          lookup_index,
  input  logic [31:0]                         lookup_data,
  input  logic                                apb_waiting,

  // VC allocation
  output logic [LOCAL_VCS-1:0]                va_request,
  output logic [LOCAL_VCS-1:0][NUM_PORTS-1:0] va_port,
  output logic [LOCAL_VCS-1:0]                va_dateline,
  output logic [LOCAL_VCS-1:0]                va_pending,
  input  logic [LOCAL_VCS-1:0]                va_grant,
  input  logic [LOCAL_VCS-1:0]                contended,
  output logic [LOCAL_VCS-1:0]                release_vc,
  output logic [LOCAL_VCS-1:0]                leaving,
  output logic [LOCAL_VCS-1:0]                late_release,
  output logic [LOCAL_VCS-1:0]                inherit_start,

  // Output VC of the packet behind
  output logic [LOCAL_VCS-1:0][NUM_PORTS-1:0] next_port,
  output logic [LOCAL_VCS-1:0]                next_dateline,
  output logic [LOCAL_VCS-1:0]                next_follows,
  output logic [LOCAL_VCS-1:0]                next_return,
  input  logic [LOCAL_VCS-1:0]                next_contended,

  // Switch allocation
  output logic [LOCAL_VCS-1:0]                ready,
  output logic [LOCAL_VCS-1:0][NUM_PORTS-1:0] hold_port,
  output logic [LOCAL_VCS-1:0]                hold_dateline,
  input  logic [LOCAL_VCS-1:0]                grant,
  input  logic [LOCAL_VCS-1:0]                grant_next,

  // Granted flit
  output logic                                grant_head,
  output logic                                grant_tail,
  output logic [1:0]                          grant_vc,
  output logic [FLIT_WIDTH-1:0]               read_data,

  // Link power and events
  output logic [NUM_LINKS-1:0]                link_request,
  output logic [LOCAL_VCS-1:0]                flush,
  output logic                                route_discard,
  output logic [NUM_LINKS-1:0]                lost_discard
);

  localparam int SLOT_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                                   entry_valid;
  logic                                   entry_head;
  logic                                   entry_tail;
  logic                                   entry_class;
  logic [FLIT_WIDTH-1:0]                  entry_data;
  logic                                   wait_valid;
  logic                                   wait_head;
  logic                                   wait_tail;
  logic                                   wait_class;
  logic [FLIT_WIDTH-1:0]                  wait_data;
  logic                                   route_valid;
  logic                                   route_head;
  logic                                   route_tail;
  logic                                   route_class;
  logic [FLIT_WIDTH-1:0]                  route_data;
  logic [FLIT_WIDTH-1:0]                  stored_data;
  logic                                   entry_clk;
  logic                                   wait_clk;
  logic                                   route_clk;

  logic [2:0]                             route_port;
  logic                                   route_dateline;
  logic [NUM_PORTS-1:0]                   fall_seen;

  logic [LOCAL_VCS-1:0]                   write_vc;
  logic [LOCAL_VCS-1:0][FLIT_WIDTH-1:0]   write_data;
  logic [LOCAL_VCS-1:0][SLOT_BITS-1:0]    write_slot;
  logic [LOCAL_VCS-1:0][SLOT_BITS-1:0]    read_slot;
  logic [LOCAL_VCS-1:0]                   front_head;
  logic [LOCAL_VCS-1:0]                   front_tail;
  logic [LOCAL_VCS-1:0]                   drop_candidate;
  logic [LOCAL_VCS-1:0]                   drop;
  logic [LOCAL_VCS-1:0]                   discard_head;
  logic [LOCAL_VCS-1:0]                   lost_head;
  logic [LOCAL_VCS-1:0][NUM_LINKS-1:0]    lost_ports;
  logic [NUM_LINKS-1:0]                   lost_seen;

  logic [LOCAL_VCS-1:0][DEPTH-1:0][FLIT_WIDTH-1:0] fifo_data;
  logic [LOCAL_VCS-1:0][FLIT_WIDTH-1:0]   fifo_front;
  logic                                   read_clk;

  logic [LOCAL_VCS-1:0][COUNT_BITS-1:0]   owed;
  logic [LOCAL_VCS-1:0][COUNT_BITS-1:0]   owed_freed;
  logic [LOCAL_VCS-1:0][COUNT_BITS-1:0]   owed_kept;
  logic [LOCAL_VCS-1:0]                   owed_some;
  logic [LOCAL_VCS-1:0]                   freed;
  logic [LOCAL_VCS-1:0]                   hold;
  logic [LOCAL_VCS-1:0]                   send;

  logic                                   up_last;
  logic                                   fall;
  logic [LOCAL_VCS-1:0]                   entry_open;
  logic [LOCAL_VCS-1:0]                   open_next;
  logic [LOCAL_VCS-1:0]                   in_flight;
  logic [LOCAL_VCS-1:0]                   tail_due;
  logic [LOCAL_VCS-1:0]                   tail_write;
  logic [1:0]                             tail_pending;
  logic [2:0]                             tail_total;
  logic [LOCAL_VCS-1:0]                   reserve;
  logic [LOCAL_VCS-1:0]                   short;
  logic [LOCAL_VCS-1:0]                   debt;
  logic [LOCAL_VCS-1:0][COUNT_BITS-1:0]   count;
  logic [LOCAL_VCS-1:0]                   advance;
  logic [LOCAL_VCS-1:0][COUNT_BITS-1:0]   held_next;
  logic [LOCAL_VCS-1:0][COUNT_BITS-1:0]   owed_free;

  // ==========================================================================
  // Entry pipeline
  // ==========================================================================

  // Two stages cover the table lookup, so every flit reaches the FIFO in
  // the cycle in which its head's masks arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      wait_valid  <= 1'b0;
      route_valid <= 1'b0;
    end else begin
      entry_valid <= rx_valid;
      wait_valid  <= entry_valid;
      route_valid <= wait_valid;
    end
  end

  ckr_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (rx_valid),
    .test_en (test_en),
    .gclk    (entry_clk)
  );

  ckr_clock_gate u_wait_gate (
    .clk     (clk),
    .en      (entry_valid),
    .test_en (test_en),
    .gclk    (wait_clk)
  );

  ckr_clock_gate u_route_gate (
    .clk     (clk),
    .en      (wait_valid),
    .test_en (test_en),
    .gclk    (route_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (rx_valid) begin
      entry_head  <= rx_head;
      entry_tail  <= rx_tail;
      entry_class <= rx_class;
      entry_data  <= rx_data;
    end
  end

  always_ff @(posedge wait_clk) begin
    if (entry_valid) begin
      wait_head  <= entry_head;
      wait_tail  <= entry_tail;
      wait_class <= entry_class;
      wait_data  <= entry_data;
    end
  end

  always_ff @(posedge route_clk) begin
    if (wait_valid) begin
      route_head  <= wait_head;
      route_tail  <= wait_tail;
      route_class <= wait_class;
      route_data  <= wait_data;
    end
  end

  assign lookup_valid = entry_valid & entry_head;
  assign lookup_index = {entry_data[DEST_Z_LSB+:4], entry_data[DEST_Y_LSB+:4]};

  // The table entry replaces the head's mask fields
  assign stored_data = route_head ? {route_data[FLIT_WIDTH-1:48], lookup_data, route_data[15:0]} : route_data;

  // ==========================================================================
  // Route
  // ==========================================================================

  ckr_route_unit #(
    .PORT (PORT_LOCAL)
  ) u_route (
    .clk              (clk),
    .link_state       (link_state),
    .node_x           (node_x),
    .node_y           (node_y),
    .node_z           (node_z),
    .z_mask           (z_mask),
    .policy           (policy),
    .head_valid       (route_valid & route_head),
    .destination      (stored_data[11:0]),
    .y_mask           (stored_data[Y_MASK_LSB+:16]),
    .x_mask           (stored_data[X_MASK_LSB+:16]),
    .arrived_dateline (1'b0),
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

  // ==========================================================================
  // Class queues
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < LOCAL_VCS; c++) begin
      write_vc[c]   = (route_valid & (route_class == 1'(c))) | tail_write[c];
      write_data[c] = tail_write[c] ? '0 : stored_data;
    end
  end

  for (genvar c = 0; c < LOCAL_VCS; c++) begin : g_class
    logic [DEPTH-1:0] entry_write;

    ckr_vc_queue #(
      .DEPTH (DEPTH)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_en        (test_en),
      .write_valid    (write_vc[c]),
      .write_head     (route_head & ~tail_write[c]),
      .write_tail     (route_tail | tail_write[c]),
      .write_port     (route_port),
      .write_dateline (route_dateline),
      .write_slot     (write_slot[c]),
      .count          (count[c]),
      .close          (1'b0),
      .closed         (),
      .grant          (grant[c]),
      .drop           (drop[c]),
      .read_slot      (read_slot[c]),
      .advance        (advance[c]),
      .front_head     (front_head[c]),
      .front_tail     (front_tail[c]),
      .generated      (),
      .va_request     (va_request[c]),
      .va_port        (va_port[c]),
      .va_dateline    (va_dateline[c]),
      .va_pending     (va_pending[c]),
      .va_grant       (va_grant[c]),
      .contended      (contended[c]),
      .release_vc     (release_vc[c]),
      .leaving        (leaving[c]),
      .late_release   (late_release[c]),
      .inherit_start  (inherit_start[c]),
      .next_port      (next_port[c]),
      .next_dateline  (next_dateline[c]),
      .next_follows   (next_follows[c]),
      .next_return    (next_return[c]),
      .next_contended (next_contended[c]),
      .ready          (ready[c]),
      .hold_port      (hold_port[c]),
      .hold_dateline  (hold_dateline[c]),
      .drop_candidate (drop_candidate[c]),
      .discard_head   (discard_head[c]),
      .flush          (flush[c]),
      .link_fall      (fall_seen),
      .lost           ({1'b0, lost_seen}),
      .lost_head      (lost_head[c])
    );

    // FIFO entries, each behind its own clock gate
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic                  slot_clk;
      logic [FLIT_WIDTH-1:0] slot_data;

      assign entry_write[k] = write_vc[c] & (write_slot[c] == SLOT_BITS'(k));

      ckr_clock_gate u_slot_gate (
        .clk     (clk),
        .en      (entry_write[k]),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (entry_write[k]) begin
          slot_data <= write_data[c];
        end
      end

      assign fifo_data[c][k] = slot_data;
    end

    assign fifo_front[c] = fifo_data[c][read_slot[c]];
  end

  // ==========================================================================
  // Local link epochs
  // ==========================================================================

  // The bridge drops its credits and the packet that it was sending at each
  // fall of UP. An open packet of each class is closed by a zero tail once its
  // last flit has left the entry pipeline and the class has a free slot.
  // With a free slot the tail is in at the latest two cycles after the fall,
  // before a flit on a new credit can arrive. Without one the class returns
  // no credit until its tail is in.
  assign fall = up_last & ~link_up;

  always_comb begin
    for (int c = 0; c < LOCAL_VCS; c++) begin
      open_next[c] = (entry_valid & (entry_class == 1'(c))) ? ~entry_tail : entry_open[c];
      in_flight[c] = (entry_valid & (entry_class == 1'(c))) | (wait_valid & (wait_class == 1'(c))) |
                     (route_valid & (route_class == 1'(c)));
    end
  end

  always_comb begin
    for (int c = 0; c < LOCAL_VCS; c++) begin
      tail_write[c] = tail_due[c] & ~in_flight[c] & (count[c] != COUNT_BITS'(DEPTH));
    end
  end

  // Both classes can write a tail at once, and the counter takes one a cycle
  assign tail_total = 3'(tail_pending) + 3'($countones(tail_write));
  assign gen_tail   = tail_total != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_last      <= 1'b0;
      entry_open   <= '0;
      tail_due     <= '0;
      tail_pending <= '0;
    end else begin
      up_last      <= link_up;
      entry_open   <= fall ? '0 : open_next;
      tail_due     <= (tail_due & ~tail_write) | (fall ? open_next : '0);
      tail_pending <= 2'(tail_total - 3'(gen_tail));
    end
  end

  // ==========================================================================
  // Discard
  // ==========================================================================

  ckr_rr_arbiter #(
    .WIDTH (LOCAL_VCS)
  ) u_drop_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (drop_candidate),
    .advance (1'b1),
    .grant   (drop)
  );

  assign route_discard = |(drop & discard_head);

  // A head dropped for a lost link leaves that link's count of routed heads
  for (genvar c = 0; c < LOCAL_VCS; c++) begin : g_lost
    assign lost_ports[c] = {NUM_LINKS{drop[c] & lost_head[c]}} & va_port[c][NUM_LINKS-1:0];
  end

  always_comb begin
    lost_discard = '0;
    for (int c = 0; c < LOCAL_VCS; c++) begin
      lost_discard = lost_discard | lost_ports[c];
    end
  end

  // ==========================================================================
  // Read register
  // ==========================================================================

  // Local data enter the crossbar one cycle after the grant, like SRAM data
  ckr_clock_gate u_read_gate (
    .clk     (clk),
    .en      (|grant),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (|grant) begin
      read_data <= grant[1] ? fifo_front[1] : fifo_front[0];
    end
  end

  always_comb begin
    grant_head = 1'b0;
    grant_tail = 1'b0;
    grant_vc   = 2'd0;
    for (int c = 0; c < LOCAL_VCS; c++) begin
      grant_head = grant_head | (grant[c] & front_head[c]);
      grant_tail = grant_tail | (grant[c] & front_tail[c]);
      grant_vc   = grant_vc | ({2{grant[c]}} & {1'(c), hold_dateline[c]});
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // The credit of a granted flit is registered with the grant itself, one
  // cycle before the FIFO read, to shorten the loop through the NoC bridge.
  // The slot cannot be written again before that read. While an APB access
  // waits for the table, credits are held back so that the NoC runs dry and
  // leaves the table a free cycle.
  // The grant comes late in the cycle, so both counts are prepared and the
  // grant only picks one.
  // A class in debt owes a slot to its generated tail, so its first freed
  // slot goes to the tail and is not returned.
  always_comb begin
    for (int c = 0; c < LOCAL_VCS; c++) begin
      hold[c]       = apb_waiting | ~link_up | debt[c];
      owed_some[c]  = (owed[c] != '0);
      owed_freed[c] = (hold[c] & ~debt[c]) ? owed[c] + 1'b1 : owed[c];
      owed_kept[c]  = (~hold[c] & owed_some[c]) ? owed[c] - 1'b1 : owed[c];
      freed[c]      = grant_next[c] | drop[c];
      send[c]       = ~hold[c] & (owed_some[c] | freed[c]);
    end
  end

  // A fall of UP loses the credits that the bridge held. The class then owes
  // its free slots, counted after this cycle's writes and reads with the flits
  // still in the entry pipeline, less one for a tail still to be written. A
  // slot granted now frees with the next read and is owed as well. With no
  // free slot the class goes into debt for its tail.
  always_comb begin
    for (int c = 0; c < LOCAL_VCS; c++) begin
      reserve[c]   = (tail_due[c] & ~tail_write[c]) | open_next[c];
      held_next[c] = count[c] + COUNT_BITS'(write_vc[c]) - COUNT_BITS'(advance[c]) +
                     COUNT_BITS'(entry_valid & (entry_class == 1'(c))) +
                     COUNT_BITS'(wait_valid & (wait_class == 1'(c))) + COUNT_BITS'(reserve[c]);
      owed_free[c] = COUNT_BITS'(DEPTH) - held_next[c];
      short[c]     = reserve[c] & (held_next[c] == COUNT_BITS'(DEPTH + 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed      <= {LOCAL_VCS{COUNT_BITS'(DEPTH)}};
      debt      <= '0;
      rx_credit <= '0;
    end else begin
      rx_credit <= send;
      for (int c = 0; c < LOCAL_VCS; c++) begin
        if (fall) begin
          debt[c] <= short[c] & ~grant_next[c];
          owed[c] <= short[c] ? '0 : grant_next[c] ? owed_free[c] + 1'b1 : owed_free[c];
        end else begin
          debt[c] <= debt[c] & ~freed[c];
          owed[c] <= freed[c] ? owed_freed[c] : owed_kept[c];
        end
      end
    end
  end

endmodule
