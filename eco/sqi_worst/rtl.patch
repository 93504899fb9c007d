--- a/rtl/csr_regs.sv
+++ b/rtl/csr_regs.sv
@@ -33,12 +33,13 @@
     // ------------------------------------------------------------------------
     // Address map
     // ------------------------------------------------------------------------
-    localparam logic [7:0] ADDR_ID       = 8'h00;
-    localparam logic [7:0] ADDR_FREEZE   = 8'h01;
-    localparam logic [7:0] ADDR_STEP     = 8'h02;
-    localparam logic [7:0] ADDR_STATUS   = 8'h03;
-    localparam logic [7:0] ADDR_SQI_LAST = 8'h04;
-    localparam logic [7:0] ADDR_OFFSET   = 8'h08;
+    localparam logic [7:0] ADDR_ID        = 8'h00;
+    localparam logic [7:0] ADDR_FREEZE    = 8'h01;
+    localparam logic [7:0] ADDR_STEP      = 8'h02;
+    localparam logic [7:0] ADDR_STATUS    = 8'h03;
+    localparam logic [7:0] ADDR_SQI_LAST  = 8'h04;
+    localparam logic [7:0] ADDR_SQI_WORST = 8'h05;
+    localparam logic [7:0] ADDR_OFFSET    = 8'h08;
 
     // ------------------------------------------------------------------------
     // Synchronous clears
@@ -117,6 +118,7 @@
     // reads the high acknowledge as the end of an access and waits for it to
     // fall before it raises port_req again.
     logic [15:0] read_value;
+    logic [15:0] worst_term;
 
     always_ff @(posedge clk) begin
         if (rx_clear) begin
@@ -135,9 +137,11 @@
 
     // The reg side can take an acknowledge that was raised before an rx reset
     // in the first two reg_clk cycles of that reset, so the read data is kept.
+    // SQI_WORST enters as one OR term per bit ahead of the register, since
+    // 0x05 reads 0 through the read multiplexer.
     always_ff @(posedge clk) begin
         if (access) begin
-            rx_rdata <= read_value;
+            rx_rdata <= read_value | worst_term;
         end
     end
 
@@ -247,6 +251,34 @@
     end
 
     // ------------------------------------------------------------------------
+    // Worst squared error since the last read
+    // ------------------------------------------------------------------------
+    // A read restarts the register with the block of its own cycle, so that
+    // every valid block falls in exactly one read window. The read term is
+    // kept as a net of its own for the layout change that adds it.
+    logic        worst_taken;
+    logic        worst_higher;
+    logic [15:0] sqi_worst;
+
+    assign worst_taken  = access & ~access_write & (access_addr == ADDR_SQI_WORST);
+    assign worst_higher = sqi_mse > sqi_worst;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sqi_worst <= 16'd0;
+        end else if (worst_taken) begin
+            sqi_worst <= dec_valid ? sqi_mse : 16'd0;
+        end else if (dec_valid && worst_higher) begin
+            sqi_worst <= sqi_mse;
+        end
+    end
+
+    (* keep *) logic [15:0] worst_read;
+
+    assign worst_read = worst_taken ? sqi_worst : 16'd0;
+    assign worst_term = worst_read;
+
+    // ------------------------------------------------------------------------
     // Read multiplexer
     // ------------------------------------------------------------------------
     always_comb begin
