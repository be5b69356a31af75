// ----------------------------------------------------------------------------
// ckr_vc_queue.sv  Queue control and packet state of one VC
// ----------------------------------------------------------------------------

module ckr_vc_queue
  import ckr_pkg::*;
#(
  parameter int DEPTH = BUFFER_DEPTH
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,

  // Write side
  input  logic                       write_valid,
  input  logic                       write_head,
  input  logic                       write_tail,
  input  logic [2:0]                 write_port,
  input  logic                       write_dateline,
  output logic [$clog2(DEPTH)-1:0]   write_slot,
  output logic [$clog2(DEPTH+1)-1:0] count,
  input  logic                       close,
  output logic                       closed,

  // Read side
  input  logic                       grant,
  input  logic                       drop,
  output logic [$clog2(DEPTH)-1:0]   read_slot,
  output logic                       advance,
  output logic                       front_head,
  output logic                       front_tail,
  output logic                       generated,

  // VC allocation
  output logic                       va_request,
  output logic [NUM_PORTS-1:0]       va_port,
  output logic                       va_dateline,
  output logic                       va_pending,
  input  logic                       va_grant,
  input  logic                       contended,
  output logic                       release_vc,
  output logic                       leaving,
  output logic                       late_release,
  output logic                       inherit_start,

  // Output VC of the packet behind
  output logic [NUM_PORTS-1:0]       next_port,
  output logic                       next_dateline,
  output logic                       next_follows,
  output logic                       next_return,
  input  logic                       next_contended,

  // Switch allocation
  output logic                       ready,
  output logic [NUM_PORTS-1:0]       hold_port,
  output logic                       hold_dateline,

  // Discard and flush
  output logic                       drop_candidate,
  output logic                       discard_head,
  output logic                       flush,
  input  logic [NUM_PORTS-1:0]       link_fall,

  // Lost links
  input  logic [NUM_PORTS-1:0]       lost,
  output logic                       lost_head
);

  localparam int SLOT_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Entry fields
  localparam int DATELINE = 0;
  localparam int PORT_LSB = 1;
  localparam int TAIL     = 4;
  localparam int HEAD     = 5;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DROP   = 2'd2;

  logic [5:0]            entry [DEPTH];
  logic [5:0]            write_entry;
  logic [5:0]            refill;
  logic                  array_clk;

  logic [2:0][5:0]       window;
  logic [2:0][5:0]       window_shifted;
  logic [2:0][5:0]       window_next;
  logic [2:0]            lands;

  logic [SLOT_BITS-1:0]  ahead_slot;
  logic [COUNT_BITS-1:0] count_next;
  logic                  has_one;
  logic                  has_two;
  logic                  has_three;

  logic [1:0]            state;
  logic [1:0]            state_next;
  logic                  idle;
  logic                  active;
  logic                  dropping;
  logic                  drop_route;
  logic                  drop_lost;
  logic                  hold_lost;
  logic                  front_lost;
  logic                  lost_stop;
  logic                  packet_end;
  logic                  drop_end;
  logic                  head_usable;
  logic                  started;
  logic                  moved;

  logic                  next_valid;
  logic [NUM_PORTS-1:0]  next_held;
  logic                  next_valid_next;
  logic                  next_lost;
  logic                  next_go;
  logic                  handover;
  logic                  grant_current;
  logic                  grant_next;
  logic [NUM_PORTS-1:0]  candidate_port;
  logic                  candidate_dateline;
  logic                  early_front;
  logic                  early_second;
  logic                  early_third;
  logic                  early_at_grant;
  logic                  early_inherit;
  logic                  early_request;
  logic                  front_leaves;
  logic                  stays_active;
  logic                  active_kept;
  logic                  active_taken;
  logic                  next_kept;
  logic                  next_taken;
  logic                  early_slots;
  logic                  third_alone;
  logic                  third_behind;
  logic                  third_inherit;
  logic                  second_taken;
  logic                  third_taken;
  logic                  second_kept;
  logic                  third_kept;
  logic [NUM_PORTS-1:0]  tail_port;
  logic                  tail_dateline;
  logic                  tail_contended;

  logic                  open;
  logic                  open_written;
  logic                  last_marked;
  logic                  tail_due;
  logic                  tail_due_next;
  logic                  tail_after;

  logic                  inherit;
  logic                  inherit_wait;
  logic                  inherit_now;
  logic                  inherit_match;
  logic                  inherit_next;
  logic                  inherit_wait_next;
  logic                  late_start;
  logic                  late_wait;
  logic                  late_keep;
  logic                  front_same;
  logic                  second_same;

  logic [5:0]            tail_entry;
  logic [5:0]            next_entry;
  logic                  tail_present;
  logic                  next_written;
  logic                  next_present;

  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  function automatic logic [NUM_PORTS-1:0] port_onehot(input logic [2:0] port);
    logic [NUM_PORTS-1:0] onehot;
    for (int p = 0; p < NUM_PORTS; p++) begin
      onehot[p] = (port == 3'(p));
    end
    return onehot;
  endfunction

  // Entry goes to the held output VC
  function automatic logic same_channel(input logic [5:0] fields, input logic [NUM_PORTS-1:0] port,
                                        input logic dateline);
    logic [NUM_PORTS-1:0] onehot;
    onehot = port_onehot(fields[PORT_LSB+:3]);
    return (|(onehot & port)) & (onehot[PORT_LOCAL] | (fields[DATELINE] == dateline));
  endfunction

  // ==========================================================================
  // Side array
  // ==========================================================================

  assign write_entry = {write_head, write_tail, write_port, write_dateline};

  ckr_clock_gate u_array_gate (
    .clk     (clk),
    .en      (write_valid),
    .test_en (test_en),
    .gclk    (array_clk)
  );

  always_ff @(posedge array_clk) begin
    if (write_valid) begin
      entry[write_slot] <= write_entry;
    end
  end

  assign refill = entry[ahead_slot];

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  // A generated tail at the front leaves no slot behind
  assign advance    = (grant | drop) & ~tail_due;
  assign moved      = grant & ~tail_due;
  assign count_next = count + COUNT_BITS'(write_valid) - COUNT_BITS'(advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      ahead_slot <= SLOT_BITS'(3);
      count      <= '0;
      has_one    <= 1'b0;
      has_two    <= 1'b0;
      has_three  <= 1'b0;
    end else begin
      if (write_valid) begin
        write_slot <= slot_after(write_slot);
      end
      if (advance) begin
        read_slot  <= slot_after(read_slot);
        ahead_slot <= slot_after(ahead_slot);
      end
      count     <= count_next;
      has_one   <= count_next >= COUNT_BITS'(1);
      has_two   <= count_next >= COUNT_BITS'(2);
      has_three <= count_next >= COUNT_BITS'(3);
    end
  end

  // ==========================================================================
  // Window of the first three entries
  // ==========================================================================

  // A flit written this cycle goes straight into its window slot, so the
  // window never waits for the array.
  assign window_shifted[0] = advance ? window[1] : window[0];
  assign window_shifted[1] = advance ? window[2] : window[1];
  assign window_shifted[2] = advance ? refill : window[2];

  for (genvar j = 0; j < 3; j++) begin : g_window
    assign lands[j]       = write_valid & (advance ? (count == COUNT_BITS'(j + 1)) : (count == COUNT_BITS'(j)));
    assign window_next[j] = lands[j] ? write_entry : window_shifted[j];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window_next;
    end
  end

  // ==========================================================================
  // Generated tails
  // ==========================================================================

  // A fall of the input's link closes the worm being received. Its tail is
  // not stored. A worm in the queue whose next entry is a head was closed in
  // this way, and so is the last entry when last_marked is set. Once the
  // closed worm's last flit is granted, the front is a generated tail until
  // that is granted too. A worm that is dropped ends at its last flit.
  assign open_written = write_valid ? ~write_tail : open;
  assign closed       = close & open_written;
  assign tail_after   = ~window[0][TAIL] & (has_two ? window[1][HEAD] : last_marked);

  assign tail_due_next = tail_due ? ~(grant | drop)
                                  : (moved & tail_after) | (closed & (count_next == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open        <= 1'b0;
      last_marked <= 1'b0;
      tail_due    <= 1'b0;
    end else begin
      open        <= open_written & ~close;
      last_marked <= (count_next != '0) & (closed | (last_marked & ~write_valid));
      tail_due    <= tail_due_next;
    end
  end

  assign front_head = ~tail_due & window[0][HEAD];
  assign front_tail = tail_due | window[0][TAIL];
  assign generated  = tail_due;

  // ==========================================================================
  // Late decisions
  // ==========================================================================

  // The route of a head is registered with the head, so an inheritance that
  // depends on a head written in this cycle is settled in the next one from
  // the window. Until then the VC is kept, and the allocator masks the
  // head's request for it and frees it at once on a mismatch.
  assign front_same  = same_channel(window[0], hold_port, hold_dateline);
  assign second_same = same_channel(window[1], hold_port, hold_dateline);

  assign late_keep    = late_wait & front_same & ~hold_lost;
  assign late_release = late_wait & ~late_keep;
  assign inherit_now  = (inherit | (inherit_wait & second_same)) & ~hold_lost;

  // Effective state
  assign idle     = (state == IDLE) | late_release;
  assign dropping = (state == DROP);
  assign active   = (state == ACTIVE) & ~late_release;

  // ==========================================================================
  // Packet state
  // ==========================================================================

  assign packet_end  = grant & front_tail;
  assign drop_end    = dropping & drop & (front_tail | tail_after);
  assign head_usable = window[0][HEAD] & (window[0][PORT_LSB+:3] != PORT_DISCARD);

  // A head behind the packet at the front asks for its VC early, from the
  // second or third window slot. Which slot is chosen a cycle ahead. A head
  // behind a packet that already holds its next VC, or behind a one-flit
  // packet that inherits the front VC, asks only while the front tail is
  // granted. The allocator masks both held VCs for these requests, so a
  // head that can inherit waits for the tail instead.
  assign early_request = ~early_front & (~early_at_grant | (grant & ~next_return)) &
                         (~early_inherit | (grant & inherit_now));

  assign va_request  = (((state == IDLE) | late_wait) & has_one & head_usable) | early_request;
  assign va_pending  = late_wait | early_second | (early_third & ~early_at_grant);

  // The port goes out decoded, and each slot is decoded before the select,
  // so the select adds no gate to the allocator's compare.
  assign candidate_port     = ({NUM_PORTS{early_front}} & port_onehot(window[0][PORT_LSB+:3])) |
                              ({NUM_PORTS{early_second}} & port_onehot(window[1][PORT_LSB+:3])) |
                              ({NUM_PORTS{early_third}} & port_onehot(window[2][PORT_LSB+:3]));
  assign candidate_dateline = (early_front & window[0][DATELINE]) | (early_second & window[1][DATELINE]) |
                              (early_third & window[2][DATELINE]);

  assign va_port     = candidate_port;
  assign va_dateline = candidate_dateline;

  // A head written with the tail's grant may still keep the VC
  assign late_start = (state == ACTIVE) & packet_end & ~tail_due & write_valid & write_head &
                      (count == COUNT_BITS'(1)) & ~contended & ~hold_lost;

  assign release_vc    = ((state == ACTIVE) & packet_end & ~inherit_now & ~late_start) | late_release;
  assign inherit_start = ((state == ACTIVE) & packet_end & inherit_now) | late_keep;

  // ==========================================================================
  // Next output VC
  // ==========================================================================

  // The packet behind the front one holds its VC until the front tail
  // leaves, or the front packet's drop ends, and then takes it over. It
  // gives the VC back in the cycle after another input VC asks for it or
  // after its link is lost. A head that wants the VC then never waits for a
  // packet stuck behind another, which would tie output VCs together in a
  // way that the datelines do not break.
  assign next_lost    = |(next_port & lost);
  assign next_go      = next_valid & ~next_return & ~next_lost;
  assign next_follows = next_valid & front_tail;
  assign front_leaves = (state == ACTIVE) & packet_end & ~inherit_now;
  assign handover     = next_valid & ~next_return & (((state == ACTIVE) & packet_end) | drop_end);

  // A tail that leaves with a packet behind it releases its VC for certain,
  // so the allocator can grant the VC again in the same cycle.
  assign leaving = front_leaves & has_two;

  // An early grant made as the front tail leaves is taken at once. A late
  // decision needs the front packet alone in the queue, so it never meets
  // an early grant and is left out here, off the contention path.
  assign grant_current = va_grant & (idle | (front_leaves & ~next_valid));
  assign grant_next    = va_grant & ~grant_current;

  assign next_valid_next = grant_next | next_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid    <= 1'b0;
      next_held     <= '0;
      next_dateline <= 1'b0;
      next_return   <= 1'b0;
    end else begin
      next_valid  <= next_valid_next;
      next_return <= next_valid & ~handover & ~next_return & (next_contended | next_lost);
      if (grant_next) begin
        next_held     <= candidate_port;
        next_dateline <= candidate_dateline;
      end
    end
  end

  assign next_port = next_held & {NUM_PORTS{next_valid}};

  // ==========================================================================
  // Early VC requests
  // ==========================================================================

  // Set for the next cycle from the window as it will be. The second slot
  // asks when the front is the tail, the third when the second is, or when
  // the front tail is followed by a one-flit packet that holds its VC or
  // can inherit the front one. A generated tail stops them. The VC grant
  // settles late, so both outcomes are prepared and the grant only picks
  // one. A late decision leaves a single entry, which asks for nothing
  // early, so it is left out too.
  assign stays_active  = (state == ACTIVE) & ~late_release & ~flush & (~front_leaves | handover);
  assign active_kept   = dropping ? handover & drop_end : stays_active;
  assign active_taken  = idle | ((state == ACTIVE) & ~flush);
  assign next_kept     = next_valid & ~handover & ~next_return;
  assign next_taken    = ~idle & ~(front_leaves & ~next_valid) | next_kept;

  assign early_slots   = ~tail_due_next & window_next[0][TAIL] & (count_next >= COUNT_BITS'(2)) &
                         window_next[1][HEAD];
  assign third_alone   = ~tail_due_next & (count_next >= COUNT_BITS'(3)) & window_next[2][HEAD] &
                         window_next[1][TAIL] & ~window_next[0][TAIL] & ~window_next[1][HEAD];
  assign third_behind  = ~tail_due_next & (count_next >= COUNT_BITS'(3)) & window_next[2][HEAD] &
                         window_next[1][TAIL] & window_next[0][TAIL];
  assign third_inherit = inherit_match & next_entry[TAIL] & (count_next >= COUNT_BITS'(3)) &
                         window_next[2][HEAD];

  assign second_taken = active_taken & ~next_taken & early_slots;
  assign third_taken  = active_taken & (next_taken ? third_behind : third_alone);
  assign second_kept  = active_kept & ~next_kept & early_slots & ~third_inherit;
  assign third_kept   = active_kept & (next_kept ? third_behind : (third_alone | third_inherit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_front    <= 1'b1;
      early_second   <= 1'b0;
      early_third    <= 1'b0;
      early_at_grant <= 1'b0;
      early_inherit  <= 1'b0;
    end else if (va_grant) begin
      early_front    <= ~second_taken & ~third_taken;
      early_second   <= second_taken;
      early_third    <= third_taken;
      early_at_grant <= next_taken;
      early_inherit  <= 1'b0;
    end else begin
      early_front    <= ~second_kept & ~third_kept;
      early_second   <= second_kept;
      early_third    <= third_kept;
      early_at_grant <= next_kept;
      early_inherit  <= active_kept & ~next_kept & third_inherit;
    end
  end

  // ==========================================================================
  // Lost links
  // ==========================================================================

  // A lost link takes no packet that has not started on it. The switch
  // allocator does not see the lost bits, so such a packet stops asking for
  // the switch in the cycle in which it is dropped.
  assign hold_lost  = |(hold_port & lost);
  assign front_lost = |(port_onehot(window[0][PORT_LSB+:3]) & lost);
  assign lost_stop  = hold_lost & ~started;
  assign lost_head  = front_head & drop_lost;

  // A packet that has sent nothing keeps its VC through a fall of the held
  // link and waits for the link, unless the link is lost. The others are
  // dropped to their tails.
  assign flush = active & ~packet_end &
                 (((started | grant) & (|(hold_port & link_fall))) | (lost_stop & ~grant));

  // The flit granted last cycle is still counted, so the next one needs two.
  // A generated tail needs no slot, and no packet inherits the VC after it.
  // Grant and a pending late decision never meet. The packet behind a
  // granted tail goes on at once with its own VC.
  always_comb begin
    if (!grant) begin
      ready = has_one | tail_due;
    end else if (tail_due) begin
      ready = 1'b0;
    end else if (tail_after) begin
      ready = 1'b1;
    end else begin
      ready = has_two & (~window[0][TAIL] | inherit_now | next_go);
    end
    ready = ((state == ACTIVE) & ~late_wait & ~lost_stop & ready) | (late_keep & has_one);
  end

  assign drop_candidate = dropping & (has_one | tail_due);
  assign discard_head   = front_head & drop_route;

  always_comb begin
    state_next = ACTIVE;
    if (idle) begin
      if (va_grant) begin
        state_next = ACTIVE;
      end else if (has_one & (~head_usable | front_lost)) begin
        state_next = DROP;
      end else begin
        state_next = IDLE;
      end
    end else if (dropping) begin
      if (drop_end) begin
        state_next = handover ? ACTIVE : IDLE;
      end else begin
        state_next = DROP;
      end
    end else begin
      if (flush) begin
        state_next = DROP;
      end else if (release_vc && !handover && !va_grant) begin
        state_next = IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      hold_port     <= '0;
      hold_dateline <= 1'b0;
      drop_route    <= 1'b0;
      drop_lost     <= 1'b0;
      started       <= 1'b0;
      inherit       <= 1'b0;
      inherit_wait  <= 1'b0;
      late_wait     <= 1'b0;
    end else begin
      state        <= state_next;
      inherit      <= inherit_next;
      inherit_wait <= inherit_wait_next;
      late_wait    <= late_start;
      if (grant_current) begin
        hold_port     <= candidate_port;
        hold_dateline <= candidate_dateline;
      end else if (handover) begin
        hold_port     <= next_port;
        hold_dateline <= next_dateline;
      end
      if (late_start) begin
        drop_route <= 1'b0;
        drop_lost  <= 1'b0;
      end else if (!dropping && (state_next == DROP)) begin
        drop_route <= idle & ~head_usable;
        drop_lost  <= idle & head_usable;
      end
      if (packet_end || grant_current || handover) begin
        started <= 1'b0;
      end else if (grant) begin
        started <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // VC inheritance
  // ==========================================================================

  // Decided one cycle ahead for the tail at the front. The packet behind it
  // keeps the output VC when it goes to the same VC and no other input VC
  // asked for that VC in this cycle. A head written in this cycle is checked
  // in the next one. A generated tail at the front next cycle, or one granted
  // now, ends the packet without inheritance. At a handover the tail at the
  // front next cycle is that of the packet taking over.
  assign tail_port      = handover ? next_port : hold_port;
  assign tail_dateline  = handover ? next_dateline : hold_dateline;
  assign tail_contended = handover ? next_contended : contended;

  assign tail_entry   = moved ? window[1] : window[0];
  assign tail_present = moved ? has_two : has_one;
  assign next_written = write_valid & (moved ? (count == COUNT_BITS'(2)) : (count == COUNT_BITS'(1)));
  assign next_entry   = moved ? window[2] : window[1];
  assign next_present = moved ? has_three : has_two;

  assign inherit_match     = active & ~tail_due & ~tail_due_next & tail_present & tail_entry[TAIL] &
                             ~next_written & next_present & next_entry[HEAD] &
                             same_channel(next_entry, tail_port, tail_dateline);
  assign inherit_next      = inherit_match & ~tail_contended;
  assign inherit_wait_next = active & ~tail_due & ~tail_due_next & tail_present & tail_entry[TAIL] &
                             next_written & write_head & ~tail_contended;

endmodule
