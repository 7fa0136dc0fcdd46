The top's base layers, its cells and their places, are release 1.2's layout,
which was made from RTL that cleared the AWREADY and ARREADY flops with
ready_reset_n, the AND of the core and AXI4-Lite resets. make applies this
patch to a copy of rtl/ in build/top/base and synthesizes the copy as that
layout's netlist; eco/revision1.tcl then gives the routed layout the RTL of
this checkout with metal only.

diff --git a/rtl/mps_axil.sv b/rtl/mps_axil.sv
index f100842..b1ee160 100644
--- a/rtl/mps_axil.sv
+++ b/rtl/mps_axil.sv
@@ -7,6 +7,7 @@
 module mps_axil (
   input  logic        axil_clk,
   input  logic        axil_reset_n,
+  input  logic        ready_reset_n,
 
   input  logic [15:0] s_axil_awaddr,
   input  logic        s_axil_awvalid,
@@ -110,15 +111,21 @@ module mps_axil (
   assign open_next = idle_next && !core_blocked;
 
   // handshake and access state
-  // Only the AXI4-Lite reset clears these flops, so every AXI4-Lite output
-  // changes at axil_clk edges alone, and a core reset closes the port at
-  // the first axil_clk edge after core_ready falls. A beat taken before
-  // that edge is refused at the next one, since core_ready has fallen by
-  // then, and is answered with SLVERR without reaching mps_regs.
-  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
-    if (!axil_reset_n) begin
+  // A core reset clears the address ready flops at once. A beat that meets
+  // it on the same edge is caught by core_ready, which has fallen before the
+  // next axil_clk edge, so that access is refused and never reaches mps_regs.
+  always_ff @(posedge axil_clk or negedge ready_reset_n) begin
+    if (!ready_reset_n) begin
       s_axil_awready <= 1'b0;
       s_axil_arready <= 1'b0;
+    end else begin
+      s_axil_awready <= !aw_taken_next && !core_blocked && (w_taken_next || idle_next);
+      s_axil_arready <= !ar_taken_next && open_next;
+    end
+  end
+
+  always_ff @(posedge axil_clk or negedge axil_reset_n) begin
+    if (!axil_reset_n) begin
       s_axil_wready <= 1'b0;
       s_axil_bvalid <= 1'b0;
       s_axil_rvalid <= 1'b0;
@@ -130,8 +137,6 @@ module mps_axil (
       ar_taken <= 1'b0;
       strobe_ok <= 1'b0;
     end else begin
-      s_axil_awready <= !aw_taken_next && !core_blocked && (w_taken_next || idle_next);
-      s_axil_arready <= !ar_taken_next && open_next;
       // A write whose address is in keeps taking its data, even under a
       // core reset, so that it can be answered.
       s_axil_wready <= !w_taken_next && (aw_taken_next || open_next);
diff --git a/rtl/mps_clock_reset.sv b/rtl/mps_clock_reset.sv
index d186812..8f95440 100644
--- a/rtl/mps_clock_reset.sv
+++ b/rtl/mps_clock_reset.sv
@@ -12,6 +12,7 @@ module mps_clock_reset (
   output logic axil_phase,
   output logic core_reset_n,
   output logic axil_reset_n,
+  output logic ready_reset_n,
   output logic core_reset_seen,
   output logic core_reset_flush,
   output logic axil_reset_seen,
@@ -42,6 +43,9 @@ module mps_clock_reset (
   assign core_reset_n = test_mode ? rst_n : core_reset_sync_n;
   assign axil_reset_n = test_mode ? axil_rst_n : axil_reset_sync_n;
 
+  // AWREADY and ARREADY must fall at once in either reset
+  assign ready_reset_n = core_reset_n & axil_reset_n;
+
   // reset seen on clk
   // These synchronizers have no reset of their own, so each level rises
   // at a clk edge and never in the middle of a cycle.
diff --git a/rtl/mps_top.sv b/rtl/mps_top.sv
index 454034c..1042f28 100644
--- a/rtl/mps_top.sv
+++ b/rtl/mps_top.sv
@@ -45,6 +45,7 @@ module mps_top (
   logic axil_clk;
   logic core_reset_n;
   logic axil_reset_n;
+  logic ready_reset_n;
   logic core_reset_seen;
   logic core_reset_flush;
   logic axil_reset_seen;
@@ -116,6 +117,7 @@ module mps_top (
     .axil_phase(axil_phase),
     .core_reset_n(core_reset_n),
     .axil_reset_n(axil_reset_n),
+    .ready_reset_n(ready_reset_n),
     .core_reset_seen(core_reset_seen),
     .core_reset_flush(core_reset_flush),
     .axil_reset_seen(axil_reset_seen),
@@ -189,6 +191,7 @@ module mps_top (
   mps_axil u_axil (
     .axil_clk(axil_clk),
     .axil_reset_n(axil_reset_n),
+    .ready_reset_n(ready_reset_n),
     .s_axil_awaddr(s_axil_awaddr),
     .s_axil_awvalid(s_axil_awvalid),
     .s_axil_awready(s_axil_awready),
