// ----------------------------------------------------------------------------
// ckr_ejection_unit.sv  Local ejection FIFOs toward the NoC
// ----------------------------------------------------------------------------

module ckr_ejection_unit
  import ckr_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_en,

  // Registered switch grant and the granted flits
  input  logic [NUM_PORTS-1:0]          grant_source,
  input  logic [NUM_PORTS-1:0]          source_head,
  input  logic [NUM_PORTS-1:0]          source_tail,
  input  logic [NUM_PORTS-1:0][1:0]     source_vc,
  input  logic [FLIT_WIDTH-1:0]         crossbar_data,

  // NoC side
  output logic                          tx_valid,
  output logic                          tx_head,
  output logic                          tx_tail,
  output logic                          tx_class,
  output logic [FLIT_WIDTH-1:0]         tx_data,
  input  logic [LOCAL_VCS-1:0]          tx_credit,
  input  logic                          link_up,

  // Switch allocation
  output logic [LOCAL_VCS-1:0]          credit_one,
  output logic [LOCAL_VCS-1:0]          credit_two,
  output logic                          flit_sent,
  output logic                          flushed
);

  localparam int SLOT_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int NOC_BITS   = 4;

  logic [NUM_PORTS-1:0]                 source_class;
  logic                                 granted;
  logic                                 select_head;
  logic                                 select_tail;
  logic                                 select_class;
  logic                                 switch_valid;
  logic                                 switch_head;
  logic                                 switch_tail;
  logic                                 switch_class;

  logic [LOCAL_VCS-1:0]                 write_class;
  logic [LOCAL_VCS-1:0][SLOT_BITS-1:0]  write_slot;
  logic [LOCAL_VCS-1:0][SLOT_BITS-1:0]  read_slot;
  logic [LOCAL_VCS-1:0][COUNT_BITS-1:0] count;
  logic [LOCAL_VCS-1:0][COUNT_BITS-1:0] free;
  logic [LOCAL_VCS-1:0][COUNT_BITS-1:0] free_next;
  logic [LOCAL_VCS-1:0]                 taken;

  logic [LOCAL_VCS-1:0][DEPTH-1:0][FLIT_WIDTH-1:0] fifo_data;
  logic [LOCAL_VCS-1:0][DEPTH-1:0]      fifo_head;
  logic [LOCAL_VCS-1:0][DEPTH-1:0]      fifo_tail;
  logic [LOCAL_VCS-1:0][FLIT_WIDTH-1:0] front_data;
  logic [LOCAL_VCS-1:0]                 front_head;
  logic [LOCAL_VCS-1:0]                 front_tail;

  logic [LOCAL_VCS-1:0]                 credit_seen;
  logic [LOCAL_VCS-1:0][NOC_BITS-1:0]   noc_credits;
  logic [LOCAL_VCS-1:0]                 can_send;
  logic [LOCAL_VCS-1:0]                 pop;
  logic [LOCAL_VCS-1:0]                 spend;
  logic                                 sending;
  logic                                 pop_class;
  logic                                 tx_clk;

  logic                                 up_last;
  logic                                 fall;
  logic [LOCAL_VCS-1:0]                 leaving;
  logic [LOCAL_VCS-1:0]                 cut;
  logic [LOCAL_VCS-1:0]                 cut_now;
  logic [1:0]                           flush_pending;
  logic [2:0]                           flush_total;

  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // ==========================================================================
  // Granted flit
  // ==========================================================================

  for (genvar s = 0; s < NUM_PORTS; s++) begin : g_source
    assign source_class[s] = source_vc[s][1];
  end

  assign select_head  = |(grant_source & source_head);
  assign select_tail  = |(grant_source & source_tail);
  assign select_class = |(grant_source & source_class);

  assign granted = |grant_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_valid <= 1'b0;
      switch_head  <= 1'b0;
      switch_tail  <= 1'b0;
      switch_class <= 1'b0;
    end else begin
      switch_valid <= granted;
      if (granted) begin
        switch_head  <= select_head;
        switch_tail  <= select_tail;
        switch_class <= select_class;
      end
    end
  end

  // ==========================================================================
  // FIFOs
  // ==========================================================================

  // The crossbar output is written straight into the FIFO entry
  always_comb begin
    for (int c = 0; c < LOCAL_VCS; c++) begin
      write_class[c] = switch_valid & (switch_class == 1'(c));
    end
  end

  for (genvar c = 0; c < LOCAL_VCS; c++) begin : g_class
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic                  entry_write;
      logic                  entry_clk;
      logic [FLIT_WIDTH-1:0] slot_data;
      logic                  slot_head;
      logic                  slot_tail;

      assign entry_write = write_class[c] & (write_slot[c] == SLOT_BITS'(k));

      ckr_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (entry_write),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (entry_write) begin
          slot_data <= crossbar_data;
          slot_head <= switch_head;
          slot_tail <= switch_tail;
        end
      end

      assign fifo_data[c][k] = slot_data;
      assign fifo_head[c][k] = slot_head;
      assign fifo_tail[c][k] = slot_tail;
    end

    assign front_data[c] = fifo_data[c][read_slot[c]];
    assign front_head[c] = fifo_head[c][read_slot[c]];
    assign front_tail[c] = fifo_tail[c][read_slot[c]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      count      <= '0;
    end else begin
      for (int c = 0; c < LOCAL_VCS; c++) begin
        if (write_class[c]) begin
          write_slot[c] <= slot_after(write_slot[c]);
        end
        if (pop[c]) begin
          read_slot[c] <= slot_after(read_slot[c]);
        end
        count[c] <= count[c] + COUNT_BITS'(write_class[c]) - COUNT_BITS'(pop[c]);
      end
    end
  end

  // ==========================================================================
  // Free slots as switch credits
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < LOCAL_VCS; c++) begin
      taken[c]     = granted & (select_class == 1'(c));
      free_next[c] = free[c] - COUNT_BITS'(taken[c]) + COUNT_BITS'(pop[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free       <= {LOCAL_VCS{COUNT_BITS'(DEPTH)}};
      credit_one <= '1;
      credit_two <= '1;
    end else begin
      free <= free_next;
      for (int c = 0; c < LOCAL_VCS; c++) begin
        credit_one[c] <= free_next[c] >= COUNT_BITS'(1);
        credit_two[c] <= free_next[c] >= COUNT_BITS'(2);
      end
    end
  end

  // ==========================================================================
  // NoC credits
  // ==========================================================================

  // The bridge may hold at most 15 credits per class, and the counter
  // saturates there. The rest of a cut packet leaves without credits.
  always_comb begin
    for (int c = 0; c < LOCAL_VCS; c++) begin
      can_send[c] = (count[c] != '0) & (cut[c] | (link_up & (noc_credits[c] != '0)));
    end
  end

  ckr_rr_arbiter #(
    .WIDTH (LOCAL_VCS)
  ) u_pop_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (can_send),
    .advance (1'b1),
    .grant   (pop)
  );

  assign spend     = pop & ~cut;
  assign sending   = |spend;
  assign pop_class = pop[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= '0;
      noc_credits <= '0;
    end else begin
      credit_seen <= tx_credit;
      for (int c = 0; c < LOCAL_VCS; c++) begin
        if (~link_up) begin
          noc_credits[c] <= '0;
        end else if (credit_seen[c] & ~spend[c]) begin
          noc_credits[c] <= (noc_credits[c] == '1) ? noc_credits[c] : noc_credits[c] + 1'b1;
        end else if (~credit_seen[c] & spend[c]) begin
          noc_credits[c] <= noc_credits[c] - 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Ejection register
  // ==========================================================================

  ckr_clock_gate u_tx_gate (
    .clk     (clk),
    .en      (sending),
    .test_en (test_en),
    .gclk    (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (sending) begin
      tx_data <= front_data[pop_class];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_head  <= 1'b0;
      tx_tail  <= 1'b0;
      tx_class <= 1'b0;
    end else begin
      tx_valid <= sending;
      if (sending) begin
        tx_head  <= front_head[pop_class];
        tx_tail  <= front_tail[pop_class];
        tx_class <= pop_class;
      end
    end
  end

  // The pin is gated with UP, so a flit in the register at a fall never
  // reaches the bridge.
  assign flit_sent = tx_valid & link_up;

  // ==========================================================================
  // Local link epochs
  // ==========================================================================

  // A packet whose head has been popped is leaving. At a fall of UP the rest
  // of it is dropped from the FIFO up to its tail, and it is counted once.
  // A tail held back in the register at the fall ends its packet there and
  // is counted as well.
  assign fall = up_last & ~link_up;

  always_comb begin
    for (int c = 0; c < LOCAL_VCS; c++) begin
      cut_now[c] = fall & (leaving[c] | (tx_valid & tx_tail & (tx_class == 1'(c))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_last <= 1'b0;
      leaving <= '0;
      cut     <= '0;
    end else begin
      up_last <= link_up;
      for (int c = 0; c < LOCAL_VCS; c++) begin
        if (pop[c] & cut[c]) begin
          cut[c] <= ~front_tail[c];
        end else if (fall) begin
          cut[c] <= cut[c] | leaving[c];
        end
        if (fall) begin
          leaving[c] <= 1'b0;
        end else if (spend[c]) begin
          leaving[c] <= ~front_tail[c];
        end
      end
    end
  end

  // Both classes can be cut at once, and the counter takes one a cycle
  assign flush_total = 3'(flush_pending) + 3'($countones(cut_now));
  assign flushed     = flush_total != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= '0;
    end else begin
      flush_pending <= 2'(flush_total - 3'(flushed));
    end
  end

endmodule
