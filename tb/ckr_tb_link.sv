// ----------------------------------------------------------------------------
// ckr_tb_link.sv  Neighbour router and PHY model for one link
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ckr_tb_link
  import ckr_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_core_n,

  output logic         rx_valid,
  output logic         rx_head,
  output logic         rx_tail,
  output logic [1:0]   rx_vc,
  output logic [127:0] rx_data,
  input  logic [3:0]   rx_credit,

  input  logic         tx_valid,
  input  logic         tx_head,
  input  logic         tx_tail,
  input  logic [1:0]   tx_vc,
  input  logic [127:0] tx_data,
  output logic [3:0]   tx_credit,

  input  logic         sleep_req,
  input  logic         wake_req,
  output logic         active
);

  // The router answers a fall of phy_active at the second edge after it and
  // drives its pins from registers, so a flit or credit sampled up to the
  // third edge after the fall was already on its way and is lost there.
  localparam int DEAD_WIRE_CYCLES = 3;
  localparam int MINIMUM_DOWN     = 4;
  localparam int SLEEP_AGREEMENT  = 2;

  int phase         = RESETTING;
  int train_count   = 0;
  int down_age      = 0;
  int sleep_count   = 0;
  bit reset_fall    = 1;
  bit answered      = 0;

  int current  [VCS] = '{default: 0};
  int position [VCS] = '{default: 0};
  int next_vc        = 0;

  int occupancy [VCS] = '{default: 0};
  int granted   [VCS] = '{default: 0};

  // Wake timing: the edge at which wake_req rose, whether the PHY has been
  // down since the link last carried traffic, and whether a reset has taken
  // the router's credits for this input.
  longint wake_start       = -1;
  bit     wake_before      = 0;
  bit     dropped          = 1;
  bit     awaiting_credits = 1;

  initial begin
    rx_valid  = 0;
    rx_head   = 0;
    rx_tail   = 0;
    rx_vc     = 0;
    rx_data   = '0;
    tx_credit = 0;
    active    = 0;
  end

  // --------------------------------------------------------------------------
  // Neighbour state
  // --------------------------------------------------------------------------

  function automatic bit sender_idle();
    for (int v = 0; v < VCS; v++) begin
      if (current[v] != 0 || queue_size(PORT, v) != 0 || credits[PORT][v] != VC_SLOTS) return 0;
    end
    return 1;
  endfunction

  function automatic bit sender_waiting();
    for (int v = 0; v < VCS; v++) begin
      if (current[v] != 0 || queue_size(PORT, v) != 0) return 1;
    end
    return 0;
  endfunction

  // A flit or the first credit after a wake may not come before the link
  // has spent WAKE_TIME cycles in WAKING, counted from the edge at which
  // wake_req was first seen high, less one edge for the register behind it.
  function automatic void check_wake(string what);
    int least;
    if (!dropped || wake_start < 0) return;
    least = (wake_cycles < 1) ? 1 : wake_cycles;
    if (cycle < wake_start + least - 1) begin
      fail($sformatf("%s on %s %0d cycles after wake_req rose, with WAKE_TIME %0d", what, port_name(PORT),
                     cycle - wake_start, wake_cycles));
    end
    dropped = 0;
  endfunction

  function automatic bit receiver_idle();
    for (int v = 0; v < VCS; v++) begin
      if (occupancy[v] != 0 || granted[v] != VC_SLOTS) return 0;
    end
    return 1;
  endfunction

  // At a link reset the neighbour loses its counters toward the router,
  // flushes the rest of a worm that it was sending and ends a worm that it
  // was receiving.
  function automatic void link_fell();
    packet item;
    awaiting_credits = 1;
    for (int v = 0; v < VCS; v++) begin
      credits[PORT][v] = 0;
      granted[v]       = 0;
      if (current[v] != 0 && position[v] != 0) begin
        item               = packets[current[v]];
        item.cut_at_source = 1;
        current[v]         = 0;
        position[v]        = 0;
      end
      cut_output(PORT, v);
    end
  endfunction

  // --------------------------------------------------------------------------
  // One process per link
  // --------------------------------------------------------------------------

  // The PHY, the sender and the receiver share one process so that a link
  // reset and the traffic of the same edge are seen in a fixed order. Pins
  // change through nonblocking assignments only.
  always @(posedge clk) begin
    packet item;
    int    vc;
    int    lane;
    bit    chosen;
    bit    dead_wire;

    // PHY. It answers each sleep request with one fall at most.
    if (wake_req && !wake_before) wake_start = cycle;
    wake_before = wake_req;
    if (!sleep_req) answered = 0;
    if (phase != UP) down_age = down_age + 1;
    if (!rst_core_n) begin
      if (phase == UP || phase == PULSING) link_fell();
      if (phase != RESETTING) down_age = 0;
      phase            = RESETTING;
      reset_fall       = 1;
      dropped          = 1;
      awaiting_credits = 1;
      wake_start       = -1;
    end else begin
      case (phase)
        UP: begin
          if (force_link_reset[PORT]) begin
            link_fell();
            force_link_reset[PORT] = 0;
            phase                  = RESETTING;
            reset_fall             = 1;
            down_age               = 0;
            dropped                = 1;
          end else if (sleep_req && !answered && !refuse_sleep[PORT] && sender_idle() && receiver_idle()) begin
            sleep_count = sleep_count + 1;
            if (sleep_count >= SLEEP_AGREEMENT) begin
              phase       = SLEEPING;
              reset_fall  = 0;
              down_age    = 0;
              sleep_count = 0;
              dropped     = 1;
              answered    = 1;
            end
          end else begin
            sleep_count = 0;
          end
        end
        // A link lost while the router sleeps shows as a rise and a second
        // fall of phy_active.
        SLEEPING, RESETTING: begin
          if (phase == SLEEPING && force_link_reset[PORT]) begin
            force_link_reset[PORT] = 0;
            phase                  = PULSING;
          end else if ((wake_req || (phase == SLEEPING && sender_waiting())) && down_age >= MINIMUM_DOWN) begin
            phase       = TRAINING;
            train_count = phy_wake_cycles[PORT];
          end
        end
        PULSING: begin
          link_fell();
          phase      = RESETTING;
          reset_fall = 1;
          down_age   = 0;
        end
        default: begin
          train_count = train_count - 1;
          if (train_count <= 0) phase = UP;
        end
      endcase
    end
    phy_phase[PORT] = phase;
    active         <= (phase == UP || phase == PULSING);
    dead_wire       = reset_fall && down_age <= DEAD_WIRE_CYCLES;

    // Credits returned by the router
    for (int v = 0; v < VCS; v++) begin
      if (rx_credit[v]) begin
        if (phase == UP) begin
          if (awaiting_credits) check_wake("initial credit");
          awaiting_credits = 0;
          if (credits[PORT][v] >= VC_SLOTS) begin
            fail($sformatf("router returned a credit on %s VC %0d beyond its %0d slots", port_name(PORT), v, VC_SLOTS));
          end
          credits[PORT][v] = credits[PORT][v] + 1;
        end else if (!dead_wire) begin
          fail($sformatf("router returned a credit on %s VC %0d %0d cycles after the link went down", port_name(PORT), v, down_age));
        end
      end
    end

    // Next flit, round robin over VCs with a credit
    rx_valid <= 0;
    chosen = 0;
    if (phase == UP && !hold_send[PORT]) begin
      for (int k = 0; k < VCS && !chosen; k++) begin
        vc = (next_vc + k) % VCS;
        if (credits[PORT][vc] == 0) continue;
        if (current[vc] == 0) begin
          if (queue_size(PORT, vc) == 0) continue;
          current[vc]  = queue_pop(PORT, vc);
          position[vc] = 0;
        end
        item = packets[current[vc]];
        if (item.hold_after != 0 && position[vc] == item.hold_after && !release_hold[PORT]) continue;
        chosen    = 1;
        rx_valid <= 1;
        rx_head  <= (position[vc] == 0);
        rx_tail  <= (position[vc] == item.length - 1);
        rx_vc    <= 2'(vc);
        rx_data  <= sent_flit(item.id, position[vc]);
        if (position[vc] == 0) head_sent(item);
        credits[PORT][vc] = credits[PORT][vc] - 1;
        position[vc]      = position[vc] + 1;
        item.sent         = position[vc];
        sent_flits[PORT]  = sent_flits[PORT] + 1;
        if (position[vc] == item.length) current[vc] = 0;
        next_vc = (vc + 1) % VCS;
      end
    end

    // Flit from the router
    lane = int'(tx_vc);
    // A flit launched at the edge at which a link reset turns the link to
    // WAKING is still on its way, like any flit on the wire at the fall.
    if (tx_valid && (sleep_req || (wake_req && !dead_wire))) begin
      fail($sformatf("router sent on %s with %s high", port_name(PORT), sleep_req ? "sleep_req" : "wake_req"));
    end
    if (tx_valid) flits_seen[PORT]++;
    if (tx_valid) begin
      if (phase != UP) begin
        if (!dead_wire) fail($sformatf("router sent on %s %0d cycles after the link went down", port_name(PORT), down_age));
        lost_on_wire(PORT, tx_head, tx_data);
      end else begin
        check_wake("first flit");
        granted[lane]   = granted[lane] - 1;
        occupancy[lane] = occupancy[lane] + 1;
        if (granted[lane] < 0) fail($sformatf("router sent on %s VC %0d without a credit", port_name(PORT), lane));
        receive(PORT, tx_head, tx_tail, tx_vc, tx_data);
      end
    end

    // Drain and return credits, one per VC and cycle
    for (int v = 0; v < VCS; v++) begin
      if (occupancy[v] != 0 && !hold_drain[PORT][v]) occupancy[v] = occupancy[v] - 1;
      tx_credit[v] <= 0;
      if (phase == UP && granted[v] + occupancy[v] < VC_SLOTS) begin
        tx_credit[v] <= 1;
        granted[v] = granted[v] + 1;
      end
    end
  end

endmodule
