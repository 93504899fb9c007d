--- a/rtl/csr_port.sv
+++ b/rtl/csr_port.sv
@@ -17,6 +17,7 @@
     output logic        port_write,
     output logic [7:0]  port_addr,
     output logic [15:0] port_wdata,
+    output logic        port_rx_running,
     input  logic        rx_ack,
     input  logic [15:0] rx_rdata
 );
@@ -61,7 +62,8 @@
         .q     (rx_running)
     );
 
-    assign rx_busy = ~rx_running;
+    assign rx_busy         = ~rx_running;
+    assign port_rx_running = rx_running;
 
     // ------------------------------------------------------------------------
     // Handshake state
--- a/rtl/csr_regs.sv
+++ b/rtl/csr_regs.sv
@@ -14,6 +14,7 @@
     input  logic                      port_write,
     input  logic [7:0]                port_addr,
     input  logic [15:0]               port_wdata,
+    input  logic                      port_rx_running,
     output logic                      rx_ack,
     output logic [15:0]               rx_rdata,
     output logic [2:0]                freeze,
@@ -114,12 +115,43 @@
     end
 
     // ------------------------------------------------------------------------
+    // rx reset seen by the reg side
+    // ------------------------------------------------------------------------
+    // The reg side learns of an rx reset through synchronizers of its own and
+    // may raise port_req after this side has left the reset, only to drop it
+    // and raise it again once it sees the reset. port_released therefore waits
+    // until the reg side's view is seen in reset and then out of it.
+    logic port_running;
+    logic port_reset_seen;
+    logic port_released;
+
+    sync_2ff #(
+        .RESET_VALUE (1'b0)
+    ) u_port_running_sync (
+        .clk   (clk),
+        .rst_n (1'b1),
+        .d     (port_rx_running),
+        .q     (port_running)
+    );
+
+    always_ff @(posedge clk) begin
+        if (rx_clear) begin
+            port_reset_seen <= 1'b0;
+            port_released   <= 1'b0;
+        end else begin
+            port_reset_seen <= port_reset_seen | ~port_running;
+            port_released   <= port_released | (port_reset_seen & port_running);
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Access cycle and acknowledge
     // ------------------------------------------------------------------------
-    // An rx reset leaves rx_ack high until port_req is seen low. A request
-    // held from before the reset is thus never taken as new, and the reg side
-    // reads the high acknowledge as the end of an access and waits for it to
-    // fall before it raises port_req again.
+    // An rx reset leaves rx_ack high until the reg side has left the reset
+    // and port_req is seen low. A request raised before the reg side saw the
+    // reset is thus never taken, and the reg side reads the high acknowledge
+    // as the end of an access and waits for it to fall before it raises
+    // port_req again.
     logic [15:0] read_value;
 
     always_ff @(posedge clk) begin
@@ -131,7 +163,7 @@
 
             if (access) begin
                 rx_ack <= 1'b1;
-            end else if (!req_synced) begin
+            end else if (!req_synced && port_released) begin
                 rx_ack <= 1'b0;
             end
         end
@@ -297,7 +329,7 @@
     logic [3:0] metal_revision;
 
     revision_ties #(
-        .METAL_REVISION (4'd1)
+        .METAL_REVISION (4'd2)
     ) u_revision_ties (
         .metal_revision (metal_revision)
     );
--- a/rtl/ojai_dfe.sv
+++ b/rtl/ojai_dfe.sv
@@ -268,50 +268,53 @@
     logic         port_write;
     logic [7:0]   port_addr;
     logic [15:0]  port_wdata;
+    logic         port_rx_running;
     logic         rx_ack;
     logic [15:0]  rx_rdata;
 
     csr_port u_csr_port (
-        .clk            (reg_clk),
-        .rst_n          (reg_reset_n),
-        .rx_in_reset_n  (reg_rx_reset_n),
-        .csr_req        (csr_req),
-        .csr_write      (csr_write),
-        .csr_addr       (csr_addr),
-        .csr_wdata      (csr_wdata),
-        .csr_ack        (csr_ack),
-        .csr_rdata      (csr_rdata),
-        .port_req       (port_req),
-        .port_write     (port_write),
-        .port_addr      (port_addr),
-        .port_wdata     (port_wdata),
-        .rx_ack         (rx_ack),
-        .rx_rdata       (rx_rdata)
+        .clk             (reg_clk),
+        .rst_n           (reg_reset_n),
+        .rx_in_reset_n   (reg_rx_reset_n),
+        .csr_req         (csr_req),
+        .csr_write       (csr_write),
+        .csr_addr        (csr_addr),
+        .csr_wdata       (csr_wdata),
+        .csr_ack         (csr_ack),
+        .csr_rdata       (csr_rdata),
+        .port_req        (port_req),
+        .port_write      (port_write),
+        .port_addr       (port_addr),
+        .port_wdata      (port_wdata),
+        .port_rx_running (port_rx_running),
+        .rx_ack          (rx_ack),
+        .rx_rdata        (rx_rdata)
     );
 
     csr_regs #(
         .ECHO_WINDOWS (ECHO_WINDOWS)
     ) u_csr_regs (
-        .clk          (rx_clk),
-        .rst_n        (rx_reset_n),
-        .cfg_rst_n    (cfg_reset_n),
-        .scan_en      (scan_en),
-        .port_req     (port_req),
-        .port_write   (port_write),
-        .port_addr    (port_addr),
-        .port_wdata   (port_wdata),
-        .rx_ack       (rx_ack),
-        .rx_rdata     (rx_rdata),
-        .freeze       (freeze),
-        .step         (step),
-        .offset       (offset),
-        .coef_write   (coef_write),
-        .coef_addr    (coef_addr),
-        .coef_wdata   (coef_wdata),
-        .coef_rdata   (coef_rdata),
-        .window_clear (window_clear),
-        .dec_valid    (dec_valid),
-        .sqi_mse      (sqi_mse)
+        .clk             (rx_clk),
+        .rst_n           (rx_reset_n),
+        .cfg_rst_n       (cfg_reset_n),
+        .scan_en         (scan_en),
+        .port_req        (port_req),
+        .port_write      (port_write),
+        .port_addr       (port_addr),
+        .port_wdata      (port_wdata),
+        .port_rx_running (port_rx_running),
+        .rx_ack          (rx_ack),
+        .rx_rdata        (rx_rdata),
+        .freeze          (freeze),
+        .step            (step),
+        .offset          (offset),
+        .coef_write      (coef_write),
+        .coef_addr       (coef_addr),
+        .coef_wdata      (coef_wdata),
+        .coef_rdata      (coef_rdata),
+        .window_clear    (window_clear),
+        .dec_valid       (dec_valid),
+        .sqi_mse         (sqi_mse)
     );
 
     // Scan chains are stitched after placement
