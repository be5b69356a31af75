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
  // drives its pins from registers, so a flit or credit that it launches up
  // to the third edge after a fall was already on its way and is dropped.
  localparam int DEAD_WIRE_CYCLES = 3;
  localparam int MINIMUM_DOWN     = 4;
  localparam int MINIMUM_UP       = 2;
  localparam int LATE_EDGES       = 4;
  localparam int EARLY_RETURN     = 8;
  localparam int FIRST_CREDIT     = 4;
  localparam int STATE_ANSWER     = 4;

  // A router takes a credit into an input register and drives its flits
  // from output registers, so a flit can use a credit that was on the pins
  // two cycles before it at the earliest. Its own sample of phy_active is
  // one edge behind the pin, so a far router returns its first credit two
  // cycles after the rise, and the router may do no sooner.
  localparam int CREDIT_TO_FLIT   = 2;
  localparam int RISE_TO_CREDIT   = 2;
  localparam int OLD_EPOCH_WINDOW = 16;

  longint edge_count = 0;

  // PHY
  int     phase       = RESETTING;
  int     train_count = 0;
  int     up_age      = 0;
  longint fall_edge   = -1000;
  longint rise_edge   = -1000;
  longint open_edge   = -1000;
  bit     was_open    = 0;
  longint high_edge   = -1000;
  int     agree_count = 0;
  int     late_count  = 0;
  bit     answered    = 0;

  // Far router
  bit far_sleep       = 0;
  int far_quiet_count = 0;
  bit far_waking      = 1;

  int current  [VCS] = '{default: 0};
  int position [VCS] = '{default: 0};
  int next_vc        = 0;

  int occupancy [VCS] = '{default: 0};
  int granted   [VCS] = '{default: 0};
  int recent    [VCS] = '{default: 0};
  bit returned  [VCS] = '{default: 0};

  // Router sideband as seen at the pins
  bit     sleep_before      = 0;
  bit     wake_before       = 0;
  longint wake_start        = -1;
  bit     fell_since_active = 1;
  bit     credit_since_rise [VCS] = '{default: 0};

  initial begin
    rx_valid  = 0;
    rx_head   = 0;
    rx_tail   = 0;
    rx_vc     = 0;
    rx_data   = '0;
    tx_credit = 0;
    active    = 0;
  end

  // ==========================================================================
  // Far router state
  // ==========================================================================

  // Quiet as the far router judges it before it asks to sleep
  function automatic bit far_quiet();
    if (refuse_sleep[PORT]) return 0;
    for (int v = 0; v < VCS; v++) begin
      if (current[v] != 0 || queue_size(PORT, v) != 0 || credits[PORT][v] != VC_SLOTS) return 0;
    end
    return 1;
  endfunction

  function automatic bit far_has_traffic();
    if (hold_send[PORT]) return 0;
    for (int v = 0; v < VCS; v++) begin
      if (current[v] != 0 || queue_size(PORT, v) != 0) return 1;
    end
    return 0;
  endfunction

  // Every fall of phy_active ends a credit epoch at the far router too. Its
  // counters toward the router go to zero, a worm that it has started is
  // flushed, so the router must close it with a generated tail, and a worm
  // that it was receiving is closed there. It then owes the router its free
  // slots.
  function automatic void end_epoch();
    packet item;
    for (int v = 0; v < VCS; v++) begin
      credits[PORT][v] = 0;
      granted[v]       = 0;
      recent[v]        = 0;
      returned[v]      = 0;
      if (current[v] != 0 && position[v] != 0) begin
        item               = packets[current[v]];
        item.cut_at_source = 1;
        current[v]         = 0;
        position[v]        = 0;
      end
      cut_output(PORT, v);
    end
  endfunction

  // A reset of the far router also empties its input buffers
  function automatic void reset_far_router();
    end_epoch();
    for (int v = 0; v < VCS; v++) occupancy[v] = 0;
    far_sleep       = 0;
    far_quiet_count = 0;
    far_waking      = 1;
  endfunction

  // ==========================================================================
  // One process per link
  // ==========================================================================

  // The PHY, the far router's sender and its receiver share one process, so
  // that the epoch of every pin transfer is decided in a fixed order. A
  // transfer on the pins in a cycle with phy_active high is taken, and one
  // in a cycle with phy_active low is dropped. Pins change through
  // nonblocking assignments only.
  always @(posedge clk) begin
    packet item;
    int    vc;
    int    lane;
    int    least;
    bit    chosen;
    bit    was_active;
    bit    dead_wire;
    bit    fell;
    bit    rose;
    bit    loss;
    bit    reset_far;
    bit    both_asleep;

    edge_count = edge_count + 1;
    was_active = active;
    if (was_active) high_edge = edge_count;
    dead_wire  = edge_count - fall_edge <= DEAD_WIRE_CYCLES;
    fell       = 0;
    rose       = 0;

    // ------------------------------------------------------------------------
    // Router sideband
    // ------------------------------------------------------------------------

    if (!rst_core_n) begin
      wake_start        = -1;
      fell_since_active = 1;
    end else begin
      if (wake_req && !wake_before) wake_start = edge_count;

      // WAKING lasts eight cycles at least, and WAKE_TIME cycles when the PHY
      // has fallen since the link was last active, and ends with the PHY up
      if (!wake_req && wake_before && !down_override[PORT]) begin
        least = EARLY_RETURN;
        if (fell_since_active && wake_cycles > least) least = wake_cycles;
        if (wake_start >= 0 && edge_count - wake_start < least - 1) begin
          fail($sformatf("%s left WAKING after %0d cycles, with WAKE_TIME %0d", port_name(PORT),
                         edge_count - wake_start, wake_cycles));
        end
        if (edge_count - high_edge > STATE_ANSWER || edge_count - rise_edge < 2) begin
          fail($sformatf("%s left WAKING while phy_active was low", port_name(PORT)));
        end
        fell_since_active = 0;
      end
      if (!sleep_req && sleep_before && !wake_req && !down_override[PORT]) fell_since_active = 0;

      // The router asks to sleep only with every credit home, also in DOWN
      if (sleep_req && !sleep_before) begin
        for (int v = 0; v < VCS; v++) begin
          if (granted[v] != VC_SLOTS) begin
            fail($sformatf("%s raised sleep_req with %0d of %0d credits of VC %0d home", port_name(PORT),
                           granted[v], VC_SLOTS, v));
          end
        end
      end

      // A link asleep after a fall goes to ACTIVE when the PHY rises
      if (sleep_req && phase == UP && rise_edge == edge_count - STATE_ANSWER && fell_since_active
          && !down_override[PORT]) begin
        fail($sformatf("sleep_req of %s still high %0d edges after phy_active rose", port_name(PORT), STATE_ANSWER));
      end
    end
    if (!sleep_req) answered = 0;
    sleep_before = sleep_req;
    wake_before  = wake_req;

    // ------------------------------------------------------------------------
    // Transfers from the router in the cycle that ends here
    // ------------------------------------------------------------------------

    for (int v = 0; v < VCS; v++) begin
      if (!rx_credit[v]) continue;
      if (was_active && edge_count - rise_edge <= RISE_TO_CREDIT) begin
        fail($sformatf("router returned a credit on %s VC %0d %0d cycles after phy_active rose, before its sample can have seen the rise",
                       port_name(PORT), v, edge_count - 1 - rise_edge));
      end
      if (was_active) begin
        if (credits[PORT][v] >= VC_SLOTS) begin
          fail($sformatf("router returned a credit on %s VC %0d beyond its %0d slots", port_name(PORT), v, VC_SLOTS));
        end
        credits[PORT][v]     = credits[PORT][v] + 1;
        credit_since_rise[v] = 1;
      end else if (!dead_wire) begin
        fail($sformatf("router returned a credit on %s VC %0d with phy_active low for %0d cycles", port_name(PORT), v,
                       edge_count - fall_edge - 1));
      end
    end

    lane = int'(tx_vc);
    // No flit while ASLEEP or WAKING. A DOWN link raises wake_req only
    // while the PHY is down, where the flit checks below apply.
    if (tx_valid && sleep_req) begin
      fail($sformatf("router sent on %s VC %0d with sleep_req high, while the link was ASLEEP", port_name(PORT), lane));
    end
    if (tx_valid && wake_req && !dead_wire) begin
      fail($sformatf("router sent on %s VC %0d with wake_req high, while the link was WAKING", port_name(PORT), lane));
    end
    if (tx_valid) flits_seen[PORT]++;
    if (tx_valid) begin
      if (!was_active) begin
        if (!dead_wire) fail($sformatf("router sent on %s with phy_active low for %0d cycles", port_name(PORT),
                                       edge_count - fall_edge - 1));
        lost_on_wire(PORT, tx_head, tx_tail, tx_vc, tx_data);
      end else begin
        // Every flit needs a credit of the running epoch, returned early
        // enough for the router to have seen it
        if (granted[lane] - recent[lane] < 1) begin
          if (edge_count - 1 - fall_edge < OLD_EPOCH_WINDOW) begin
            fail($sformatf("a flit of the old credit epoch reached the far end on %s VC %0d, %0d cycles after phy_active fell and %0d after it rose, with %0d credits of the new epoch returned %0d or more cycles before it",
                           port_name(PORT), lane, edge_count - 1 - fall_edge, edge_count - 1 - rise_edge,
                           granted[lane] - recent[lane] < 0 ? 0 : granted[lane] - recent[lane], CREDIT_TO_FLIT));
          end
          fail($sformatf("router sent on %s VC %0d without a credit", port_name(PORT), lane));
        end
        granted[lane]   = granted[lane] - 1;
        occupancy[lane] = occupancy[lane] + 1;
        receive(PORT, tx_head, tx_tail, tx_vc, tx_data);
      end
    end

    // ------------------------------------------------------------------------
    // PHY and far router
    // ------------------------------------------------------------------------

    loss      = force_link_reset[PORT];
    reset_far = far_reset[PORT];

    if (!rst_core_n) begin
      if (phase == UP) fell = 1;
      phase      = RESETTING;
      far_sleep  = 0;
      far_waking = 1;
      for (int v = 0; v < VCS; v++) begin
        buffered[PORT][v] = 0;
        to_local[PORT][v] = 0;
      end
    end else begin
      case (phase)
        UP: begin
          up_age = up_age + 1;
          if (far_quiet()) far_quiet_count = far_quiet_count + 1;
          else             far_quiet_count = 0;
          far_sleep = far_quiet_count >= 2;

          // Link loss or far reset, once the level has lasted. A passive far
          // end leaves the wake to the router.
          if ((loss || reset_far) && up_age >= MINIMUM_UP) begin
            fell                   = 1;
            link_falls[PORT]++;
            phase                  = RESETTING;
            force_link_reset[PORT] = 0;
            far_reset[PORT]        = 0;
            if (reset_far) reset_far_router();
            far_waking = !far_passive[PORT];
          end

          // Sleep only while both ends ask for it. With late answers on, an
          // agreement that has begun still ends in a fall up to the fourth
          // edge after a request ends.
          else if (!loss && !reset_far) begin
            both_asleep = sleep_req && far_sleep && !answered;
            if (both_asleep) begin
              agree_count = agree_count + 1;
              late_count  = 0;
            end else if (agree_count != 0 && late_answer[PORT] && late_count < LATE_EDGES) begin
              agree_count = agree_count + 1;
              late_count  = late_count + 1;
            end else begin
              agree_count = 0;
              late_count  = 0;
            end
            if (agree_count >= sleep_agreement[PORT]) begin
              if (late_count != 0) late_sleep_falls[PORT]++;
              fell        = 1;
              phase       = SLEEPING;
              answered    = 1;
              agree_count = 0;
              late_count  = 0;
              far_sleep   = 1;
              sleep_falls[PORT]++;
            end
          end
        end

        // A loss while the PHY is down shows nothing at the pins. A short
        // fall holds phy_active low for exactly fall_cycles cycles.
        SLEEPING, RESETTING: begin
          force_link_reset[PORT] = 0;
          if (reset_far) begin
            far_reset[PORT] = 0;
            reset_far_router();
          end
          if (phase == RESETTING) far_sleep = 0;
          if (phase == RESETTING && fall_cycles[PORT] != 0) begin
            if (edge_count - fall_edge >= fall_cycles[PORT] - 1) begin
              phase       = TRAINING;
              train_count = 1;
              far_sleep   = 0;
            end
          end else if ((wake_req || far_has_traffic() || far_waking) && edge_count - fall_edge >= MINIMUM_DOWN
                       && !stays_down[PORT]) begin
            phase       = TRAINING;
            train_count = phy_wake_cycles[PORT];
            far_sleep   = 0;
          end
        end

        default: begin
          force_link_reset[PORT] = 0;
          if (reset_far) begin
            far_reset[PORT] = 0;
            reset_far_router();
          end
          train_count = train_count - 1;
          if (train_count <= 0) begin
            phase           = UP;
            rose            = 1;
            up_age          = 0;
            far_waking      = 0;
            far_sleep       = 0;
            far_quiet_count = 0;
          end
        end
      endcase
    end

    if (fell) begin
      end_epoch();
      fall_edge         = edge_count;
      fell_since_active = 1;
      phy_falls[PORT]++;
    end
    if (rose) begin
      rise_edge      = edge_count;
      phy_rise[PORT] = edge_count;
      for (int v = 0; v < VCS; v++) credit_since_rise[v] = 0;
    end
    phy_phase[PORT] = phase;
    active         <= (phase == UP);

    // Once the router has seen the rise and firmware's CTRL write it returns
    // every free slot, whatever the state of its own link
    if (configured && !was_open) open_edge = edge_count;
    was_open = configured;
    if (phase == UP && rst_core_n && configured
        && edge_count == ((rise_edge > open_edge) ? rise_edge : open_edge) + FIRST_CREDIT) begin
      for (int v = 0; v < VCS; v++) begin
        if (!credit_since_rise[v] && buffered[PORT][v] < VC_SLOTS) begin
          fail($sformatf("no credit on %s VC %0d within %0d edges of the rise of phy_active or the CTRL write, with at least %0d slots free",
                         port_name(PORT), v, FIRST_CREDIT, VC_SLOTS - buffered[PORT][v]));
        end
      end
    end

    // ------------------------------------------------------------------------
    // Far router's sender, round robin over VCs with a credit
    // ------------------------------------------------------------------------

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
        credits[PORT][vc]  = credits[PORT][vc] - 1;
        buffered[PORT][vc] = buffered[PORT][vc] + 1;
        if (routed_to(item, LOCAL)) to_local[PORT][vc]++;
        position[vc]       = position[vc] + 1;
        item.sent          = position[vc];
        sent_flits[PORT]   = sent_flits[PORT] + 1;
        if (position[vc] == item.length) current[vc] = 0;
        next_vc = (vc + 1) % VCS;
      end
    end

    // ------------------------------------------------------------------------
    // Far router's receiver, one credit per VC and cycle
    // ------------------------------------------------------------------------

    for (int v = 0; v < VCS; v++) begin
      if (occupancy[v] != 0 && !hold_drain[PORT][v]) occupancy[v] = occupancy[v] - 1;
      recent[v]    = int'(returned[v]);
      returned[v]  = 0;
      tx_credit[v] <= 0;
      if (phase == UP && edge_count - rise_edge >= RISE_TO_CREDIT && granted[v] + occupancy[v] < VC_SLOTS) begin
        tx_credit[v] <= 1;
        granted[v]  = granted[v] + 1;
        returned[v] = 1;
        recent[v]   = recent[v] + 1;
      end
      if (credit_watch && granted[v] < fewest_credits[PORT][v]) fewest_credits[PORT][v] = granted[v];
      check_slots(PORT, v);
    end
  end

endmodule
