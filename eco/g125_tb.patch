--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -73,12 +73,14 @@
   localparam int ISSUE_CYCLES = 2;
   localparam int OCCUPANCY_CYCLES = 59;
 
-  // release 1.4 reads the scripts of its own patched copy of the sources
-  localparam string SCRIPT_FOLDER = "build/metal/src/tests/cases";
+  // release 1.5 reads the scripts of its own patched copy of the sources
+  localparam string SCRIPT_FOLDER = "build/g125/src/tests/cases";
 
   // commit sweep placement
   localparam int SWEEP_CANDIDATES = 10;
-  localparam int SWEEP_SEARCH_LIMIT = 40;
+  // At clk 8.0 ns the pclk edges fall on four clk phases 2 ns apart, so a start can be passed
+  // over for as long as one phase drifts through the edge guard (77 pclk periods at seed 1's 1.3 ps).
+  localparam int SWEEP_SEARCH_LIMIT = 160;
   localparam int SWEEP_EDGE_GUARD_PS = 50;
 
   typedef struct packed {
