diff --git a/rtl/nht_cfg.sv b/rtl/nht_cfg.sv
index a3e0e2a..a6a6fe3 100644
--- a/rtl/nht_cfg.sv
+++ b/rtl/nht_cfg.sv
@@ -68,7 +68,8 @@ module nht_cfg #(
   localparam logic [11:0] ADDR_CNT_WAIT = 12'h05C;
   localparam logic [11:0] ADDR_CNT_RANGE = 12'h060;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E48_5401;
+  // ID[7:0] is the revision, stepped by every metal change.
+  localparam logic [31:0] ID_VALUE = 32'h4E48_5402;
   localparam logic [31:0] PARAMS_VALUE = {16'(NUM_BANKS * 512), 11'b0, 5'(NUM_BANKS)};
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -199,6 +200,15 @@ module nht_cfg #(
         default: ;
       endcase
     end
+
+    // One-shot injection
+    // The row write that used INJECT clears its enables and entry selects as it completes.
+    // No write is accepted while a command is pending, so the two never meet.
+    if (!cfg_reset && command_done && !cmd_read) begin
+      inject_enable_a <= 1'b0;
+      inject_enable_b <= 1'b0;
+      inject_entry <= '0;
+    end
   end
 
   // Counter clears
