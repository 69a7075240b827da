--- a/rtl/nht_cfg.sv
+++ b/rtl/nht_cfg.sv
@@ -69,14 +69,16 @@
   localparam logic [11:0] ADDR_CNT_RANGE = 12'h060;
 
   // ID[7:0] is the revision, stepped by every metal change.
-  localparam logic [31:0] ID_VALUE = 32'h4E48_5402;
+  localparam logic [31:0] ID_VALUE = 32'h4E48_5403;
   localparam logic [31:0] PARAMS_VALUE = {16'(NUM_BANKS * 512), 11'b0, 5'(NUM_BANKS)};
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   logic        write_ready;
+  logic        write_response;
   logic        read_ready;
+  logic        read_response;
   logic        write_idle;
   logic        write_accept;
   logic        write_okay;
@@ -132,14 +134,19 @@
   // the edge that asserts a reset, so we gate them with both resets to accept nothing in reset.
   assign axi_awready = write_ready & !cfg_reset & !core_reset;
   assign axi_wready = write_ready & !cfg_reset & !core_reset;
-  assign write_idle = !axi_bvalid & !command_pending & !core_reset;
+  assign write_idle = !write_response & !command_pending & !core_reset;
+
+  // The response registers clear at the first cfg_clk edge after the reset asserts, so the
+  // valids are gated with it too, which keeps them low in every cycle of the reset.
+  assign axi_bvalid = write_response & !cfg_reset;
+  assign axi_rvalid = read_response & !cfg_reset;
 
   always_ff @(posedge clk) begin
     if (cfg_reset) begin
       write_ready <= 1'b0;
       command_pending <= 1'b0;
       cmd_toggle <= 1'b0;
-      axi_bvalid <= 1'b0;
+      write_response <= 1'b0;
       axi_bresp <= RESP_OKAY;
     end else begin
       write_ready <= !write_ready & write_idle & axi_awvalid & axi_wvalid;
@@ -148,18 +155,18 @@
         command_pending <= 1'b1;
         cmd_toggle <= !cmd_toggle;
       end else if (write_accept) begin
-        axi_bvalid <= 1'b1;
+        write_response <= 1'b1;
         axi_bresp <= write_okay ? RESP_OKAY : RESP_SLVERR;
       end else if (command_cut) begin
         command_pending <= 1'b0;
-        axi_bvalid <= 1'b1;
+        write_response <= 1'b1;
         axi_bresp <= RESP_SLVERR;
       end else if (command_done) begin
         command_pending <= 1'b0;
-        axi_bvalid <= 1'b1;
+        write_response <= 1'b1;
         axi_bresp <= RESP_OKAY;
       end else if (axi_bready) begin
-        axi_bvalid <= 1'b0;
+        write_response <= 1'b0;
       end
     end
   end
@@ -271,18 +278,18 @@
   always_ff @(posedge clk) begin
     if (cfg_reset) begin
       read_ready <= 1'b0;
-      axi_rvalid <= 1'b0;
+      read_response <= 1'b0;
       axi_rdata <= '0;
       axi_rresp <= RESP_OKAY;
     end else begin
-      read_ready <= !core_reset & !read_accept & !(axi_rvalid & !axi_rready);
+      read_ready <= !core_reset & !read_accept & !(read_response & !axi_rready);
 
       if (read_accept) begin
-        axi_rvalid <= 1'b1;
+        read_response <= 1'b1;
         axi_rdata <= read_value;
         axi_rresp <= read_okay ? RESP_OKAY : RESP_SLVERR;
       end else if (axi_rready) begin
-        axi_rvalid <= 1'b0;
+        read_response <= 1'b0;
       end
     end
   end
@@ -299,8 +306,8 @@
   end
 
   // Checks
-  assert property (@(posedge clk) disable iff (cfg_reset !== 1'b0 || !reset_seen) !(write_accept && (command_pending || axi_bvalid)));
+  assert property (@(posedge clk) disable iff (cfg_reset !== 1'b0 || !reset_seen) !(write_accept && (command_pending || write_response)));
 
-  assert property (@(posedge clk) disable iff (cfg_reset !== 1'b0 || !reset_seen) !(read_accept && axi_rvalid));
+  assert property (@(posedge clk) disable iff (cfg_reset !== 1'b0 || !reset_seen) !(read_accept && read_response));
 
 endmodule
