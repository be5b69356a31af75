diff --git a/rtl/chilkat_rtr.sv b/rtl/chilkat_rtr.sv
--- a/rtl/chilkat_rtr.sv
+++ b/rtl/chilkat_rtr.sv
@@ -186,6 +186,7 @@ module chilkat_rtr
   logic [3:0]                               node_z;
   logic                                     table_en;
   logic                                     policy;
+  logic                                     configured;
   logic [15:0]                              z_mask;
   logic [15:0]                              idle_time;
   logic [11:0]                              wake_time;
@@ -214,7 +215,7 @@ module chilkat_rtr
   logic [5:0][2:0]                          route_state;
   logic [NUM_LINKS-1:0]                     link_reset;
   logic [NUM_LINKS-1:0]                     link_fall;
-  logic [NUM_LINKS-1:0]                     phy_up;
+  logic [NUM_LINKS-1:0]                     credit_sample;
   logic [NUM_LINKS-1:0]                     link_usable;
   logic [NUM_LINKS-1:0][LINK_VCS-1:0]       head_allocated;
 
@@ -395,15 +396,15 @@ module chilkat_rtr
   // ==========================================================================
 
   // The local link is UP while the router is ready and its sample of the
-  // bridge's ready is high. local_router_ready rises at the first edge out
-  // of the core reset.
+  // bridge's ready is high. local_router_ready rises at the first edge after
+  // the router is configured.
   always_ff @(posedge clk_core) begin
     if (!rst_core_n_sync) begin
       router_ready <= 1'b0;
       bridge_seen  <= 1'b0;
       bridge_last  <= 1'b0;
     end else begin
-      router_ready <= 1'b1;
+      router_ready <= configured;
       bridge_seen  <= local_bridge_ready;
       bridge_last  <= bridge_seen;
     end
@@ -435,6 +436,7 @@ module chilkat_rtr
     .node_z           (node_z),
     .table_en         (table_en),
     .policy           (policy),
+    .configured       (configured),
     .z_mask           (z_mask),
     .idle_time        (idle_time),
     .wake_time        (wake_time),
@@ -496,7 +498,7 @@ module chilkat_rtr
     .route_state    (route_state),
     .link_reset     (link_reset),
     .link_fall      (link_fall),
-    .phy_up         (phy_up),
+    .phy_up         (),
     .link_usable    (link_usable)
   );
 
@@ -529,6 +531,13 @@ module chilkat_rtr
   // Input units
   // ==========================================================================
 
+  // The input units return credits on a sample of phy_active of their own,
+  // taken only while the router is configured. Like the link state
+  // machines' sample, it has no reset.
+  always_ff @(posedge clk_core) begin
+    credit_sample <= phy_active & {NUM_LINKS{configured}};
+  end
+
   for (genvar i = 0; i < NUM_LINKS; i++) begin : g_input
     localparam int FIRST = first_vc(i);
 
@@ -551,7 +560,7 @@ module chilkat_rtr
       .policy         (policy),
       .link_state     (route_state),
       .link_fall      (link_fall),
-      .phy_up         (phy_up[i]),
+      .credit_up      (credit_sample[i]),
       .va_request     (va_request[FIRST+:LINK_VCS]),
       .va_port        (va_port[FIRST+:LINK_VCS]),
       .va_dateline    (va_dateline[FIRST+:LINK_VCS]),
diff --git a/rtl/ckr_input_unit.sv b/rtl/ckr_input_unit.sv
--- a/rtl/ckr_input_unit.sv
+++ b/rtl/ckr_input_unit.sv
@@ -27,7 +27,7 @@ module ckr_input_unit
   input  logic                               policy,
   input  logic [5:0][2:0]                    link_state,
   input  logic [NUM_LINKS-1:0]               link_fall,
-  input  logic                               phy_up,
+  input  logic                               credit_up,
 
   // VC allocation
   output logic [LINK_VCS-1:0]                va_request,
@@ -304,11 +304,11 @@ module ckr_input_unit
 
   // Each fall of phy_active ends the credits of the far end. From then on
   // the VC owes its free slots, and every slot freed later adds one. They
-  // are returned while the sampled phy_active is high, whatever the state of
-  // the link.
+  // are returned while the sampled phy_active is high and the router is
+  // configured, whatever the state of the link.
   always_comb begin
     for (int v = 0; v < LINK_VCS; v++) begin
-      send[v] = phy_up & ((owed[v] != '0) | advance[v]);
+      send[v] = credit_up & ((owed[v] != '0) | advance[v]);
     end
   end
 
diff --git a/rtl/ckr_reg_file.sv b/rtl/ckr_reg_file.sv
--- a/rtl/ckr_reg_file.sv
+++ b/rtl/ckr_reg_file.sv
@@ -18,6 +18,7 @@ module ckr_reg_file (
   output logic [3:0]      node_z,
   output logic            table_en,
   output logic            policy,
+  output logic            configured,
   output logic [15:0]     z_mask,
   output logic [15:0]     idle_time,
   output logic [11:0]     wake_time,
@@ -74,6 +75,7 @@ module ckr_reg_file (
   logic [1:0]  counter_kind;
   logic        write_strobe;
   logic        config_write;
+  logic        ctrl_write;
   logic [31:0] read_value;
   logic [31:0] counter_value;
   logic        capture_clk;
@@ -243,6 +245,19 @@ module ckr_reg_file (
     end
   end
 
+  // Ports stay closed after a core reset until firmware has written CTRL,
+  // the last register of its bring-up order, so that no packet is routed
+  // with the reset values of NODE and Z_MASK.
+  assign ctrl_write = config_write & (core_addr == CTRL_WORD);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      configured <= 1'b0;
+    end else if (ctrl_write) begin
+      configured <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Event counters
   // ==========================================================================
diff --git a/rtl/ckr_regs.sv b/rtl/ckr_regs.sv
--- a/rtl/ckr_regs.sv
+++ b/rtl/ckr_regs.sv
@@ -21,6 +21,7 @@ module ckr_regs (
   output logic [3:0]      node_z,
   output logic            table_en,
   output logic            policy,
+  output logic            configured,
   output logic [15:0]     z_mask,
   output logic [15:0]     idle_time,
   output logic [11:0]     wake_time,
@@ -114,6 +115,7 @@ module ckr_regs (
     .node_z           (node_z),
     .table_en         (table_en),
     .policy           (policy),
+    .configured       (configured),
     .z_mask           (z_mask),
     .idle_time        (idle_time),
     .wake_time        (wake_time),
