--- a/tb/nht_tb.sv
+++ b/tb/nht_tb.sv
@@ -28,7 +28,7 @@
     localparam bit [11:0] ADDR_CNT_RANGE = 12'h060;
 
     localparam bit [23:0] ID_BLOCK = 24'h4E4854;
-    localparam bit [7:0] ID_REVISION = 8'h02;
+    localparam bit [7:0] ID_REVISION = 8'h03;
     localparam bit [31:0] ID_VALUE = {ID_BLOCK, ID_REVISION};
     localparam bit [1:0] OKAY = 2'b00;
     localparam bit [1:0] SLVERR = 2'b10;
