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

  // Read side
  input  logic                       grant,
  input  logic                       drop,
  output logic [$clog2(DEPTH)-1:0]   read_slot,
  output logic                       advance,
  output logic                       front_head,
  output logic                       front_tail,

  // VC allocation
  output logic                       va_request,
  output logic [2:0]                 va_port,
  output logic                       va_dateline,
  input  logic                       va_grant,
  input  logic                       contended,
  output logic                       release_vc,

  // Switch allocation
  output logic                       ready,
  output logic [NUM_PORTS-1:0]       hold_port,
  output logic                       hold_dateline,

  // Discard and flush
  output logic                       drop_candidate,
  output logic                       discard_head,
  output logic                       flush,
  input  logic [NUM_PORTS-1:0]       link_down,
  input  logic [NUM_PORTS-1:0]       link_reset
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
  logic                  inherit;
  logic                  inherit_next;
  logic                  drop_route;
  logic                  packet_end;
  logic                  head_usable;

  logic [5:0]            tail_entry;
  logic [5:0]            next_entry;
  logic                  tail_present;
  logic                  next_written;
  logic                  next_present;
  logic [NUM_PORTS-1:0]  next_port;
  logic                  next_same;
  logic [NUM_PORTS-1:0]  write_onehot;
  logic                  late_inherit;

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

  assign advance    = grant | drop;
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

  assign front_head = window[0][HEAD];
  assign front_tail = window[0][TAIL];

  // ==========================================================================
  // Packet state
  // ==========================================================================

  assign packet_end  = grant & window[0][TAIL];
  assign head_usable = window[0][HEAD] & (window[0][PORT_LSB+:3] != PORT_DISCARD) &
                       ~|(port_onehot(window[0][PORT_LSB+:3]) & link_down);

  assign va_request  = (state == IDLE) & has_one & head_usable;
  assign va_port     = window[0][PORT_LSB+:3];
  assign va_dateline = window[0][DATELINE];

  assign release_vc  = (state == ACTIVE) & packet_end & ~inherit & ~late_inherit;
  assign flush       = (state == ACTIVE) & ~release_vc & (|(hold_port & link_reset));

  // The flit granted last cycle is still counted, so the next one needs two
  assign ready = (state == ACTIVE) &
                 (grant ? (has_two & (~window[0][TAIL] | inherit)) : has_one);

  assign drop_candidate = (state == DROP) & has_one;
  assign discard_head   = window[0][HEAD] & drop_route;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (va_grant) begin
          state_next = ACTIVE;
        end else if (has_one & ~head_usable) begin
          state_next = DROP;
        end
      end
      ACTIVE: begin
        if (flush) begin
          state_next = DROP;
        end else if (release_vc) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (drop & front_tail) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      hold_port     <= '0;
      hold_dateline <= 1'b0;
      drop_route    <= 1'b0;
      inherit       <= 1'b0;
    end else begin
      state   <= state_next;
      inherit <= inherit_next;
      if (va_grant) begin
        hold_port     <= port_onehot(window[0][PORT_LSB+:3]);
        hold_dateline <= window[0][DATELINE];
      end
      if ((state != DROP) && (state_next == DROP)) begin
        drop_route <= (state == IDLE);
      end
    end
  end

  // ==========================================================================
  // VC inheritance
  // ==========================================================================

  // Decided one cycle ahead for the tail at the front. The packet behind it
  // keeps the output VC when it goes to the same VC and no other input VC
  // asked for that VC in this cycle.
  assign tail_entry   = grant ? window[1] : window[0];
  assign tail_present = grant ? has_two : has_one;
  assign next_written = write_valid & (grant ? (count == COUNT_BITS'(2)) : (count == COUNT_BITS'(1)));
  assign next_entry   = next_written ? write_entry : (grant ? window[2] : window[1]);
  assign next_present = next_written | (grant ? has_three : has_two);
  assign next_port    = port_onehot(next_entry[PORT_LSB+:3]);
  assign next_same    = (|(next_port & hold_port & ~link_down)) &
                        (next_port[PORT_LOCAL] | (next_entry[DATELINE] == hold_dateline));

  assign inherit_next = (state == ACTIVE) & tail_present & tail_entry[TAIL] &
                        next_present & next_entry[HEAD] & next_same & ~contended;

  // A head written in the cycle after its tail's grant, with nothing else
  // queued, still keeps the VC. Without this a one-cycle gap in the arrivals
  // costs two cycles of VC allocation, and a local port that runs on few
  // credits never gets back to one flit per cycle.
  assign write_onehot = port_onehot(write_port);
  assign late_inherit = packet_end & write_valid & write_head & (count == COUNT_BITS'(1)) &
                        (|(write_onehot & hold_port & ~link_down)) &
                        (write_onehot[PORT_LOCAL] | (write_dateline == hold_dateline)) & ~contended;

endmodule
