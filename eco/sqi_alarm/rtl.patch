--- a/rtl/csr_regs.sv
+++ b/rtl/csr_regs.sv
@@ -271,11 +271,34 @@
     end
 
     // ------------------------------------------------------------------------
+    // SQI alarm
+    // ------------------------------------------------------------------------
+    // A landed read of STATUS restarts the alarm with the block of its own
+    // cycle, as for SQI_WORST. A read that a reg reset leaves unacknowledged
+    // has landed all the same.
+    logic alarm_set;
+    logic status_taken;
+    logic sqi_alarm;
+
+    assign alarm_set    = dec_valid & (|sqi_mse[15:12]);
+    assign status_taken = access & ~access_write & (access_addr == ADDR_STATUS);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sqi_alarm <= 1'b0;
+        end else if (alarm_set | status_taken) begin
+            sqi_alarm <= alarm_set;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Revision
     // ------------------------------------------------------------------------
     logic [3:0] metal_revision;
 
-    revision_ties u_revision_ties (
+    revision_ties #(
+        .METAL_REVISION (4'd1)
+    ) u_revision_ties (
         .metal_revision (metal_revision)
     );
 
@@ -294,7 +317,7 @@
         end else if (access_addr == ADDR_STEP) begin
             read_value = {4'd0, step};
         end else if (access_addr == ADDR_STATUS) begin
-            read_value = {15'd0, status};
+            read_value = {14'd0, sqi_alarm, status};
         end else if (access_addr == ADDR_SQI_LAST) begin
             read_value = sqi_last;
         end else if (access_addr == ADDR_SQI_WORST) begin
