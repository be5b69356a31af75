// ----------------------------------------------------------------------------
// ckr_output_unit.sv  Network output port with credit counters
// ----------------------------------------------------------------------------

module ckr_output_unit
  import ckr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_en,

  // Registered switch grant and the granted flits
  input  logic [NUM_PORTS-1:0]          grant_source,
  input  logic [NUM_PORTS-1:0]          source_head,
  input  logic [NUM_PORTS-1:0]          source_tail,
  input  logic [NUM_PORTS-1:0][1:0]     source_vc,
  input  logic [FLIT_WIDTH-1:0]         crossbar_data,

  // Link
  output logic                          tx_valid,
  output logic                          tx_head,
  output logic                          tx_tail,
  output logic [1:0]                    tx_vc,
  output logic [FLIT_WIDTH-1:0]         tx_data,
  input  logic [LINK_VCS-1:0]           tx_credit,
  input  logic                          link_up,
  input  logic                          link_fall,

  // Switch allocation and link power
  output logic [LINK_VCS-1:0]           credit_one,
  output logic [LINK_VCS-1:0]           credit_two,
  output logic                          credits_full,
  output logic                          leaving_empty,
  output logic                          flit_sent,
  output logic [1:0]                    tail_dropped
);

  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  logic                                 granted;
  logic                                 select_head;
  logic                                 select_tail;
  logic [1:0]                           select_vc;
  logic                                 switch_valid;
  logic                                 switch_head;
  logic                                 switch_tail;
  logic [1:0]                           switch_vc;
  logic                                 leaving_clk;

  logic [LINK_VCS-1:0]                  credit_seen;
  logic                                 fall_last;
  logic [LINK_VCS-1:0][COUNT_BITS-1:0]  credits;
  logic [LINK_VCS-1:0][COUNT_BITS-1:0]  credits_next;
  logic [LINK_VCS-1:0][COUNT_BITS-1:0]  credits_taken;
  logic [LINK_VCS-1:0][COUNT_BITS-1:0]  credits_idle;
  logic [LINK_VCS-1:0]                  taken;

  // ==========================================================================
  // Granted flit
  // ==========================================================================

  always_comb begin
    select_head = 1'b0;
    select_tail = 1'b0;
    select_vc   = 2'd0;
    for (int s = 0; s < NUM_PORTS; s++) begin
      select_head = select_head | (grant_source[s] & source_head[s]);
      select_tail = select_tail | (grant_source[s] & source_tail[s]);
      select_vc   = select_vc | ({2{grant_source[s]}} & source_vc[s]);
    end
  end

  assign granted = |grant_source;

  // Neither stage loads while the sample of phy_active is low, which lasts
  // two cycles at least. That drops every flit granted from the edge before
  // the fall to the edge after it, so none reaches the pins in the new epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_valid <= 1'b0;
      tx_valid     <= 1'b0;
    end else begin
      switch_valid <= granted & link_up;
      tx_valid     <= switch_valid & link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_head <= 1'b0;
      switch_tail <= 1'b0;
      switch_vc   <= 2'd0;
      tx_head     <= 1'b0;
      tx_tail     <= 1'b0;
      tx_vc       <= 2'd0;
    end else begin
      if (granted) begin
        switch_head <= select_head;
        switch_tail <= select_tail;
        switch_vc   <= select_vc;
      end
      if (switch_valid) begin
        tx_head <= switch_head;
        tx_tail <= switch_tail;
        tx_vc   <= switch_vc;
      end
    end
  end

  // ==========================================================================
  // Leaving register
  // ==========================================================================

  ckr_clock_gate u_leaving_gate (
    .clk     (clk),
    .en      (switch_valid),
    .test_en (test_en),
    .gclk    (leaving_clk)
  );

  always_ff @(posedge leaving_clk) begin
    if (switch_valid) begin
      tx_data <= crossbar_data;
    end
  end

  assign flit_sent     = tx_valid;

  // A tail dropped at a fall ends a packet that no VC queue flushes, so the
  // packet is counted here, in the granted and in the traversal stage.
  assign tail_dropped = {switch_valid & switch_tail, granted & select_tail} & {2{~link_up}};
  assign leaving_empty = ~tx_valid & ~switch_valid & ~granted;

  // ==========================================================================
  // Credit counters
  // ==========================================================================

  // Every fall of phy_active empties the counters. Credits that reach the
  // pins in the cycle of the fall or the one before belong to the old link
  // and are ignored. The grant settles late, so the counts for a taken and an
  // untaken flit are both prepared.
  always_comb begin
    for (int v = 0; v < LINK_VCS; v++) begin
      logic returned;
      returned         = credit_seen[v] & ~fall_last;
      taken[v]         = granted & (select_vc == 2'(v));
      credits_taken[v] = returned ? credits[v] : credits[v] - 1'b1;
      credits_idle[v]  = (returned & (credits[v] != COUNT_BITS'(BUFFER_DEPTH))) ? credits[v] + 1'b1 : credits[v];
      if (link_fall) begin
        credits_taken[v] = '0;
        credits_idle[v]  = '0;
      end
      credits_next[v] = taken[v] ? credits_taken[v] : credits_idle[v];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen  <= '0;
      fall_last    <= 1'b0;
      credits      <= '0;
      credit_one   <= '0;
      credit_two   <= '0;
      credits_full <= 1'b0;
    end else begin
      credit_seen  <= tx_credit;
      fall_last    <= link_fall;
      credits      <= credits_next;
      credits_full <= 1'b1;
      for (int v = 0; v < LINK_VCS; v++) begin
        if (taken[v]) begin
          credit_one[v] <= credits_taken[v] >= COUNT_BITS'(1);
          credit_two[v] <= credits_taken[v] >= COUNT_BITS'(2);
          if (credits_taken[v] != COUNT_BITS'(BUFFER_DEPTH)) begin
            credits_full <= 1'b0;
          end
        end else begin
          credit_one[v] <= credits_idle[v] >= COUNT_BITS'(1);
          credit_two[v] <= credits_idle[v] >= COUNT_BITS'(2);
          if (credits_idle[v] != COUNT_BITS'(BUFFER_DEPTH)) begin
            credits_full <= 1'b0;
          end
        end
      end
    end
  end

endmodule
