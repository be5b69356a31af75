// ----------------------------------------------------------------------------
// fourstate_tb.sv  Unknown-value check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and pins
  // --------------------------------------------------------------------------

  reg clk_core   = 0;
  reg clk_apb    = 0;
  reg rst_core_n = 1;
  reg rst_apb_n  = 1;

  always #0.470 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #5.0 clk_apb = ~clk_apb;
  end

  reg  [5:0]   rx_valid  = 6'h00;
  reg  [5:0]   rx_head   = 6'h00;
  reg  [5:0]   rx_tail   = 6'h00;
  reg  [11:0]  rx_vc     = 12'h000;
  reg  [127:0] rx_data   = 128'h0;
  wire [23:0]  rx_credit;
  wire [5:0]   tx_valid;
  wire [5:0]   tx_head;
  wire [5:0]   tx_tail;
  wire [11:0]  tx_vc;
  wire [127:0] tx_data [0:5];
  reg  [23:0]  tx_credit = 24'h0;
  wire [5:0]   sleep_req;
  wire [5:0]   wake_req;
  reg  [5:0]   phy_active = 6'h00;
  wire [5:0]   phy_active_in;

  reg          local_rx_valid  = 0;
  reg          local_rx_head   = 0;
  reg          local_rx_tail   = 0;
  reg          local_rx_class  = 0;
  reg  [127:0] local_rx_data   = 128'h0;
  wire [1:0]   local_rx_credit;
  wire         local_tx_valid;
  wire         local_tx_head;
  wire         local_tx_tail;
  wire         local_tx_class;
  wire [127:0] local_tx_data;
  reg  [1:0]   local_tx_credit = 2'b00;
  wire         local_router_ready;

  reg          apb_psel    = 0;
  reg          apb_penable = 0;
  reg          apb_pwrite  = 0;
  reg  [11:0]  apb_paddr   = 12'h000;
  reg  [31:0]  apb_pwdata  = 32'h0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  assign phy_active_in = phy_active;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  chilkat_rtr dut (
    .clk_core (clk_core), .clk_apb (clk_apb), .rst_core_n (rst_core_n), .rst_apb_n (rst_apb_n),
    .link_xp_rx_valid (rx_valid[0]), .link_xp_rx_head (rx_head[0]), .link_xp_rx_tail (rx_tail[0]),
    .link_xp_rx_vc (rx_vc[1:0]), .link_xp_rx_data (rx_data), .link_xp_rx_credit (rx_credit[3:0]),
    .link_xp_tx_valid (tx_valid[0]), .link_xp_tx_head (tx_head[0]), .link_xp_tx_tail (tx_tail[0]),
    .link_xp_tx_vc (tx_vc[1:0]), .link_xp_tx_data (tx_data[0]), .link_xp_tx_credit (tx_credit[3:0]),
    .link_xn_rx_valid (rx_valid[1]), .link_xn_rx_head (rx_head[1]), .link_xn_rx_tail (rx_tail[1]),
    .link_xn_rx_vc (rx_vc[3:2]), .link_xn_rx_data (rx_data), .link_xn_rx_credit (rx_credit[7:4]),
    .link_xn_tx_valid (tx_valid[1]), .link_xn_tx_head (tx_head[1]), .link_xn_tx_tail (tx_tail[1]),
    .link_xn_tx_vc (tx_vc[3:2]), .link_xn_tx_data (tx_data[1]), .link_xn_tx_credit (tx_credit[7:4]),
    .link_yp_rx_valid (rx_valid[2]), .link_yp_rx_head (rx_head[2]), .link_yp_rx_tail (rx_tail[2]),
    .link_yp_rx_vc (rx_vc[5:4]), .link_yp_rx_data (rx_data), .link_yp_rx_credit (rx_credit[11:8]),
    .link_yp_tx_valid (tx_valid[2]), .link_yp_tx_head (tx_head[2]), .link_yp_tx_tail (tx_tail[2]),
    .link_yp_tx_vc (tx_vc[5:4]), .link_yp_tx_data (tx_data[2]), .link_yp_tx_credit (tx_credit[11:8]),
    .link_yn_rx_valid (rx_valid[3]), .link_yn_rx_head (rx_head[3]), .link_yn_rx_tail (rx_tail[3]),
    .link_yn_rx_vc (rx_vc[7:6]), .link_yn_rx_data (rx_data), .link_yn_rx_credit (rx_credit[15:12]),
    .link_yn_tx_valid (tx_valid[3]), .link_yn_tx_head (tx_head[3]), .link_yn_tx_tail (tx_tail[3]),
    .link_yn_tx_vc (tx_vc[7:6]), .link_yn_tx_data (tx_data[3]), .link_yn_tx_credit (tx_credit[15:12]),
    .link_zp_rx_valid (rx_valid[4]), .link_zp_rx_head (rx_head[4]), .link_zp_rx_tail (rx_tail[4]),
    .link_zp_rx_vc (rx_vc[9:8]), .link_zp_rx_data (rx_data), .link_zp_rx_credit (rx_credit[19:16]),
    .link_zp_tx_valid (tx_valid[4]), .link_zp_tx_head (tx_head[4]), .link_zp_tx_tail (tx_tail[4]),
    .link_zp_tx_vc (tx_vc[9:8]), .link_zp_tx_data (tx_data[4]), .link_zp_tx_credit (tx_credit[19:16]),
    .link_zn_rx_valid (rx_valid[5]), .link_zn_rx_head (rx_head[5]), .link_zn_rx_tail (rx_tail[5]),
    .link_zn_rx_vc (rx_vc[11:10]), .link_zn_rx_data (rx_data), .link_zn_rx_credit (rx_credit[23:20]),
    .link_zn_tx_valid (tx_valid[5]), .link_zn_tx_head (tx_head[5]), .link_zn_tx_tail (tx_tail[5]),
    .link_zn_tx_vc (tx_vc[11:10]), .link_zn_tx_data (tx_data[5]), .link_zn_tx_credit (tx_credit[23:20]),
    .local_rx_valid (local_rx_valid), .local_rx_head (local_rx_head), .local_rx_tail (local_rx_tail),
    .local_rx_class (local_rx_class), .local_rx_data (local_rx_data), .local_rx_credit (local_rx_credit),
    .local_tx_valid (local_tx_valid), .local_tx_head (local_tx_head), .local_tx_tail (local_tx_tail),
    .local_tx_class (local_tx_class), .local_tx_data (local_tx_data), .local_tx_credit (local_tx_credit),
    .local_router_ready (local_router_ready), .local_bridge_ready (1'b1),
    .phy_xp_sleep_req (sleep_req[0]), .phy_xp_wake_req (wake_req[0]), .phy_xp_active (phy_active_in[0]),
    .phy_xn_sleep_req (sleep_req[1]), .phy_xn_wake_req (wake_req[1]), .phy_xn_active (phy_active_in[1]),
    .phy_yp_sleep_req (sleep_req[2]), .phy_yp_wake_req (wake_req[2]), .phy_yp_active (phy_active_in[2]),
    .phy_yn_sleep_req (sleep_req[3]), .phy_yn_wake_req (wake_req[3]), .phy_yn_active (phy_active_in[3]),
    .phy_zp_sleep_req (sleep_req[4]), .phy_zp_wake_req (wake_req[4]), .phy_zp_active (phy_active_in[4]),
    .phy_zn_sleep_req (sleep_req[5]), .phy_zn_wake_req (wake_req[5]), .phy_zn_active (phy_active_in[5]),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (16'h0000), .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Every output except the three data buses
  wire [69:0] core_controls = {rx_credit, tx_valid, tx_head, tx_tail, tx_vc, sleep_req, wake_req,
                               local_rx_credit, local_tx_valid, local_tx_head, local_tx_tail,
                               local_tx_class, local_router_ready, scan_out};
  wire [1:0]  apb_controls  = {apb_pready, apb_pslverr};

  reg core_checked = 0;
  reg apb_checked  = 0;

  always @(posedge clk_core) begin
    if (core_checked && ^core_controls === 1'bx) begin
      $display("FOURSTATE FAIL: unknown control output at %0t ns: credits %b valid %b head %b tail %b vc %b sleep %b wake %b local %b",
               $time, rx_credit, tx_valid, tx_head, tx_tail, tx_vc, sleep_req, wake_req,
               {local_rx_credit, local_tx_valid, local_tx_head, local_tx_tail, local_tx_class, local_router_ready});
      $fatal(1);
    end
  end

  always @(posedge clk_apb) begin
    if (apb_checked && ^apb_controls === 1'bx) begin
      $display("FOURSTATE FAIL: unknown APB control output at %0t ns: pready %b pslverr %b", $time, apb_pready, apb_pslverr);
      $fatal(1);
    end
  end

  // --------------------------------------------------------------------------
  // Link partners
  // --------------------------------------------------------------------------

  // Each link comes up 8 cycles after its wake request, and each partner
  // returns its credits and sends one packet as soon as it holds a credit.
  integer wake_count [0:5];
  integer sent       [0:5];
  integer local_sent;
  integer local_limit;
  integer local_credits;
  integer p;

  initial begin
    for (p = 0; p < 6; p = p + 1) begin
      wake_count[p] = 0;
      sent[p]       = 0;
    end
    local_sent    = 0;
    local_limit   = 2;
    local_credits = 0;
  end

  always @(posedge clk_core) begin
    for (p = 0; p < 6; p = p + 1) begin
      if (wake_req[p] === 1'b1 && wake_count[p] < 8) wake_count[p] <= wake_count[p] + 1;
      if (wake_count[p] == 8) phy_active[p] <= 1'b1;
      tx_credit[4 * p +: 4] <= (phy_active[p] && rst_core_n) ? 4'hF : 4'h0;
      rx_valid[p] <= 1'b0;
      if (rx_credit[4 * p] === 1'b1 && sent[p] < 2) begin
        rx_valid[p]    <= 1'b1;
        rx_head[p]     <= (sent[p] == 0);
        rx_tail[p]     <= (sent[p] == 1);
        sent[p]        <= sent[p] + 1;
      end
    end
    rx_data        <= 128'h0000_0000_0000_0000_0000_0000_0000_0333;
    local_rx_valid <= 1'b0;
    if (local_rx_credit[0] === 1'b1) local_credits = local_credits + 1;
    if (local_credits > 0 && local_sent < local_limit) begin
      local_credits = local_credits - 1;
      local_rx_valid <= 1'b1;
      local_rx_head  <= (local_sent % 2 == 0);
      local_rx_tail  <= (local_sent % 2 == 1);
      local_rx_data  <= 128'h0000_0000_0000_0000_0000_0000_0000_0567;
      local_sent     <= local_sent + 1;
    end
    local_tx_credit <= rst_core_n ? 2'b11 : 2'b00;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task apb_write(input [11:0] address, input [31:0] value);
    begin
      @(posedge clk_apb);
      #1 apb_psel = 1; apb_penable = 0; apb_pwrite = 1; apb_paddr = address; apb_pwdata = value;
      @(posedge clk_apb);
      #1 apb_penable = 1;
      @(negedge clk_apb);
      while (apb_pready !== 1'b1) @(negedge clk_apb);
      @(posedge clk_apb);
      #1 apb_psel = 0; apb_penable = 0;
    end
  endtask

  initial begin
    #0.2;
    rst_core_n = 0;
    rst_apb_n  = 0;
    repeat (4) @(posedge clk_core);
    core_checked = 1;
    repeat (2) @(posedge clk_apb);
    apb_checked = 1;
    #2.7 rst_apb_n = 1;
    #4.1 rst_core_n = 1;
    apb_write(12'h010, 32'h0000_0333);
    repeat (400) @(posedge clk_core);

    // A second packet reads a written table entry
    apb_write(12'h558, 32'h0001_0002);
    apb_write(12'h014, 32'h0000_0001);
    local_limit = 4;
    repeat (200) @(posedge clk_core);
    if (local_sent != 4) begin
      $display("FOURSTATE FAIL: the local port took %0d of 4 flits", local_sent);
      $fatal(1);
    end
    $display("FOURSTATE PASS: every control output known for %0d core cycles after reset", 600);
    $finish;
  end

endmodule
