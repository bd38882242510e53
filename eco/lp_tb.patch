--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -73,8 +73,8 @@
   localparam int ISSUE_CYCLES = 2;
   localparam int OCCUPANCY_CYCLES = 59;
 
-  // release 1.4 reads the scripts of its own patched copy of the sources
-  localparam string SCRIPT_FOLDER = "build/metal/src/tests/cases";
+  // release 1.6 reads the scripts of its own patched copy of the sources
+  localparam string SCRIPT_FOLDER = "build/lp/src/tests/cases";
 
   // commit sweep placement
   localparam int SWEEP_CANDIDATES = 10;
