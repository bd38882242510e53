--- a/tests/reset/trk_reset_tb.sv
+++ b/tests/reset/trk_reset_tb.sv
@@ -13,7 +13,7 @@
   localparam int ApbTimeout = 5000;
   localparam int ClkTimeout = 2000;
   localparam int ReportLimit = 10;
-  localparam logic [31:0] DesignId = 32'h54524B01;
+  localparam logic [31:0] DesignId = 32'h54524B02;
 
   localparam logic [11:0] RegId = 12'h000;
   localparam logic [11:0] RegStatus = 12'h004;
