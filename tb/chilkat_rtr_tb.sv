// ----------------------------------------------------------------------------
// chilkat_rtr_tb.sv  Self-checking testbench of the torus router
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module chilkat_rtr_tb;

  import ckr_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns  = 0.941;
  logic clk_core   = 0;
  logic clk_apb    = 0;
  logic rst_core_n   = 1;
  logic rst_apb_n    = 1;
  logic rst_bridge_n = 1;

  // Half periods are rounded to whole picoseconds so that the period itself
  // stays exact.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1;
      #(period_ns - high_ns) clk_core = 0;
    end
  end

  // The APB clock starts 3.3 ns late, so its edges drift against the core's.
  // A case may slow it through apb_half_ns and must set it back to 5 ns.
  real apb_half_ns = 5.0;

  initial begin
    #3.3;
    forever #(apb_half_ns) clk_apb = ~clk_apb;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [5:0]          rx_valid;
  logic [5:0]          rx_head;
  logic [5:0]          rx_tail;
  logic [5:0][1:0]     rx_vc;
  logic [5:0][127:0]   rx_data;
  logic [5:0][3:0]     rx_credit;
  logic [5:0]          tx_valid;
  logic [5:0]          tx_head;
  logic [5:0]          tx_tail;
  logic [5:0][1:0]     tx_vc;
  logic [5:0][127:0]   tx_data;
  logic [5:0][3:0]     tx_credit;
  logic [5:0]          sleep_req;
  logic [5:0]          wake_req;
  logic [5:0]          phy_active;

  logic                local_rx_valid;
  logic                local_rx_head;
  logic                local_rx_tail;
  logic                local_rx_class;
  logic [127:0]        local_rx_data;
  logic [1:0]          local_rx_credit;
  logic                local_tx_valid;
  logic                local_tx_head;
  logic                local_tx_tail;
  logic                local_tx_class;
  logic [127:0]        local_tx_data;
  logic [1:0]          local_tx_credit;
  logic                local_router_ready;
  logic                local_bridge_ready;

  logic                apb_psel    = 0;
  logic                apb_penable = 0;
  logic                apb_pwrite  = 0;
  logic [11:0]         apb_paddr   = '0;
  logic [31:0]         apb_pwdata  = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;

  logic                scan_en   = 0;
  logic                scan_mode = 0;
  logic [15:0]         scan_in   = '0;
  logic [15:0]         scan_out;

  chilkat_rtr dut (
    .clk_core            (clk_core),
    .clk_apb             (clk_apb),
    .rst_core_n          (rst_core_n),
    .rst_apb_n           (rst_apb_n),
    .link_xp_rx_valid    (rx_valid[XP]),
    .link_xp_rx_head     (rx_head[XP]),
    .link_xp_rx_tail     (rx_tail[XP]),
    .link_xp_rx_vc       (rx_vc[XP]),
    .link_xp_rx_data     (rx_data[XP]),
    .link_xp_rx_credit   (rx_credit[XP]),
    .link_xp_tx_valid    (tx_valid[XP]),
    .link_xp_tx_head     (tx_head[XP]),
    .link_xp_tx_tail     (tx_tail[XP]),
    .link_xp_tx_vc       (tx_vc[XP]),
    .link_xp_tx_data     (tx_data[XP]),
    .link_xp_tx_credit   (tx_credit[XP]),
    .link_xn_rx_valid    (rx_valid[XN]),
    .link_xn_rx_head     (rx_head[XN]),
    .link_xn_rx_tail     (rx_tail[XN]),
    .link_xn_rx_vc       (rx_vc[XN]),
    .link_xn_rx_data     (rx_data[XN]),
    .link_xn_rx_credit   (rx_credit[XN]),
    .link_xn_tx_valid    (tx_valid[XN]),
    .link_xn_tx_head     (tx_head[XN]),
    .link_xn_tx_tail     (tx_tail[XN]),
    .link_xn_tx_vc       (tx_vc[XN]),
    .link_xn_tx_data     (tx_data[XN]),
    .link_xn_tx_credit   (tx_credit[XN]),
    .link_yp_rx_valid    (rx_valid[YP]),
    .link_yp_rx_head     (rx_head[YP]),
    .link_yp_rx_tail     (rx_tail[YP]),
    .link_yp_rx_vc       (rx_vc[YP]),
    .link_yp_rx_data     (rx_data[YP]),
    .link_yp_rx_credit   (rx_credit[YP]),
    .link_yp_tx_valid    (tx_valid[YP]),
    .link_yp_tx_head     (tx_head[YP]),
    .link_yp_tx_tail     (tx_tail[YP]),
    .link_yp_tx_vc       (tx_vc[YP]),
    .link_yp_tx_data     (tx_data[YP]),
    .link_yp_tx_credit   (tx_credit[YP]),
    .link_yn_rx_valid    (rx_valid[YN]),
    .link_yn_rx_head     (rx_head[YN]),
    .link_yn_rx_tail     (rx_tail[YN]),
    .link_yn_rx_vc       (rx_vc[YN]),
    .link_yn_rx_data     (rx_data[YN]),
    .link_yn_rx_credit   (rx_credit[YN]),
    .link_yn_tx_valid    (tx_valid[YN]),
    .link_yn_tx_head     (tx_head[YN]),
    .link_yn_tx_tail     (tx_tail[YN]),
    .link_yn_tx_vc       (tx_vc[YN]),
    .link_yn_tx_data     (tx_data[YN]),
    .link_yn_tx_credit   (tx_credit[YN]),
    .link_zp_rx_valid    (rx_valid[ZP]),
    .link_zp_rx_head     (rx_head[ZP]),
    .link_zp_rx_tail     (rx_tail[ZP]),
    .link_zp_rx_vc       (rx_vc[ZP]),
    .link_zp_rx_data     (rx_data[ZP]),
    .link_zp_rx_credit   (rx_credit[ZP]),
    .link_zp_tx_valid    (tx_valid[ZP]),
    .link_zp_tx_head     (tx_head[ZP]),
    .link_zp_tx_tail     (tx_tail[ZP]),
    .link_zp_tx_vc       (tx_vc[ZP]),
    .link_zp_tx_data     (tx_data[ZP]),
    .link_zp_tx_credit   (tx_credit[ZP]),
    .link_zn_rx_valid    (rx_valid[ZN]),
    .link_zn_rx_head     (rx_head[ZN]),
    .link_zn_rx_tail     (rx_tail[ZN]),
    .link_zn_rx_vc       (rx_vc[ZN]),
    .link_zn_rx_data     (rx_data[ZN]),
    .link_zn_rx_credit   (rx_credit[ZN]),
    .link_zn_tx_valid    (tx_valid[ZN]),
    .link_zn_tx_head     (tx_head[ZN]),
    .link_zn_tx_tail     (tx_tail[ZN]),
    .link_zn_tx_vc       (tx_vc[ZN]),
    .link_zn_tx_data     (tx_data[ZN]),
    .link_zn_tx_credit   (tx_credit[ZN]),
    .phy_xp_sleep_req    (sleep_req[XP]),
    .phy_xp_wake_req     (wake_req[XP]),
    .phy_xp_active       (phy_active[XP]),
    .phy_xn_sleep_req    (sleep_req[XN]),
    .phy_xn_wake_req     (wake_req[XN]),
    .phy_xn_active       (phy_active[XN]),
    .phy_yp_sleep_req    (sleep_req[YP]),
    .phy_yp_wake_req     (wake_req[YP]),
    .phy_yp_active       (phy_active[YP]),
    .phy_yn_sleep_req    (sleep_req[YN]),
    .phy_yn_wake_req     (wake_req[YN]),
    .phy_yn_active       (phy_active[YN]),
    .phy_zp_sleep_req    (sleep_req[ZP]),
    .phy_zp_wake_req     (wake_req[ZP]),
    .phy_zp_active       (phy_active[ZP]),
    .phy_zn_sleep_req    (sleep_req[ZN]),
    .phy_zn_wake_req     (wake_req[ZN]),
    .phy_zn_active       (phy_active[ZN]),
    .local_rx_valid      (local_rx_valid),
    .local_rx_head       (local_rx_head),
    .local_rx_tail       (local_rx_tail),
    .local_rx_class      (local_rx_class),
    .local_rx_data       (local_rx_data),
    .local_rx_credit     (local_rx_credit),
    .local_tx_valid      (local_tx_valid),
    .local_tx_head       (local_tx_head),
    .local_tx_tail       (local_tx_tail),
    .local_tx_class      (local_tx_class),
    .local_tx_data       (local_tx_data),
    .local_tx_credit     (local_tx_credit),
    .local_router_ready  (local_router_ready),
    .local_bridge_ready  (local_bridge_ready),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Link partners
  // ==========================================================================

  for (genvar p = 0; p < NETWORK_PORTS; p++) begin : neighbour
    ckr_tb_link #(
      .PORT (p)
    ) link (
      .clk        (clk_core),
      .rst_core_n (rst_core_n),
      .rx_valid   (rx_valid[p]),
      .rx_head    (rx_head[p]),
      .rx_tail    (rx_tail[p]),
      .rx_vc      (rx_vc[p]),
      .rx_data    (rx_data[p]),
      .rx_credit  (rx_credit[p]),
      .tx_valid   (tx_valid[p]),
      .tx_head    (tx_head[p]),
      .tx_tail    (tx_tail[p]),
      .tx_vc      (tx_vc[p]),
      .tx_data    (tx_data[p]),
      .tx_credit  (tx_credit[p]),
      .sleep_req  (sleep_req[p]),
      .wake_req   (wake_req[p]),
      .active     (phy_active[p])
    );
  end

  ckr_tb_bridge bridge (
    .clk          (clk_core),
    .rst_bridge_n (rst_bridge_n),
    .rx_valid     (local_rx_valid),
    .rx_head      (local_rx_head),
    .rx_tail      (local_rx_tail),
    .rx_class     (local_rx_class),
    .rx_data      (local_rx_data),
    .rx_credit    (local_rx_credit),
    .tx_valid     (local_tx_valid),
    .tx_head      (local_tx_head),
    .tx_tail      (local_tx_tail),
    .tx_class     (local_tx_class),
    .tx_data      (local_tx_data),
    .tx_credit    (local_tx_credit),
    .router_ready (local_router_ready),
    .bridge_ready (local_bridge_ready)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  localparam int NEVER = -1;

  longint cycle_limit        = 40000;
  longint case_start         = 0;
  int     stall_limit        = 2000;
  bit     stall_watch        = 0;
  bit     core_reset_armed   = 0;
  bit     apb_reset_armed    = 0;
  int     release_edges      = 99;
  bit     measuring          = 0;
  longint window_flits       = 0;
  int     held_edges         = 0;
  longint wake_rise  [NETWORK_PORTS] = '{default: NEVER};
  longint first_flit [NETWORK_PORTS] = '{default: NEVER};
  logic   [5:0] wake_before  = '0;
  int     link_resets [NETWORK_PORTS] = '{default: 0};
  logic [31:0] counter_base [PORTS][4] = '{default: '{default: '0}};
  bit     backpressure       = 0;

  // Watchdogs
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle - case_start >= cycle_limit) fail($sformatf("watchdog: the case passed %0d cycles", cycle_limit));
    if (stall_watch && !queues_empty() && cycle - last_delivery > stall_limit) begin
      report_outstanding();
      fail($sformatf("watchdog: no flit delivered for %0d cycles while packets wait", stall_limit));
    end
  end

  // Ports stay quiet while the core is in reset, which lasts until the
  // second edge after rst_core_n rises. The sideband registers take their
  // reset at the second edge after rst_core_n falls, so they are judged
  // from the third.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      release_edges <= 0;
      held_edges    <= held_edges + 1;
    end else begin
      held_edges <= 0;
      if (release_edges < 99) release_edges <= release_edges + 1;
    end
    if (core_reset_armed && !scan_mode && (!rst_core_n || release_edges < 2)) begin
      if (rx_credit != '0 || tx_valid != '0 || local_rx_credit != '0 || local_tx_valid || local_router_ready) begin
        fail("a port offered a flit, a credit or local_router_ready while the core was in reset");
      end
      if ((rst_core_n || held_edges >= 2) && (sleep_req != '0 || wake_req != '0)) begin
        fail("phy sleep_req or wake_req high while the core was in reset");
      end
    end

    // The ports stay closed until firmware writes CTRL again
    if (!rst_core_n && !scan_mode) configured = 0;
  end

  // ==========================================================================
  // Local link
  // ==========================================================================

  // The local link is up in a cycle in which local_router_ready is high and
  // the router's sample of local_bridge_ready is high. local_router_ready
  // rises before firmware's CTRL write after a core reset completes, and
  // once the link is up each class gets its first credit within
  // LOCAL_FIRST_CREDIT cycles.
  localparam int LOCAL_FIRST_CREDIT = 2;

  logic   bridge_ready_before = 0;
  bit     local_up            = 0;
  longint local_up_start      = NEVER;
  bit     local_credit_seen [2];
  int     local_depth         = 1;
  int     local_falls         = 0;

  always @(posedge clk_core) begin
    bit up_now;
    up_now = local_router_ready && bridge_ready_before;
    bridge_ready_before <= local_bridge_ready;

    if (!up_now && (local_tx_valid || local_rx_credit != '0)) begin
      fail($sformatf("router drove %s on the local port while the local link was down",
                     local_tx_valid ? "a flit" : "a credit"));
    end
    if (!rst_core_n && !scan_mode && local_router_ready) fail("local_router_ready high while rst_core_n is low");

    if (rst_core_n && configured && !local_router_ready) fail("local_router_ready low after firmware's CTRL write");

    // First credit of each class after the link comes up
    if (up_now && !local_up) begin
      local_up_start = cycle;
      for (int c = 0; c < 2; c++) local_credit_seen[c] = 0;
    end
    if (up_now) begin
      for (int c = 0; c < 2; c++) begin
        if (local_rx_credit[c]) local_credit_seen[c] = 1;
        if (cycle == local_up_start + LOCAL_FIRST_CREDIT && !local_credit_seen[c]
            && buffered[LOCAL][2 * c] + tails_due[LOCAL][2 * c] < local_depth) begin
          fail($sformatf("no injection credit on class %0d within %0d cycles of the local link coming up",
                         c, LOCAL_FIRST_CREDIT));
        end
      end
    end
    local_up = up_now;
  end


  // PREADY and PSLVERR are low from the first clk_apb edge after rst_apb_n
  // falls, so they are judged from the second.
  bit apb_reset_seen = 0;

  always @(posedge clk_apb) begin
    if (apb_reset_armed && apb_reset_seen && !rst_apb_n && (apb_pready || apb_pslverr)) begin
      fail("APB completed a transfer while rst_apb_n was low");
    end
    apb_reset_seen <= !rst_apb_n;
  end

  // Random backpressure holds one output VC for a while every 16 cycles,
  // except on a port whose far buffer a case keeps full
  int calm_port = -1;

  always @(posedge clk_core) begin
    int port;
    int lane;
    if (backpressure && cycle % 16 == 0) begin
      port = random_below(PORTS);
      lane = (port == LOCAL) ? 2 * random_below(2) : random_below(VCS);
      if (port != calm_port) hold_drain[port][lane] = !hold_drain[port][lane];
    end
  end

  // A lost link requests no wake from the edge after the write reaches the
  // core. The write has reached it by its end at the latest, and wake_req
  // driven after edge W+1 is judged at edge W+2.
  longint lost_write [NETWORK_PORTS] = '{default: 0};

  always @(posedge clk_core) begin
    for (int p = 0; p < NETWORK_PORTS; p++) begin
      if (!rst_core_n && !scan_mode) lost_now[p] = 0;
      if (lost_now[p] && rst_core_n && cycle >= lost_write[p] + 1 && wake_req[p]) begin
        fail($sformatf("wake_req of %s high %0d cycles after the write of OVERRIDE.lost ended", port_name(p),
                       cycle - lost_write[p]));
      end
    end
  end

  // The stall watchdog counts from the moment it is armed
  task automatic watch_stalls();
    last_delivery = cycle;
    stall_watch   = 1;
  endtask

  task automatic stop_backpressure();
    backpressure = 0;
    calm_port    = -1;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) hold_drain[p][v] = 0;
    end
  endtask

  // Wake requests, first flits, ejected flits and the measured window
  int ejected [2] = '{0, 0};

  // Edges are numbered as cycle reads after them. The router's sample of
  // phy_<d>_active reads low from the edge that finds the pin low after a
  // high, and a flit on the pins was loaded at the edge before it is seen.
  longint     wake_drop    [NETWORK_PORTS] = '{default: NEVER};
  longint     sleep_rise   [NETWORK_PORTS] = '{default: NEVER};
  logic [5:0] sleep_before = '0;
  longint     sampled_fall [NETWORK_PORTS] = '{default: NEVER};
  longint     last_flit    [NETWORK_PORTS] = '{default: NEVER};
  logic [5:0] phy_before   = '0;

  always @(posedge clk_core) begin
    if (local_tx_valid) ejected[local_tx_class]++;
    for (int p = 0; p < NETWORK_PORTS; p++) begin
      if (wake_req[p] && !wake_before[p]) wake_rise[p] <= cycle;
      if (!wake_req[p] && wake_before[p]) wake_drop[p] <= cycle;
      if (sleep_req[p] && !sleep_before[p]) sleep_rise[p] <= cycle;
      if (tx_valid[p] && first_flit[p] == NEVER) first_flit[p] <= cycle;
      if (tx_valid[p]) last_flit[p] <= cycle;
      if (phy_before[p] && !phy_active[p]) sampled_fall[p] <= cycle + 1;
    end
    phy_before   <= phy_active;
    sleep_before <= sleep_req;
    wake_before <= wake_req;
    if (measuring) window_flits <= window_flits + $countones(tx_valid) + longint'(local_tx_valid);
  end

  // ==========================================================================
  // APB requester
  // ==========================================================================

  // The requester drives 1 ns after the rising edge and samples at the
  // falling edge, so it never races the completer's own edge. It runs as
  // one process that the tests hand their transfers to.
  localparam int CORE_WAIT_LIMIT = 12;

  bit          request_valid   = 0;
  bit          request_done    = 0;
  bit          request_write   = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_value   = '0;
  logic [31:0] answer_data     = '0;
  bit          answer_error    = 0;
  int          answer_waits    = 0;
  bit          answer_aborted  = 0;

  initial begin
    forever begin
      wait (request_valid && !request_done);
      answer_data    = '0;
      answer_error   = 0;
      answer_waits   = 0;
      answer_aborted = 0;
      @(posedge clk_apb);
      #1;
      apb_psel    = 1;
      apb_penable = 0;
      apb_pwrite  = request_write;
      apb_paddr   = request_address;
      apb_pwdata  = request_value;
      @(posedge clk_apb);
      #1;
      apb_penable = 1;
      forever begin
        @(negedge clk_apb);
        if (!rst_apb_n) begin
          answer_aborted = 1;
          break;
        end
        if (apb_pready) begin
          answer_data  = apb_prdata;
          answer_error = apb_pslverr;
          break;
        end
        answer_waits++;
        if (answer_waits > 100) fail($sformatf("APB access to %h never completed", request_address));
      end
      @(posedge clk_apb);
      #1;
      apb_psel     = 0;
      apb_penable  = 0;
      request_done = 1;
      wait (!request_valid);
      request_done = 0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] data, output bit error, output int waits,
                              output bit aborted);
    request_write   = write;
    request_address = address;
    request_value   = value;
    request_valid   = 1;
    wait (request_done);
    data          = answer_data;
    error         = answer_error;
    waits         = answer_waits;
    aborted       = answer_aborted;
    request_valid = 0;
    wait (!request_done);
  endtask

  function automatic bit core_register(logic [11:0] address);
    return address >= NODE_ADDR;
  endfunction

  task automatic checked_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                                  output logic [31:0] data);
    bit error;
    int waits;
    bit aborted;
    apb_transfer(write, address, value, data, error, waits, aborted);
    if (aborted) fail($sformatf("APB access to %h aborted", address));
    if (error) fail($sformatf("APB %s of %h ended with PSLVERR", write ? "write" : "read", address));
    if (core_register(address) && waits > CORE_WAIT_LIMIT) begin
      fail($sformatf("APB access to %h took %0d wait states", address, waits));
    end
    if (!core_register(address) && waits != 0) fail($sformatf("APB access to %h had %0d wait states", address, waits));
    if (write && data != 0) fail($sformatf("APB write to %h returned read data %h", address, data));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    checked_transfer(1, address, value, data);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    checked_transfer(0, address, '0, value);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  // ==========================================================================
  // Settings
  // ==========================================================================

  task automatic set_node(int x, int y, int z);
    write_register(NODE_ADDR, {20'h0, 4'(z), 4'(y), 4'(x)});
    setting.node = {4'(z), 4'(y), 4'(x)};
  endtask

  task automatic set_control(bit table_en, bit policy);
    write_register(CTRL_ADDR, {30'h0, policy, table_en});
    setting.table_en = table_en;
    setting.policy   = policy;
    configured       = 1;
  endtask

  task automatic set_z_mask(logic [15:0] mask);
    write_register(Z_MASK_ADDR, {16'h0, mask});
    setting.z_mask = mask;
  endtask

  task automatic write_table(int index, logic [31:0] value);
    write_register(table_addr(index), value);
    table_shadow[index] = value;
  endtask

  // While the write crosses into the core a link may wake on either value
  task automatic set_wake_time(int value);
    if (value < wake_cycles) wake_cycles = value;
    write_register(WAKE_TIME_ADDR, value);
    cycles(4);
    wake_cycles = value;
  endtask

  // The link models are told of a down or lost link before it can be taken
  // down and after it can have come back, because a DOWN link asks to sleep
  // without its credits home and a lost one leaves WAKING without the PHY.
  // The end of the write bounds the edge at which it reached the core.
  logic [31:0] override_value = '0;
  longint      override_end   = 0;

  task automatic write_override(logic [31:0] value);
    override_value = value;
    for (int p = 0; p < NETWORK_PORTS; p++) begin
      down_override[p] |= value[p] | value[LOST_BIT + p];
      if (!value[LOST_BIT + p]) lost_now[p] = 0;
    end
    write_register(OVERRIDE_ADDR, value);
    override_end = cycle;
    for (int p = 0; p < NETWORK_PORTS; p++) begin
      if (value[LOST_BIT + p] && !lost_now[p]) begin
        lost_now[p]   = 1;
        lost_write[p] = cycle;
      end
    end
    cycles(10);
    for (int p = 0; p < NETWORK_PORTS; p++) begin
      down_override[p] = value[p] | value[LOST_BIT + p];
      if (value[LOST_BIT + p]) mark_lost(p);
    end
  endtask

  // Counters loaded near their wrap, so that a run carries through every bit.
  // The two halves of LINK_EVENTS wrap apart.
  task automatic preload_counters();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 4; c++) begin
        counter_base[p][c] = (c == LINK_EVENTS) ? 32'hFFFF_FFFF : 32'hFFFF_FF80 - 32'(16 * p + c);

        // Flushes are few, so FLUSHED starts with its lower half all ones and
        // the first flush carries into the upper half
        if (c == FLUSHED) counter_base[p][c] = 32'h7FF0_FFFF + 32'(p << 16);
        write_register(counter_addr(p, c), counter_base[p][c]);
      end
    end
  endtask

  function automatic int link_state_of(logic [31:0] value, int port);
    return int'(value[4 * port +: 3]);
  endfunction

  task automatic wait_all_asleep(int limit = 100);
    logic [31:0] value;
    for (int k = 0; k < limit; k++) begin
      read_register(LINK_STATE_ADDR, value);
      if (value == 32'h0022_2222) return;
    end
    fail($sformatf("idle links did not all fall asleep, LINK_STATE %h", value));
  endtask

  task automatic wait_sleep(int port, int limit, string what);
    for (int k = 0; !sleep_req[port]; k++) begin
      if (k > limit) fail($sformatf("sleep_req of %s did not follow the tail of %s", port_name(port), what));
      cycles(1);
    end
  endtask

  task automatic wait_link_state(int port, int state, int limit = 400);
    logic [31:0] value;
    for (int k = 0; k < limit; k++) begin
      read_register(LINK_STATE_ADDR, value);
      if (link_state_of(value, port) == state) return;
    end
    fail($sformatf("link %s never reached state %0d (LINK_STATE %h)", port_name(port), state, value));
  endtask

  task automatic expect_free_slots(int port, string what);
    for (int v = 0; v < VCS; v++) begin
      if (credits[port][v] + buffered[port][v] != VC_SLOTS) begin
        fail($sformatf("%s: far end of %s VC %0d holds %0d credits with %0d flits buffered, expected the %0d free slots",
                       what, port_name(port), v, credits[port][v], buffered[port][v], VC_SLOTS - buffered[port][v]));
      end
    end
  endtask

  task automatic wait_phy(int port, int phase, int limit);
    for (int k = 0; phy_phase[port] != phase; k++) begin
      if (k > limit) fail($sformatf("PHY of %s did not reach phase %0d within %0d cycles", port_name(port), phase, limit));
      cycles(1);
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int unsigned random_state = 32'h2F6B_51C3;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // Dimension order allows no U-turn and no return to an earlier dimension
  function automatic bit legal_turn(int in_port, int out_port);
    if (in_port == LOCAL || out_port == LOCAL) return 1;
    if (dimension(out_port) == dimension(in_port)) return out_port == (in_port ^ 1);
    return dimension(out_port) < dimension(in_port);
  endfunction

  // A destination that a head arriving on in_port would have if it is to
  // leave on out_port with every link up. Negative ring entries keep the
  // distance at 9 or more, so that the negative direction is the shorter.
  function automatic logic [11:0] destination(int in_port, int out_port, int hops = 0);
    logic [3:0] place [3];
    int         dim;
    int         distance;
    for (int d = 0; d < 3; d++) place[d] = coordinate(setting.node, d);
    if (out_port != LOCAL) begin
      dim = dimension(out_port);
      for (int d = 0; d < dim; d++) place[d] = 4'(random_below(16));
      if (dimension(in_port) == dim || out_port % 2 == 0) begin
        distance = (hops != 0) ? hops : 1 + random_below(8);
      end else begin
        distance = (hops != 0) ? hops : 1 + random_below(7);
      end
      place[dim] = (out_port % 2 == 0) ? place[dim] + 4'(distance) : place[dim] - 4'(distance);
    end
    return {place[2], place[1], place[0]};
  endfunction

  function automatic logic [1:0] random_vc(int in_port);
    return (in_port == LOCAL) ? {1'(random_below(2)), 1'b0} : 2'(random_below(4));
  endfunction

  function automatic int make(int source, logic [1:0] vc, logic [11:0] target, int length);
    return make_packet(source, vc, target[3:0], target[7:4], target[11:8], length);
  endfunction

  function automatic int launch(int source, logic [1:0] vc, logic [11:0] target, int length,
                                logic [31:0] masks = '0);
    return send_packet(source, vc, target[3:0], target[7:4], target[11:8], length, masks);
  endfunction

  // Random legal traffic on every input, amount flits each, except on an
  // input whose neighbour is gone
  task automatic background(int amount, int skip = -1);
    int flits;
    int out_port;
    int length;
    int id;
    for (int in_port = 0; in_port < PORTS; in_port++) begin
      if (in_port == skip) continue;
      flits = 0;
      while (flits < amount) begin
        do out_port = random_below(PORTS); while (!legal_turn(in_port, out_port));
        length = 1 + random_below(6);
        id     = launch(in_port, random_vc(in_port), destination(in_port, out_port), length);
        flits += length;
      end
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic wait_done(int id, int limit, string what);
    for (int k = 0; k < limit; k++) begin
      if (packets[id].done) return;
      cycles(1);
    end
    fail($sformatf("%s: packet %0d not delivered within %0d cycles", what, id, limit));
  endtask

  task automatic wait_sent(int id, int flits, int limit, string what);
    for (int k = 0; k < limit; k++) begin
      if (packets[id].received >= flits) return;
      cycles(1);
    end
    fail($sformatf("%s: packet %0d delivered %0d flits, expected %0d", what, id, packets[id].received, flits));
  endtask

  function automatic int latency_of(int id);
    return int'(packets[id].head_out - packets[id].head_in);
  endfunction

  task automatic expect_port(int id, int port, string what);
    if (packets[id].out_port != port) begin
      fail($sformatf("%s: packet %0d left on %s, expected %s", what, id,
                     packets[id].out_port < 0 ? "no port" : port_name(packets[id].out_port), port_name(port)));
    end
  endtask

  function automatic bit all_sent();
    packet item;
    for (int id = 1; id < packets.size(); id++) begin
      item = packets[id];
      if (item.sent < item.length && !item.cut_at_source) return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Routing reference against the Python model
  // ==========================================================================

  // The cases below were worked by model/ckr_model.py and typed in, so that
  // the bench's own reference is held to the model before any traffic.
  function automatic void expect_route(logic [11:0] node, logic [11:0] target, int in_port, logic [1:0] in_vc,
                                       logic [5:0][2:0] states, bit policy, logic [15:0] z_mask,
                                       logic [31:0] masks, int port, logic [1:0] vc, bit discard);
    setting_t     chosen;
    logic [127:0] head;
    route_t       route;
    chosen            = '0;
    chosen.node       = node;
    chosen.z_mask     = z_mask;
    chosen.policy     = policy;
    chosen.link_state = states;
    head              = '0;
    head[11:0]        = target;
    head[47:16]       = masks;
    route             = route_reference(chosen, in_port, in_vc, head);
    if (route.discard != discard || (!discard && (int'(route.port) != port || route.vc != vc))) begin
      fail($sformatf("routing reference at %h to %h from %s gives %s VC %0d discard %0d", node, target,
                     port_name(in_port), port_name(int'(route.port)), route.vc, route.discard));
    end
  endfunction

  localparam logic [5:0][2:0] ALL_ACTIVE = '0;
  localparam logic [5:0][2:0] YP_DOWN    = {3'd0, 3'd0, 3'd0, 3'd4, 3'd0, 3'd0};
  localparam logic [5:0][2:0] XP_ASLEEP  = {3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd2};
  localparam logic [5:0][2:0] XP_DOWN    = {3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd4};

  function automatic void check_reference();
    expect_route(12'h502, 12'h5D7, ZP,    2'b00, ALL_ACTIVE, 0, 16'h0000, 32'h0000_0000, YN,    2'b01, 0);
    expect_route(12'h44F, 12'h443, XN,    2'b10, ALL_ACTIVE, 0, 16'h0000, 32'h0000_0000, XP,    2'b11, 0);
    expect_route(12'h395, 12'h392, XP,    2'b01, ALL_ACTIVE, 0, 16'h0000, 32'h0000_0000, XN,    2'b01, 0);
    expect_route(12'h395, 12'h399, YN,    2'b11, ALL_ACTIVE, 0, 16'h0000, 32'h0000_0000, XP,    2'b10, 0);
    expect_route(12'h538, 12'h578, LOCAL, 2'b00, ALL_ACTIVE, 0, 16'h0000, 32'h0000_0010, YN,    2'b00, 0);
    expect_route(12'h538, 12'h578, LOCAL, 2'b00, ALL_ACTIVE, 0, 16'h0000, 32'h0000_0410, YP,    2'b00, 1);
    expect_route(12'h538, 12'h938, LOCAL, 2'b10, ALL_ACTIVE, 0, 16'h0040, 32'h0000_0000, ZN,    2'b10, 0);
    expect_route(12'h753, 12'h793, YN,    2'b00, YP_DOWN,    0, 16'h0000, 32'h0000_0000, YP,    2'b00, 1);
    expect_route(12'h555, 12'h558, LOCAL, 2'b00, XP_ASLEEP,  1, 16'h0000, 32'h0000_0000, XN,    2'b00, 0);
    expect_route(12'h555, 12'h558, LOCAL, 2'b00, XP_ASLEEP,  0, 16'h0000, 32'h0000_0000, XP,    2'b00, 0);
    expect_route(12'h000, 12'h800, LOCAL, 2'b10, ALL_ACTIVE, 0, 16'h0000, 32'h0000_0000, ZP,    2'b10, 0);
    expect_route(12'h000, 12'h900, LOCAL, 2'b10, ALL_ACTIVE, 0, 16'h0000, 32'h0000_0000, ZN,    2'b11, 0);
    expect_route(12'h753, 12'h756, ZP,    2'b00, XP_DOWN,    0, 16'h0000, 32'h0000_0000, XN,    2'b00, 0);
    expect_route(12'h666, 12'h666, ZN,    2'b11, ALL_ACTIVE, 0, 16'h0000, 32'h0000_0000, LOCAL, 2'b10, 0);
  endfunction

  // ==========================================================================
  // Start and finish of a run
  // ==========================================================================

  task automatic reset_controls();
    for (int p = 0; p < PORTS; p++) begin
      hold_send[p]    = 0;
      release_hold[p] = 0;
      sent_flits[p]   = 0;
      for (int v = 0; v < VCS; v++) begin
        hold_drain[p][v] = 0;
        credits[p][v]    = 0;
      end
    end
    for (int p = 0; p < NETWORK_PORTS; p++) begin
      force_link_reset[p] = 0;
      far_reset[p]        = 0;
      refuse_sleep[p]     = 0;
      far_passive[p]      = 0;
      late_answer[p]      = 0;
      stays_down[p]       = 0;
      fall_cycles[p]      = 0;
      sleep_agreement[p]  = 2;
      down_override[p]    = 0;
      phy_wake_cycles[p]  = 8;
      link_resets[p]      = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      slot_slack[p] = 4;
      slot_limit[p] = (p == LOCAL) ? local_depth : VC_SLOTS;
      for (int c = 0; c < 4; c++) counter_base[p][c] = '0;
    end
    for (int i = 0; i < 256; i++) table_shadow[i] = '0;
    setting         = '0;
    override_value  = '0;
    changing        = 0;
    change_discards = 0;
    wake_cycles     = WAKE_TIME_RESET;
    resend_cut      = 0;
    local_falls     = 0;
    backpressure    = 0;
    stall_watch     = 0;
    stall_limit     = 2000;
    measuring       = 0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    for (int k = 0; k < 20; k++) begin
      read_register(STATUS_ADDR, value);
      if (value == 32'h0) return;
    end
    fail("STATUS.core_in_reset never cleared");
  endtask

  // Waits for every link to reach ACTIVE and for the initial credits
  task automatic wait_links_up();
    logic [31:0] value;
    bit          full;
    for (int k = 0; k < 60; k++) begin
      read_register(LINK_STATE_ADDR, value);
      if (value == 32'h0) break;
      if (k == 59) fail($sformatf("links did not come up, LINK_STATE %h", value));
    end
    for (int p = 0; p < NETWORK_PORTS; p++) setting.link_state[p] = 3'(ACTIVE);
    for (int k = 0; k < 400; k++) begin
      full = 1;
      for (int p = 0; p < NETWORK_PORTS; p++) begin
        for (int v = 0; v < VCS; v++) full &= (credits[p][v] == VC_SLOTS);
      end
      if (full) break;
      if (k == 399) fail("initial network credits did not arrive");
      cycles(1);
    end
  endtask

  task automatic check_local_depth();
    int depth;
    depth = credits[LOCAL][0];
    if (depth < 7 || depth > LOCAL_SLOTS || credits[LOCAL][2] != depth) begin
      fail($sformatf("injection FIFOs returned %0d and %0d credits, expected one depth from 7 to %0d",
                     depth, credits[LOCAL][2], LOCAL_SLOTS));
    end
    if (local_depth == 1) $display("local FIFO depth %0d", depth);
    local_depth          = depth;
    slot_limit[LOCAL]    = depth;
  endtask

  task automatic power_up(int x, int y, int z);
    reset_controls();
    clear_records();
    #0.2;
    rst_core_n   = 0;
    rst_apb_n    = 0;
    rst_bridge_n = 0;
    repeat (4) @(posedge clk_apb);
    core_reset_armed = 1;
    apb_reset_armed  = 1;
    #2.7;
    rst_apb_n    = 1;
    rst_bridge_n = 1;
    #4.1;
    rst_core_n = 1;
    repeat (3) @(posedge clk_apb);
    wait_core_ready();
    expect_register(ID_ADDR, ID_VALUE, "ID");
    set_node(x, y, z);
    set_control(0, 0);
    wait_links_up();
    check_local_depth();
  endtask

  task automatic drain(int limit);
    for (int k = 0; k < limit; k += 16) begin
      cycles(16);
      if (queues_empty() && cycle - last_delivery > 100 && all_sent()) return;
    end
    report_outstanding();
    fail($sformatf("traffic did not drain within %0d cycles", limit));
  endtask

  // Every packet is accounted for, and the counters agree. A packet that
  // either counter may take is counted once, in one of them.
  task automatic finish_run(int drain_limit = 20000);
    int          discards [PORTS];
    int          flushes  [PORTS];
    int          tails    [PORTS];
    int          either   [PORTS][NETWORK_PORTS];
    int          by_source [PORTS];
    int          by_port   [PORTS];
    int          ambiguous;
    int          open_count;
    int          extra;
    int          lost;
    logic [31:0] value;
    stall_watch = 0;
    stop_backpressure();
    drain(drain_limit);
    account(discards, flushes, tails, either);
    open_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      by_source[p] = 0;
      by_port[p]   = 0;
    end
    for (int s = 0; s < PORTS; s++) begin
      for (int p = 0; p < NETWORK_PORTS; p++) begin
        by_source[s] += either[s][p];
        by_port[p]   += either[s][p];
        open_count   += either[s][p];
      end
    end
    ambiguous = open_count;
    for (int p = 0; p < PORTS; p++) begin
      expect_register(counter_addr(p, FLITS_OUT), counter_base[p][FLITS_OUT] + 32'(flits_seen[p]),
                      $sformatf("FLITS_OUT[%s]", port_name(p)));
      read_register(counter_addr(p, ROUTE_DISCARDS), value);
      extra = int'(value - counter_base[p][ROUTE_DISCARDS]) - discards[p];
      if (extra < 0 || extra > by_source[p]) begin
        fail($sformatf("ROUTE_DISCARDS[%s] counted %0d, expected %0d and up to %0d heads routed into a lost link",
                       port_name(p), value - counter_base[p][ROUTE_DISCARDS], discards[p], by_source[p]));
      end
      open_count -= extra;
      read_register(counter_addr(p, FLUSHED), value);
      value = value - counter_base[p][FLUSHED];

      // A fall of the local link may lose the packet in the ejection output
      // register without a count, and every other flush is counted
      if (p == LOCAL) begin
        lost = flushes[p] - int'(value);
        if (lost < 0 || lost > local_fall_cycles.size()) begin
          fail($sformatf("FLUSHED[local] counted %0d, expected %0d less up to %0d lost", value, flushes[p],
                         local_fall_cycles.size()));
        end
      end else begin
        extra = int'(value) - flushes[p];
        if (extra < 0 || extra > by_port[p]) begin
          fail($sformatf("FLUSHED[%s] counted %0d, expected %0d%s", port_name(p), value, flushes[p],
                         by_port[p] == 0 ? "" : $sformatf(" and up to %0d heads routed into the lost link", by_port[p])));
        end
        open_count -= extra;
      end
      expect_register(counter_addr(p, LINK_EVENTS),
                      {counter_base[p][LINK_EVENTS][31:16] + 16'(tails[p]),
                       counter_base[p][LINK_EVENTS][15:0] + 16'((p == LOCAL) ? local_falls : link_resets[p])},
                      $sformatf("LINK_EVENTS[%s]", port_name(p)));
    end
    if (open_count != 0) begin
      fail($sformatf("%0d heads routed into a lost link were counted %0d times in ROUTE_DISCARDS and FLUSHED together",
                     ambiguous, ambiguous - open_count));
    end
    $display("%0d packets checked, %0d cycles", packets.size() - 1, cycle - case_start);
  endtask

  // ==========================================================================
  // Contention-free permutation on all seven ports (workload)
  // ==========================================================================

  localparam int STREAM_FLITS   = 3000;
  localparam int WARMUP_CYCLES  = 200;
  localparam int WINDOW_CYCLES  = 2400;

  // Input VCs of one input map to distinct output VCs, so that no two
  // packets of the permutation ever wait for the same output VC.
  function automatic logic [1:0] stream_vc(int in_port, int out_port);
    if (in_port == LOCAL || out_port == LOCAL || dimension(out_port) != dimension(in_port)) begin
      return {1'(random_below(2)), 1'b0};
    end
    return 2'(random_below(4));
  endfunction

  task automatic test_workload();
    int      route [PORTS];
    int      flits;
    int      length;
    int      id;
    int      head_latency;
    realtime start;
    real     elapsed;

    route       = '{XN, LOCAL, YN, XP, ZN, YP, ZP};
    cycle_limit = 12000;

    // Head latency without contention
    for (int in_port = 0; in_port < NETWORK_PORTS; in_port++) begin
      for (int out_port = 0; out_port < NETWORK_PORTS; out_port++) begin
        if (!legal_turn(in_port, out_port)) continue;
        id = launch(in_port, random_vc(in_port), destination(in_port, out_port), 2);
        wait_done(id, 100, "latency probe");
        cycles(2);
      end
    end
    head_latency = longest_head_latency;

    // Full rate on every port
    for (int in_port = 0; in_port < PORTS; in_port++) begin
      flits = 0;
      while (flits < STREAM_FLITS) begin
        length = 1 + random_below(8);
        id     = launch(in_port, stream_vc(in_port, route[in_port]), destination(in_port, route[in_port]), length);
        flits += length;
      end
    end
    watch_stalls();
    cycles(WARMUP_CYCLES);
    window_flits = 0;
    measuring    = 1;
    start        = $realtime;
    cycles(WINDOW_CYCLES);
    measuring = 0;
    elapsed   = $realtime - start;
    $display("workload: %0d flits left the seven outputs in %0d cycles (%.3f ns)", window_flits, WINDOW_CYCLES, elapsed);
    $display("FIGURE throughput_gbps %.2f", real'(window_flits) * 128.0 / elapsed);
    $display("FIGURE head_latency_cycles %0d", head_latency);
  endtask

  // ==========================================================================
  // Packets queued behind a credit stall, single-flit rates (queued_routes)
  // ==========================================================================

  localparam int RATE_WINDOW = 200;

  task automatic test_queued_routes();
    int          filler;
    int          stalled [$];
    int          outputs [$];
    int          route   [PORTS];
    int          opening [PORTS];
    int          id;
    int          start;
    int          delivered;
    int          sent;
    logic [1:0]  lane;
    logic [11:0] target;
    int          waiting;
    int          places [2] = '{4, 15};

    cycle_limit = 14000;

    // Packet A waits for credits on xn VC 0 and B queues behind it
    hold_drain[XP][0] = 1;
    filler = launch(XN, 2'b00, destination(XN, XP, 3), VC_SLOTS);
    stalled.push_back(launch(XN, 2'b00, destination(XN, XP, 3), 5));
    stalled.push_back(launch(XN, 2'b00, destination(XN, LOCAL), 1));
    stalled.push_back(launch(XN, 2'b00, destination(XN, XP, 2), 3));
    stalled.push_back(launch(XN, 2'b00, destination(XN, LOCAL), 1));
    stalled.push_back(launch(XN, 2'b00, destination(XN, XP, 5), 1));
    outputs = '{XP, LOCAL, XP, LOCAL, XP};
    wait_done(filler, 200, "filler on xp VC 0");
    cycles(150);
    foreach (stalled[k]) begin
      if (packets[stalled[k]].received != 0) fail($sformatf("packet %0d overtook the credit stall", stalled[k]));
    end
    hold_drain[XP][0] = 0;
    foreach (stalled[k]) begin
      wait_done(stalled[k], 300, "queued behind a stall");
      expect_port(stalled[k], outputs[k], "queued behind a stall");
    end

    // The same on a Z input with a different route for every packet
    stalled.delete();
    hold_drain[YP][0] = 1;
    filler = launch(ZN, 2'b01, destination(ZN, YP, 2), VC_SLOTS);
    stalled.push_back(launch(ZN, 2'b01, destination(ZN, YP, 2), 4));
    stalled.push_back(launch(ZN, 2'b01, destination(ZN, LOCAL), 1));
    stalled.push_back(launch(ZN, 2'b01, destination(ZN, ZP, 3), 2));
    stalled.push_back(launch(ZN, 2'b01, destination(ZN, XN), 3));
    stalled.push_back(launch(ZN, 2'b01, destination(ZN, YN), 1));
    stalled.push_back(launch(ZN, 2'b01, destination(ZN, XP), 6));
    outputs = '{YP, LOCAL, ZP, XN, YN, XP};
    wait_done(filler, 200, "filler on yp VC 0");
    cycles(150);
    foreach (stalled[k]) begin
      if (packets[stalled[k]].received != 0) fail($sformatf("packet %0d overtook the credit stall", stalled[k]));
    end
    hold_drain[YP][0] = 0;
    foreach (stalled[k]) begin
      wait_done(stalled[k], 300, "queued behind a stall");
      expect_port(stalled[k], outputs[k], "queued behind a stall");
    end

    // A local packet for xp behind a tail to yp, with no credit on its own
    // xp VC and all of them on the xp VC of the other dateline. It must wait
    // for its own credits, at x = 4 on dateline 0 and at x = 15 on dateline 1.
    foreach (places[n]) begin
      set_node(places[n], 4, 4);
      for (int c = 0; c < 2; c++) begin
        lane                 = {1'(c), places[n] == 15};
        hold_drain[XP][lane] = 1;
        filler               = launch(LOCAL, {1'(c), 1'b0}, destination(LOCAL, XP, 2), VC_SLOTS);
        wait_done(filler, 200, "filler on xp from the local port");
        if (packets[filler].out_vc != lane) fail($sformatf("local filler left on xp VC %0d, expected VC %0d", packets[filler].out_vc, lane));
        cycles(20);

        id      = launch(LOCAL, {1'(c), 1'b0}, destination(LOCAL, YP, 2), 6);
        waiting = launch(LOCAL, {1'(c), 1'b0}, destination(LOCAL, XP, 2), 2);
        wait_done(id, 200, "local packet to yp ahead of the stalled one");
        cycles(100);
        if (packets[waiting].received != 0) begin
          fail($sformatf("local class %0d packet behind a tail to yp left on xp VC %0d, whose far end had no slot free", c, lane));
        end
        hold_drain[XP][lane] = 0;
        wait_done(waiting, 300, "local packet stalled on xp credits");
      end
    end
    set_node(4, 4, 4);

    // Back-to-back single-flit packets on one VC of every input at once, one
    // VC after the other, each input to its own output
    route = '{XN, LOCAL, YN, XP, ZN, YP, ZP};
    for (int vc = 0; vc < VCS; vc++) begin
      for (int in_port = 0; in_port < PORTS; in_port++) begin
        target = destination(in_port, route[in_port], 3);
        lane   = (in_port == LOCAL) ? {vc[0], 1'b0} : 2'(vc);
        for (int k = 0; k < RATE_WINDOW + 100; k++) id = launch(in_port, lane, target, 1);
      end
      cycles(60);
      for (int p = 0; p < PORTS; p++) opening[p] = flits_seen[p];
      cycles(RATE_WINDOW);
      for (int p = 0; p < PORTS; p++) begin
        delivered = flits_seen[p] - opening[p];
        if (delivered != RATE_WINDOW) begin
          fail($sformatf("single-flit packets on VC %0d into %s ran at %0d flits in %0d cycles", vc, port_name(p), delivered, RATE_WINDOW));
        end
      end
      $display("single-flit packets on VC %0d of every input: one flit per cycle on all seven outputs", vc);
      drain(2000);
    end

    // Single-flit packets on the local port, one class and then both
    for (int k = 0; k < 600; k++) id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), 1);
    cycles(60);
    sent  = sent_flits[LOCAL];
    start = flits_seen[XP];
    cycles(RATE_WINDOW);
    sent      = sent_flits[LOCAL] - sent;
    delivered = flits_seen[XP] - start;
    $display("single-flit packets on local class 0: %0d injected, %0d delivered in %0d cycles", sent, delivered, RATE_WINDOW);
    if (sent != RATE_WINDOW || delivered != RATE_WINDOW) fail("single-flit packets on the local port ran below one flit per cycle");
    drain(2000);

    for (int k = 0; k < 600; k++) id = launch(LOCAL, {1'(k % 2), 1'b0}, destination(LOCAL, k % 2 ? ZP : XN, 2), 1);
    cycles(60);
    sent = sent_flits[LOCAL];
    cycles(RATE_WINDOW);
    sent = sent_flits[LOCAL] - sent;
    $display("single-flit packets on both local classes: %0d injected in %0d cycles", sent, RATE_WINDOW);
    if (sent != RATE_WINDOW) fail("single-flit packets of two classes ran below one flit per cycle");

  endtask

  // ==========================================================================
  // Turning heads against a stream that inherits its VC (inherit_fairness)
  // ==========================================================================

  localparam int STREAM_PACKETS = 1000;
  localparam int STREAM_LENGTH  = 5;
  localparam int TURN_CYCLES    = 3;

  task automatic test_inherit_fairness();
    int turning [$];
    int source;
    int id;
    int base;
    int waited;
    int longest;

    cycle_limit = 14000;

    // Latency of a turning head on its own
    base = 0;
    id   = launch(ZP, 2'b00, destination(ZP, XP, 3), STREAM_LENGTH);
    wait_done(id, 100, "turning probe");
    base = latency_of(id);
    id   = launch(YN, 2'b00, destination(YN, XP, 3), STREAM_LENGTH);
    wait_done(id, 100, "turning probe");
    if (latency_of(id) > base) base = latency_of(id);

    // xn streams into xp VC {0,0} while zp and yn turn into it
    for (int k = 0; k < STREAM_PACKETS; k++) id = launch(XN, 2'b00, destination(XN, XP, 4), STREAM_LENGTH);
    watch_stalls();
    while (queue_size(XN, 0) > 20) begin
      cycles(97);
      source = (turning.size() % 2) ? YN : ZP;
      turning.push_back(launch(source, 2'b00, destination(source, XP, 3), STREAM_LENGTH));
    end
    drain(4000);

    // Each turning head waits at most one stream packet and the turnaround
    longest = 0;
    foreach (turning[k]) begin
      waited = latency_of(turning[k]) - base;
      if (waited > longest) longest = waited;
      if (waited > STREAM_LENGTH + TURN_CYCLES) begin
        fail($sformatf("turning packet %0d from %s waited %0d cycles behind the xn stream", turning[k],
                       port_name(packets[turning[k]].source), waited));
      end
    end
    $display("inherit_fairness: %0d turning heads, longest wait %0d cycles, latency alone %0d", turning.size(), longest, base);
  endtask

  // ==========================================================================
  // Down-link table and lookups against APB access (table_down_up)
  // ==========================================================================

  task automatic test_table_down_up();
    logic [31:0] value;
    int          id;
    int          index;
    int          row;
    int          accesses;

    cycle_limit = 20000;
    row = 16 * 5;

    // Table access with lookups off, and heads with empty masks
    for (int y = 0; y < 16; y++) write_table(row + y, 32'hA5C3_0000 | 32'(y * 4099));
    for (int y = 0; y < 16; y++) expect_register(table_addr(row + y), table_shadow[row + y], $sformatf("TABLE[%0d]", row + y));
    id = launch(LOCAL, 2'b00, {4'd5, 4'd7, 4'd8}, 2);
    wait_done(id, 100, "lookup disabled");
    expect_port(id, YP, "lookup disabled");
    id = launch(LOCAL, 2'b10, {4'd5, 4'd3, 4'd12}, 2);
    wait_done(id, 100, "lookup disabled");
    expect_port(id, XP, "lookup disabled");

    // Lookups enabled: a Y link marked down and up again. Every entry that
    // a head reads from here on has been written.
    for (int y = 0; y < 16; y++) write_table(row + y, '0);
    write_table(16 * 9 + 3, 32'h0000_0000);
    write_table(row + 7, 32'h0000_0010);
    set_control(1, 0);
    id = launch(LOCAL, 2'b00, {4'd5, 4'd7, 4'd8}, 3);
    wait_done(id, 100, "Y link 4 down");
    expect_port(id, YN, "Y link 4 down");
    write_table(row + 7, 32'h0000_0000);
    id = launch(LOCAL, 2'b00, {4'd5, 4'd7, 4'd8}, 3);
    wait_done(id, 100, "Y link 4 up");
    expect_port(id, YP, "Y link 4 up");

    // An X link marked down and up again
    write_table(row + 3, 32'h0200_0000);
    id = launch(LOCAL, 2'b10, {4'd5, 4'd3, 4'd12}, 2);
    wait_done(id, 100, "X link 9 down");
    expect_port(id, XN, "X link 9 down");
    write_table(row + 3, 32'h0000_0000);
    id = launch(LOCAL, 2'b10, {4'd5, 4'd3, 4'd12}, 2);
    wait_done(id, 100, "X link 9 up");
    expect_port(id, XP, "X link 9 up");

    // Both directions blocked, by the table and by Z_MASK
    write_table(row + 7, 32'h0000_0410);
    id = launch(LOCAL, 2'b00, {4'd5, 4'd7, 4'd8}, 4);
    set_z_mask(16'h0040);
    id = launch(LOCAL, 2'b00, {4'd9, 4'd3, 4'd8}, 2);
    wait_done(id, 100, "Z link 6 down");
    expect_port(id, ZN, "Z link 6 down");
    set_z_mask(16'h1040);
    id = launch(LOCAL, 2'b10, {4'd9, 4'd3, 4'd8}, 2);
    cycles(60);

    // Random Z masks against every Z destination, with lookups off because
    // these entries are not written
    set_control(0, 0);
    for (int k = 0; k < 6; k++) begin
      set_z_mask(16'(1 << random_below(16)) | 16'(random_below(2) << random_below(16)));
      for (int z = 0; z < 16; z++) begin
        if (z != 5) id = launch(LOCAL, {1'(z % 2), 1'b0}, {4'(z), 4'd3, 4'd8}, 1);
      end
      drain(600);
    end
    set_z_mask(16'h0000);
    set_control(1, 0);

    // Each address bit of the table on its own, against entry 0
    for (int b = -1; b < 8; b++) begin
      index = (b < 0) ? 0 : 1 << b;
      write_table(index, 32'hC0DE_0000 | 32'(index));
    end
    for (int b = -1; b < 8; b++) begin
      index = (b < 0) ? 0 : 1 << b;
      expect_register(table_addr(index), table_shadow[index], $sformatf("TABLE[%0d] against its neighbours", index));
    end

    // Table writes and reads against a lookup in every cycle
    for (int y = 0; y < 16; y++) write_table(row + y, 32'(1 << random_below(16)) | 32'(random_below(2) << random_below(16)));
    for (int k = 0; k < 1500; k++) begin
      do index = random_below(16); while (index == 3);
      id = launch(LOCAL, {1'(k % 2), 1'b0}, {4'd5, 4'(index), 4'd8}, 1);
    end
    accesses = 0;
    while (!queues_empty()) begin
      index = row + random_below(16);
      value = {16'(random_below(65536)), 16'(1 << random_below(16)) | 16'(random_below(2) << random_below(16))};
      begin_change(0);
      table_shadow[index] = value;
      settle_change();
      write_register(table_addr(index), value);
      cycles(8);
      end_change();
      index = row + random_below(16);
      expect_register(table_addr(index), table_shadow[index], $sformatf("TABLE[%0d] under lookups", index));
      accesses += 2;
    end
    $display("table_down_up: %0d table accesses against a lookup stream", accesses);
  endtask

  // ==========================================================================
  // Datelines on every ring and a saturated Y ring (dateline_ring_y)
  // ==========================================================================

  // Under saturation no source may starve on yn. Allocation is round robin
  // over input VCs, so the local port with one VC per class gets about a
  // seventh of the flits. A bound of a sixteenth leaves room for the spread
  // of packet lengths.
  localparam int TURN_WORM = 150;

  task automatic test_dateline_ring_y();
    logic [11:0] places [5];
    int          worm;
    int          behind;
    int          sources [4];
    int          opening [4];
    int          id;
    int          in_port;
    int          out_port;
    int          edge_link;
    logic [11:0] target;
    logic [31:0] masks;
    int          total;
    int          share;

    cycle_limit = 16000;
    places = '{12'hFFF, 12'h000, 12'h70F, 12'h8F0, 12'h395};

    // Every crosspoint at nodes on and beside the wraparound links
    foreach (places[k]) begin
      if (k != 0) set_node(int'(places[k][3:0]), int'(places[k][7:4]), int'(places[k][11:8]));
      for (int in_port = 0; in_port < PORTS; in_port++) begin
        for (int out_port = 0; out_port < PORTS; out_port++) begin
          if (!legal_turn(in_port, out_port)) continue;
          for (int n = 0; n < 3; n++) begin
            id = launch(in_port, random_vc(in_port), destination(in_port, out_port), 1 + random_below(4));
          end
        end
      end
      drain(3000);
    end

    // Masks in the head steer the turns from every network input. Most mask
    // bits sit on the links next to the source or the destination, where a
    // path ends.
    set_node(6, 9, 3);
    for (int k = 0; k < 240; k++) begin
      in_port = YP + k % 4;
      do out_port = random_below(NETWORK_PORTS); while (!legal_turn(in_port, out_port) || dimension(out_port) == dimension(in_port));
      target = destination(in_port, out_port);
      masks  = '0;
      for (int bit_count = 1 + random_below(2); bit_count > 0; bit_count--) begin
        for (int ring = 0; ring < 2; ring++) begin
          edge_link = int'(random_below(2) ? coordinate(target, 1 - ring) : coordinate(setting.node, 1 - ring));
          masks[16 * ring + ((edge_link + 15 + random_below(3)) % 16)] = 1;
        end
      end
      id = launch(in_port, random_vc(in_port), target, 1 + random_below(3), masks);
    end
    drain(3000);

    // Saturated negative traffic on the Y ring from y = 0, with backpressure
    sources = '{YP, ZP, ZN, LOCAL};
    set_node(2, 0, 5);
    for (int k = 0; k < 250; k++) begin
      id = launch(YP, random_vc(YP), destination(YP, YN), 1 + random_below(6));
      id = launch(ZP, random_vc(ZP), destination(ZP, YN, 3), 1 + random_below(6));
      id = launch(ZN, random_vc(ZN), destination(ZN, YN), 1 + random_below(6));
      id = launch(LOCAL, random_vc(LOCAL), destination(LOCAL, YN), 1 + random_below(6));
    end
    watch_stalls();
    stall_limit = 300;
    for (int round = 0; !queues_empty(); round++) begin
      if (round == 1) begin
        foreach (sources[k]) opening[k] = carried[sources[k]][YN];
      end
      if (round == 5) begin
        total = 0;
        foreach (sources[k]) total += carried[sources[k]][YN] - opening[k];
        foreach (sources[k]) begin
          share = carried[sources[k]][YN] - opening[k];
          $display("dateline_ring_y: %s carried %0d of %0d flits on yn", port_name(sources[k]), share, total);
          if (16 * share < total) fail($sformatf("%s got %0d of %0d flits on a saturated yn", port_name(sources[k]), share, total));
        end
      end
      cycles(250);
      for (int v = 0; v < VCS; v++) hold_drain[YN][v] = 1;
      cycles(60);
      for (int v = 0; v < VCS; v++) hold_drain[YN][v] = 0;
    end
    drain(3000);

    // NODE written under a worm that turns from yp into xp at x = 14. The
    // packet right behind it on the same input VC is routed at x = 15, so
    // its hop crosses the wraparound link and takes the other dateline VC.
    target = 12'h962;
    for (int vc = 0; vc < VCS; vc++) begin
      set_node(14, 6, 9);
      worm = launch(YP, 2'(vc), target, TURN_WORM);
      wait_sent(worm, 1, 100, "worm into xp before the NODE write");
      set_node(15, 6, 9);
      if (packets[worm].sent > TURN_WORM - 20) fail("worm into xp was sent before the NODE write took effect");
      behind = launch(YP, 2'(vc), target, 2);
      wait_done(behind, TURN_WORM + 100, "packet behind the worm into xp");
      if (packets[worm].out_vc != {vc[1], 1'b0} || packets[behind].out_vc != {vc[1], 1'b1}) begin
        fail($sformatf("yp VC %0d into xp across a NODE write left on VC %0d and then VC %0d", vc,
                       packets[worm].out_vc, packets[behind].out_vc));
      end
    end

    // The same with the head behind held off the tail by 0 to 3 cycles on
    // the pins. The far end sends the VCs in turn, so a single flit on each
    // of the next VCs in its order opens the gap. One of these gaps puts
    // the head into the queue just as the tail reaches its front, where the
    // inheritance of xp is settled a cycle late.
    for (int vc = 0; vc < VCS; vc++) begin
      for (int gap = 0; gap < VCS; gap++) begin
        set_node(14, 6, 9);
        worm = launch(YP, 2'(vc), target, TURN_WORM);
        wait_sent(worm, 1, 100, "worm into xp before the NODE write");
        set_node(15, 6, 9);
        if (packets[worm].sent > TURN_WORM - 20) fail("worm into xp was sent before the NODE write took effect");
        for (int k = 0; packets[worm].sent < TURN_WORM; k++) begin
          if (k > TURN_WORM) fail("worm into xp stopped on the pins");
          cycles(1);
        end
        for (int k = 1; k <= gap; k++) id = launch(YP, 2'((vc + k) % VCS), destination(YP, LOCAL), 1);
        behind = launch(YP, 2'(vc), target, 2);
        wait_done(behind, 200, "packet behind the worm into xp");
        if (packets[worm].out_vc != {vc[1], 1'b0} || packets[behind].out_vc != {vc[1], 1'b1}) begin
          fail($sformatf("yp VC %0d into xp across a NODE write, head behind %0d cycles after the tail, left on VC %0d and then VC %0d",
                         vc, gap, packets[worm].out_vc, packets[behind].out_vc));
        end
        drain(1000);
      end
    end
  endtask

  // ==========================================================================
  // Core reset alone in mid-traffic (core_reset_traffic)
  // ==========================================================================

  bit          pending_done;
  bit          pending_error;
  logic [31:0] pending_data;

  task automatic test_core_reset_traffic();
    id_queue     saved [2];
    logic [31:0] data;
    logic [31:0] node_value;
    bit          error;
    int          waits;
    bit          aborted;
    int          id;
    int          first;
    int          start;
    realtime     rise;
    bit          cleared;

    // The table is written only in part and gate-level runs start the macro
    // with random contents, so lookups stay off. Policy 1 changes no route
    // while every link is awake, and shows that CTRL is cleared.
    cycle_limit = 16000;
    node_value  = 32'h0000_0753;
    write_table(16 * 7 + 9, 32'h0000_0040);
    write_table(16 * 2 + 1, 32'h1234_0000);
    set_control(0, 1);
    background(1200);
    watch_stalls();
    backpressure = 1;
    cycles(500);

    // A core register access is waiting when the reset asserts
    pending_done = 0;
    fork
      begin
        logic [31:0] value;
        bit          failed;
        int          count;
        bit          cut;
        apb_transfer(0, NODE_ADDR, '0, value, failed, count, cut);
        pending_data  = value;
        pending_error = failed;
        pending_done  = 1;
      end
    join_none
    wait (apb_penable);
    #7.3;
    stall_watch  = 0;
    rst_core_n   = 0;
    rst_bridge_n = 0;
    stop_backpressure();
    mark_in_flight(1, 0);
    for (int p = 0; p < PORTS; p++) flits_seen[p] = 0;
    setting     = '0;
    wake_cycles = WAKE_TIME_RESET;
    for (int p = 0; p < NETWORK_PORTS; p++) begin
      setting.link_state[p] = 3'(WAKING);
      hold_send[p]          = 1;
    end
    for (int c = 0; c < 2; c++) begin
      saved[c]                 = send_queue[LOCAL][2 * c];
      send_queue[LOCAL][2 * c] = new();
    end
    wait (pending_done);
    if (pending_error ? pending_data != 0 : pending_data != node_value) begin
      fail($sformatf("access waiting at the core reset returned %h with PSLVERR %0d", pending_data, pending_error));
    end

    // APB during the reset
    expect_register(STATUS_ADDR, 32'h1, "STATUS in core reset");
    expect_register(ID_ADDR, ID_VALUE, "ID in core reset");
    apb_transfer(0, NODE_ADDR, '0, data, error, waits, aborted);
    if (!error || data != 0 || waits != 0) fail($sformatf("NODE read in core reset: PSLVERR %0d, data %h, %0d wait states", error, data, waits));
    apb_transfer(1, NODE_ADDR, 32'h0000_0ABC, data, error, waits, aborted);
    if (!error || waits != 0) fail("NODE write in core reset completed without PSLVERR");
    apb_transfer(0, counter_addr(LOCAL, LINK_EVENTS), '0, data, error, waits, aborted);
    if (!error || data != 0 || waits != 0) fail("read of LINK_EVENTS[local] in core reset did not end with PSLVERR at once");
    cycles(20);

    // Release, with a flit queued and an APB access in the first cycle after
    first = launch(LOCAL, 2'b10, 12'h753, 2);
    #0.3;
    rst_core_n   = 1;
    rst_bridge_n = 1;
    rise = $realtime;
    apb_transfer(0, NODE_ADDR, '0, data, error, waits, aborted);
    if (data != 0 || waits > CORE_WAIT_LIMIT) fail($sformatf("NODE read just after core reset returned %h after %0d wait states", data, waits));
    $display("NODE read in the first APB cycle after the core reset: PSLVERR %0d", error);
    cleared = 0;
    for (int k = 0; k < 8 && !cleared; k++) begin
      read_register(STATUS_ADDR, data);
      cleared = (data == 0);
      if (!cleared && $realtime - rise > 6 * 10.0) fail("STATUS.core_in_reset still set 4 APB cycles after the release");
    end

    // Reset values, and the table kept
    expect_register(NODE_ADDR, 32'h0, "NODE after core reset");
    expect_register(CTRL_ADDR, 32'h0, "CTRL after core reset");
    expect_register(Z_MASK_ADDR, 32'h0, "Z_MASK after core reset");
    expect_register(IDLE_TIME_ADDR, 32'h0, "IDLE_TIME after core reset");
    expect_register(WAKE_TIME_ADDR, WAKE_TIME_RESET, "WAKE_TIME after core reset");
    expect_register(OVERRIDE_ADDR, 32'h0, "OVERRIDE after core reset");
    expect_register(table_addr(16 * 7 + 9), 32'h0000_0040, "TABLE kept through core reset");
    expect_register(table_addr(16 * 2 + 1), 32'h1234_0000, "TABLE kept through core reset");

    // Firmware configures again with CTRL last, which opens the ports
    set_node(3, 5, 7);
    set_control(0, 1);
    wait_done(first, 200, "first flit after the CTRL write");

    // Ejection credits returned in the first cycles were all counted
    for (int c = 0; c < 2; c++) begin
      hold_drain[LOCAL][2 * c] = 1;
      start = flits_seen[LOCAL];
      for (int k = 0; k < 20; k++) id = launch(LOCAL, {1'(c), 1'b0}, 12'h753, 1);
      cycles(150);
      if (flits_seen[LOCAL] - start != 15) begin
        fail($sformatf("router ejected %0d flits of class %0d on 15 bridge credits", flits_seen[LOCAL] - start, c));
      end
      hold_drain[LOCAL][2 * c] = 0;
      wait_done(id, 200, "ejection after the core reset");
    end

    // The links come up and return their credits
    wait_links_up();
    hold_drain[XP][0] = 1;
    start = flits_seen[XP];
    id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), 20);
    id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), 20);
    cycles(200);
    if (flits_seen[XP] - start != VC_SLOTS) fail($sformatf("router sent %0d flits on 32 xp credits after the reset", flits_seen[XP] - start));
    hold_drain[XP][0] = 0;
    for (int c = 0; c < 2; c++) begin
      foreach (saved[c].items[k]) requeue(saved[c].items[k]);
    end
    for (int p = 0; p < NETWORK_PORTS; p++) hold_send[p] = 0;
    background(300);
    watch_stalls();
    backpressure = 1;
  endtask

  // ==========================================================================
  // APB reset alone in mid-traffic (apb_reset_traffic)
  // ==========================================================================

  task automatic test_apb_reset_traffic();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    logic [11:0] node;

    cycle_limit = 14000;
    node        = 12'hD2A;
    set_z_mask(16'h8000);
    set_wake_time(40);
    write_register(OVERRIDE_ADDR, 32'h0000_2100);
    preload_counters();
    background(1500);
    watch_stalls();
    backpressure = 1;
    cycles(300);

    // Reset during a core write
    fork
      begin
        logic [31:0] value;
        bit          failed;
        int          count;
        bit          cut;
        apb_transfer(1, WAKE_TIME_ADDR, 32'd100, value, failed, count, cut);
        if (!cut) $display("write before the APB reset completed");
      end
    join_none
    wait (apb_penable);
    #11.3;
    rst_apb_n = 0;
    repeat (5) @(posedge clk_apb);
    #4.2;
    rst_apb_n = 1;
    apb_transfer(0, NODE_ADDR, '0, data, error, waits, aborted);
    if (aborted || error || data != {20'h0, node} || waits > 2 + CORE_WAIT_LIMIT) begin
      fail($sformatf("NODE read in the first cycle after the APB reset: data %h, PSLVERR %0d, %0d wait states", data, error, waits));
    end
    read_register(WAKE_TIME_ADDR, data);
    if (data != 32'd40 && data != 32'd100) fail($sformatf("WAKE_TIME reads %0d after a write cut by the APB reset", data));
    expect_register(Z_MASK_ADDR, 32'h0000_8000, "Z_MASK after the APB reset");
    expect_register(OVERRIDE_ADDR, 32'h0000_2100, "OVERRIDE after the APB reset");
    expect_register(CTRL_ADDR, 32'h0, "CTRL after the APB reset");
    expect_register(IDLE_TIME_ADDR, 32'h0, "IDLE_TIME after the APB reset");

    // Reset during a core read, then ID in the first cycle after
    fork
      begin
        logic [31:0] value;
        bit          failed;
        int          count;
        bit          cut;
        apb_transfer(0, counter_addr(XP, FLITS_OUT), '0, value, failed, count, cut);
      end
    join_none
    wait (apb_penable);
    #2.1;
    rst_apb_n = 0;
    repeat (3) @(posedge clk_apb);
    #6.6;
    rst_apb_n = 1;
    apb_transfer(0, ID_ADDR, '0, data, error, waits, aborted);
    if (aborted || error || data != ID_VALUE || waits > 3) begin
      fail($sformatf("ID read in the first cycle after the APB reset: data %h, PSLVERR %0d, %0d wait states", data, error, waits));
    end
    expect_register(NODE_ADDR, {20'h0, node}, "NODE after the second APB reset");

    // Reserved bits, read-only registers and unmapped addresses
    write_register(Z_MASK_ADDR, 32'hFFFF_8000);
    expect_register(Z_MASK_ADDR, 32'h0000_8000, "Z_MASK reserved bits");
    write_register(WAKE_TIME_ADDR, 32'hFFFF_F028);
    expect_register(WAKE_TIME_ADDR, 32'h0000_0028, "WAKE_TIME reserved bits");
    write_register(OVERRIDE_ADDR, 32'hFFC0_C0C0);
    expect_register(OVERRIDE_ADDR, 32'h0000_0000, "OVERRIDE reserved bits");
    write_register(OVERRIDE_ADDR, 32'h0000_2100);
    write_register(ID_ADDR, 32'h0);
    expect_register(ID_ADDR, ID_VALUE, "ID after a write");
    write_register(STATUS_ADDR, 32'h1);
    expect_register(STATUS_ADDR, 32'h0, "STATUS after a write");
    write_register(LINK_STATE_ADDR, 32'h0044_4444);
    expect_register(LINK_STATE_ADDR, 32'h0, "LINK_STATE after a write");
    for (int k = 0; k < 4; k++) begin
      logic [11:0] address;
      address = (k == 0) ? 12'h008 : (k == 1) ? 12'h02C : (k == 2) ? 12'h170 : 12'h3FC;
      apb_transfer(k % 2, address, 32'h5A5A_5A5A, data, error, waits, aborted);
      if (!error || data != 0 || waits != 0) begin
        fail($sformatf("access to unmapped %h: PSLVERR %0d, data %h, %0d wait states", address, error, data, waits));
      end
    end
    expect_register(Z_MASK_ADDR, 32'h0000_8000, "Z_MASK after unmapped writes");
  endtask

  // ==========================================================================
  // No sleep under an allocated worm, heads at the edge (sleep_under_worm)
  // ==========================================================================

  localparam int IDLE_CYCLES = 40;

  task automatic test_sleep_under_worm();
    int          id;
    int          source;
    int          hold_start;
    int          outputs [3];
    int          primers [3];
    int          held    [3];
    longint      last;
    logic [31:0] value;

    cycle_limit = 24000;
    for (int p = 0; p < NETWORK_PORTS; p++) phy_wake_cycles[p] = 30;
    set_wake_time(64);
    write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
    wait_all_asleep();

    // On every output VC, a head and two body flits, then the rest held
    // past the idle time
    for (int out_port = 0; out_port < NETWORK_PORTS; out_port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        source = out_port ^ 1;
        id     = make(source, 2'(vc), destination(source, out_port, 3), 10);
        packets[id].hold_after = 3;
        send(id);
        wait_sent(id, 3, 400, $sformatf("worm head on %s", port_name(out_port)));
        hold_start = int'(cycle);
        while (cycle < hold_start + IDLE_CYCLES + 10) begin
          if (sleep_req[out_port]) begin
            fail($sformatf("%s asked to sleep under an allocated worm from VC %0d", port_name(out_port), vc));
          end
          cycles(1);
        end
        release_hold[source] = 1;
        wait_done(id, 100, "held worm");
        release_hold[source] = 0;
        if (sleep_req[out_port]) fail($sformatf("sleep_req of %s rose before the tail left", port_name(out_port)));
        wait_sleep(out_port, IDLE_CYCLES + 60, "a held worm");
      end
    end

    // Heads reach RC in each cycle around the ACTIVE to DRAINING edge, on
    // three links at a time while the opposite links stay up to feed them
    for (int half = 0; half < 2; half++) begin
      outputs = (half == 0) ? '{XP, YP, ZP} : '{XN, YN, ZN};
      foreach (outputs[k]) begin
        refuse_sleep[outputs[k]]     = 0;
        refuse_sleep[outputs[k] ^ 1] = 1;
      end
      for (int offset = IDLE_CYCLES - 8; offset <= IDLE_CYCLES + 4; offset++) begin
        last = 0;
        foreach (outputs[k]) primers[k] = launch(outputs[k] ^ 1, 2'b00, destination(outputs[k] ^ 1, outputs[k], 2), 1);
        foreach (outputs[k]) begin
          wait_done(primers[k], 400, "primer");
          if (packets[primers[k]].head_out > last) last = packets[primers[k]].head_out;
        end
        foreach (outputs[k]) begin
          hold_send[outputs[k] ^ 1] = 1;
          held[k] = launch(outputs[k] ^ 1, 2'b00, destination(outputs[k] ^ 1, outputs[k], 3), 3);
        end
        while (cycle < last + offset) cycles(1);
        foreach (outputs[k]) hold_send[outputs[k] ^ 1] = 0;
        foreach (outputs[k]) begin
          wait_done(held[k], 400, $sformatf("head %0d cycles after the last tail", offset));
          if (sleep_req[outputs[k]]) fail($sformatf("sleep_req of %s rose before the tail of packet %0d left", port_name(outputs[k]), held[k]));
        end
        foreach (outputs[k]) wait_sleep(outputs[k], IDLE_CYCLES + 60, $sformatf("packet %0d", held[k]));
      end
    end

    // A packet that leaves on the local port makes the router wake no link.
    // The neighbour that sends it wakes its own link, which the router
    // follows to ACTIVE without a wake request of its own.
    for (int p = 0; p < NETWORK_PORTS; p++) refuse_sleep[p] = 0;
    for (int in_port = 0; in_port < PORTS; in_port++) begin
      wait_all_asleep();
      for (int p = 0; p < NETWORK_PORTS; p++) wake_rise[p] = NEVER;
      for (int k = 0; k < 3; k++) id = launch(in_port, random_vc(in_port), destination(in_port, LOCAL), 5);
      wait_done(id, 400, "packet to the local port");
      cycles(4);
      read_register(LINK_STATE_ADDR, value);
      for (int p = 0; p < NETWORK_PORTS; p++) begin
        if (wake_rise[p] != NEVER) fail($sformatf("a packet from %s to the local port raised wake_req of %s", port_name(in_port), port_name(p)));
        if (p != in_port && link_state_of(value, p) != ASLEEP) begin
          fail($sformatf("a packet from %s to the local port woke %s, LINK_STATE %h", port_name(in_port), port_name(p), value));
        end
      end
    end
  endtask

  // ==========================================================================
  // Longest wake under queued traffic, and the policy (sleep_wake_queued)
  // ==========================================================================

  localparam int LONGEST_WAKE = 2048;

  task automatic test_sleep_wake_queued();
    int          side [$];
    int          id;
    int          sent_before;
    int          long_way [9][2];
    int          shorter;
    int          opening [NETWORK_PORTS];
    logic [31:0] value;

    cycle_limit = 16000;
    refuse_sleep[XN] = 1;
    refuse_sleep[ZP] = 1;
    refuse_sleep[YN] = 1;
    for (int p = 0; p < NETWORK_PORTS; p++) phy_wake_cycles[p] = 30;
    phy_wake_cycles[XP] = 1500;
    long_way = '{'{LOCAL, XP}, '{LOCAL, YP}, '{LOCAL, ZP}, '{ZP, YP}, '{ZN, YP}, '{ZP, XP}, '{ZN, XP},
                 '{YP, XP}, '{YN, XP}};
    set_wake_time(LONGEST_WAKE);
    write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
    wait_link_state(XP, ASLEEP);
    for (int k = 0; k < 200 && phy_phase[XP] != SLEEPING; k++) cycles(1);
    if (phy_phase[XP] != SLEEPING) fail("xp link did not go to sleep");
    setting.link_state[XP] = 3'(ASLEEP);

    // Traffic for xp queues in the input buffers while it wakes
    first_flit[XP] = NEVER;
    wake_rise[XP]  = NEVER;
    sent_before    = sent_flits[XN];
    for (int k = 0; k < 3; k++) id = launch(XN, 2'b00, destination(XN, XP, 2), 20);
    for (int k = 0; k < 2; k++) id = launch(XN, 2'b01, destination(XN, XP, 3), 24);
    for (int k = 0; k < 3; k++) id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), 12);
    for (int k = 0; k < 2; k++) id = launch(ZP, 2'b00, destination(ZP, XP, 4), 30);
    id = launch(YN, 2'b00, destination(YN, XP, 1), 40);
    for (int k = 0; k < 60; k++) side.push_back(launch(ZP, 2'b10, destination(ZP, LOCAL), 4));
    cycles(1000);
    if (sent_flits[XN] - sent_before != 2 * VC_SLOTS) begin
      fail($sformatf("xn sent %0d flits on two VCs while xp woke, expected %0d", sent_flits[XN] - sent_before, 2 * VC_SLOTS));
    end
    foreach (side[k]) begin
      if (!packets[side[k]].done) fail("traffic to the local port stalled while xp woke");
    end
    setting.link_state[XP] = 3'(ACTIVE);
    drain(4000);
    if (wake_rise[XP] == NEVER || first_flit[XP] == NEVER) fail("xp never woke");
    $display("sleep_wake_queued: wake_req at %0d, first flit on xp at %0d", wake_rise[XP], first_flit[XP]);
    if (first_flit[XP] - wake_rise[XP] < LONGEST_WAKE - 1) begin
      fail($sformatf("xp sent %0d cycles after wake_req, before WAKE_TIME %0d", first_flit[XP] - wake_rise[XP], LONGEST_WAKE));
    end

    // Policy 1 takes the long way round a sleeping first link, from every
    // input that enters a ring. One side of every ring is kept awake, first
    // the negative and then the positive.
    set_wake_time(64);
    for (int p = 0; p < NETWORK_PORTS; p++) refuse_sleep[p] = 0;
    phy_wake_cycles[XP] = 30;
    set_control(0, 1);
    for (int side = 0; side < 2; side++) begin
      write_register(OVERRIDE_ADDR, side ? 32'h0000_1500 : 32'h0000_2A00);
      for (int p = 0; p < NETWORK_PORTS; p++) begin
        wait_link_state(p, (p % 2 != side) ? ACTIVE : ASLEEP);
        setting.link_state[p] = 3'((p % 2 != side) ? ACTIVE : ASLEEP);
      end
      // Neighbours that send wake their own links, so the router is held to
      // raising no wake request and sending nothing on the sleeping side
      for (int p = 0; p < NETWORK_PORTS; p++) wake_rise[p] = NEVER;
      for (int p = 0; p < NETWORK_PORTS; p++) opening[p] = flits_seen[p];
      foreach (long_way[k]) begin
        shorter = long_way[k][1] ^ side;
        id      = launch(long_way[k][0], random_vc(long_way[k][0]), destination(long_way[k][0], shorter, 3), 4);
        wait_done(id, 300, "long way round a sleeping link");
        expect_port(id, shorter ^ 1, "long way round a sleeping link");
      end
      for (int p = side; p < NETWORK_PORTS; p += 2) begin
        if (wake_rise[p] != NEVER || flits_seen[p] != opening[p]) fail($sformatf("the long way woke sleeping %s", port_name(p)));
        wait_link_state(p, ASLEEP);
      end
      read_register(LINK_STATE_ADDR, value);
      if (value != (side ? 32'h0020_2020 : 32'h0002_0202)) fail($sformatf("sleeping side did not settle asleep, LINK_STATE %h", value));
    end

    // The positive links sleep again for the last case
    write_register(OVERRIDE_ADDR, 32'h0000_2A00);
    wait_link_state(XP, ASLEEP);
    setting.link_state[XP] = 3'(ASLEEP);

    // Policy 0 wakes the link and waits
    set_control(0, 0);
    id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 3), 4);
    wait_done(id, 600, "wake and wait");
    expect_port(id, XP, "wake and wait");
    setting.link_state[XP] = 3'(ACTIVE);
  endtask

  // ==========================================================================
  // Links taken down under traffic, stale masks (down_under_stream)
  // ==========================================================================

  task automatic test_down_under_stream();
    int id;

    cycle_limit = 16000;

    // Take yp down under streams whose stale masks still point at it, from
    // every input that can reach it and on every VC
    for (int k = 0; k < 12; k++) begin
      id = launch(YN, 2'b00, destination(YN, YP, 1 + k % 6), 20);
      id = launch(LOCAL, 2'b00, destination(LOCAL, YP, 1 + k % 6), 20);
      id = launch(LOCAL, 2'b10, destination(LOCAL, ZP), 3);
      id = launch(YN, 2'(1 + k % 3), destination(YN, YP, 1 + k % 5), 8);
      id = launch(ZP, random_vc(ZP), destination(ZP, YP), 6);
      id = launch(ZN, random_vc(ZN), destination(ZN, YP), 6);
    end
    watch_stalls();
    cycles(150);
    begin_change(0);
    setting.link_state[YP] = 3'(DOWN);
    settle_change();
    write_override(32'h0000_0004);
    end_change();
    wait_link_state(YP, DOWN);
    for (int k = 0; !sleep_req[YP]; k++) begin
      if (k > 3000) fail("sleep_req of yp did not rise after the link went down");
      cycles(1);
    end
    stall_watch = 0;
    drain(6000);

    // Bring it back
    begin_change(0);
    setting.link_state[YP] = 3'(ACTIVE);
    settle_change();
    write_override(32'h0000_0000);
    end_change();
    for (int k = 0; k < 4; k++) begin
      id = launch(YN, 2'b00, destination(YN, YP, 2), 6);
      id = launch(LOCAL, 2'b00, destination(LOCAL, YP, 2), 6);
    end
    wait_done(id, 600, "yp back up");
    drain(2000);

    // Stale and blocking masks from the table and from the head
    write_table(16 * 7 + 9, 32'h0000_0040);
    write_table(16 * 7 + 5, 32'h0008_0000);
    write_table(16 * 7 + 1, 32'h0000_0011);
    set_control(1, 0);
    id = launch(LOCAL, 2'b00, {4'd7, 4'd9, 4'd3}, 3);
    wait_done(id, 200, "table marks Y link 6 down");
    expect_port(id, YN, "table marks Y link 6 down");
    id = launch(LOCAL, 2'b10, {4'd7, 4'd5, 4'd5}, 3);
    wait_done(id, 200, "table marks X link 3 down");
    expect_port(id, XN, "table marks X link 3 down");
    id = launch(LOCAL, 2'b00, {4'd7, 4'd1, 4'd3}, 3);
    id = launch(YN, 2'b00, {4'd7, 4'd5, 4'd6}, 2, 32'h0008_0000);
    wait_done(id, 200, "head mask marks X link 3 down");
    expect_port(id, XN, "head mask marks X link 3 down");
    id = launch(YN, 2'b10, {4'd7, 4'd5, 4'd6}, 2, 32'h8008_0000);
    cycles(100);

    // xp taken down under streams from all six inputs that reach it. Heads
    // routed before the override leave on xp, later turning heads go the
    // long way and later ring heads are dropped.
    for (int k = 0; k < 6; k++) begin
      for (int in_port = XN; in_port < PORTS; in_port++) begin
        id = launch(in_port, random_vc(in_port), destination(in_port, XP), 4 + random_below(6));
      end
    end
    watch_stalls();
    cycles(60);
    begin_change(0);
    setting.link_state[XP] = 3'(DOWN);
    settle_change();
    write_override(32'h0000_0001);
    end_change();
    wait_link_state(XP, DOWN);
    stall_watch = 0;
    drain(3000);
    id = launch(ZP, 2'b00, destination(ZP, XP, 2), 4);
    wait_done(id, 200, "xp down, turning head");
    expect_port(id, XN, "xp down, turning head");
    for (int k = 0; k < 3; k++) id = launch(XN, 2'b01, destination(XN, XP, 2), 5);
    cycles(100);
    begin_change(0);
    setting.link_state[XP] = 3'(ACTIVE);
    settle_change();
    write_override(32'h0000_0000);
    end_change();
    id = launch(XN, 2'b01, destination(XN, XP, 2), 5);
    wait_done(id, 400, "xp back up");
  endtask

  // ==========================================================================
  // Link resets against worms in flight (link_reset_worm)
  // ==========================================================================

  task automatic test_link_reset_worm();
    int cut;
    int other;
    int after   [$];
    int sources [NETWORK_PORTS][2];
    int id;

    cycle_limit = 20000;
    preload_counters();

    // On every output, two worms stalled on credits, one from the local
    // port and one from a network input on another VC, then the link resets
    sources = '{'{YN, 3}, '{ZP, 2}, '{YN, 1}, '{YP, 1}, '{ZN, 3}, '{ZP, 2}};
    for (int out_port = 0; out_port < NETWORK_PORTS; out_port++) begin
      after.delete();
      for (int v = 0; v < VCS; v++) hold_drain[out_port][v] = 1;
      cut   = launch(LOCAL, 2'b00, destination(LOCAL, out_port, 3), 40);
      other = launch(sources[out_port][0], 2'(sources[out_port][1]), destination(sources[out_port][0], out_port, 3), 40);
      after.push_back(launch(LOCAL, 2'b00, destination(LOCAL, out_port, 3), 6));
      after.push_back(launch(LOCAL, 2'b00, destination(LOCAL, out_port, 2), 3));
      wait_sent(cut, VC_SLOTS, 300, $sformatf("worm into a stalled %s", port_name(out_port)));
      wait_sent(other, VC_SLOTS, 300, $sformatf("worm into a stalled %s", port_name(out_port)));
      cycles(30);
      if (packets[cut].received != VC_SLOTS || packets[other].received != VC_SLOTS) begin
        fail($sformatf("%0d and %0d flits left on 32 credits", packets[cut].received, packets[other].received));
      end
      mark_in_flight(0, out_port);
      force_link_reset[out_port] = 1;
      link_resets[out_port]++;
      for (int v = 0; v < VCS; v++) hold_drain[out_port][v] = 0;
      foreach (after[k]) wait_done(after[k], 600, "packets queued behind the flushed worm");
      if (!packets[cut].cut_at_output || !packets[other].cut_at_output) begin
        fail($sformatf("a stalled worm on %s was not cut by the link reset", port_name(out_port)));
      end
    end

    // On every output, a worm cut while it streams, with flits in flight
    for (int out_port = 0; out_port < NETWORK_PORTS; out_port++) begin
      cut = launch(LOCAL, 2'b10, destination(LOCAL, out_port, 2), 60);
      wait_sent(cut, 20, 300, $sformatf("worm streaming into %s", port_name(out_port)));
      mark_in_flight(0, out_port);
      force_link_reset[out_port] = 1;
      link_resets[out_port]++;
      cycles(2);
      if (!packets[cut].cut_at_output) fail($sformatf("the streaming worm on %s was not cut by the link reset", port_name(out_port)));
    end
    drain(2000);

    // On every input, a worm cut after ten flits gets a generated tail
    for (int in_port = 0; in_port < NETWORK_PORTS; in_port++) begin
      id = make(in_port, 2'(in_port % 4), destination(in_port, in_port ^ 1, 4), 30);
      packets[id].hold_after = 10;
      send(id);
      wait_sent(id, 10, 200, $sformatf("worm from %s", port_name(in_port)));
      cycles(20);
      mark_in_flight(0, in_port);
      force_link_reset[in_port] = 1;
      link_resets[in_port]++;
      wait_done(id, 300, "generated tail");
      if (!packets[id].generated_tail) fail($sformatf("the cut worm from %s did not end with a generated tail", port_name(in_port)));
    end
    drain(2000);

    // A link lost while it sleeps shows nothing at the pins, and traffic
    // through it both ways wakes it
    write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
    wait_link_state(YP, ASLEEP);
    for (int k = 0; k < 200 && phy_phase[YP] != SLEEPING; k++) cycles(1);
    if (phy_phase[YP] != SLEEPING) fail("yp link did not go to sleep");
    write_register(IDLE_TIME_ADDR, 32'd0);
    force_link_reset[YP] = 1;
    cycles(20);
    id = launch(YN, 2'b10, destination(YN, YP, 2), 40);
    id = launch(YP, 2'b11, destination(YP, LOCAL), 40);
    wait_done(id, 400, "traffic from yp after a reset in sleep");
    drain(2000);

    // Every link reset once at a random time under traffic on every port,
    // with worms held up by random backpressure
    background(1500);
    watch_stalls();
    backpressure = 1;
    for (int k = 0; k < NETWORK_PORTS; k++) begin
      cycles(150 + random_below(100));
      wait_phy(((k + ZP) % NETWORK_PORTS), UP, 300);
      mark_in_flight(0, (k + ZP) % NETWORK_PORTS);
      force_link_reset[(k + ZP) % NETWORK_PORTS] = 1;
      link_resets[(k + ZP) % NETWORK_PORTS]++;
    end
  endtask

  // ==========================================================================
  // One link end asleep under an arriving stream (two_sided_sleep)
  // ==========================================================================

  localparam int LONG_PACKET = 500;

  task automatic test_two_sided_sleep();
    int          stream;
    int          id;
    int          other;
    int          falls;
    int          late_falls;
    logic [31:0] value;

    cycle_limit = 14000;
    for (int p = 0; p < NETWORK_PORTS; p++) phy_wake_cycles[p] = 20;
    set_wake_time(64);
    watch_stalls();

    // xp's neighbour streams into the router while the router's own xp
    // output has nothing to send and goes to sleep
    stream = launch(XP, 2'b01, destination(XP, XN, 4), LONG_PACKET);
    wait_sent(stream, 20, 200, "stream from xp");
    falls = phy_falls[XP];
    write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
    for (int k = 0; !sleep_req[XP]; k++) begin
      if (packets[stream].done || k > 300) fail("sleep_req of xp did not rise while its neighbour was streaming");
      cycles(1);
    end
    read_register(LINK_STATE_ADDR, value);
    if (link_state_of(value, XP) != ASLEEP) fail($sformatf("xp asks to sleep but LINK_STATE reads %h", value));
    $display("two_sided_sleep: xp asked to sleep at flit %0d of %0d of the arriving stream", packets[stream].received,
             LONG_PACKET);

    // The stream arrives whole, with the router's side of xp asleep
    while (!packets[stream].done) begin
      if (!sleep_req[XP]) fail("sleep_req of xp fell while its neighbour was streaming");
      cycles(1);
    end
    if (packets[stream].generated_tail || packets[stream].cut_at_source) fail("the stream from xp was cut");
    if (phy_falls[XP] != falls) fail("the PHY of xp fell while its neighbour was streaming");
    expect_register(counter_addr(XP, LINK_EVENTS), 32'h0, "LINK_EVENTS[xp] after the stream");

    // Once both ends are quiet the PHY sleeps
    wait_phy(XP, SLEEPING, 200);
    if (phy_falls[XP] != falls + 1 || sleep_req[XP] != 1) fail("xp did not sleep on its sleep request");
    wait_all_asleep();

    // Wake from the neighbour's side. The router follows the PHY to ACTIVE
    // and returns its credits without a wake request of its own.
    wake_rise[XP] = NEVER;
    id = launch(XP, 2'b00, destination(XP, LOCAL), 6);
    wait_done(id, 300, "packet from xp's neighbour after a two-sided sleep");
    if (wake_rise[XP] != NEVER) fail("the router asked to wake xp, which its neighbour had woken");
    while (cycle < phy_rise[XP] + VC_SLOTS + 8) cycles(1);
    expect_free_slots(XP, "after a wake by the neighbour");
    wait_phy(XP, SLEEPING, 400);

    // Wake from the router's side
    wake_rise[XP] = NEVER;
    id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), 6);
    wait_done(id, 400, "packet to xp after a two-sided sleep");
    expect_port(id, XP, "packet to xp after a two-sided sleep");
    if (wake_rise[XP] == NEVER) fail("the router sent on xp without waking it");
    wait_phy(XP, SLEEPING, 400);

    // Both ends at once
    id    = launch(LOCAL, 2'b10, destination(LOCAL, XP, 3), 5);
    other = launch(XP, 2'b11, destination(XP, LOCAL), 5);
    wait_done(id, 400, "packet to xp, both ends waking");
    wait_done(other, 400, "packet from xp, both ends waking");
    wait_phy(XP, SLEEPING, 400);

    // A long agreement that has begun ends in a fall up to the fourth edge
    // after a request, and that fall is still the sleep answer. Heads come
    // at every offset into the agreement, with a long WAKE_TIME and with one
    // shorter than the eight cycles that the fall needs to be seen.
    late_answer[XP]     = 1;
    sleep_agreement[XP] = 14;
    late_falls          = late_sleep_falls[XP];
    for (int offset = 0; offset < 24; offset++) begin
      if (offset == 12) set_wake_time(1);
      wait_all_asleep();
      id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), 2);
      wait_done(id, 400, "wake before a late answer");
      hold_send[LOCAL] = 1;
      id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 3), 3);
      for (int k = 0; !sleep_req[XP]; k++) begin
        if (k > 400) fail("sleep_req of xp did not rise before a late answer");
        cycles(1);
      end
      for (int k = 0; k < offset % 12; k++) @(posedge clk_core);
      hold_send[LOCAL] = 0;
      wait_done(id, 400, $sformatf("head %0d cycles into the sleep agreement", offset));
      expect_port(id, XP, "head during the sleep agreement");
    end
    late_answer[XP]     = 0;
    sleep_agreement[XP] = 2;
    late_falls          = late_sleep_falls[XP] - late_falls;
    $display("two_sided_sleep: %0d of 24 heads met a sleep answer after sleep_req fell", late_falls);
    if (late_falls == 0) fail("no sleep answer came after sleep_req fell");
  endtask

  // ==========================================================================
  // Core reset alone, the bridge keeps its state (core_reset_bridge)
  // ==========================================================================

  // Traffic that keeps the local port busy both ways, with random packets on
  // every other input
  task automatic local_traffic(int amount);
    int out_port;
    int id;
    for (int k = 0; k < amount; k++) begin
      do out_port = random_below(PORTS); while (!legal_turn(LOCAL, out_port));
      id = launch(LOCAL, random_vc(LOCAL), destination(LOCAL, out_port), 1 + random_below(8));
      id = launch(k % NETWORK_PORTS, random_vc(k % NETWORK_PORTS), destination(k % NETWORK_PORTS, LOCAL), 1 + random_below(8));
    end
  endtask

  task automatic test_core_reset_bridge();
    int      id;
    int      start;
    int      sent_before;
    realtime offset;

    cycle_limit       = 16000;
    resend_cut        = 1;
    slot_watch[LOCAL] = 1;
    background(250);

    for (int round = 0; round < 3; round++) begin
      local_traffic(40);
      for (int k = 0; k < 2; k++) id = launch(LOCAL, {1'(k), 1'b0}, destination(LOCAL, XN), 40);
      watch_stalls();
      backpressure = 1;
      cycles(100 + random_below(100));

      // Core reset at a random point of the cycle, while the bridge injects
      // with a short queue behind
      for (int k = 0; k < 2000 && !(local_rx_valid && queue_size(LOCAL, 0) + queue_size(LOCAL, 2) < 8); k++) cycles(1);
      stall_watch = 0;
      stop_backpressure();
      offset = real'(random_below(900)) / 1000.0;
      @(posedge clk_core);
      #(offset);
      mark_in_flight(1, 0);
      rst_core_n = 0;
      #0.01;
      if (local_router_ready || local_rx_credit != '0 || local_tx_valid) fail("local port not quiet at once in core reset");
      for (int p = 0; p < PORTS; p++) flits_seen[p] = 0;
      for (int p = 0; p < NETWORK_PORTS; p++) begin
        link_resets[p]        = 0;
        hold_send[p]          = 1;
        setting.link_state[p] = 3'(WAKING);
      end
      local_falls      = 0;
      setting.node     = '0;
      setting.table_en = 0;
      setting.policy   = 0;
      setting.z_mask   = '0;
      wake_cycles      = WAKE_TIME_RESET;
      cycles(20 + random_below(20));

      // The bridge returns its 15 ejection credits of class 0 from the first
      // cycle of the link, and the router counts every one of them
      hold_drain[LOCAL][0] = 1;
      start = ejected[0];
      for (int k = 0; k < 12; k++) id = launch(LOCAL, 2'b00, 12'h753, 2);
      sent_before = sent_flits[LOCAL];
      #(real'(random_below(900)) / 1000.0);
      rst_core_n = 1;

      // Firmware writes the same node and CTRL last, and the bridge injects
      // as soon as the router returns a credit
      wait_core_ready();
      if (local_up || sent_flits[LOCAL] != sent_before) fail("local link came up before the CTRL write");
      set_node(3, 5, 7);
      set_control(0, 0);
      for (int k = 0; sent_flits[LOCAL] == sent_before; k++) begin
        if (k > 20) fail("bridge could not inject after the CTRL write");
        cycles(1);
      end
      for (int k = 0; k < 1500 && queue_size(LOCAL, 0) != 0; k++) cycles(1);
      cycles(200);
      if (ejected[0] - start != 15) fail($sformatf("router ejected %0d flits of class 0 on 15 bridge credits", ejected[0] - start));
      hold_drain[LOCAL][0] = 0;
      wait_done(id, 300, "ejection after the core reset");

      // The neighbours resume
      wait_links_up();
      for (int p = 0; p < NETWORK_PORTS; p++) hold_send[p] = 0;
    end
  endtask

  // ==========================================================================
  // Bridge reset alone in mid-traffic (bridge_reset)
  // ==========================================================================

  task automatic reset_bridge(int length);
    mark_in_flight(0, LOCAL);
    @(posedge clk_core);
    #(real'(random_below(900)) / 1000.0);
    rst_bridge_n = 0;
    local_falls++;
    $display("bridge reset at cycle %0d", cycle);
    cycles(length);
    rst_bridge_n = 1;
    for (int k = 0; !local_up; k++) begin
      if (k > 40) fail("local link did not come up after the bridge reset");
      cycles(1);
    end
  endtask

  task automatic test_bridge_reset();
    int cut;
    int cuts [2];
    int waiting [2];
    int id;
    int lengths [3] = '{3, 8, 20};

    cycle_limit       = 16000;
    slot_watch[LOCAL] = 1;

    // A full injection FIFO whose packet is cut. Its output is stalled, so
    // nothing leaves the FIFO and the bridge must get no credit for it.
    for (int v = 0; v < VCS; v++) hold_drain[XP][v] = 1;
    id  = launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), VC_SLOTS + 4);
    cut = launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), 30);
    wait_sent(id, VC_SLOTS, 300, "worm into a stalled xp");
    cycles(40);
    if (credits[LOCAL][0] != 0 || buffered[LOCAL][0] != local_depth || packets[cut].sent == 0) begin
      fail($sformatf("the injection FIFO of class 0 holds %0d flits behind the stalled worm, with %0d credits",
                     buffered[LOCAL][0], credits[LOCAL][0]));
    end
    slot_slack[LOCAL] = 0;
    resend_cut        = 1;
    reset_bridge(6);
    cycles(20);
    if (credits[LOCAL][0] != 0) fail($sformatf("bridge got %0d credits for a full injection FIFO", credits[LOCAL][0]));
    slot_slack[LOCAL] = 4;
    for (int v = 0; v < VCS; v++) hold_drain[XP][v] = 0;
    wait_done(cut, 400, "packet cut in the injection FIFO");
    if (!packets[cut].generated_tail) fail("packet cut in a full injection FIFO did not end with a generated tail");
    drain(2000);

    // A packet that has started leaving on the local port is dropped, in
    // either class
    for (int c = 0; c < 2; c++) begin
      hold_drain[LOCAL][2 * c] = 1;
      id = launch(XN, {1'(c), 1'b0}, destination(XN, LOCAL), 40);
      wait_sent(id, 15, 300, "worm into a stalled bridge");
      cycles(10);
      reset_bridge(4);
      hold_drain[LOCAL][2 * c] = 0;
      cycles(100);
      if (!packets[id].cut_at_output) fail($sformatf("class %0d worm leaving on the local port was not cut by the bridge reset", c));
      id = launch(XN, {1'(c), 1'b0}, destination(XN, LOCAL), 10);
      wait_done(id, 300, "packet to the local port after the bridge reset");
      drain(2000);
    end

    // A packet whose head waits in the ejection FIFO for a bridge credit has
    // not started, so it stays through the reset and leaves whole. The
    // packets ahead take the 15 credits of each class and end at their tails.
    for (int c = 0; c < 2; c++) hold_drain[LOCAL][2 * c] = 1;
    for (int c = 0; c < 2; c++) waiting[c] = launch(XN, {1'(c), 1'b0}, destination(XN, LOCAL), 15);
    foreach (waiting[c]) wait_done(waiting[c], 300, "packet taking the bridge credits");
    for (int c = 0; c < 2; c++) waiting[c] = launch(XN, {1'(c), 1'b0}, destination(XN, LOCAL), 3);
    cycles(60);
    foreach (waiting[c]) begin
      if (packets[waiting[c]].received != 0) fail($sformatf("class %0d packet left on the local port without a bridge credit", c));
    end
    reset_bridge(4);
    for (int c = 0; c < 2; c++) hold_drain[LOCAL][2 * c] = 0;
    foreach (waiting[c]) begin
      for (int k = 0; !packets[waiting[c]].done; k++) begin
        if (k > 300) fail($sformatf("class %0d packet that waited in the ejection FIFO was dropped by the bridge reset", c));
        cycles(1);
      end
    end
    drain(2000);

    // Packets of both classes cut with nothing behind them. No later head
    // can close them, so only the generated tails end them.
    resend_cut = 0;
    for (int c = 0; c < 2; c++) cuts[c] = launch(LOCAL, {1'(c), 1'b0}, destination(LOCAL, c ? ZP : XN, 2), 40);
    for (int k = 0; packets[cuts[0]].sent < 6 || packets[cuts[1]].sent < 6; k++) begin
      if (k > 300) fail("bridge did not start both classes before the reset");
      cycles(1);
    end
    reset_bridge(4);
    foreach (cuts[c]) begin
      wait_done(cuts[c], 300, $sformatf("packet of class %0d cut alone by the bridge reset", c));
      if (!packets[cuts[c]].generated_tail) fail($sformatf("packet of class %0d cut alone did not end with a generated tail", c));
    end
    drain(2000);

    // Random resets under traffic both ways, with the cut packet sent again
    // or dropped
    background(300);
    local_traffic(200);
    watch_stalls();
    backpressure = 1;
    for (int round = 0; round < 6; round++) begin
      cycles(120 + random_below(150));
      resend_cut = round % 2;
      reset_bridge(lengths[round % 3]);
    end
  endtask

  // ==========================================================================
  // Link reset with a whole packet held in the buffer (reset_held_packet)
  // ==========================================================================

  localparam int LONG_WAKE = 700;

  task automatic test_reset_held_packet();
    int     held;
    int     open;
    int     more [2];
    longint fall;

    cycle_limit = 12000;
    for (int p = 0; p < NETWORK_PORTS; p++) phy_wake_cycles[p] = 10;
    set_wake_time(LONG_WAKE);
    write_register(OVERRIDE_ADDR, 32'h0000_3E00);
    write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
    wait_link_state(XP, ASLEEP);
    wait_phy(XP, SLEEPING, 200);
    setting.link_state[XP] = 3'(ASLEEP);

    // A whole packet on xn VC 0 and part of one on VC 2 wait for xp to wake
    slot_watch[XN] = 1;
    slot_slack[XN] = 0;
    held = launch(XN, 2'b00, destination(XN, XP, 3), 20);
    open = make(XN, 2'b10, destination(XN, XP, 3), 30);
    packets[open].hold_after = 8;
    send(open);
    for (int k = 0; packets[held].sent < 20 || packets[open].sent < 8; k++) begin
      if (k > 200) fail("the packets for a waking xp did not enter the xn buffer");
      cycles(1);
    end
    cycles(10);
    if (!wake_req[XP] || packets[held].received != 0) fail("xp did not hold its packets in WAKING");

    // Link reset of xn. The far end gets the free slots once the PHY is up
    // again, while xn itself still wakes.
    mark_in_flight(0, XN);
    fall = phy_falls[XN];
    force_link_reset[XN] = 1;
    link_resets[XN]++;
    for (int k = 0; phy_falls[XN] == fall; k++) begin
      if (k > 20) fail("the PHY of xn did not fall");
      cycles(1);
    end
    wait_phy(XN, UP, 100);
    cycles(VC_SLOTS + 8);
    if (phy_falls[XN] != fall + 1 || !wake_req[XN]) fail("xn did not fall and wait in WAKING");
    expect_free_slots(XN, "after the link reset");
    more[0] = launch(XN, 2'b00, destination(XN, XP, 3), 10);
    more[1] = launch(XN, 2'b00, destination(XN, XP, 3), 10);
    cycles(40);
    if (packets[more[0]].sent + packets[more[1]].sent != 12) begin
      fail($sformatf("xn took %0d flits into 12 free slots", packets[more[0]].sent + packets[more[1]].sent));
    end
    expect_free_slots(XN, "with xn VC 0 full");

    // A second fall while the reset is pending ends another epoch, and the
    // packet it cuts in the full VC ends with a generated tail
    mark_in_flight(0, XN);
    force_link_reset[XN] = 1;
    for (int k = 0; phy_falls[XN] != fall + 2; k++) begin
      if (k > 20) fail("the PHY of xn did not fall a second time");
      cycles(1);
    end
    wait_phy(XN, UP, 100);
    cycles(VC_SLOTS + 8);
    expect_free_slots(XN, "after a second fall in WAKING");
    if (!wake_req[XP] || !wake_req[XN]) fail("xp or xn left WAKING early");

    // xp wakes and everything leaves
    slot_slack[XN] = 4;
    wait_done(held, 2 * LONG_WAKE, "held packet after xp woke");
    wait_done(open, 400, "cut packet after xp woke");
    if (!packets[open].generated_tail) fail("the cut packet on xn did not end with a generated tail");
    wait_done(more[1], 400, "packet cut in the full VC");
    if (!packets[more[1]].generated_tail) fail("the packet cut in the full VC did not end with a generated tail");
  endtask

  // ==========================================================================
  // Neighbour reset while the link sleeps (far_reset_asleep)
  // ==========================================================================

  task automatic test_far_reset_asleep();
    int id;
    int other;
    int start;

    cycle_limit = 12000;
    for (int p = 0; p < NETWORK_PORTS; p++) phy_wake_cycles[p] = 20;
    set_wake_time(64);
    write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
    wait_all_asleep();
    wait_phy(YP, SLEEPING, 200);
    slot_watch[YP] = 1;

    for (int round = 0; round < 2; round++) begin

      // The neighbour is reset with the PHY down, and wakes the link itself
      // in the first round, together with the router in the second
      if (round == 1) id = launch(LOCAL, 2'b00, destination(LOCAL, YP, 2), 8);
      far_reset[YP] = 1;
      wait_phy(YP, UP, 200);
      if (round == 0) id = launch(LOCAL, 2'b00, destination(LOCAL, YP, 2), 8);
      other = launch(YP, 2'(round + 1), destination(YP, LOCAL), 8);
      wait_done(other, 400, "packet from yp after its neighbour's reset");
      wait_done(id, 400, "packet to yp after its neighbour's reset");
      expect_port(id, YP, "packet to yp after its neighbour's reset");

      // The router holds exactly 32 credits per VC of yp
      hold_drain[YP][0] = 1;
      start = flits_seen[YP];
      id = launch(LOCAL, 2'b00, destination(LOCAL, YP, 2), 24);
      id = launch(LOCAL, 2'b00, destination(LOCAL, YP, 2), 24);
      cycles(200);
      if (flits_seen[YP] - start != VC_SLOTS) fail($sformatf("router sent %0d flits on yp VC 0 after its neighbour's reset", flits_seen[YP] - start));
      hold_drain[YP][0] = 0;
      wait_done(id, 400, "yp VC 0 after the stall");
      wait_link_state(YP, ASLEEP);
      wait_phy(YP, SLEEPING, 400);
    end
    expect_register(counter_addr(YP, LINK_EVENTS), 32'h0, "LINK_EVENTS[yp] after neighbour resets in sleep");
  endtask

  // ==========================================================================
  // Down override with a head queued for the link (down_queued_head)
  // ==========================================================================

  task automatic test_down_queued_head();
    int          down_ports [2] = '{XP, XN};
    int          port;
    int          stalled;
    int          queued;
    int          id;
    logic [31:0] value;

    cycle_limit = 16000;
    set_wake_time(64);

    for (int asleep = 0; asleep < 2; asleep++) begin

      // xp sleeps in the second round
      if (asleep) begin
        write_register(OVERRIDE_ADDR, 32'h0000_3E00);
        write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
        wait_link_state(XP, ASLEEP);
        wait_phy(XP, SLEEPING, 200);
        setting.link_state[XP] = 3'(ASLEEP);
      end

      // A packet for yp stalls on credits and a head for xp waits behind it
      hold_drain[YP][0] = 1;
      stalled = launch(ZN, 2'b00, destination(ZN, YP, 2), 50);
      queued  = launch(ZN, 2'b00, destination(ZN, XP, 3), 4);
      for (int k = 0; packets[queued].sent < 4; k++) begin
        if (k > 300) fail("the head for xp did not reach the router");
        cycles(1);
      end
      cycles(40);
      if (packets[queued].received != 0 || packets[stalled].received != VC_SLOTS) fail("the head for xp did not wait");

      // Take xp down while the head waits
      begin_change(0);
      setting.link_state[XP] = 3'(DOWN);
      settle_change();
      write_override(asleep ? 32'h0000_3E01 : 32'h0000_0001);
      end_change();
      for (int k = 0; k < 6; k++) begin
        read_register(LINK_STATE_ADDR, value);
        if (link_state_of(value, XP) == DOWN) fail($sformatf("xp reads DOWN while a head routed to it waits, LINK_STATE %h", value));
      end

      // The head leaves on xp, and only then is the link DOWN
      hold_drain[YP][0] = 0;
      for (int k = 0; !packets[queued].done; k++) begin
        if (k > 40) fail("the head queued for xp did not leave");
        read_register(LINK_STATE_ADDR, value);
        if (link_state_of(value, XP) == DOWN && packets[queued].out_port < 0) fail("xp read DOWN before the queued head left");
      end
      expect_port(queued, XP, "head queued for a link taken down");
      wait_link_state(XP, DOWN);
      wait_done(stalled, 400, "stalled packet");

      // Later heads go the long way or are dropped inside the ring
      id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 3), 4);
      wait_done(id, 300, "head for xp taken down");
      expect_port(id, XN, "head for xp taken down");
      id = launch(ZP, 2'b10, destination(ZP, XP, 2), 3);
      wait_done(id, 300, "turning head for xp taken down");
      expect_port(id, XN, "turning head for xp taken down");
      id = launch(XN, 2'b01, destination(XN, XP, 2), 3);
      for (int k = 0; !sleep_req[XP]; k++) begin
        if (k > 1000) fail("sleep_req of xp did not rise in DOWN");
        cycles(1);
      end
      drain(1000);

      // Back up
      begin_change(0);
      setting.link_state[XP] = 3'(ACTIVE);
      settle_change();
      write_override(32'h0000_0000);
      write_register(IDLE_TIME_ADDR, 32'd0);
      end_change();
      wait_link_state(XP, ACTIVE);
      id = launch(LOCAL, 2'b10, destination(LOCAL, XP, 3), 4);
      wait_done(id, 300, "xp back up");
      expect_port(id, XP, "xp back up");
    end

    // A head that holds its VC on a waking link when the override comes. The
    // link wakes for it and only then goes DOWN.
    write_register(OVERRIDE_ADDR, 32'h0000_3E00);
    write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
    set_wake_time(300);
    wait_link_state(XP, ASLEEP);
    wait_phy(XP, SLEEPING, 200);
    setting.link_state[XP] = 3'(ASLEEP);
    queued = launch(LOCAL, 2'b00, destination(LOCAL, XP, 3), 4);
    for (int k = 0; !wake_req[XP]; k++) begin
      if (k > 100) fail("the head for a sleeping xp did not wake it");
      cycles(1);
    end
    cycles(40);
    begin_change(0);
    setting.link_state[XP] = 3'(DOWN);
    settle_change();
    write_override(32'h0000_3E01);
    end_change();
    for (int k = 0; !packets[queued].done; k++) begin
      if (k > 40) fail("the head with its VC on a waking xp did not leave");
      read_register(LINK_STATE_ADDR, value);
      if (link_state_of(value, XP) == DOWN && packets[queued].out_port < 0) fail("xp read DOWN before the head with its VC left");
    end
    expect_port(queued, XP, "head with its VC on a waking link");
    wait_link_state(XP, DOWN);
    drain(1000);
    begin_change(0);
    setting.link_state[XP] = 3'(ACTIVE);
    settle_change();
    write_override(32'h0000_0000);
    write_register(IDLE_TIME_ADDR, 32'd0);
    set_wake_time(64);
    end_change();
    wait_link_state(XP, ACTIVE);

    // A packet that finishes in DOWN while the far end asks to sleep. The
    // far end holds its last flits, so DOWN asks to sleep only once they have
    // drained and every credit is home.
    hold_drain[XP][0] = 1;
    id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), 24);
    wait_sent(id, 4, 300, "packet into a slow far end");
    begin_change(0);
    setting.link_state[XP] = 3'(DOWN);
    settle_change();
    write_override(32'h0000_0001);
    end_change();
    wait_done(id, 300, "packet finishing in DOWN");
    wait_link_state(XP, DOWN);
    for (int k = 0; k < 200; k++) begin
      if (sleep_req[XP]) fail("xp asked to sleep in DOWN before its credits were home");
      cycles(1);
    end
    hold_drain[XP][0] = 0;
    for (int k = 0; !sleep_req[XP]; k++) begin
      if (k > 300) fail("sleep_req of xp did not rise in DOWN once its credits were home");
      cycles(1);
    end
    wait_phy(XP, SLEEPING, 100);
    begin_change(0);
    setting.link_state[XP] = 3'(ACTIVE);
    settle_change();
    write_override(32'h0000_0000);
    end_change();
    wait_link_state(XP, ACTIVE);
    id = launch(LOCAL, 2'b10, destination(LOCAL, XP, 3), 4);
    wait_done(id, 300, "xp back up after DOWN");

    // A link lost in DOWN while a packet holds its VC there without having
    // sent a flit. The far end leaves the wake to the router, which must ask
    // for it so that the packet leaves. Both links of the x ring are tried.
    foreach (down_ports[d]) begin
      port = down_ports[d];
      hold_drain[port][0] = 1;
      id = launch(LOCAL, 2'b00, destination(LOCAL, port, 2), VC_SLOTS);
      wait_done(id, 300, $sformatf("filler of %s VC 0", port_name(port)));
      stalled = launch(LOCAL, 2'b00, destination(LOCAL, port, 2), 6);
      cycles(40);
      if (packets[stalled].received != 0) fail("the packet behind the filler left without credits");
      begin_change(0);
      setting.link_state[port] = 3'(DOWN);
      settle_change();
      write_override(32'(1 << port));
      end_change();
      wait_link_state(port, DOWN);
      far_passive[port] = 1;
      mark_in_flight(0, port);
      force_link_reset[port] = 1;
      link_resets[port]++;
      hold_drain[port][0] = 0;
      for (int k = 0; !wake_req[port]; k++) begin
        if (k > 40) fail($sformatf("%s in DOWN with an allocated VC did not ask to wake after phy_active fell", port_name(port)));
        cycles(1);
      end
      wait_done(stalled, 400, "packet holding its VC in DOWN");
      expect_port(stalled, port, "packet holding its VC in DOWN");
      far_passive[port] = 0;
      for (int k = 0; !sleep_req[port]; k++) begin
        if (k > 400) fail($sformatf("sleep_req of %s did not rise in DOWN after the packet left", port_name(port)));
        cycles(1);
      end
      begin_change(0);
      setting.link_state[port] = 3'(ACTIVE);
      settle_change();
      write_override(32'h0000_0000);
      end_change();
      wait_link_state(port, ACTIVE);
    end
  endtask

  // ==========================================================================
  // Resets at random points of the cycle under APB writes (reset_offsets)
  // ==========================================================================

  // Whether a register can be loaded wrongly by a reset asserted against its
  // clock is a timing question that the flow's timing check answers, so this
  // run only guards the reset paths against regressions.
  localparam int OFFSET_ROUNDS = 24;

  bit write_done;

  task automatic test_reset_offsets();
    logic [11:0] address [6];
    logic [31:0] mask    [6];
    logic [31:0] known   [6];
    logic [31:0] reset   [6];
    logic [31:0] written;
    logic [31:0] value;
    int          pick;
    bit          core;
    realtime     offset;

    cycle_limit = 30000;
    address[0] = NODE_ADDR;
    address[1] = Z_MASK_ADDR;
    address[2] = WAKE_TIME_ADDR;
    address[3] = table_addr(77);
    address[4] = counter_addr(ZN, FLITS_OUT);
    address[5] = counter_addr(XP, ROUTE_DISCARDS);
    mask    = '{32'h0000_0FFF, 32'h0000_FFFF, 32'h0000_07FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    reset   = '{32'h0000_0000, 32'h0000_0000, WAKE_TIME_RESET, 32'h0, 32'h0, 32'h0};
    write_table(77, 32'h5A5A_0F0F);
    foreach (address[k]) begin
      read_register(address[k], known[k]);
    end

    // WAKE_TIME is kept within its range and out of the core reset rounds,
    // where a write that lands after the release would stretch the wake
    for (int round = 0; round < OFFSET_ROUNDS; round++) begin
      core = (round % 3 == 2);
      do pick = random_below(6); while (core && address[pick] == WAKE_TIME_ADDR);
      written = known[pick] ^ mask[pick];

      write_done = 0;
      fork
        begin
          logic [31:0] data;
          bit          error;
          int          waits;
          bit          aborted;
          apb_transfer(1, address[pick], written, data, error, waits, aborted);
          write_done = 1;
        end
      join_none
      wait (apb_penable);
      repeat (random_below(4)) @(posedge clk_apb);

      // Assert at a random point of the chosen clock's cycle
      if (core) begin
        @(posedge clk_core);
        offset = real'(random_below(941)) / 1000.0;
        #(offset);
        mark_in_flight(1, 0);
        rst_core_n  = 0;
        wake_cycles = WAKE_TIME_RESET;
        #0.01;
        if (tx_valid != '0 || rx_credit != '0 || local_tx_valid || local_rx_credit != '0 || local_router_ready) begin
          fail("a valid, credit or ready output was high just after rst_core_n fell");
        end
        repeat (3 + random_below(20)) @(posedge clk_core);
        #(real'(random_below(941)) / 1000.0);
        rst_core_n = 1;
      end else begin
        if (round % 2 == 0) begin
          @(posedge clk_apb);
        end else begin
          wait (apb_pready || write_done);
        end
        offset = real'(random_below(round % 2 == 0 ? 10000 : 4000)) / 1000.0;
        #(offset);
        rst_apb_n = 0;
        #0.01;
        if (apb_pready || apb_pslverr) fail("apb_pready or apb_pslverr high just after rst_apb_n fell");
        repeat (1 + random_below(4)) @(posedge clk_apb);
        #(real'(random_below(10000)) / 1000.0);
        rst_apb_n = 1;
      end
      wait (write_done);

      // After a core reset the core registers start again from their reset
      // values and the links come up again once CTRL is written
      if (core) begin
        wait_core_ready();
        for (int p = 0; p < NETWORK_PORTS; p++) link_resets[p] = 0;
        for (int p = 0; p < PORTS; p++) flits_seen[p] = 0;
        setting     = '0;
        wake_cycles = WAKE_TIME_RESET;
        set_control(0, 0);
        wait_links_up();
      end

      // Old value, new value, or the reset value after a core reset, and
      // never a mix
      read_register(address[pick], value);
      if (value !== known[pick] && value !== written && !(core && address[pick] != table_addr(77) && value === reset[pick])) begin
        fail($sformatf("%s reset at %.3f ns into the cycle left %h at %h, written %h over %h", core ? "core" : "APB",
                       offset, value, address[pick], written, known[pick]));
      end
      foreach (address[k]) begin
        if (k == pick) known[k] = value;
        else if (core && address[k] != table_addr(77)) known[k] = reset[k];
      end
      foreach (address[k]) expect_register(address[k], known[k], $sformatf("register %h after a reset", address[k]));
      if (address[pick] == WAKE_TIME_ADDR) wake_cycles = int'(value);
      if (address[pick] == NODE_ADDR) setting.node = value[11:0];
      if (address[pick] == Z_MASK_ADDR) setting.z_mask = value[15:0];
    end
    counter_base[ZN][FLITS_OUT]      = known[4];
    counter_base[XP][ROUTE_DISCARDS] = known[5];

    // A core reset while scan_mode is high is held off by the synchronisers,
    // so every register keeps its value. The links sleep first, because the
    // PHY models take rst_core_n as a reset of the router.
    write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
    wait_all_asleep();
    for (int p = 0; p < NETWORK_PORTS; p++) wait_phy(p, SLEEPING, 200);
    scan_mode = 1;
    cycles(2);
    rst_core_n = 0;
    cycles(6);
    rst_core_n = 1;
    cycles(6);
    scan_mode = 0;
    foreach (address[k]) expect_register(address[k], known[k], $sformatf("register %h after a core reset in scan mode", address[k]));
    expect_register(IDLE_TIME_ADDR, IDLE_CYCLES, "IDLE_TIME after a core reset in scan mode");
    wait_all_asleep();
    for (int p = 0; p < NETWORK_PORTS; p++) wait_phy(p, SLEEPING, 400);
    write_register(IDLE_TIME_ADDR, 32'd0);
  endtask

  // ==========================================================================
  // Link fall under a streaming worm with flits kept far (fall_under_stream)
  // ==========================================================================

  task automatic test_fall_under_stream();
    int          source;
    int          worm;
    int          next;
    int          start;
    int          fall;
    int          free_slots;
    logic [11:0] target;

    cycle_limit = 30000;
    for (int out_port = 0; out_port < NETWORK_PORTS; out_port++) begin
      for (int lane = 0; lane < VCS; lane++) begin
        source = out_port ^ 1;
        target = destination(source, out_port, 3);

        // The neighbour keeps every flit of the lane, so its free slots
        // shrink while the worm streams
        hold_drain[out_port][lane] = 1;
        worm  = launch(source, 2'(lane), target, 60);
        start = flits_seen[out_port];
        for (int k = 0; flits_seen[out_port] - start < 10; k++) begin
          if (k > 300) fail($sformatf("the worm for %s did not start", port_name(out_port)));
          cycles(1);
        end

        // Link reset with flits still being granted to the lane
        mark_in_flight(0, out_port);
        fall = phy_falls[out_port];
        force_link_reset[out_port] = 1;
        link_resets[out_port]++;
        for (int k = 0; phy_falls[out_port] == fall; k++) begin
          if (k > 20) fail($sformatf("the PHY of %s did not fall", port_name(out_port)));
          cycles(1);
        end
        if (!packets[worm].cut_at_output) fail($sformatf("the streaming worm on %s was not cut by the link reset", port_name(out_port)));
        wait_phy(out_port, UP, 100);

        // The next packet gets exactly the slots that the neighbour still
        // has free. Credits held before the fall are gone with it.
        next       = launch(source, 2'(lane), target, 40);
        free_slots = VC_SLOTS - packets[worm].received;
        for (int k = 0; packets[next].received < free_slots && k < 400; k++) cycles(1);
        cycles(60);
        if (packets[next].received != free_slots) begin
          fail($sformatf("%s VC %0d sent %0d flits after a fall into %0d free slots", port_name(out_port), lane,
                         packets[next].received, free_slots));
        end
        hold_drain[out_port][lane] = 0;
        wait_done(next, 400, $sformatf("packet on %s after the fall", port_name(out_port)));
      end
    end
  endtask

  // ==========================================================================
  // Link resets behind worms held in the input buffer (reset_closed_worm)
  // ==========================================================================

  // On every VC of the input a worm stalls with 13 flits in the buffer,
  // because the output takes 32 of each and the neighbour stops after 45
  task automatic stall_worms(int in_port, logic [11:0] target [VCS], output int worms [VCS]);
    bit ready;
    for (int v = 0; v < VCS; v++) begin
      hold_drain[in_port ^ 1][v]   = 1;
      worms[v]                     = make(in_port, 2'(v), target[v], 60);
      packets[worms[v]].hold_after = 45;
      send(worms[v]);
    end
    for (int k = 0; ; k++) begin
      ready = 1;
      foreach (worms[v]) ready &= packets[worms[v]].sent == 45 && packets[worms[v]].received == VC_SLOTS;
      if (ready) break;
      if (k > 600) fail($sformatf("the worms from %s did not stall with flits in the buffer", port_name(in_port)));
      cycles(1);
    end
    cycles(10);
  endtask

  task automatic reset_input(int in_port);
    int fall;
    mark_in_flight(0, in_port);
    fall = phy_falls[in_port];
    force_link_reset[in_port] = 1;
    link_resets[in_port]++;
    for (int k = 0; phy_falls[in_port] == fall; k++) begin
      if (k > 20) fail($sformatf("the PHY of %s did not fall", port_name(in_port)));
      cycles(1);
    end
    wait_phy(in_port, UP, 100);
    wait_link_state(in_port, ACTIVE);
  endtask

  task automatic test_reset_closed_worm();
    int          out_port;
    int          worms [VCS];
    int          later [VCS];
    logic [11:0] target [VCS];
    bit          ready;

    cycle_limit = 20000;
    for (int in_port = 0; in_port < NETWORK_PORTS; in_port++) begin
      out_port = in_port ^ 1;
      for (int v = 0; v < VCS; v++) target[v] = destination(in_port, out_port, 3);

      // The first reset closes every worm and the second, once the link is
      // ACTIVE again, finds nothing open. Each closed worm leaves with its
      // generated tail as soon as the output drains.
      stall_worms(in_port, target, worms);
      reset_input(in_port);
      reset_input(in_port);
      expect_free_slots(in_port, "after two link resets behind held worms");
      for (int v = 0; v < VCS; v++) hold_drain[out_port][v] = 0;
      foreach (worms[v]) begin
        wait_done(worms[v], 400, $sformatf("worm from %s closed by a link reset", port_name(in_port)));
        if (!packets[worms[v]].generated_tail) fail($sformatf("the closed worm %0d did not end with a generated tail", worms[v]));
      end
      expect_register(counter_addr(in_port, LINK_EVENTS),
                      {counter_base[in_port][LINK_EVENTS][31:16] + 16'(VCS),
                       counter_base[in_port][LINK_EVENTS][15:0] + 16'(2)},
                      $sformatf("LINK_EVENTS[%s] after two resets behind held worms", port_name(in_port)));

      // New worms arrive behind the closed ones and are held after five
      // flits, so that each queue runs down to a body flit of its own
      stall_worms(in_port, target, worms);
      reset_input(in_port);
      for (int v = 0; v < VCS; v++) begin
        later[v] = make(in_port, 2'(v), target[v], 12);
        packets[later[v]].hold_after = 5;
        send(later[v]);
      end
      for (int k = 0; ; k++) begin
        ready = 1;
        foreach (later[v]) ready &= packets[later[v]].sent == 5;
        if (ready) break;
        if (k > 200) fail($sformatf("the worms behind the closed ones on %s were not sent", port_name(in_port)));
        cycles(1);
      end
      for (int v = 0; v < VCS; v++) hold_drain[out_port][v] = 0;
      foreach (worms[v]) wait_done(worms[v], 400, $sformatf("worm from %s closed by a link reset", port_name(in_port)));
      foreach (later[v]) begin
        for (int k = 0; packets[later[v]].received < 5; k++) begin
          if (k > 200) fail($sformatf("worm %0d behind a closed one stopped after %0d flits", later[v], packets[later[v]].received));
          cycles(1);
        end
      end
      cycles(30);
      foreach (later[v]) begin
        if (packets[later[v]].done) fail($sformatf("worm %0d ended before its tail was sent", later[v]));
      end
      release_hold[in_port] = 1;
      foreach (later[v]) wait_done(later[v], 200, $sformatf("worm behind a closed one on %s", port_name(in_port)));
      release_hold[in_port] = 0;
      foreach (later[v]) begin
        if (packets[later[v]].generated_tail) fail($sformatf("worm %0d behind a closed one was cut", later[v]));
      end
    end
  endtask

  // ==========================================================================
  // Heads behind a generated tail that waits for a credit (closed_tail_heads)
  // ==========================================================================

  // A worm on yp VC 3 fills the far end of yn and is closed by a link reset
  // of yp, so its generated tail waits for a yn credit with a turning head
  // behind it. A head for the worm's output VC follows near the credit, at
  // every offset in turn. The packet behind a generated tail never inherits
  // the VC, so the turning head must leave on its own route.
  localparam int TAIL_OFFSETS = 14;

  task automatic test_closed_tail_heads();
    int worm;
    int turning;
    int straight;
    int offset;

    cycle_limit = 40000;
    for (int trial = 0; trial < TAIL_OFFSETS; trial++) begin
      offset = trial - 4;

      // Worm held at the far end of yn and closed
      hold_drain[YN][3] = 1;
      worm = make(YP, 2'b11, destination(YP, YN, 3), 2 * VC_SLOTS);
      packets[worm].hold_after = VC_SLOTS;
      send(worm);
      for (int k = 0; packets[worm].received < VC_SLOTS; k++) begin
        if (k > 300) fail("the worm from yp did not fill the far end of yn");
        cycles(1);
      end
      cycles(10);
      reset_input(YP);

      // Turning head behind the generated tail
      turning = launch(YP, 2'b11, destination(YP, XP, 3), 1);
      for (int k = 0; packets[turning].sent == 0; k++) begin
        if (k > 100) fail("the turning head was not sent on yp");
        cycles(1);
      end
      cycles(10);
      if (packets[turning].received != 0) fail("the turning head overtook the generated tail of the closed worm");

      // Head for yn VC 3 around the credit
      if (offset < 0) begin
        straight = launch(YP, 2'b11, destination(YP, YN, 2), 1);
        cycles(-offset);
        hold_drain[YN][3] = 0;
      end else begin
        hold_drain[YN][3] = 0;
        cycles(offset);
        straight = launch(YP, 2'b11, destination(YP, YN, 2), 1);
      end

      wait_done(worm, 300, "worm closed in front of the turning head");
      if (!packets[worm].generated_tail) fail("the closed worm did not end with a generated tail");
      wait_done(turning, 300, "turning head behind a generated tail");
      expect_port(turning, XP, $sformatf("turning head behind a generated tail, offset %0d", offset));
      wait_done(straight, 300, "head for yn behind the turning head");
      expect_port(straight, YN, $sformatf("head for yn behind a generated tail, offset %0d", offset));
      drain(1000);
    end
  endtask

  // ==========================================================================
  // Sleep answers after agreements of several lengths (sleep_answer_delay)
  // ==========================================================================

  localparam int ANSWER_WATCH = 16;

  task automatic test_sleep_answer_delay();
    int          falls [NETWORK_PORTS];
    int          age   [NETWORK_PORTS];
    int          id    [NETWORK_PORTS];
    bit          watched;
    logic [31:0] value;

    cycle_limit = 8000;
    write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
    for (int agreement = 2; agreement <= 5; agreement++) begin

      // Every link wakes from ASLEEP for one packet and then sleeps again
      wait_all_asleep();
      for (int p = 0; p < NETWORK_PORTS; p++) wait_phy(p, SLEEPING, 200);
      for (int p = 0; p < NETWORK_PORTS; p++) begin
        sleep_agreement[p] = agreement;
        falls[p]           = phy_falls[p];
        age[p]             = 0;
        id[p]              = launch(LOCAL, 2'b00, destination(LOCAL, p, 2), 3);
      end

      // After its sleep answer each link stays ASLEEP with sleep_req high.
      // The neighbour agrees after 2 to 5 cycles over the rounds, so the
      // fall reaches the router at more than one phase of its request.
      for (int k = 0; ; k++) begin
        watched = 1;
        for (int p = 0; p < NETWORK_PORTS; p++) begin
          if (phy_falls[p] == falls[p]) begin
            watched = 0;
            continue;
          end
          if (phy_falls[p] != falls[p] + 1) fail($sformatf("the PHY of %s fell again after its sleep answer", port_name(p)));
          if (wake_req[p] || !sleep_req[p]) begin
            fail($sformatf("%s took a sleep answer after %0d agreed cycles as a link reset", port_name(p), agreement));
          end
          if (age[p] < ANSWER_WATCH) begin
            age[p]++;
            watched = 0;
          end
        end
        if (watched) break;
        if (k > 600) fail($sformatf("the links did not sleep after agreements of %0d cycles", agreement));
        cycles(1);
      end
      foreach (id[p]) wait_done(id[p], 10, "packet before a sleep");
      read_register(LINK_STATE_ADDR, value);
      if (value != 32'h0022_2222) fail($sformatf("LINK_STATE reads %h after the sleep answers", value));
    end
    write_register(IDLE_TIME_ADDR, 32'd0);
  endtask

  // ==========================================================================
  // First grants of the allocators after a reset (reset_grants)
  // ==========================================================================

  // Both heads of a pair enter on their inputs in one cycle, and the packet
  // that the reset order ranks first must leave first.
  task automatic expect_first(int first, int second, string what);
    packet early;
    packet late;
    early = packets[first];
    late  = packets[second];
    if (early.head_in != late.head_in) begin
      fail($sformatf("%s: heads of packets %0d and %0d entered at cycles %0d and %0d, not in one cycle", what,
                     first, second, early.head_in, late.head_in));
    end
    if (early.head_out >= late.head_out) begin
      fail($sformatf("%s: packet %0d from %s VC %0d left at cycle %0d, not before packet %0d from %s VC %0d at cycle %0d",
                     what, first, port_name(early.source), early.source_vc, early.head_out, second,
                     port_name(late.source), late.source_vc, late.head_out));
    end
    $display("%s: %s VC %0d left at cycle %0d, %s VC %0d at cycle %0d", what, port_name(early.source), early.source_vc,
             early.head_out, port_name(late.source), late.source_vc, late.head_out);
  endtask

  localparam int GRANT_LENGTH = 4;

  task automatic test_reset_grants();
    int    first  [3];
    int    second [3];
    string what   [3];

    cycle_limit = 8000;

    // Output VC allocation, the first network VC of each output VC's rank
    // against a later one
    first[0]  = launch(YP, 2'b10, destination(YP, YN, 2), GRANT_LENGTH);
    second[0] = launch(ZN, 2'b11, destination(ZN, YN, 2), GRANT_LENGTH);
    what[0]   = "yn VC {1,0} after reset";
    first[1]  = launch(XN, 2'b00, destination(XN, XP, 2), GRANT_LENGTH);
    second[1] = launch(ZP, 2'b01, destination(ZP, XP, 2), GRANT_LENGTH);
    what[1]   = "xp VC {0,0} after reset";
    first[2]  = launch(XP, 2'b10, destination(XP, XN, 2), GRANT_LENGTH);
    second[2] = launch(YN, 2'b11, destination(YN, XN, 2), GRANT_LENGTH);
    what[2]   = "xn VC {1,0} after reset";
    for (int k = 0; k < 3; k++) begin
      wait_done(first[k], 200, what[k]);
      wait_done(second[k], 200, what[k]);
      expect_first(first[k], second[k], what[k]);
    end
    finish_run();

    // Switch allocation, two inputs with their own output VCs on one output
    power_up(5, 5, 5);
    first[0]  = launch(YP, 2'b00, destination(YP, YN, 2), GRANT_LENGTH);
    second[0] = launch(ZN, 2'b10, destination(ZN, YN, 2), GRANT_LENGTH);
    what[0]   = "yn after reset";
    first[1]  = launch(XN, 2'b00, destination(XN, XP, 2), GRANT_LENGTH);
    second[1] = launch(ZP, 2'b10, destination(ZP, XP, 2), GRANT_LENGTH);
    what[1]   = "xp after reset";
    first[2]  = launch(XP, 2'b00, destination(XP, LOCAL), GRANT_LENGTH);
    second[2] = launch(YN, 2'b10, destination(YN, LOCAL), GRANT_LENGTH);
    what[2]   = "local after reset";
    for (int k = 0; k < 3; k++) begin
      wait_done(first[k], 200, what[k]);
      wait_done(second[k], 200, what[k]);
      expect_first(first[k], second[k], what[k]);
    end
  endtask

  // ==========================================================================
  // Single-flit packets across falls of one link (fall_single_flits)
  // ==========================================================================

  localparam int SINGLE_PACKETS = 1500;
  localparam int SINGLE_FALLS   = 8;
  localparam int FULL_RATE_RUN  = 12;

  task automatic test_fall_single_flits();
    int          stream [$];
    logic [11:0] target;
    logic [31:0] value;
    int          run;
    int          fall;
    int          sent;
    int          delivered;
    int          discarded;
    int          flushed;
    int          lost;

    cycle_limit = 16000;
    target = destination(XN, XP, 4);
    for (int k = 0; k < SINGLE_PACKETS; k++) stream.push_back(launch(XN, 2'b00, target, 1));
    watch_stalls();

    // Each fall comes while xp carries a flit in every cycle, so every
    // stage between the grant and the pins holds a whole packet
    for (int round = 0; round < SINGLE_FALLS; round++) begin
      run = 0;
      for (int k = 0; run < FULL_RATE_RUN + round; k++) begin
        if (k > 400) fail($sformatf("the stream into xp did not run at one flit per cycle before fall %0d", round));
        run = tx_valid[XP] ? run + 1 : 0;
        @(posedge clk_core);
      end
      #(period_ns / 4.0);
      mark_in_flight(0, XP);
      fall = phy_falls[XP];
      force_link_reset[XP] = 1;
      link_resets[XP]++;
      for (int k = 0; phy_falls[XP] == fall; k++) begin
        if (k > 20) fail("the PHY of xp did not fall");
        cycles(1);
      end
      wait_phy(XP, UP, 100);
    end
    drain(4000);

    // sent = delivered + discarded + flushed, with nothing lost. A packet
    // counts as delivered once its flit is on the pins, also when the PHY
    // drops it.
    sent      = 0;
    delivered = 0;
    foreach (stream[k]) begin
      sent      += packets[stream[k]].sent;
      delivered += packets[stream[k]].done || packets[stream[k]].tail_out;
    end
    read_register(counter_addr(XN, ROUTE_DISCARDS), value);
    discarded = int'(value - counter_base[XN][ROUTE_DISCARDS]);
    read_register(counter_addr(XP, FLUSHED), value);
    flushed = int'(value - counter_base[XP][FLUSHED]);
    lost    = sent - delivered - discarded - flushed;
    $display("fall_single_flits: %0d sent, %0d delivered, %0d discarded, %0d flushed, %0d lost at %0d falls", sent,
             delivered, discarded, flushed, lost, SINGLE_FALLS);
    if (lost != 0) begin
      fail($sformatf("%0d single-flit packets lost without a count at %0d falls of xp", lost, SINGLE_FALLS));
    end
  endtask

  // ==========================================================================
  // Ports closed after a core reset until the CTRL write (configure_gate)
  // ==========================================================================

  // The pins are watched for the gate from the core reset until firmware
  // starts its CTRL write, and timed from then on in clk_core cycles
  bit     gate_closed = 0;
  bit     gate_timing = 0;
  longint gate_release;
  longint ctrl_setup;
  longint ctrl_ready;
  longint ready_rise;
  longint first_credit [NETWORK_PORTS][VCS];
  int     credit_run   [NETWORK_PORTS][VCS];
  longint first_injection [2];

  always @(posedge clk_core) begin
    string what;
    if (gate_closed && rst_core_n && (rx_credit != '0 || local_rx_credit != '0 || local_router_ready)) begin
      what = local_router_ready ? "local_router_ready rose" : "local_rx_credit pulsed";
      for (int p = 0; p < NETWORK_PORTS; p++) begin
        if (rx_credit[p] != '0) what = $sformatf("link_%s_rx_credit pulsed", port_name(p));
      end
      fail($sformatf("%s %0d cycles after the core reset, before firmware's CTRL write", what, cycle - gate_release));
    end
    if (gate_timing) begin
      if (local_router_ready && ready_rise == NEVER) ready_rise = cycle;
      for (int p = 0; p < NETWORK_PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          if (rx_credit[p][v] && first_credit[p][v] == NEVER) first_credit[p][v] = cycle;
          if (rx_credit[p][v] && cycle == first_credit[p][v] + credit_run[p][v]) credit_run[p][v]++;
        end
      end
      for (int c = 0; c < 2; c++) begin
        if (local_rx_credit[c] && first_injection[c] == NEVER) first_injection[c] = cycle;
      end
    end
  end

  always @(posedge clk_apb) begin
    if (gate_timing && apb_psel && apb_paddr == CTRL_ADDR) begin
      if (!apb_penable && ctrl_setup == NEVER) ctrl_setup = cycle;
      if (apb_penable && apb_pready && ctrl_ready == NEVER) ctrl_ready = cycle;
    end
  end

  task automatic test_configure_gate();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    int          id;
    int          out_port;
    int          waiting;
    int          sent_before [PORTS];

    cycle_limit = 16000;
    set_z_mask(16'h0004);
    set_control(0, 1);
    background(600);
    watch_stalls();
    backpressure = 1;
    cycles(300);

    // Transit heads queued on every neighbour and at the bridge, to be sent
    // from the first cycle after the reset
    for (int in_port = 0; in_port < PORTS; in_port++) begin
      for (int k = 0; k < 40; k++) begin
        do out_port = random_below(NETWORK_PORTS); while (!legal_turn(in_port, out_port));
        id = launch(in_port, random_vc(in_port), destination(in_port, out_port), 1 + random_below(6));
      end
    end

    // Core reset alone, with a CTRL write refused while it lasts
    stall_watch = 0;
    stop_backpressure();
    @(posedge clk_core);
    #0.37;
    mark_in_flight(1, 0);
    rst_core_n  = 0;
    waiting     = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) waiting += queue_size(p, v);
    end
    $display("configure_gate: core reset at cycle %0d with %0d packets waiting at the neighbours and the bridge", cycle,
             waiting);
    gate_closed = 1;
    for (int p = 0; p < PORTS; p++) flits_seen[p] = 0;
    for (int p = 0; p < NETWORK_PORTS; p++) link_resets[p] = 0;
    wake_cycles = WAKE_TIME_RESET;
    for (int k = 0; ; k++) begin
      read_register(STATUS_ADDR, data);
      if (data == 32'h1) break;
      if (k == 4) fail("STATUS.core_in_reset not set in core reset");
    end
    apb_transfer(1, CTRL_ADDR, 32'h0000_0002, data, error, waits, aborted);
    if (!error || waits != 0) fail("CTRL write in core reset completed without PSLVERR");
    cycles(20);

    // A CTRL write in the first APB cycle after the release still meets
    // STATUS.core_in_reset, and an APB reset changes nothing
    #0.3;
    rst_core_n   = 1;
    gate_release = cycle;
    for (int p = 0; p < PORTS; p++) sent_before[p] = sent_flits[p];
    apb_transfer(1, CTRL_ADDR, 32'h0000_0002, data, error, waits, aborted);
    if (!error || waits != 0 || aborted) begin
      fail($sformatf("CTRL write in the first APB cycle after the core reset: PSLVERR %0d, %0d wait states", error, waits));
    end
    rst_apb_n = 0;
    repeat (2) @(posedge clk_apb);
    #4.2;
    rst_apb_n = 1;
    repeat (3) @(posedge clk_apb);
    wait_core_ready();
    expect_register(CTRL_ADDR, 32'h0, "CTRL after writes refused in core reset");
    expect_register(NODE_ADDR, 32'h0, "NODE after the core reset");

    // The links come up but take no flit
    for (int k = 0; ; k++) begin
      read_register(LINK_STATE_ADDR, data);
      if (data == 32'h0) break;
      if (k == 60) fail($sformatf("links did not come up after the core reset, LINK_STATE %h", data));
    end

    // Firmware's bring-up, CTRL last
    set_node(11, 6, 9);
    set_z_mask(16'h0004);
    for (int p = 0; p < PORTS; p++) begin
      if (sent_flits[p] != sent_before[p]) fail($sformatf("%s took a flit before the CTRL write", port_name(p)));
    end
    ready_rise = NEVER;
    ctrl_setup = NEVER;
    ctrl_ready = NEVER;
    for (int p = 0; p < NETWORK_PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        first_credit[p][v] = NEVER;
        credit_run[p][v]   = 0;
      end
    end
    first_injection = '{NEVER, NEVER};
    gate_closed     = 0;
    gate_timing     = 1;
    set_control(0, 1);
    cycles(VC_SLOTS + 8);
    gate_timing = 0;

    // local_router_ready rises at E+1 and every first credit follows E+2,
    // all before the write completes
    $display("configure_gate: CTRL write set up at cycle %0d, local_router_ready high at %0d, first credits at %0d",
             ctrl_setup, ready_rise, first_credit[XP][0]);
    $display("configure_gate: first injection credits at %0d and %0d, write completed at %0d", first_injection[0],
             first_injection[1], ctrl_ready);
    if (ready_rise == NEVER || ready_rise + 1 >= ctrl_ready) fail("the ports did not open before the CTRL write completed");
    for (int c = 0; c < 2; c++) begin
      if (first_injection[c] != ready_rise + 1) begin
        fail($sformatf("first injection credit of class %0d came %0d cycles after local_router_ready", c,
                       first_injection[c] - ready_rise));
      end
    end
    for (int p = 0; p < NETWORK_PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        if (first_credit[p][v] != ready_rise + 1 || credit_run[p][v] < VC_SLOTS) begin
          fail($sformatf("%s VC %0d returned %0d credits in a row from cycle %0d, local_router_ready at %0d", port_name(p),
                         v, credit_run[p][v], first_credit[p][v], ready_rise));
        end
      end
    end

    // Traffic carries on through another CTRL write and an APB reset, and
    // nothing is discarded
    background(300);
    watch_stalls();
    backpressure = 1;
    cycles(200);
    set_control(0, 1);
    rst_apb_n = 0;
    repeat (2) @(posedge clk_apb);
    #4.2;
    rst_apb_n = 1;
    repeat (3) @(posedge clk_apb);
    stall_watch = 0;
    stop_backpressure();
    drain(4000);
    for (int p = 0; p < PORTS; p++) begin
      expect_register(counter_addr(p, ROUTE_DISCARDS), 32'h0, $sformatf("ROUTE_DISCARDS[%s] after the core reset", port_name(p)));
    end
  endtask

  // ==========================================================================
  // Lost links, common steps
  // ==========================================================================

  // Set when a write forked off by a case has ended
  bit sweep_written;

  function automatic string signed_text(int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // The PHY of a port falls and does not train again until the case clears
  // stays_down. Its neighbour sends nothing more.
  task automatic lose_phy(int port);
    int fall;
    stays_down[port] = 1;
    mark_in_flight(0, port);
    fall = phy_falls[port];
    force_link_reset[port] = 1;
    link_resets[port]++;
    for (int k = 0; phy_falls[port] == fall; k++) begin
      if (k > 20) fail($sformatf("the PHY of %s did not fall", port_name(port)));
      cycles(1);
    end
  endtask

  // OVERRIDE.lost of one port, with the other fields kept
  task automatic set_lost(int port, bit lost);
    logic [31:0] value;
    value                  = override_value;
    value[LOST_BIT + port] = lost;
    begin_change(0);
    setting.link_state[port] = 3'((lost || value[port]) ? DOWN : ACTIVE);
    settle_change();
    write_override(value);
    end_change();
  endtask

  task automatic expect_state(int port, int state, string what);
    logic [31:0] value;
    read_register(LINK_STATE_ADDR, value);
    if (link_state_of(value, port) != state) begin
      fail($sformatf("%s: LINK_STATE of %s reads %0d, expected %0d (LINK_STATE %h)", what, port_name(port),
                     link_state_of(value, port), state, value));
    end
  endtask

  task automatic wait_sleep_request(int port, string what);
    for (int k = 0; !sleep_req[port]; k++) begin
      if (k > 400) fail($sformatf("%s: %s in DOWN did not ask to sleep, so an output VC is still held", what,
                                  port_name(port)));
      cycles(1);
    end
  endtask

  // Firmware marks the link down, or up again, in the masks that route over
  // it: Z_MASK for the own Z ring, the X-ring half of the entry of the own y
  // and z, or the Y-ring half of every entry of the own z. Lookups stay off
  // in these cases, so the table writes change no route.
  task automatic mark_link_masks(int port, bit down);
    int          dim;
    int          link;
    int          index;
    logic [31:0] entry;
    logic [15:0] mask;
    dim  = dimension(port);
    link = int'(coordinate(setting.node, dim));
    if (port % 2 == 1) link = (link + 15) % 16;
    if (dim == 2) begin
      mask       = setting.z_mask;
      mask[link] = down;
      begin_change(0);
      setting.z_mask = mask;
      settle_change();
      set_z_mask(mask);
      end_change();
    end else if (dim == 0) begin
      index            = 16 * int'(coordinate(setting.node, 2)) + int'(coordinate(setting.node, 1));
      entry            = table_shadow[index];
      entry[16 + link] = down;
      write_table(index, entry);
    end else begin
      for (int y = 0; y < 16; y++) begin
        index       = 16 * int'(coordinate(setting.node, 2)) + y;
        entry       = table_shadow[index];
        entry[link] = down;
        write_table(index, entry);
      end
    end
  endtask

  // OVERRIDE.lost cleared, and a packet on every VC of the port leaves on it
  task automatic bring_back(int port);
    int more [VCS];
    set_lost(port, 0);
    for (int v = 0; v < VCS; v++) more[v] = launch(port ^ 1, 2'(v), destination(port ^ 1, port, 2), 3);
    foreach (more[v]) begin
      wait_done(more[v], 800, $sformatf("VC %0d of %s after OVERRIDE.lost was cleared", v, port_name(port)));
      expect_port(more[v], port, "packet after OVERRIDE.lost was cleared");
    end
  endtask

  // ==========================================================================
  // Link lost for good under an allocated VC (lost_link)
  // ==========================================================================

  // A packet that holds an output VC with nothing sent keeps it through a
  // fall of phy_<d>_active, and when the link never comes back OVERRIDE.down
  // waits for it. Firmware then sets OVERRIDE.lost and marks the link down
  // in the table. The router drops every packet that waited for the link,
  // with no core reset, and traffic around the link goes on.
  localparam int LOST_READS = 16;

  task automatic test_lost_link();
    int          filler;
    int          held;
    int          behind;
    int          granted;
    int          id;
    logic [31:0] value;

    cycle_limit = 16000;

    // xp VC {0,0} goes to a packet with nothing sent, the far buffer full
    hold_drain[XP][0] = 1;
    filler = launch(XN, 2'b00, destination(XN, XP, 3), VC_SLOTS);
    held   = launch(XN, 2'b00, destination(XN, XP, 3), 6);
    behind = launch(XN, 2'b00, destination(XN, LOCAL), 2);
    wait_done(filler, 200, "filler of xp VC 0");
    cycles(40);
    if (packets[held].sent != 6 || packets[held].received != 0) fail("the packet behind the filler did not wait for xp");

    // The link is lost and its PHY never trains again
    lose_phy(XP);
    for (int k = 0; !wake_req[XP]; k++) begin
      if (k > 20) fail("xp did not ask to wake after phy_active fell");
      cycles(1);
    end
    wait_link_state(XP, WAKING);
    setting.link_state[XP] = 3'(WAKING);
    granted = launch(ZP, 2'b10, destination(ZP, XP, 2), 3);
    cycles(40);

    // OVERRIDE.down routes new heads around xp but cannot take it DOWN
    begin_change(0);
    setting.link_state[XP] = 3'(DOWN);
    settle_change();
    write_override(32'h0000_0001);
    end_change();
    id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 3), 4);
    wait_done(id, 300, "head for the lost xp");
    expect_port(id, XN, "head for the lost xp");
    for (int k = 0; k < LOST_READS; k++) begin
      read_register(LINK_STATE_ADDR, value);
      if (link_state_of(value, XP) != WAKING || !wake_req[XP]) begin
        fail($sformatf("lost xp left WAKING under OVERRIDE.down with a packet on its VC, LINK_STATE %h", value));
      end
    end
    if (packets[held].received != 0 || packets[behind].received != 0 || packets[granted].received != 0) begin
      fail("a packet for the lost xp, or one behind it, left");
    end

    // OVERRIDE.lost over down, table rewritten
    set_lost(XP, 1);
    expect_state(XP, DOWN, "xp right after OVERRIDE.lost");
    mark_link_masks(XP, 1);
    expect_register(OVERRIDE_ADDR, 32'h0001_0001, "OVERRIDE with down and lost on xp");

    // Queue behind the dropped packet
    wait_done(behind, 300, "packet behind one that held a VC of the lost xp");
    $display("lost_link: packets %0d and %0d dropped from xp VCs, packet %0d behind them delivered at cycle %0d", held,
             granted, behind, packets[behind].head_out);

    // Heads around xp, traffic elsewhere
    id = launch(LOCAL, 2'b10, destination(LOCAL, XP, 2), 3);
    wait_done(id, 300, "head for xp after OVERRIDE.lost");
    expect_port(id, XN, "head for xp after OVERRIDE.lost");
    id = launch(XN, 2'b01, destination(XN, XP, 2), 3);
    background(400, XP);
    watch_stalls();
    calm_port    = XP;
    backpressure = 1;
    cycles(600);
    for (int k = 0; k < 4; k++) expect_state(XP, DOWN, "lost xp under traffic");

    // Down alone keeps xp DOWN
    set_lost(XP, 0);
    for (int k = 0; k < 4; k++) expect_state(XP, DOWN, "xp with OVERRIDE.down alone after lost");
    stall_watch = 0;
    stop_backpressure();
    drain(4000);

    // PHY back, xp restored
    stays_down[XP] = 0;
    wait_phy(XP, UP, 200);
    mark_link_masks(XP, 0);
    begin_change(0);
    setting.link_state[XP] = 3'(ACTIVE);
    settle_change();
    write_override(32'h0000_0000);
    end_change();
    wait_link_state(XP, ACTIVE);
    bring_back(XP);
  endtask

  // ==========================================================================
  // A lost link under load on each dimension (lost_under_load)
  // ==========================================================================

  task automatic lose_under_load(int port);
    int source;
    int filler;
    int held;
    int behind;

    // Held VC behind a full far buffer
    source = port ^ 1;
    hold_drain[port][0] = 1;
    filler = launch(source, 2'b00, destination(source, port, 3), VC_SLOTS);
    held   = launch(source, 2'b00, destination(source, port, 3), 6);
    behind = launch(source, 2'b00, destination(source, LOCAL), 3);
    wait_done(filler, 300, $sformatf("filler of %s VC 0", port_name(port)));

    // Load, then the link lost
    background(400, port);
    watch_stalls();
    calm_port    = port;
    backpressure = 1;
    cycles(150);
    if (packets[held].received != 0) fail($sformatf("the packet behind the filler of %s left", port_name(port)));
    lose_phy(port);
    wait_link_state(port, WAKING);
    setting.link_state[port] = 3'(WAKING);
    cycles(100);

    // Firmware's procedure while the load runs
    set_lost(port, 1);
    expect_state(port, DOWN, $sformatf("%s right after OVERRIDE.lost under load", port_name(port)));
    mark_link_masks(port, 1);
    wait_done(behind, 800, $sformatf("packet behind one that held a VC of the lost %s", port_name(port)));
    background(300, port);
    cycles(500);
    expect_state(port, DOWN, $sformatf("lost %s under load", port_name(port)));
    $display("lost_under_load: %s lost at cycle %0d, packet %0d dropped from VC {0,0}, packet %0d behind it delivered",
             port_name(port), lost_write[port], held, behind);

    // Drain and recovery
    stall_watch = 0;
    stop_backpressure();
    drain(6000);
    stays_down[port] = 0;
    wait_phy(port, UP, 200);
    mark_link_masks(port, 0);
    bring_back(port);
  endtask

  task automatic test_lost_under_load();
    cycle_limit = 40000;
    lose_under_load(XP);
    lose_under_load(YN);
    lose_under_load(ZP);
  endtask

  // ==========================================================================
  // OVERRIDE.lost on an ACTIVE, ASLEEP and WAKING link (lost_states)
  // ==========================================================================

  task automatic test_lost_states();
    int id;
    int worm;
    int filler;
    int queued;
    int follower;
    int start;

    cycle_limit = 20000;

    // ACTIVE with a worm half through
    worm = make(XN, 2'b00, destination(XN, XP, 3), 12);
    packets[worm].hold_after = 5;
    send(worm);
    wait_sent(worm, 5, 200, "worm half through xp");
    hold_drain[XP][2] = 1;
    filler = launch(LOCAL, 2'b10, destination(LOCAL, XP, 2), VC_SLOTS);
    wait_done(filler, 200, "filler of xp VC 2");
    queued = launch(LOCAL, 2'b10, destination(LOCAL, XP, 2), 4);
    cycles(30);
    set_lost(XP, 1);
    expect_state(XP, DOWN, "ACTIVE xp right after OVERRIDE.lost, with a worm half through");

    // Worm completed at the far end
    release_hold[XN] = 1;
    wait_done(worm, 200, "worm half through the lost xp");
    release_hold[XN] = 0;
    if (packets[worm].cut_at_output || packets[worm].generated_tail) fail("the worm half through the lost xp was cut");
    if (open_worm[XP][0] != 0) fail("a worm is still open at the far end of the lost xp");
    hold_drain[XP][2] = 0;
    wait_sleep_request(XP, "ACTIVE xp lost after its worm left");
    if (packets[queued].received != 0) fail("the packet with nothing sent left on the lost xp");
    expect_state(XP, DOWN, "lost xp after its worm left");
    bring_back(XP);

    // ACTIVE with a worm stalled on credits. The packet behind it for the
    // same VC must not inherit the VC, and is dropped at the queue front.
    hold_drain[XP][0] = 1;
    filler = launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), VC_SLOTS - 5);
    wait_done(filler, 200, "filler of xp VC 0");
    worm     = launch(XN, 2'b00, destination(XN, XP, 3), 12);
    follower = launch(XN, 2'b00, destination(XN, XP, 3), 3);
    for (int k = 0; packets[follower].sent < 3 || packets[worm].received < 5; k++) begin
      if (k > 200) fail("the worm for xp did not stall on credits with a packet behind it");
      cycles(1);
    end
    cycles(30);
    set_lost(XP, 1);
    expect_state(XP, DOWN, "ACTIVE xp right after OVERRIDE.lost, with a worm stalled on credits");
    hold_drain[XP][0] = 0;
    wait_done(worm, 200, "worm stalled on credits on the lost xp");
    cycles(60);
    if (packets[follower].received != 0) fail("the packet behind the worm inherited its VC of the lost xp");
    wait_sleep_request(XP, "ACTIVE xp lost after its stalled worm left");
    bring_back(XP);

    // ACTIVE with a worm streaming, then a fall
    worm = make(XN, 2'b01, destination(XN, XP, 3), 60);
    packets[worm].hold_after = 5;
    send(worm);
    wait_sent(worm, 5, 200, "second worm half through xp");
    set_lost(XP, 1);
    expect_state(XP, DOWN, "ACTIVE xp right after OVERRIDE.lost, with a second worm half through");
    release_hold[XN] = 1;
    wait_sent(worm, 15, 200, "worm streaming on the lost xp");
    lose_phy(XP);
    for (int k = 0; packets[worm].sent < 60; k++) begin
      if (k > 200) fail("xn did not send the rest of the worm into the lost xp");
      cycles(1);
    end
    release_hold[XN] = 0;
    cycles(40);
    if (!packets[worm].cut_at_output) fail("the worm streaming on the lost xp was not flushed by the fall");
    $display("lost_states: sampled fall of xp at edge F = %0d, last flit on xp loaded at F%s", sampled_fall[XP],
             signed_text(int'(last_flit[XP] - sampled_fall[XP])));
    if (last_flit[XP] >= sampled_fall[XP] + 4) fail("the lost xp sent a flit 4 edges or more after its PHY fell");
    expect_state(XP, DOWN, "lost xp after its PHY fell");
    stays_down[XP] = 0;
    wait_phy(XP, UP, 200);
    wait_sleep_request(XP, "lost xp after its PHY came back");
    bring_back(XP);

    // ASLEEP with wake requests
    write_register(IDLE_TIME_ADDR, IDLE_CYCLES);
    wait_all_asleep();
    wait_phy(XP, SLEEPING, 200);
    for (int p = 0; p < NETWORK_PORTS; p++) setting.link_state[p] = 3'(ASLEEP);
    wake_rise[XP] = NEVER;
    set_lost(XP, 1);
    write_override(override_value | 32'h0000_0100);
    expect_state(XP, DOWN, "ASLEEP xp right after OVERRIDE.lost, with OVERRIDE.awake");
    if (!sleep_req[XP]) fail("sleep_req of the ASLEEP xp fell under OVERRIDE.lost");
    id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 3), 3);
    wait_done(id, 400, "head for the lost xp while it slept");
    expect_port(id, XN, "head for the lost xp while it slept");
    id = launch(XN, 2'b00, destination(XN, XP, 2), 3);
    for (int k = 0; k < 200; k++) begin
      if (!sleep_req[XP]) fail("sleep_req of the ASLEEP xp fell under OVERRIDE.lost");
      cycles(1);
    end
    if (wake_rise[XP] != NEVER || phy_phase[XP] != SLEEPING) fail("a request woke the lost xp");
    expect_state(XP, DOWN, "lost xp after requests for it");
    write_override(override_value & ~32'h0000_0100);
    bring_back(XP);

    // WAKING with a held VC
    set_wake_time(300);
    phy_wake_cycles[XP] = 150;
    wait_link_state(XP, ASLEEP);
    wait_phy(XP, SLEEPING, 400);
    setting.link_state[XP] = 3'(ASLEEP);
    id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 3), 4);
    for (int k = 0; !wake_req[XP]; k++) begin
      if (k > 100) fail("the head for a sleeping xp did not wake it");
      cycles(1);
    end
    cycles(30);
    setting.link_state[XP] = 3'(WAKING);
    set_lost(XP, 1);
    expect_state(XP, DOWN, "WAKING xp right after OVERRIDE.lost");
    $display("lost_states: wake_req of the WAKING xp fell at edge %0d, %0d edges before the write of OVERRIDE.lost ended",
             wake_drop[XP], lost_write[XP] - wake_drop[XP]);

    // PHY up under lost
    start = flits_seen[XP];
    wait_phy(XP, UP, 400);
    cycles(20);
    expect_state(XP, DOWN, "lost xp after its PHY came up");
    if (flits_seen[XP] != start || packets[id].received != 0) fail("the lost xp sent after its PHY came up");
    wait_sleep_request(XP, "lost xp with its PHY up");
    write_register(IDLE_TIME_ADDR, 32'd0);
    set_wake_time(64);
    phy_wake_cycles[XP] = 8;
    bring_back(XP);
  endtask

  // ==========================================================================
  // Down after a lost episode with heads waiting (lost_then_down)
  // ==========================================================================

  // The far end starts to agree a sleep AGREE_FROM to AGREE_TO edges after
  // the select phase of the write that clears lost, and the blocked packet
  // is let go at AGREE_RELEASE, after the write has reached the core. The
  // head is granted its VC while the agreement runs in some of the rounds.
  localparam int AGREE_FROM    = 10;
  localparam int AGREE_TO      = 26;
  localparam int AGREE_RELEASE = 20;

  task automatic test_lost_then_down();
    int filler;
    int held;
    int arriving;
    int later;
    int blocked;
    int queued;
    int waiting [$];
    int id;

    cycle_limit = 30000;

    // Heads waiting for a held VC
    hold_drain[XP][0] = 1;
    filler = launch(XN, 2'b00, destination(XN, XP, 3), VC_SLOTS);
    wait_done(filler, 200, "filler of xp VC 0");
    held = make(XN, 2'b00, destination(XN, XP, 3), 8);
    packets[held].hold_after = 2;
    send(held);
    arriving = make(ZP, 2'b00, destination(ZP, XP, 2), 6);
    packets[arriving].hold_after = 1;
    send(arriving);
    later = launch(ZP, 2'b00, destination(ZP, LOCAL), 2);
    waiting.push_back(arriving);
    waiting.push_back(launch(ZP, 2'b01, destination(ZP, XP, 2), 3));
    waiting.push_back(launch(YN, 2'b01, destination(YN, XP, 2), 3));
    waiting.push_back(launch(LOCAL, 2'b00, destination(LOCAL, XP, 2), 3));
    waiting.push_back(launch(ZN, 2'b01, destination(ZN, XP, 4), 2));
    cycles(60);
    if (packets[held].sent != 2 || packets[held].received != 0 || packets[arriving].sent != 1) begin
      fail("the packets for xp did not wait with part of their flits sent");
    end

    // Lost episode, with the rest of two packets arriving after the write
    set_lost(XP, 1);
    expect_state(XP, DOWN, "xp right after OVERRIDE.lost with heads waiting for a VC");
    release_hold[XN] = 1;
    release_hold[ZP] = 1;
    wait_done(later, 300, "packet behind a head dropped while its flits were arriving");
    for (int k = 0; packets[held].sent < 8 || packets[arriving].sent < 6; k++) begin
      if (k > 200) fail("the rest of the packets dropped by OVERRIDE.lost was not taken");
      cycles(1);
    end
    release_hold[XN] = 0;
    release_hold[ZP] = 0;
    hold_drain[XP][0] = 0;
    wait_sleep_request(XP, "xp lost with heads waiting");
    foreach (waiting[k]) begin
      if (packets[waiting[k]].received != 0) fail($sformatf("packet %0d waiting for the lost xp left", waiting[k]));
    end

    // Lost cleared
    bring_back(XP);
    id = launch(LOCAL, 2'b10, destination(LOCAL, XP, 3), 4);
    wait_done(id, 400, "local packet for xp after the lost episode");
    expect_port(id, XP, "local packet for xp after the lost episode");

    // Down after the episode
    begin_change(0);
    setting.link_state[XP] = 3'(DOWN);
    settle_change();
    write_override(32'h0000_0001);
    end_change();
    expect_state(XP, DOWN, "xp right after OVERRIDE.down, after a lost episode with heads waiting");
    id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 3), 3);
    wait_done(id, 300, "head for xp taken down after a lost episode");
    expect_port(id, XN, "head for xp taken down after a lost episode");
    begin_change(0);
    setting.link_state[XP] = 3'(ACTIVE);
    settle_change();
    write_override(32'h0000_0000);
    end_change();
    wait_link_state(XP, ACTIVE);
    id = launch(LOCAL, 2'b00, destination(LOCAL, XP, 3), 3);
    wait_done(id, 400, "xp back up after DOWN");
    expect_port(id, XP, "xp back up after DOWN");

    // A head for xp queued behind a packet blocked on yp sits out a lost
    // episode with down also set, while the DOWN link asks to sleep. After
    // lost is cleared the head is still routed to xp, so down lets it leave
    // there, and never into a sleep that is being agreed.
    late_answer[XP]     = 1;
    sleep_agreement[XP] = 14;
    for (int offset = AGREE_FROM; offset <= AGREE_TO; offset++) begin
      hold_drain[YP][0] = 1;
      filler = launch(YN, 2'b00, destination(YN, YP, 3), VC_SLOTS);
      wait_done(filler, 200, "filler of yp VC 0");
      blocked = launch(ZP, 2'b00, destination(ZP, YP, 2), 6);
      queued  = launch(ZP, 2'b00, destination(ZP, XP, 2), 3);
      for (int k = 0; packets[queued].sent < 3; k++) begin
        if (k > 200) fail("the head for xp behind the blocked packet was not sent");
        cycles(1);
      end
      cycles(30);
      refuse_sleep[XP] = 1;
      begin_change(0);
      setting.link_state[XP] = 3'(DOWN);
      settle_change();
      write_override(32'h0001_0001);
      end_change();
      expect_state(XP, DOWN, "xp right after OVERRIDE.lost and down, with a head queued behind a blocked packet");
      wait_sleep_request(XP, "xp lost and down with a head queued");

      // Lost cleared, agreement and release
      sweep_written = 0;
      fork
        begin
          write_override(32'h0000_0001);
          sweep_written = 1;
        end
      join_none
      @(posedge apb_psel);
      for (int k = 0; k <= AGREE_TO || k <= AGREE_RELEASE; k++) begin
        if (k == offset) refuse_sleep[XP] = 0;
        if (k == AGREE_RELEASE) hold_drain[YP][0] = 0;
        cycles(1);
      end
      wait (sweep_written);
      wait_done(blocked, 400, "packet blocked on yp");
      wait_done(queued, 1000, $sformatf("head queued for xp through a lost episode under down, far end agreeing from edge %0d of the write", offset));
      expect_port(queued, XP, "head queued for xp through a lost episode under down");
      wait_link_state(XP, DOWN);
      begin_change(0);
      setting.link_state[XP] = 3'(ACTIVE);
      settle_change();
      write_override(32'h0000_0000);
      end_change();
      wait_link_state(XP, ACTIVE);
    end
    late_answer[XP]     = 0;
    sleep_agreement[XP] = 2;

    // Every idle link, down twice and lost once. With nothing routed to it
    // the link is DOWN at W+4 and asks to sleep with its credits home, both
    // well before the write ends.
    for (int p = 0; p < NETWORK_PORTS; p++) begin
      for (int round = 0; round < 3; round++) begin
        cycles(VC_SLOTS + 16);
        sleep_rise[p] = NEVER;
        begin_change(0);
        setting.link_state[p] = 3'(DOWN);
        settle_change();
        write_override((round == 2) ? 32'(1) << (LOST_BIT + p) : 32'(1) << p);
        end_change();
        if (sleep_rise[p] == NEVER || sleep_rise[p] > override_end) begin
          fail($sformatf("idle %s did not ask to sleep before the write of OVERRIDE.%s ended", port_name(p),
                         (round == 2) ? "lost" : "down"));
        end
        expect_state(p, DOWN, $sformatf("idle %s right after OVERRIDE.%s", port_name(p), (round == 2) ? "lost" : "down"));
        begin_change(0);
        setting.link_state[p] = 3'(ACTIVE);
        settle_change();
        write_override(32'h0000_0000);
        end_change();
        wait_link_state(p, ACTIVE);
      end
    end
  endtask

  // ==========================================================================
  // OVERRIDE.lost in each cycle around a head's route decision (lost_sweep)
  // ==========================================================================

  // xp's PHY is gone and a packet holds xp VC {0,0}. Three heads for xp wait
  // at their neighbours and are let go at a chosen cycle of the write of
  // OVERRIDE.lost: from yn for VC {0,0}, from yn for the free VC {1,0}, and
  // from xn inside the ring for the free VC {0,1}, each with a packet for
  // the local port behind it. The write reaches the core at edge W, and
  // wake_req of the WAKING link falls at W+1. A head decided on the old
  // state is dropped and one decided on the new state goes round by xn or
  // is discarded. A head on the pins from edge A is decided in the cycle
  // from edge A+1, so one with A >= W+1 is decided from edge W+2 on and must
  // go round, and one with A <= W-2 is decided before the write acts. The
  // two edges between are free. No head may keep a VC or block its queue.
  localparam int SWEEP_FROM = -8;
  localparam int SWEEP_TO   = 8;
  localparam int SWEEP_OLD  = -2;
  localparam int SWEEP_NEW  = 1;


  task automatic test_lost_sweep();
    int          holder;
    int          heads   [3];
    int          behind  [3];
    int          offset  [3];
    bit          seen    [3];
    bit          covered [SWEEP_NEW - SWEEP_OLD + 3];
    logic [31:0] flushed_before;
    logic [31:0] discarded_before;
    logic [31:0] value;
    longint      select_edge;
    longint      write_edge;
    int          lag;
    int          flushed;
    int          discarded;
    int          unseen;
    string       outcome [3];

    cycle_limit = 20000;
    lose_phy(XP);
    wait_link_state(XP, WAKING);
    setting.link_state[XP] = 3'(WAKING);
    lag = 0;
    for (int round = SWEEP_FROM - 1; round <= SWEEP_TO; round++) begin

      // Holder and waiting heads
      holder = launch(XN, 2'b00, destination(XN, XP, 2), 3);
      for (int k = 0; packets[holder].sent < 3; k++) begin
        if (k > 100) fail("the packet for xp VC {0,0} was not sent");
        cycles(1);
      end
      cycles(ROUTE_CYCLES + 10);
      hold_send[YN] = 1;
      hold_send[XN] = 1;
      heads[0]  = launch(YN, 2'b00, destination(YN, XP, 2), 2);
      behind[0] = launch(YN, 2'b00, destination(YN, LOCAL), 2);
      heads[1]  = launch(YN, 2'b10, destination(YN, XP, 2), 2);
      behind[1] = launch(YN, 2'b10, destination(YN, LOCAL), 2);
      heads[2]  = launch(XN, 2'b01, destination(XN, XP, 2), 2);
      behind[2] = launch(XN, 2'b01, destination(XN, LOCAL), 2);
      read_register(counter_addr(XP, FLUSHED), flushed_before);
      read_register(counter_addr(XN, ROUTE_DISCARDS), discarded_before);

      // Release at the chosen edge. The first round only measures W against
      // the select phase of the write.
      sweep_written = 0;
      fork
        begin
          set_lost(XP, 1);
          sweep_written = 1;
        end
      join_none
      @(posedge apb_psel);
      select_edge = cycle;
      while (cycle < select_edge + lag + ((round < SWEEP_FROM) ? 0 : round)) cycles(1);
      hold_send[YN] = 0;
      hold_send[XN] = 0;
      wait (sweep_written);
      write_edge = wake_drop[XP] - 1;
      if (wake_drop[XP] <= select_edge || write_edge > lost_write[XP]) begin
        fail($sformatf("wake_req of the WAKING xp fell at edge %0d, outside the write of OVERRIDE.lost (%0d to %0d)",
                       wake_drop[XP], select_edge, lost_write[XP]));
      end
      if (round < SWEEP_FROM) lag = int'(write_edge - select_edge);
      expect_state(XP, DOWN, "xp right after OVERRIDE.lost in the sweep");

      // Queues behind the heads
      foreach (behind[k]) wait_done(behind[k], 300, "packet behind a head for xp in the sweep");
      cycles(20);
      read_register(counter_addr(XP, FLUSHED), value);
      flushed = int'(value - flushed_before);
      read_register(counter_addr(XN, ROUTE_DISCARDS), value);
      discarded = int'(value - discarded_before);

      // Outcome by arrival
      unseen = 1;
      foreach (heads[k]) begin
        offset[k]  = int'(packets[heads[k]].head_in - write_edge);
        seen[k]    = packets[heads[k]].received != 0;
        unseen    += !seen[k];
        outcome[k] = seen[k] ? port_name(packets[heads[k]].out_port) : "dropped";
        if (k < 2 && offset[k] >= SWEEP_NEW && !seen[k]) begin
          fail($sformatf("head %0d from yn arrived %0d edges after W and was dropped", heads[k], offset[k]));
        end
        if (k < 2 && offset[k] <= SWEEP_OLD && seen[k]) begin
          fail($sformatf("head %0d from yn arrived %0d edges before W and left on %s", heads[k], -offset[k],
                         port_name(packets[heads[k]].out_port)));
        end
        if (offset[k] >= SWEEP_OLD - 1 && offset[k] <= SWEEP_NEW + 1) covered[offset[k] - SWEEP_OLD + 1] = 1;
      end
      if (seen[2]) fail($sformatf("head %0d from xn inside the ring left on %s", heads[2], port_name(packets[heads[2]].out_port)));
      if (discarded > 1 || flushed + discarded != unseen) begin
        fail($sformatf("FLUSHED[xp] rose by %0d and ROUTE_DISCARDS[xn] by %0d for %0d packets dropped or discarded",
                       flushed, discarded, unseen));
      end
      if (offset[2] >= SWEEP_NEW && discarded != 1) begin
        fail($sformatf("head %0d from xn arrived %0d edges after W and was not discarded", heads[2], offset[2]));
      end
      if (offset[2] <= SWEEP_OLD && discarded != 0) begin
        fail($sformatf("head %0d from xn arrived %0d edges before W and was discarded", heads[2], -offset[2]));
      end
      if (discarded != 0) outcome[2] = "discarded";
      $display("lost_sweep: W %0d edges into the write, heads at W%s, W%s, W%s: %s, %s, %s", write_edge - select_edge,
               signed_text(offset[0]), signed_text(offset[1]), signed_text(offset[2]), outcome[0], outcome[1], outcome[2]);

      // Back to WAKING
      set_lost(XP, 0);
      setting.link_state[XP] = 3'(WAKING);
      wait_link_state(XP, WAKING);
    end
    foreach (covered[k]) begin
      if (!covered[k]) fail($sformatf("the sweep put no head at W%s", signed_text(k + SWEEP_OLD - 1)));
    end

    // PHY back, every VC used
    stays_down[XP] = 0;
    wait_phy(XP, UP, 200);
    wait_link_state(XP, ACTIVE);
    setting.link_state[XP] = 3'(ACTIVE);
    bring_back(XP);
  endtask

  // ==========================================================================
  // A lost flush of more than 15 packets at once (lost_flood)
  // ==========================================================================

  // Every input VC that can reach the port holds packets for it behind a
  // dead PHY. Four have its output VCs and the rest wait at the front of
  // their queues, so OVERRIDE.lost drops them all within a few cycles. Both
  // ports of the X ring are flooded, so that every network input drops.
  localparam int FLOOD_DEPTH = 2;

  task automatic flood_lost(int port);
    int          flood [$];
    logic [31:0] opening;
    logic [31:0] closing;

    lose_phy(port);
    wait_link_state(port, WAKING);
    setting.link_state[port] = 3'(WAKING);
    for (int in_port = 0; in_port < PORTS; in_port++) begin
      if (in_port == port || !legal_turn(in_port, port)) continue;
      for (int v = 0; v < VCS; v++) begin
        if (in_port == LOCAL && v % 2 == 1) continue;
        for (int n = 0; n < FLOOD_DEPTH; n++) begin
          flood.push_back(launch(in_port, 2'(v), destination(in_port, port), 2 + random_below(3)));
        end
      end
    end
    for (int k = 0; !all_sent(); k++) begin
      if (k > 400) fail($sformatf("the flood for the lost %s did not enter the router", port_name(port)));
      cycles(1);
    end
    cycles(40);
    read_register(counter_addr(port, FLUSHED), opening);
    set_lost(port, 1);
    expect_state(port, DOWN, $sformatf("%s right after OVERRIDE.lost with a flood waiting", port_name(port)));
    cycles(100);
    read_register(counter_addr(port, FLUSHED), closing);
    $display("lost_flood: FLUSHED[%s] rose by %0d for %0d packets waiting for the lost link", port_name(port),
             closing - opening, flood.size());
    if (closing - opening != 32'(flood.size())) begin
      fail($sformatf("FLUSHED[%s] rose by %0d for %0d packets dropped by OVERRIDE.lost", port_name(port),
                     closing - opening, flood.size()));
    end

    // Other traffic, link restored
    background(200, port);
    stays_down[port] = 0;
    wait_phy(port, UP, 200);
    bring_back(port);
  endtask

  task automatic test_lost_flood();
    cycle_limit = 16000;
    flood_lost(XP);
    drain(3000);
    flood_lost(XN);
  endtask

  // ==========================================================================
  // Tails and single flits granted around a link fall (fall_tails)
  // ==========================================================================

  // A stream runs through each network output at one flit per cycle, in
  // single flits, two-flit packets and a mix, so that tails are granted at
  // S-1, S and S+1 of the sampled fall in some round. Every packet must be
  // delivered, discarded or flushed, and counted once.
  localparam int TAIL_ROUNDS  = 4;
  localparam int TAIL_PACKETS = 60;

  task automatic test_fall_tails();
    int          source;
    int          run;
    int          fall;
    int          id;
    int          length;
    int          on_wire;
    int          cut;
    int          unseen;
    logic [11:0] target;

    cycle_limit = 24000;
    for (int out_port = 0; out_port < NETWORK_PORTS; out_port++) begin
      source = out_port ^ 1;
      target = destination(source, out_port, 3);
      for (int round = 0; round < TAIL_ROUNDS; round++) begin
        for (int k = 0; k < TAIL_PACKETS; k++) begin
          case (round)
            0:       length = 1;
            1:       length = 2;
            2:       length = 1 + k % 2;
            default: length = 1 + random_below(3);
          endcase
          id = launch(source, 2'(round), target, length);
        end
        run = 0;
        for (int k = 0; run < FULL_RATE_RUN + round; k++) begin
          if (k > 400) fail($sformatf("the stream into %s did not run at one flit per cycle", port_name(out_port)));
          run = tx_valid[out_port] ? run + 1 : 0;
          @(posedge clk_core);
        end
        #(period_ns / 4.0);
        mark_in_flight(0, out_port);
        fall = phy_falls[out_port];
        force_link_reset[out_port] = 1;
        link_resets[out_port]++;
        for (int k = 0; phy_falls[out_port] == fall; k++) begin
          if (k > 20) fail($sformatf("the PHY of %s did not fall", port_name(out_port)));
          cycles(1);
        end
        wait_phy(out_port, UP, 100);
        drain(2000);
      end
    end

    on_wire = 0;
    cut     = 0;
    unseen  = 0;
    for (int k = 1; k < packets.size(); k++) begin
      if (packets[k].cut_at_output && packets[k].tail_out) on_wire++;
      if (packets[k].cut_at_output && !packets[k].tail_out) cut++;
      if (!packets[k].done && !packets[k].cut_at_output && packets[k].received == 0) unseen++;
    end
    $display("fall_tails: %0d falls, %0d packets ended on the wire after a fall, %0d cut, %0d flushed unseen",
             NETWORK_PORTS * TAIL_ROUNDS, on_wire, cut, unseen);
  endtask

  // ==========================================================================
  // Two-cycle falls of phy_active under streaming worms (fall_two_cycles)
  // ==========================================================================

  // Each output carries packets of one to eight flits from its opposite
  // input on all four VCs and from the local port, and its PHY falls for
  // exactly two cycles, the shortest level allowed, at a different point of
  // the worms in each round. The link model holds every flit after the fall
  // to a credit of the new epoch, and the final account holds FLUSHED to
  // the packets that the pins show cut or never started.
  localparam int SHORT_ROUNDS  = 5;
  localparam int SHORT_PACKETS = 24;
  localparam int SHORT_FALL    = 2;

  task automatic test_fall_two_cycles();
    int          source;
    int          run;
    int          fall;
    int          low;
    int          length;
    int          id;
    int          first;
    int          cut;
    int          on_wire;
    int          unseen;
    logic [11:0] target;

    cycle_limit = 20000;
    first       = packets.size();
    for (int p = 0; p < NETWORK_PORTS; p++) fall_cycles[p] = SHORT_FALL;
    watch_stalls();
    for (int out_port = 0; out_port < NETWORK_PORTS; out_port++) begin
      source = out_port ^ 1;
      target = destination(source, out_port, 3);
      for (int round = 0; round < SHORT_ROUNDS; round++) begin
        for (int k = 0; k < SHORT_PACKETS; k++) begin
          length = (k % 5 == 0) ? 1 : 2 + random_below(7);
          if (k % 3 == 2) id = launch(LOCAL, {1'(k % 2), 1'b0}, destination(LOCAL, out_port, 3), length);
          else            id = launch(source, 2'(k % 4), target, length);
        end

        // Fall after a run at full rate whose length moves the fall along
        // the worms from round to round
        run = 0;
        for (int k = 0; run < FULL_RATE_RUN + (3 * round + out_port) % 8; k++) begin
          if (k > 400) fail($sformatf("the stream into %s did not run at one flit per cycle", port_name(out_port)));
          run = tx_valid[out_port] ? run + 1 : 0;
          @(posedge clk_core);
        end
        #(period_ns / 4.0);
        mark_in_flight(0, out_port);
        fall = phy_falls[out_port];
        force_link_reset[out_port] = 1;
        link_resets[out_port]++;
        for (int k = 0; phy_active[out_port]; k++) begin
          if (k > 20) fail($sformatf("the PHY of %s did not fall", port_name(out_port)));
          @(posedge clk_core);
        end
        low = 0;
        while (!phy_active[out_port]) begin
          low++;
          if (low > SHORT_FALL) fail($sformatf("the PHY of %s stayed down for over %0d cycles", port_name(out_port), SHORT_FALL));
          @(posedge clk_core);
        end
        if (low != SHORT_FALL || phy_falls[out_port] != fall + 1) begin
          fail($sformatf("the PHY of %s fell for %0d cycles in %0d falls, expected one of %0d", port_name(out_port), low,
                         phy_falls[out_port] - fall, SHORT_FALL));
        end
        #(period_ns / 4.0);
      end
      drain(3000);
    end

    cut     = 0;
    on_wire = 0;
    unseen  = 0;
    for (int k = first; k < packets.size(); k++) begin
      if (packets[k].cut_at_output && packets[k].tail_out) on_wire++;
      if (packets[k].cut_at_output && !packets[k].tail_out) cut++;
      if (!packets[k].done && !packets[k].cut_at_output && packets[k].received == 0) unseen++;
    end
    $display("fall_two_cycles: %0d falls of two cycles, %0d packets cut at the pins, %0d ended on the wire, %0d flushed unseen",
             NETWORK_PORTS * SHORT_ROUNDS, cut, on_wire, unseen);
    if (cut == 0) fail("no two-cycle fall cut a worm on the pins");
  endtask

  // ==========================================================================
  // OVERRIDE.down cleared under allocated packets (down_clear_waking)
  // ==========================================================================

  // Four long packets stream on yp, one per VC, with every credit returned
  // at once. OVERRIDE.down of yp is written and cleared from 0 to 30 cycles
  // after the first write ends, so the link leaves DOWN for WAKING while the
  // packets still hold their VCs. The PHY stays up. The link model fails any
  // flit while wake_req or sleep_req is high.
  localparam int CLEAR_DELAY_LAST = 30;
  localparam int CLEAR_DELAY_STEP = 2;
  localparam int CLEAR_LENGTH     = 64;

  task automatic test_down_clear_waking();
    int worms [VCS];
    bit under_way;

    cycle_limit = 20000;
    for (int delay = 0; delay <= CLEAR_DELAY_LAST; delay += CLEAR_DELAY_STEP) begin
      foreach (worms[v]) worms[v] = launch(YN, 2'(v), destination(YN, YP, 2), CLEAR_LENGTH);
      foreach (worms[v]) wait_sent(worms[v], 4, 300, "worm on yp before OVERRIDE.down");

      down_override[YP] = 1;
      override_value    = 32'h0000_0004;
      write_register(OVERRIDE_ADDR, override_value);
      cycles(delay);
      down_override[YP] = 0;
      wake_rise[YP]     = NEVER;
      override_value    = '0;
      write_register(OVERRIDE_ADDR, override_value);

      // The link must have gone through WAKING with the packets under way
      for (int k = 0; wake_rise[YP] == NEVER; k++) begin
        if (k > 100) fail($sformatf("yp did not wake after OVERRIDE.down was cleared %0d cycles after it was set", delay));
        cycles(1);
      end
      under_way = 0;
      foreach (worms[v]) under_way |= !packets[worms[v]].done;
      if (!under_way) fail($sformatf("the four packets had left before yp woke (delay %0d)", delay));
      foreach (worms[v]) wait_done(worms[v], 1000, $sformatf("worm on yp after OVERRIDE.down cleared with delay %0d", delay));
    end
  endtask

  // ==========================================================================
  // Heads that each need a new output VC (vc_turnover_rate)
  // ==========================================================================

  // Each head goes to another output VC than the head before it on its input
  // VC, so none inherits a VC and every packet waits for its own VC
  // allocation. A router that keeps one flit per cycle gives TURNOVER_WINDOW
  // flits in the window. The floor lies above 30/31, the rate that one lost
  // cycle per packet of the longest length would give, and leaves 10 flits
  // for the two edges of the window. A Z input turns over six output VCs, a
  // Y input four and an X input two.
  localparam int  TURNOVER_FLITS  = 700;
  localparam int  TURNOVER_WARMUP = 60;
  localparam int  TURNOVER_WINDOW = 500;
  localparam real TURNOVER_FLOOR  = 0.98;

  // A credit pulse takes two cycles to reach the router's counter, so a far
  // end that never fell below this count never held back a flit
  localparam int FAR_CREDIT_FLOOR = 4;

  // Outputs of a network input in the order its stream visits them
  int turn_order [7] = '{ZP, ZN, YP, YN, XP, XN, LOCAL};

  // Flits of one input between its pins and the output pins
  function automatic int held_flits(int source);
    int total;
    total = 0;
    for (int v = 0; v < VCS; v++) total += buffered[source][v];
    return total;
  endfunction

  // Order of outputs along a stream
  localparam int EVERY_PACKET_NEW = 0;
  localparam int IN_PAIRS         = 1;
  localparam int RANDOM_OUTPUTS   = 2;

  task automatic turnover_part(string test, string what, int source, logic [1:0] vc, int classes, int longest,
                               int order, output real rate);
    int         outputs [$];
    int         sent [2];
    int         flits;
    int         length;
    int         id;
    int         opening;
    int         next;
    int         held;
    int         grown;
    int         taken;
    logic [1:0] lane;

    if (source == LOCAL) begin
      outputs = '{XP, XN, YP, YN, ZP, ZN, LOCAL};
    end else begin
      foreach (turn_order[k]) begin
        if (legal_turn(source, turn_order[k])) outputs.push_back(turn_order[k]);
      end
    end
    sent  = '{0, 0};
    flits = 0;
    while (flits < TURNOVER_FLITS) begin
      for (int c = 0; c < classes; c++) begin
        length = (longest == 1) ? 1 : 2 + random_below(longest - 1);
        lane   = (source == LOCAL) ? {1'(c) ^ vc[1], 1'b0} : vc;
        case (order)
          IN_PAIRS:       next = (sent[c] / 2 + 3 * c) % outputs.size();
          RANDOM_OUTPUTS: next = random_below(outputs.size());
          default:        next = (sent[c] + 3 * c) % outputs.size();
        endcase
        id     = launch(source, lane, destination(source, outputs[next], 2), length);
        sent[c]++;
        flits += length;
      end
    end

    // Steady window on the input pins
    cycles(TURNOVER_WARMUP);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) fewest_credits[p][v] = VC_SLOTS;
    end
    credit_watch = 1;
    opening      = sent_flits[source];
    held         = held_flits(source);
    cycles(TURNOVER_WINDOW);
    credit_watch = 0;

    // A router that falls behind still takes flits at the pins until the
    // input VC is full, and a network VC holds 32 of them. Flits that piled
    // up in the router during the window are therefore not counted.
    taken = sent_flits[source] - opening;
    grown = held_flits(source) - held;
    if (grown > 0) taken -= grown;
    rate = real'(taken) / real'(TURNOVER_WINDOW);
    $display("%s: %s: %0d flits in %0d cycles, %0d more held at the end, %.3f flit per cycle", test, what,
             sent_flits[source] - opening, TURNOVER_WINDOW, grown, rate);

    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        if (fewest_credits[p][v] < FAR_CREDIT_FLOOR) begin
          fail($sformatf("%s, %s: the far end of %s VC %0d was down to %0d credits for the router, so it set the rate",
                         test, what, port_name(p), v, fewest_credits[p][v]));
        end
      end
    end
    drain(4000);
  endtask

  task automatic test_vc_turnover_rate();
    string names [$];
    real   rates [$];
    real   rate;
    string below;

    cycle_limit = 80000;
    if (local_depth < 8) begin
      fail($sformatf("vc_turnover_rate needs LOCAL_FIFO_DEPTH of at least 8, the loop of a head with its own VC allocation, and found %0d",
                     local_depth));
    end

    names = '{"local class 0, single flits", "local classes 0 and 1 alternating, single flits",
              "local class 0, packets of 2 to 30 flits", "zn VC 0, single flits"};
    turnover_part("vc_turnover_rate", names[0], LOCAL, 2'b00, 1, 1, EVERY_PACKET_NEW, rate);
    rates.push_back(rate);
    turnover_part("vc_turnover_rate", names[1], LOCAL, 2'b00, 2, 1, EVERY_PACKET_NEW, rate);
    rates.push_back(rate);
    turnover_part("vc_turnover_rate", names[2], LOCAL, 2'b00, 1, 30, EVERY_PACKET_NEW, rate);
    rates.push_back(rate);
    turnover_part("vc_turnover_rate", names[3], ZN, 2'b00, 1, 1, EVERY_PACKET_NEW, rate);
    rates.push_back(rate);

    // Every VC of the X and Y inputs and VC 3 of the Z inputs
    for (int in_port = 0; in_port < NETWORK_PORTS; in_port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        if (dimension(in_port) == 2 && vc != 3) continue;
        names.push_back($sformatf("%s VC %0d, single flits", port_name(in_port), vc));
        turnover_part("vc_turnover_rate", names[names.size() - 1], in_port, 2'(vc), 1, 1, EVERY_PACKET_NEW, rate);
        rates.push_back(rate);
      end
    end

    // Packets of 2 to 4 flits on every network VC. Here the head behind a
    // tail asks for its VC while the tail is still queued, also in cycles
    // in which no VC is granted.
    for (int in_port = 0; in_port < NETWORK_PORTS; in_port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        names.push_back($sformatf("%s VC %0d, packets of 2 to 4 flits", port_name(in_port), vc));
        turnover_part("vc_turnover_rate", names[names.size() - 1], in_port, 2'(vc), 1, 4, EVERY_PACKET_NEW, rate);
        rates.push_back(rate);
      end
    end

    below = "";
    foreach (rates[k]) begin
      if (rates[k] < TURNOVER_FLOOR) below = {below, (below == "") ? "" : "; ", $sformatf("%s at %.3f", names[k], rates[k])};
    end
    if (below != "") begin
      fail($sformatf("vc_turnover_rate: heads that each need a new output VC ran below %.2f flit per cycle on the input: %s",
                     TURNOVER_FLOOR, below));
    end
  endtask

  // ==========================================================================
  // New output VC behind an inherited one (inherit_turnover_rate)
  // ==========================================================================

  // Single-flit packets go two to each output in turn. The second of a pair
  // inherits the VC of the first as its tail is granted, and the head behind
  // it then needs a new output VC. The window and floor are those of
  // vc_turnover_rate. The random parts reseed the bench's generator, so their
  // streams of outputs do not depend on the cases run before them.
  localparam int unsigned INHERIT_SEED = 32'h5A3C_917E;

  task automatic test_inherit_turnover_rate();
    string names [$];
    real   rates [$];
    real   rate;
    string below;

    cycle_limit = 50000;
    if (local_depth < 8) begin
      fail($sformatf("inherit_turnover_rate needs LOCAL_FIFO_DEPTH of at least 8, the loop of a head with its own VC allocation, and found %0d",
                     local_depth));
    end

    // Pairs on every VC
    for (int in_port = 0; in_port < NETWORK_PORTS; in_port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        names.push_back($sformatf("%s VC %0d, pairs of single flits", port_name(in_port), vc));
        turnover_part("inherit_turnover_rate", names[names.size() - 1], in_port, 2'(vc), 1, 1, IN_PAIRS, rate);
        rates.push_back(rate);
      end
    end
    for (int c = 0; c < 2; c++) begin
      names.push_back($sformatf("local class %0d, pairs of single flits", c));
      turnover_part("inherit_turnover_rate", names[names.size() - 1], LOCAL, {1'(c), 1'b0}, 1, 1, IN_PAIRS, rate);
      rates.push_back(rate);
    end

    // Random outputs, repeats included
    random_state = INHERIT_SEED;
    names.push_back("zn VC 1, single flits to random outputs");
    turnover_part("inherit_turnover_rate", names[names.size() - 1], ZN, 2'd1, 1, 1, RANDOM_OUTPUTS, rate);
    rates.push_back(rate);
    names.push_back("yp VC 2, single flits to random outputs");
    turnover_part("inherit_turnover_rate", names[names.size() - 1], YP, 2'd2, 1, 1, RANDOM_OUTPUTS, rate);
    rates.push_back(rate);
    names.push_back("local class 0, single flits to random outputs");
    turnover_part("inherit_turnover_rate", names[names.size() - 1], LOCAL, 2'b00, 1, 1, RANDOM_OUTPUTS, rate);
    rates.push_back(rate);

    below = "";
    foreach (rates[k]) begin
      if (rates[k] < TURNOVER_FLOOR) below = {below, (below == "") ? "" : "; ", $sformatf("%s at %.3f", names[k], rates[k])};
    end
    if (below != "") begin
      fail($sformatf("inherit_turnover_rate: heads that need a new output VC behind an inherited one ran below %.2f flit per cycle on the input: %s",
                     TURNOVER_FLOOR, below));
    end
  endtask

  // ==========================================================================
  // Short core resets against a slow clk_apb (core_reset_short_pulse)
  // ==========================================================================

  // Each pulse starts 0.1 to 3 ns after a clk_apb edge, as soon after the
  // request rises as the core can see it. Every read runs under a watchdog
  // of CORE_WAIT_LIMIT wait states, so a hang ends the run with its cause.
  localparam int PULSE_TRIALS = 8;
  localparam int STATUS_READS = 6;

  real pulse_periods [3]            = '{25.0, 33.3, 41.0};
  real pulse_offsets [PULSE_TRIALS] = '{0.1, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.0};
  real pulse_widths  [PULSE_TRIALS] = '{1.0, 12.0, 2.0, 8.0, 4.0, 6.0, 1.0, 12.0};

  realtime     pulse_rise;
  logic [11:0] guarded_address;
  bit          guarded_done;
  logic [31:0] guarded_data;
  bit          guarded_error;
  int          guarded_waits;

  task automatic set_apb_period(real period);
    apb_half_ns = period / 2.0;
    repeat (3) @(posedge clk_apb);
  endtask

  // The forked reads touch only module variables, which keeps the bench
  // module free of dynamic scopes so that Verilator still inlines it
  task automatic start_read(logic [11:0] address);
    guarded_address = address;
    guarded_done    = 0;
    fork
      begin
        logic [31:0] value;
        bit          error;
        int          waits;
        bit          aborted;
        apb_transfer(0, guarded_address, '0, value, error, waits, aborted);
        if (aborted) fail($sformatf("read of %h aborted without an APB reset", guarded_address));
        guarded_data  = value;
        guarded_error = error;
        guarded_waits = waits;
        guarded_done  = 1;
      end
    join_none
  endtask

  task automatic end_read(string what, output logic [31:0] data, output bit error, output int waits);
    wait (guarded_done || answer_waits > CORE_WAIT_LIMIT);
    if (!guarded_done) fail($sformatf("%s: no PREADY within %0d wait states, the access hangs", what, CORE_WAIT_LIMIT));
    data  = guarded_data;
    error = guarded_error;
    waits = guarded_waits;
  endtask

  task automatic guarded_read(logic [11:0] address, string what, output logic [31:0] data, output bit error,
                              output int waits);
    start_read(address);
    end_read(what, data, error, waits);
  endtask

  // rst_core_n low for width ns, from offset ns after the clk_apb edge that
  // ends the next setup phase, or an edge up to two cycles later
  task automatic short_pulse(int later, real offset, real width);
    wait (apb_psel && !apb_penable);
    repeat (1 + later) @(posedge clk_apb);
    #(offset);
    rst_core_n = 0;
    #(width);
    rst_core_n = 1;
    pulse_rise = $realtime;

    // The core registers return to their reset values
    mark_in_flight(1, 0);
    configured  = 0;
    setting     = '0;
    wake_cycles = WAKE_TIME_RESET;
    for (int p = 0; p < NETWORK_PORTS; p++) link_resets[p] = 0;
    for (int p = 0; p < PORTS; p++) flits_seen[p] = 0;
  endtask

  // STATUS reads 0 from 4 clk_apb cycles after rst_core_n rises
  task automatic status_cleared(real period, string what);
    logic [31:0] value;
    bit          error;
    int          waits;
    realtime     begun;
    bit          cleared;
    cleared = 0;
    for (int k = 0; k < 8 && !cleared; k++) begin
      begun = $realtime;
      guarded_read(STATUS_ADDR, what, value, error, waits);
      if (error || waits != 0 || value > 1) fail($sformatf("%s: STATUS read gave %h, PSLVERR %0d, %0d wait states", what, value, error, waits));
      cleared = (value == 0);
      if (!cleared && begun - pulse_rise >= 4 * period) begin
        fail($sformatf("%s: STATUS.core_in_reset still 1 in a read begun %.1f ns after rst_core_n rose", what, begun - pulse_rise));
      end
    end
  endtask

  // A read of a core register is waiting for the core when the pulse comes
  task automatic pulse_under_read(real period, int trial, logic [11:0] address, string name, logic [31:0] reset_value);
    string       what;
    logic [31:0] data;
    bit          error;
    int          waits;

    what = $sformatf("core_reset_short_pulse, clk_apb %.1f ns, rst_core_n low %.1f ns from %.1f ns after the setup edge of a %s read",
                     period, pulse_widths[trial], pulse_offsets[trial], name);
    start_read(address);
    short_pulse(0, pulse_offsets[trial], pulse_widths[trial]);
    end_read(what, data, error, waits);
    if (!error || data != 0) begin
      fail($sformatf("%s: the read ended after %0d wait states with PSLVERR %0d and data %h, expected PSLVERR and zero",
                     what, waits, error, data));
    end

    // The next access, at once: refused at once while STATUS is set, or served
    what = {what, ", next read"};
    guarded_read(address, what, data, error, waits);
    if (error ? (waits != 0 || data != 0) : data != reset_value) begin
      fail($sformatf("%s: PSLVERR %0d after %0d wait states with data %h, expected PSLVERR at once or %h", what, error,
                     waits, data, reset_value));
    end

    status_cleared(period, what);
    guarded_read(NODE_ADDR, what, data, error, waits);
    if (error || data != 0) fail($sformatf("%s: NODE read with STATUS clear gave %h with PSLVERR %0d", what, data, error));
    if (local_router_ready) fail($sformatf("%s: local_router_ready high after the core reset with no CTRL write", what));
  endtask

  // STATUS is polled with no other access, and the pulse follows each of
  // the three edges of the poll's cycle in turn. The synchronised status may
  // last a single clk_apb cycle, which a poll every third cycle can miss in
  // two of the three phases, so one read of 1 is asked for over the three.
  string       status_what;
  logic [31:0] status_values [STATUS_READS];
  realtime     status_begun  [STATUS_READS];
  bit          status_polled;

  task automatic pulse_under_status(real period, real offset, real width);
    bit seen;

    status_what = $sformatf("core_reset_short_pulse, clk_apb %.1f ns, rst_core_n low %.1f ns from %.1f ns after a clk_apb edge under STATUS reads",
                            period, width, offset);
    seen = 0;
    for (int later = 0; later < 3; later++) begin
      status_polled = 0;
      fork
        begin
          logic [31:0] value;
          bit          error;
          int          waits;
          bit          aborted;
          for (int k = 0; k < STATUS_READS; k++) begin
            status_begun[k] = $realtime;
            apb_transfer(0, STATUS_ADDR, '0, value, error, waits, aborted);
            if (error || waits != 0 || value > 1) begin
              fail($sformatf("%s: STATUS read gave %h, PSLVERR %0d, %0d wait states", status_what, value, error, waits));
            end
            status_values[k] = value;
          end
          status_polled = 1;
        end
      join_none
      short_pulse(later, offset, width);
      wait (status_polled);
      for (int k = 0; k < STATUS_READS; k++) begin
        if (status_values[k] == 1) seen = 1;
        if (status_values[k] != 0 && status_begun[k] - pulse_rise >= 4 * period) begin
          fail($sformatf("%s: STATUS.core_in_reset still 1 in a read begun %.1f ns after rst_core_n rose", status_what,
                         status_begun[k] - pulse_rise));
        end
      end
      if (status_values[STATUS_READS - 1] != 0) fail($sformatf("%s: STATUS.core_in_reset did not clear", status_what));
    end
    if (!seen) fail($sformatf("%s: STATUS never read 1 in %0d reads around each of three pulses", status_what, 3 * STATUS_READS));
  endtask

  task automatic test_core_reset_short_pulse();
    logic [11:0] address [4];
    logic [31:0] reset_value [4];
    string       name [4];
    int          pick;

    cycle_limit = 80000;
    write_table(93, 32'h5A5A_C3C3);
    write_register(counter_addr(YN, ROUTE_DISCARDS), 32'h0000_0077);

    // The addresses are set one by one, because a function call in an
    // assignment pattern comes out as zero in Verilator 5.046
    address[0] = NODE_ADDR;
    address[1] = WAKE_TIME_ADDR;
    address[2] = counter_addr(YN, ROUTE_DISCARDS);
    address[3] = table_addr(93);
    reset_value = '{32'h0, WAKE_TIME_RESET, 32'h0, 32'h5A5A_C3C3};
    name        = '{"NODE", "WAKE_TIME", "ROUTE_DISCARDS[yn]", "TABLE[93]"};

    foreach (pulse_periods[k]) begin
      set_apb_period(pulse_periods[k]);
      for (int trial = 0; trial < PULSE_TRIALS; trial++) begin
        pick = (trial + k) % 4;
        pulse_under_read(pulse_periods[k], trial, address[pick], name[pick], reset_value[pick]);
      end
      pulse_under_status(pulse_periods[k], 0.1, 1.0);
      pulse_under_status(pulse_periods[k], 3.0, 12.0);
    end
    $display("core_reset_short_pulse: %0d reads and %0d STATUS polls at clk_apb of 25, 33.3 and 41 ns ended as documented",
             3 * PULSE_TRIALS, 3 * 2 * 3);

    // Back to speed, and the ports opened again
    set_apb_period(10.0);
    set_control(0, 0);
    wait_links_up();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // A run names one case or several separated by commas. Each case starts
  // from a power-up and ends with its own account. The node is placed per
  // case, away from the wraparound links unless the case is about them.
  task automatic run_case(string name);
    int place [3];
    $display("test %s, clk_core period %.3f ns", name, period_ns);
    case (name)
      "workload":               place = '{5, 9, 3};
      "queued_routes":          place = '{4, 4, 4};
      "inherit_fairness":       place = '{6, 6, 6};
      "table_down_up":          place = '{8, 3, 5};
      "dateline_ring_y":        place = '{15, 15, 15};
      "core_reset_traffic":     place = '{3, 5, 7};
      "apb_reset_traffic":      place = '{10, 2, 13};
      "sleep_under_worm":       place = '{5, 5, 5};
      "sleep_wake_queued":      place = '{5, 5, 5};
      "down_under_stream":      place = '{3, 5, 7};
      "link_reset_worm":        place = '{9, 9, 9};
      "two_sided_sleep":        place = '{5, 5, 5};
      "core_reset_bridge":      place = '{3, 5, 7};
      "bridge_reset":           place = '{6, 4, 9};
      "reset_held_packet":      place = '{5, 5, 5};
      "far_reset_asleep":       place = '{7, 7, 7};
      "down_queued_head":       place = '{5, 5, 5};
      "reset_offsets":          place = '{2, 11, 6};
      "fall_under_stream":      place = '{6, 9, 4};
      "reset_closed_worm":      place = '{5, 5, 5};
      "closed_tail_heads":      place = '{5, 5, 5};
      "sleep_answer_delay":     place = '{5, 5, 5};
      "reset_grants":           place = '{5, 5, 5};
      "lost_link":              place = '{6, 3, 10};
      "fall_single_flits":      place = '{9, 4, 6};
      "configure_gate":         place = '{11, 6, 9};
      "lost_under_load":        place = '{5, 6, 7};
      "lost_states":            place = '{5, 5, 5};
      "lost_then_down":         place = '{5, 5, 5};
      "lost_sweep":             place = '{5, 5, 5};
      "lost_flood":             place = '{6, 5, 4};
      "fall_tails":             place = '{4, 9, 6};
      "fall_two_cycles":        place = '{7, 10, 5};
      "down_clear_waking":      place = '{5, 5, 5};
      "vc_turnover_rate":       place = '{5, 5, 5};
      "inherit_turnover_rate":  place = '{5, 5, 5};
      "core_reset_short_pulse": place = '{5, 5, 5};
      default: fail($sformatf("unknown test %s", name));
    endcase
    case_start = cycle;
    power_up(place[0], place[1], place[2]);
    case (name)
      "workload":               test_workload();
      "queued_routes":          test_queued_routes();
      "inherit_fairness":       test_inherit_fairness();
      "table_down_up":          test_table_down_up();
      "dateline_ring_y":        test_dateline_ring_y();
      "core_reset_traffic":     test_core_reset_traffic();
      "apb_reset_traffic":      test_apb_reset_traffic();
      "sleep_under_worm":       test_sleep_under_worm();
      "sleep_wake_queued":      test_sleep_wake_queued();
      "down_under_stream":      test_down_under_stream();
      "link_reset_worm":        test_link_reset_worm();
      "two_sided_sleep":        test_two_sided_sleep();
      "core_reset_bridge":      test_core_reset_bridge();
      "bridge_reset":           test_bridge_reset();
      "reset_held_packet":      test_reset_held_packet();
      "far_reset_asleep":       test_far_reset_asleep();
      "down_queued_head":       test_down_queued_head();
      "reset_offsets":          test_reset_offsets();
      "fall_under_stream":      test_fall_under_stream();
      "reset_closed_worm":      test_reset_closed_worm();
      "closed_tail_heads":      test_closed_tail_heads();
      "sleep_answer_delay":     test_sleep_answer_delay();
      "reset_grants":           test_reset_grants();
      "lost_link":              test_lost_link();
      "fall_single_flits":      test_fall_single_flits();
      "configure_gate":         test_configure_gate();
      "lost_under_load":        test_lost_under_load();
      "lost_states":            test_lost_states();
      "lost_then_down":         test_lost_then_down();
      "lost_sweep":             test_lost_sweep();
      "lost_flood":             test_lost_flood();
      "fall_tails":             test_fall_tails();
      "fall_two_cycles":        test_fall_two_cycles();
      "down_clear_waking":      test_down_clear_waking();
      "vc_turnover_rate":       test_vc_turnover_rate();
      "inherit_turnover_rate":  test_inherit_turnover_rate();
      "core_reset_short_pulse": test_core_reset_short_pulse();
      default: ;
    endcase
    finish_run();
  endtask

  initial begin
    string list;
    string name;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    check_reference();
    while (list.len() != 0) begin
      name = list;
      for (int k = 0; k < list.len(); k++) begin
        if (list[k] == ",") begin
          name = list.substr(0, k - 1);
          break;
        end
      end
      list = (name.len() < list.len()) ? list.substr(name.len() + 1, list.len() - 1) : "";
      run_case(name);
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
