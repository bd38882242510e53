--- a/rtl/trk_filter.sv
+++ b/rtl/trk_filter.sv
@@ -1586,7 +1586,7 @@
     phase_lock_data = '0;
     if (fire[OP_LOCK]) begin
       phase_lock_write[stage_at(OP_LOCK, 1)] = 1'b1;
-      phase_lock_data[stage_at(OP_LOCK, 1)] = lock_next >= 4'd12;
+      phase_lock_data[stage_at(OP_LOCK, 1)] = lock_next >= 4'd10;
     end
   end
 
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -37,7 +37,7 @@
   input  logic        chan_bulk_busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h54524B01;
+  localparam logic [31:0] ID_VALUE = 32'h54524B02;
 
   localparam logic [2:0] OP_READ = 3'd0;
   localparam logic [2:0] OP_BULK = 3'd4;
