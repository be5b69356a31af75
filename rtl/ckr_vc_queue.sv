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
  output logic [2:0]                 va_port,
  output logic                       va_dateline,
  output logic                       va_pending,
  input  logic                       va_grant,
  input  logic                       contended,
  output logic                       release_vc,
  output logic                       late_release,
  output logic                       inherit_start,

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
  logic                  head_usable;
  logic                  started;
  logic                  moved;

  logic                  open;
  logic                  open_written;
  logic                  last_marked;
  logic                  tail_due;
  logic                  tail_due_next;
  logic                  tail_after;

  logic                  inherit;
  logic                  inherit_wait;
  logic                  inherit_now;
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
  assign head_usable = window[0][HEAD] & (window[0][PORT_LSB+:3] != PORT_DISCARD);

  assign va_request  = ((state == IDLE) | late_wait) & has_one & head_usable;
  assign va_pending  = late_wait;
  assign va_port     = window[0][PORT_LSB+:3];
  assign va_dateline = window[0][DATELINE];

  // A head written with the tail's grant may still keep the VC
  assign late_start = (state == ACTIVE) & packet_end & ~tail_due & write_valid & write_head &
                      (count == COUNT_BITS'(1)) & ~contended & ~hold_lost;

  assign release_vc    = ((state == ACTIVE) & packet_end & ~inherit_now & ~late_start) | late_release;
  assign inherit_start = ((state == ACTIVE) & packet_end & inherit_now) | late_keep;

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
  // Grant and a pending late decision never meet.
  always_comb begin
    if (!grant) begin
      ready = has_one | tail_due;
    end else if (tail_due) begin
      ready = 1'b0;
    end else if (tail_after) begin
      ready = 1'b1;
    end else begin
      ready = has_two & (~window[0][TAIL] | inherit_now);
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
      if (drop & (front_tail | tail_after)) begin
        state_next = IDLE;
      end else begin
        state_next = DROP;
      end
    end else begin
      if (flush) begin
        state_next = DROP;
      end else if (release_vc) begin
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
      if (va_grant) begin
        hold_port     <= port_onehot(window[0][PORT_LSB+:3]);
        hold_dateline <= window[0][DATELINE];
      end
      if (late_start) begin
        drop_route <= 1'b0;
        drop_lost  <= 1'b0;
      end else if (!dropping && (state_next == DROP)) begin
        drop_route <= idle & ~head_usable;
        drop_lost  <= idle & head_usable;
      end
      if (packet_end || va_grant) begin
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
  // now, ends the packet without inheritance.
  assign tail_entry   = moved ? window[1] : window[0];
  assign tail_present = moved ? has_two : has_one;
  assign next_written = write_valid & (moved ? (count == COUNT_BITS'(2)) : (count == COUNT_BITS'(1)));
  assign next_entry   = moved ? window[2] : window[1];
  assign next_present = moved ? has_three : has_two;

  assign inherit_next      = active & ~tail_due & ~tail_due_next & tail_present & tail_entry[TAIL] &
                             ~next_written & next_present & next_entry[HEAD] &
                             same_channel(next_entry, hold_port, hold_dateline) & ~contended;
  assign inherit_wait_next = active & ~tail_due & ~tail_due_next & tail_present & tail_entry[TAIL] &
                             next_written & write_head & ~contended;

endmodule
