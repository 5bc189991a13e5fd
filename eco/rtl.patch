diff -ruN a/rtl/sf_ahb_regs.sv b/rtl/sf_ahb_regs.sv
--- a/rtl/sf_ahb_regs.sv
+++ b/rtl/sf_ahb_regs.sv
@@ -43,6 +43,9 @@
   input  logic               pwr_sf_ack,
   output logic               pwr_ack_held,
 
+  // ---------------------------------------------------------------- broadcast mode
+  output logic               broadcast,
+
   // ---------------------------------------------------------------- snapshot, clk_sf registers
   input  logic [2:0]         snap_state,
   input  logic [SLICES-1:0]  snap_isolated,
@@ -69,6 +72,9 @@
   localparam logic [5:0] A_MERGES     = 6'h0A;
   localparam logic [5:0] A_PERRS      = 6'h0B;
 
+  localparam logic [2:0] CMD_BROADCAST_ON  = 3'd5;
+  localparam logic [2:0] CMD_BROADCAST_OFF = 3'd6;
+
   logic        data_phase;
   logic        data_write;
   logic [5:0]  data_addr;
@@ -93,6 +99,7 @@
   logic [4:0]  irq_status;
   logic [4:0]  irq_enable;
   logic        write_cmd;
+  logic        cmd_accept;
   logic        write_irq_status;
   logic        write_irq_enable;
 
@@ -128,21 +135,33 @@
     .q   (cmd_ack_sync)
   );
 
-  assign busy = cmd_req | cmd_ack_sync;
+  assign busy       = cmd_req | cmd_ack_sync;
+  assign cmd_accept = write_cmd & ~busy;
 
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
       cmd_req <= 1'b0;
     end else if (cmd_req) begin
       cmd_req <= ~cmd_ack_sync;
-    end else if (write_cmd && !busy) begin
-      cmd_req <= (hwdata[2:0] >= 3'd1) && (hwdata[2:0] <= 3'd4);
+    end else if (cmd_accept) begin
+      cmd_req <= (hwdata[2:0] >= 3'd1) && (hwdata[2:0] <= 3'd6);
+    end
+  end
+
+  // ---------------------------------------------------------------- broadcast mode
+  always_ff @(posedge hclk) begin
+    if (!rst_n) begin
+      broadcast <= 1'b0;
+    end else if (cmd_accept && hwdata[2:0] == CMD_BROADCAST_ON) begin
+      broadcast <= 1'b1;
+    end else if (cmd_accept && hwdata[2:0] == CMD_BROADCAST_OFF) begin
+      broadcast <= 1'b0;
     end
   end
 
   // The code is not reset, because clk_sf may be sampling it while hresetn is low
   always_ff @(posedge hclk) begin
-    if (write_cmd && !busy) begin
+    if (cmd_accept) begin
       cmd_code <= hwdata[2:0];
     end
   end
@@ -251,7 +270,7 @@
     hrdata = '0;
     if (data_phase && !data_write) begin
       case (data_addr)
-        A_STATUS:     hrdata = {29'd0, off_sync, on_sync, busy};
+        A_STATUS:     hrdata = {28'd0, broadcast, off_sync, on_sync, busy};
         A_IRQ_STATUS: hrdata = {27'd0, irq_status};
         A_IRQ_ENABLE: hrdata = {27'd0, irq_enable};
         A_SNAP_STATE: hrdata = {16'd0, copy_isolated, 5'd0, copy_state};
diff -ruN a/rtl/sf_rsp_xbar.sv b/rtl/sf_rsp_xbar.sv
--- a/rtl/sf_rsp_xbar.sv
+++ b/rtl/sf_rsp_xbar.sv
@@ -9,6 +9,7 @@
   input  logic                                   clk,
   input  logic                                   rst_n,
   input  logic                                   scan_en,
+  input  logic                                   broadcast,
 
   // ---------------------------------------------------------------- slices, after the clamps
   input  logic [SLICES-1:0][PORTS-1:0]           rsp_valid,
@@ -41,6 +42,9 @@
     logic                            skid_valid;
     logic [SRSP_W-1:0]               skid_word;
     logic [SRSP_W-1:0]               out_word;
+    logic                            out_broadcast;
+    logic                            is_lookup;
+    logic                            from_slice;
     logic                            out_clk;
     logic                            skid_clk;
 
@@ -120,15 +124,31 @@
       .gated_clk   (skid_clk)
     );
 
+    // The flag is loaded with each word and applied on the way out, so the
+    // word's input paths, the tightest of the top, keep their timing.
     always_ff @(posedge out_clk) begin
-      out_word <= skid_valid ? skid_word : selected;
+      out_word      <= skid_valid ? skid_word : selected;
+      out_broadcast <= broadcast;
     end
 
     always_ff @(posedge skid_clk) begin
       skid_word <= selected;
     end
 
-    assign out_data[p] = out_word;
+    // Broadcast mode answers a slice's lookup with every holder group. Only
+    // the top's own answers carry OFF, so they pass unchanged.
+    assign is_lookup  = (out_word[9:8] == OP_LOOKUP) | (out_word[9:8] == OP_RSVD);
+    assign from_slice = out_word[7:6] != ST_OFF;
+
+    always_comb begin
+      out_data[p] = out_word;
+      if (out_broadcast && is_lookup && from_slice) begin
+        out_data[p][5:2] = 4'hF;
+        if (out_word[7:6] != ST_LOCKED) begin
+          out_data[p][7:6] = ST_HIT;
+        end
+      end
+    end
 
     // ---------------------------------------------------------------- credit returns
     always_ff @(posedge clk) begin
diff -ruN a/rtl/sf_sync_clear.sv b/rtl/sf_sync_clear.sv
--- a/rtl/sf_sync_clear.sv
+++ b/rtl/sf_sync_clear.sv
@@ -0,0 +1,20 @@
+// ============================================================================
+// sf_sync_clear.sv
+// Two-flop level synchroniser with synchronous clear
+// ============================================================================
+
+module sf_sync_clear (
+  input  logic clk,
+  input  logic clear_n,
+  input  logic d,
+  output logic q
+);
+
+  logic meta;
+
+  always_ff @(posedge clk) begin
+    meta <= clear_n & d;
+    q    <= clear_n & meta;
+  end
+
+endmodule
diff -ruN a/rtl/sf_top.sv b/rtl/sf_top.sv
--- a/rtl/sf_top.sv
+++ b/rtl/sf_top.sv
@@ -171,6 +171,8 @@
   logic                          pwr_level;
   logic                          pwr_ack_held;
   logic                          pwr_ack_sync;
+  logic                          broadcast;
+  logic                          broadcast_flag;
   logic [2:0]                    state;
   logic                          slices_on;
   logic                          slices_off;
@@ -243,10 +245,18 @@
   );
 
   // ---------------------------------------------------------------- responses
+  sf_sync_clear u_broadcast_sync (
+    .clk     (clk_sf),
+    .clear_n (sf_rst_n),
+    .d       (broadcast),
+    .q       (broadcast_flag)
+  );
+
   sf_rsp_xbar u_rsp_xbar (
     .clk        (clk_sf),
     .rst_n      (sf_rst_n),
     .scan_en    (scan_en),
+    .broadcast  (broadcast_flag),
     .rsp_valid  (clamped_rsp_valid),
     .rsp_data   (clamped_rsp_data),
     .rsp_credit (rsp_credit),
@@ -382,6 +392,7 @@
     .pwr_sf_req    (pwr_sf_req),
     .pwr_sf_ack    (pwr_sf_ack),
     .pwr_ack_held  (pwr_ack_held),
+    .broadcast     (broadcast),
     .snap_state    (snap_state),
     .snap_isolated (snap_isolated),
     .snap_plog     (snap_plog),
