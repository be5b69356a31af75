// ----------------------------------------------------------------------------
// ckr_tb_bridge.sv  NoC bridge model on the local port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ckr_tb_bridge
  import ckr_tb_pkg::*;
#(
  parameter int SLOTS = 15
) (
  input  logic         clk,
  input  logic         rst_bridge_n,

  output logic         rx_valid,
  output logic         rx_head,
  output logic         rx_tail,
  output logic         rx_class,
  output logic [127:0] rx_data,
  input  logic [1:0]   rx_credit,

  input  logic         tx_valid,
  input  logic         tx_head,
  input  logic         tx_tail,
  input  logic         tx_class,
  input  logic [127:0] tx_data,
  output logic [1:0]   tx_credit,

  input  logic         router_ready,
  output logic         bridge_ready
);

  // Credit pulses pass an input register before they reach the counters,
  // as in the bridge, so the local credit loop has its full length here.
  // The bridge's reset passes its own synchroniser.
  logic [1:0] credit_in    = '0;
  logic [1:0] reset_stages = '0;

  bit running = 0;
  bit up      = 0;

  int current  [2] = '{default: 0};
  int position [2] = '{default: 0};
  int next_class   = 0;

  int occupancy [2] = '{default: 0};
  int granted   [2] = '{default: 0};

  initial begin
    rx_valid     = 0;
    rx_head      = 0;
    rx_tail      = 0;
    rx_class     = 0;
    rx_data      = '0;
    tx_credit    = '0;
    bridge_ready = 0;
  end

  // A fall of the local link ends an epoch. The injection counters go to
  // zero and the packet being injected is abandoned, to be sent again from
  // its head or dropped, and a packet being received is incomplete.
  function automatic void end_epoch();
    packet item;
    if (router_ready) local_fall();
    for (int c = 0; c < 2; c++) begin
      credits[LOCAL][2 * c] = 0;
      granted[c]            = 0;
      if (current[c] != 0 && position[c] != 0) begin
        item               = packets[current[c]];
        item.cut_at_source = 1;
        if (router_ready) tails_due[LOCAL][2 * c]++;
        if (resend_cut) queue_return(LOCAL, 2 * c, copy_packet(current[c]));
      end else if (current[c] != 0) begin
        queue_return(LOCAL, 2 * c, current[c]);
      end
      current[c]  = 0;
      position[c] = 0;
      cut_output(LOCAL, 2 * c);
    end
    credit_in = '0;
  endfunction

  always @(posedge clk) begin
    packet item;
    int    lane;
    bit    chosen;
    bit    capture;
    bit    up_before;

    // The capture registers are reset with the bridge, so nothing is taken
    // at a reset edge
    capture      = rst_bridge_n && running;
    running      = rst_bridge_n && reset_stages[1];
    reset_stages = rst_bridge_n ? {reset_stages[0], 1'b1} : 2'b00;

    // The router's FIFOs are empty after a core reset
    if (!router_ready) begin
      for (int c = 0; c < 2; c++) begin
        buffered[LOCAL][2 * c]  = 0;
        to_local[LOCAL][2 * c]  = 0;
        tails_due[LOCAL][2 * c] = 0;
      end
    end

    // Flit from the router
    lane = int'(tx_class);
    if (tx_valid) flits_seen[LOCAL]++;
    if (tx_valid && capture) begin
      granted[lane]   = granted[lane] - 1;
      occupancy[lane] = occupancy[lane] + 1;
      if (granted[lane] < 0) fail($sformatf("router ejected on class %0d without a credit", lane));
      receive(LOCAL, tx_head, tx_tail, {tx_class, 1'b0}, tx_data);
    end else if (tx_valid) begin
      lost_on_wire(LOCAL, tx_head, tx_tail, {tx_class, 1'b0}, tx_data);
    end

    // Credits from the router
    for (int c = 0; c < 2; c++) begin
      if (credit_in[c]) begin
        credits[LOCAL][2 * c] = credits[LOCAL][2 * c] + 1;
        if (credits[LOCAL][2 * c] > LOCAL_SLOTS) begin
          fail($sformatf("router returned more than %0d local credits on class %0d", LOCAL_SLOTS, c));
        end
      end
    end
    credit_in = capture ? rx_credit : '0;

    // Local link. The router samples bridge_ready at this edge, so the link
    // is up in the next cycle when both were high in this one.
    up_before = up;
    up        = running && router_ready && bridge_ready;
    if (up_before && !up) end_epoch();
    if (!running) begin
      for (int c = 0; c < 2; c++) occupancy[c] = 0;
    end
    bridge_ready <= running;

    // Next flit, alternating between classes
    rx_valid <= 0;
    chosen = 0;
    if (up && !hold_send[LOCAL]) begin
      for (int k = 0; k < 2 && !chosen; k++) begin
        lane = (next_class + k) % 2;
        if (credits[LOCAL][2 * lane] == 0) continue;
        if (current[lane] == 0) begin
          if (queue_size(LOCAL, 2 * lane) == 0) continue;
          current[lane]  = queue_pop(LOCAL, 2 * lane);
          position[lane] = 0;
        end
        item = packets[current[lane]];
        if (item.hold_after != 0 && position[lane] == item.hold_after && !release_hold[LOCAL]) continue;
        chosen    = 1;
        rx_valid <= 1;
        rx_head  <= (position[lane] == 0);
        rx_tail  <= (position[lane] == item.length - 1);
        rx_class <= lane[0];
        rx_data  <= sent_flit(item.id, position[lane]);
        if (position[lane] == 0) head_sent(item);
        credits[LOCAL][2 * lane]  = credits[LOCAL][2 * lane] - 1;
        buffered[LOCAL][2 * lane] = buffered[LOCAL][2 * lane] + 1;
        if (routed_to(item, LOCAL)) to_local[LOCAL][2 * lane]++;
        position[lane]            = position[lane] + 1;
        item.sent                 = position[lane];
        sent_flits[LOCAL]         = sent_flits[LOCAL] + 1;
        if (position[lane] == item.length) current[lane] = 0;
        next_class = (lane + 1) % 2;
      end
    end

    // Drain and return credits for the free slots
    for (int c = 0; c < 2; c++) begin
      if (occupancy[c] != 0 && !hold_drain[LOCAL][2 * c]) occupancy[c] = occupancy[c] - 1;
      tx_credit[c] <= 0;
      if (up && granted[c] + occupancy[c] < SLOTS) begin
        tx_credit[c] <= 1;
        granted[c] = granted[c] + 1;
      end
      if (credit_watch && granted[c] < fewest_credits[LOCAL][2 * c]) fewest_credits[LOCAL][2 * c] = granted[c];
      check_slots(LOCAL, 2 * c);
    end
  end

endmodule
