diff -ru a/tb/chilkat_rtr_tb.sv b/tb/chilkat_rtr_tb.sv
--- a/tb/chilkat_rtr_tb.sv
+++ b/tb/chilkat_rtr_tb.sv
@@ -269,7 +269,6 @@
   bit     core_reset_armed   = 0;
   bit     apb_reset_armed    = 0;
   int     release_edges      = 99;
-  int     first_local_credit = NEVER;
   bit     measuring          = 0;
   longint window_flits       = 0;
   int     held_edges         = 0;
@@ -310,9 +309,9 @@
         fail("phy sleep_req or wake_req high while the core was in reset");
       end
     end
-    if (rst_core_n && release_edges < 99 && first_local_credit == NEVER && local_rx_credit != '0) begin
-      first_local_credit <= release_edges + 1;
-    end
+
+    // The ports stay closed until firmware writes CTRL again
+    if (!rst_core_n && !scan_mode) configured = 0;
   end
 
   // ==========================================================================
@@ -321,17 +320,16 @@
 
   // The local link is up in a cycle in which local_router_ready is high and
   // the router's sample of local_bridge_ready is high. local_router_ready
-  // rises at the fourth edge after rst_core_n, and once the link is up each
-  // class gets its first credit within LOCAL_FIRST_CREDIT cycles.
+  // rises before firmware's CTRL write after a core reset completes, and
+  // once the link is up each class gets its first credit within
+  // LOCAL_FIRST_CREDIT cycles.
   localparam int LOCAL_FIRST_CREDIT = 2;
-  localparam int READY_EDGES        = 4;
 
   logic   bridge_ready_before = 0;
   bit     local_up            = 0;
   longint local_up_start      = NEVER;
   bit     local_credit_seen [2];
   int     local_depth         = 1;
-  int     ready_edges         = NEVER;
   int     local_falls         = 0;
 
   always @(posedge clk_core) begin
@@ -345,14 +343,7 @@
     end
     if (!rst_core_n && !scan_mode && local_router_ready) fail("local_router_ready high while rst_core_n is low");
 
-    // Rise of local_router_ready, counted in edges after rst_core_n rose
-    if (rst_core_n && local_router_ready && ready_edges == NEVER && release_edges < 99) begin
-      ready_edges <= release_edges;
-      if (release_edges != READY_EDGES) begin
-        fail($sformatf("local_router_ready rose %0d edges after rst_core_n, expected %0d", release_edges, READY_EDGES));
-      end
-    end
-    if (!rst_core_n && !scan_mode) ready_edges <= NEVER;
+    if (rst_core_n && configured && !local_router_ready) fail("local_router_ready low after firmware's CTRL write");
 
     // First credit of each class after the link comes up
     if (up_now && !local_up) begin
@@ -544,6 +535,7 @@
     write_register(CTRL_ADDR, {30'h0, policy, table_en});
     setting.table_en = table_en;
     setting.policy   = policy;
+    configured       = 1;
   endtask
 
   task automatic set_z_mask(logic [15:0] mask);
@@ -900,6 +892,7 @@
     wait_core_ready();
     expect_register(ID_ADDR, ID_VALUE, "ID");
     set_node(x, y, z);
+    set_control(0, 0);
     wait_links_up();
     check_local_depth();
   endtask
@@ -1444,9 +1437,8 @@
     if (!error || data != 0 || waits != 0) fail("read of LINK_EVENTS[local] in core reset did not end with PSLVERR at once");
     cycles(20);
 
-    // Release, with a flit, a credit and an APB access in the first cycle after
-    first = launch(LOCAL, 2'b10, 12'h000, 2);
-    first_local_credit = NEVER;
+    // Release, with a flit queued and an APB access in the first cycle after
+    first = launch(LOCAL, 2'b10, 12'h753, 2);
     #0.3;
     rst_core_n   = 1;
     rst_bridge_n = 1;
@@ -1460,11 +1452,6 @@
       cleared = (data == 0);
       if (!cleared && $realtime - rise > 6 * 10.0) fail("STATUS.core_in_reset still set 4 APB cycles after the release");
     end
-    wait_done(first, 200, "first flit after the core reset");
-    if (first_local_credit == NEVER || ready_edges == NEVER || first_local_credit > ready_edges + LOCAL_FIRST_CREDIT + 3) begin
-      fail($sformatf("first injection credit came %0d edges after rst_core_n rose, local_router_ready %0d", first_local_credit,
-                     ready_edges));
-    end
 
     // Reset values, and the table kept
     expect_register(NODE_ADDR, 32'h0, "NODE after core reset");
@@ -1476,11 +1463,16 @@
     expect_register(table_addr(16 * 7 + 9), 32'h0000_0040, "TABLE kept through core reset");
     expect_register(table_addr(16 * 2 + 1), 32'h1234_0000, "TABLE kept through core reset");
 
+    // Firmware configures again with CTRL last, which opens the ports
+    set_node(3, 5, 7);
+    set_control(0, 1);
+    wait_done(first, 200, "first flit after the CTRL write");
+
     // Ejection credits returned in the first cycles were all counted
     for (int c = 0; c < 2; c++) begin
       hold_drain[LOCAL][2 * c] = 1;
       start = flits_seen[LOCAL];
-      for (int k = 0; k < 20; k++) id = launch(LOCAL, {1'(c), 1'b0}, 12'h000, 1);
+      for (int k = 0; k < 20; k++) id = launch(LOCAL, {1'(c), 1'b0}, 12'h753, 1);
       cycles(150);
       if (flits_seen[LOCAL] - start != 15) begin
         fail($sformatf("router ejected %0d flits of class %0d on 15 bridge credits", flits_seen[LOCAL] - start, c));
@@ -1489,9 +1481,7 @@
       wait_done(id, 200, "ejection after the core reset");
     end
 
-    // Configure again; the links come up and return their credits
-    set_node(3, 5, 7);
-    set_control(0, 1);
+    // The links come up and return their credits
     wait_links_up();
     hold_drain[XP][0] = 1;
     start = flits_seen[XP];
@@ -2115,7 +2105,6 @@
     int      id;
     int      start;
     int      sent_before;
-    longint  up_cycle;
     realtime offset;
 
     cycle_limit       = 16000;
@@ -2160,36 +2149,28 @@
       // cycle of the link, and the router counts every one of them
       hold_drain[LOCAL][0] = 1;
       start = ejected[0];
-      for (int k = 0; k < 12; k++) id = launch(LOCAL, 2'b00, 12'h000, 2);
+      for (int k = 0; k < 12; k++) id = launch(LOCAL, 2'b00, 12'h753, 2);
       sent_before = sent_flits[LOCAL];
       #(real'(random_below(900)) / 1000.0);
       rst_core_n = 1;
 
-      // The bridge injects as soon as the router returns a credit
-      for (int k = 0; !local_up; k++) begin
-        if (k > 40) fail("local link did not come up after the core reset");
-        cycles(1);
-      end
-      up_cycle = local_up_start;
+      // Firmware writes the same node and CTRL last, and the bridge injects
+      // as soon as the router returns a credit
+      wait_core_ready();
+      if (local_up || sent_flits[LOCAL] != sent_before) fail("local link came up before the CTRL write");
+      set_node(3, 5, 7);
+      set_control(0, 0);
       for (int k = 0; sent_flits[LOCAL] == sent_before; k++) begin
-        if (k > 20) fail("bridge could not inject after the core reset");
+        if (k > 20) fail("bridge could not inject after the CTRL write");
         cycles(1);
       end
-      $display("core_reset_bridge: local link up %0d edges after rst_core_n rose, first injection %0d cycles later",
-               ready_edges, cycle - up_cycle);
       for (int k = 0; k < 1500 && queue_size(LOCAL, 0) != 0; k++) cycles(1);
       cycles(200);
       if (ejected[0] - start != 15) fail($sformatf("router ejected %0d flits of class 0 on 15 bridge credits", ejected[0] - start));
       hold_drain[LOCAL][0] = 0;
       wait_done(id, 300, "ejection after the core reset");
 
-      // Same node again, then the neighbours resume
-      begin_change(0);
-      setting.node = {4'd7, 4'd5, 4'd3};
-      settle_change();
-      write_register(NODE_ADDR, 32'h0000_0753);
-      cycles(4);
-      end_change();
+      // The neighbours resume
       wait_links_up();
       for (int p = 0; p < NETWORK_PORTS; p++) hold_send[p] = 0;
     end
@@ -2680,13 +2661,14 @@
       wait (write_done);
 
       // After a core reset the core registers start again from their reset
-      // values and the links come up again
+      // values and the links come up again once CTRL is written
       if (core) begin
         wait_core_ready();
         for (int p = 0; p < NETWORK_PORTS; p++) link_resets[p] = 0;
         for (int p = 0; p < PORTS; p++) flits_seen[p] = 0;
         setting     = '0;
         wake_cycles = WAKE_TIME_RESET;
+        set_control(0, 0);
         wait_links_up();
       end
 
@@ -3206,6 +3188,195 @@
   endtask
 
   // ==========================================================================
+  // Ports closed after a core reset until the CTRL write (configure_gate)
+  // ==========================================================================
+
+  // The pins are watched for the gate from the core reset until firmware
+  // starts its CTRL write, and timed from then on in clk_core cycles
+  bit     gate_closed = 0;
+  bit     gate_timing = 0;
+  longint gate_release;
+  longint ctrl_setup;
+  longint ctrl_ready;
+  longint ready_rise;
+  longint first_credit [NETWORK_PORTS][VCS];
+  int     credit_run   [NETWORK_PORTS][VCS];
+  longint first_injection [2];
+
+  always @(posedge clk_core) begin
+    string what;
+    if (gate_closed && rst_core_n && (rx_credit != '0 || local_rx_credit != '0 || local_router_ready)) begin
+      what = local_router_ready ? "local_router_ready rose" : "local_rx_credit pulsed";
+      for (int p = 0; p < NETWORK_PORTS; p++) begin
+        if (rx_credit[p] != '0) what = $sformatf("link_%s_rx_credit pulsed", port_name(p));
+      end
+      fail($sformatf("%s %0d cycles after the core reset, before firmware's CTRL write", what, cycle - gate_release));
+    end
+    if (gate_timing) begin
+      if (local_router_ready && ready_rise == NEVER) ready_rise = cycle;
+      for (int p = 0; p < NETWORK_PORTS; p++) begin
+        for (int v = 0; v < VCS; v++) begin
+          if (rx_credit[p][v] && first_credit[p][v] == NEVER) first_credit[p][v] = cycle;
+          if (rx_credit[p][v] && cycle == first_credit[p][v] + credit_run[p][v]) credit_run[p][v]++;
+        end
+      end
+      for (int c = 0; c < 2; c++) begin
+        if (local_rx_credit[c] && first_injection[c] == NEVER) first_injection[c] = cycle;
+      end
+    end
+  end
+
+  always @(posedge clk_apb) begin
+    if (gate_timing && apb_psel && apb_paddr == CTRL_ADDR) begin
+      if (!apb_penable && ctrl_setup == NEVER) ctrl_setup = cycle;
+      if (apb_penable && apb_pready && ctrl_ready == NEVER) ctrl_ready = cycle;
+    end
+  end
+
+  task automatic test_configure_gate();
+    logic [31:0] data;
+    bit          error;
+    int          waits;
+    bit          aborted;
+    int          id;
+    int          out_port;
+    int          waiting;
+    int          sent_before [PORTS];
+
+    cycle_limit = 16000;
+    set_z_mask(16'h0004);
+    set_control(0, 1);
+    background(600);
+    watch_stalls();
+    backpressure = 1;
+    cycles(300);
+
+    // Transit heads queued on every neighbour and at the bridge, to be sent
+    // from the first cycle after the reset
+    for (int in_port = 0; in_port < PORTS; in_port++) begin
+      for (int k = 0; k < 40; k++) begin
+        do out_port = random_below(NETWORK_PORTS); while (!legal_turn(in_port, out_port));
+        id = launch(in_port, random_vc(in_port), destination(in_port, out_port), 1 + random_below(6));
+      end
+    end
+
+    // Core reset alone, with a CTRL write refused while it lasts
+    stall_watch = 0;
+    stop_backpressure();
+    @(posedge clk_core);
+    #0.37;
+    mark_in_flight(1, 0);
+    rst_core_n  = 0;
+    waiting     = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      for (int v = 0; v < VCS; v++) waiting += queue_size(p, v);
+    end
+    $display("configure_gate: core reset at cycle %0d with %0d packets waiting at the neighbours and the bridge", cycle,
+             waiting);
+    gate_closed = 1;
+    for (int p = 0; p < PORTS; p++) flits_seen[p] = 0;
+    for (int p = 0; p < NETWORK_PORTS; p++) link_resets[p] = 0;
+    wake_cycles = WAKE_TIME_RESET;
+    for (int k = 0; ; k++) begin
+      read_register(STATUS_ADDR, data);
+      if (data == 32'h1) break;
+      if (k == 4) fail("STATUS.core_in_reset not set in core reset");
+    end
+    apb_transfer(1, CTRL_ADDR, 32'h0000_0002, data, error, waits, aborted);
+    if (!error || waits != 0) fail("CTRL write in core reset completed without PSLVERR");
+    cycles(20);
+
+    // A CTRL write in the first APB cycle after the release still meets
+    // STATUS.core_in_reset, and an APB reset changes nothing
+    #0.3;
+    rst_core_n   = 1;
+    gate_release = cycle;
+    for (int p = 0; p < PORTS; p++) sent_before[p] = sent_flits[p];
+    apb_transfer(1, CTRL_ADDR, 32'h0000_0002, data, error, waits, aborted);
+    if (!error || waits != 0 || aborted) begin
+      fail($sformatf("CTRL write in the first APB cycle after the core reset: PSLVERR %0d, %0d wait states", error, waits));
+    end
+    rst_apb_n = 0;
+    repeat (2) @(posedge clk_apb);
+    #4.2;
+    rst_apb_n = 1;
+    repeat (3) @(posedge clk_apb);
+    wait_core_ready();
+    expect_register(CTRL_ADDR, 32'h0, "CTRL after writes refused in core reset");
+    expect_register(NODE_ADDR, 32'h0, "NODE after the core reset");
+
+    // The links come up but take no flit
+    for (int k = 0; ; k++) begin
+      read_register(LINK_STATE_ADDR, data);
+      if (data == 32'h0) break;
+      if (k == 60) fail($sformatf("links did not come up after the core reset, LINK_STATE %h", data));
+    end
+
+    // Firmware's bring-up, CTRL last
+    set_node(11, 6, 9);
+    set_z_mask(16'h0004);
+    for (int p = 0; p < PORTS; p++) begin
+      if (sent_flits[p] != sent_before[p]) fail($sformatf("%s took a flit before the CTRL write", port_name(p)));
+    end
+    ready_rise = NEVER;
+    ctrl_setup = NEVER;
+    ctrl_ready = NEVER;
+    for (int p = 0; p < NETWORK_PORTS; p++) begin
+      for (int v = 0; v < VCS; v++) begin
+        first_credit[p][v] = NEVER;
+        credit_run[p][v]   = 0;
+      end
+    end
+    first_injection = '{NEVER, NEVER};
+    gate_closed     = 0;
+    gate_timing     = 1;
+    set_control(0, 1);
+    cycles(VC_SLOTS + 8);
+    gate_timing = 0;
+
+    // local_router_ready rises at E+1 and every first credit follows E+2,
+    // all before the write completes
+    $display("configure_gate: CTRL write set up at cycle %0d, local_router_ready high at %0d, first credits at %0d",
+             ctrl_setup, ready_rise, first_credit[XP][0]);
+    $display("configure_gate: first injection credits at %0d and %0d, write completed at %0d", first_injection[0],
+             first_injection[1], ctrl_ready);
+    if (ready_rise == NEVER || ready_rise + 1 >= ctrl_ready) fail("the ports did not open before the CTRL write completed");
+    for (int c = 0; c < 2; c++) begin
+      if (first_injection[c] != ready_rise + 1) begin
+        fail($sformatf("first injection credit of class %0d came %0d cycles after local_router_ready", c,
+                       first_injection[c] - ready_rise));
+      end
+    end
+    for (int p = 0; p < NETWORK_PORTS; p++) begin
+      for (int v = 0; v < VCS; v++) begin
+        if (first_credit[p][v] != ready_rise + 1 || credit_run[p][v] < VC_SLOTS) begin
+          fail($sformatf("%s VC %0d returned %0d credits in a row from cycle %0d, local_router_ready at %0d", port_name(p),
+                         v, credit_run[p][v], first_credit[p][v], ready_rise));
+        end
+      end
+    end
+
+    // Traffic carries on through another CTRL write and an APB reset, and
+    // nothing is discarded
+    background(300);
+    watch_stalls();
+    backpressure = 1;
+    cycles(200);
+    set_control(0, 1);
+    rst_apb_n = 0;
+    repeat (2) @(posedge clk_apb);
+    #4.2;
+    rst_apb_n = 1;
+    repeat (3) @(posedge clk_apb);
+    stall_watch = 0;
+    stop_backpressure();
+    drain(4000);
+    for (int p = 0; p < PORTS; p++) begin
+      expect_register(counter_addr(p, ROUTE_DISCARDS), 32'h0, $sformatf("ROUTE_DISCARDS[%s] after the core reset", port_name(p)));
+    end
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -3240,6 +3411,7 @@
       "reset_grants":       place = '{5, 5, 5};
       "lost_link":          place = '{6, 3, 10};
       "fall_single_flits":  place = '{9, 4, 6};
+      "configure_gate":     place = '{11, 6, 9};
       default: fail($sformatf("unknown test %s", name));
     endcase
     case_start = cycle;
@@ -3269,6 +3441,7 @@
       "reset_grants":       test_reset_grants();
       "lost_link":          test_lost_link();
       "fall_single_flits":  test_fall_single_flits();
+      "configure_gate":     test_configure_gate();
       default: ;
     endcase
     finish_run();
diff -ru a/tb/ckr_tb_link.sv b/tb/ckr_tb_link.sv
--- a/tb/ckr_tb_link.sv
+++ b/tb/ckr_tb_link.sv
@@ -50,6 +50,8 @@
   int     up_age      = 0;
   longint fall_edge   = -1000;
   longint rise_edge   = -1000;
+  longint open_edge   = -1000;
+  bit     was_open    = 0;
   longint high_edge   = -1000;
   int     agree_count = 0;
   int     late_count  = 0;
@@ -359,12 +361,15 @@
     phy_phase[PORT] = phase;
     active         <= (phase == UP);
 
-    // Once the router has seen the rise it returns every free slot, whatever
-    // the state of its own link
-    if (phase == UP && rst_core_n && edge_count == rise_edge + FIRST_CREDIT) begin
+    // Once the router has seen the rise and firmware's CTRL write it returns
+    // every free slot, whatever the state of its own link
+    if (configured && !was_open) open_edge = edge_count;
+    was_open = configured;
+    if (phase == UP && rst_core_n && configured
+        && edge_count == ((rise_edge > open_edge) ? rise_edge : open_edge) + FIRST_CREDIT) begin
       for (int v = 0; v < VCS; v++) begin
         if (!credit_since_rise[v] && buffered[PORT][v] < VC_SLOTS) begin
-          fail($sformatf("no credit on %s VC %0d within %0d edges of the rise of phy_active, with at least %0d slots free",
+          fail($sformatf("no credit on %s VC %0d within %0d edges of the rise of phy_active or the CTRL write, with at least %0d slots free",
                          port_name(PORT), v, FIRST_CREDIT, VC_SLOTS - buffered[PORT][v]));
         end
       end
diff -ru a/tb/ckr_tb_pkg.sv b/tb/ckr_tb_pkg.sv
--- a/tb/ckr_tb_pkg.sv
+++ b/tb/ckr_tb_pkg.sv
@@ -80,8 +80,9 @@
   // Run state
   // --------------------------------------------------------------------------
 
-  longint cycle  = 0;
-  bit     failed = 0;
+  longint cycle      = 0;
+  bit     failed     = 0;
+  bit     configured = 0;
 
   function automatic void fail(string reason);
     if (!failed) $display("BENCH FAIL cycle %0d: %s", cycle, reason);
