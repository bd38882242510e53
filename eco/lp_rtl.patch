--- a/rtl/trk_part.sv
+++ b/rtl/trk_part.sv
@@ -85,9 +85,38 @@
   logic [63:0]               access_wdata;
   logic                      access_grant;
 
+  logic                      filter_active;
+  logic                      cfg_busy;
+  logic                      part_active;
+  logic                      active_clk;
+
   // the flow replaces the flops and stitches the chains
   assign scan_out = '0;
 
+  // idle gate
+  // The sequencer, filter and output FIFOs stop while nothing is queued, in
+  // flight, waiting in a FIFO or asked for by the register port. Each of their
+  // registers holds its value on an edge at which part_active is low. The queue
+  // and the register port keep the free clock, so an arrival opens the gate for
+  // the very next edge. The state memory keeps it too: its banks draw next to
+  // nothing on a clock edge without an access, and the equivalence proofs
+  // compare them at their pins.
+  assign part_active = ~rst_n | head_valid | filter_active | cfg_busy | (cmd_count != '0) | (obs_count != '0);
+
+  trk_clock_gate u_idle_gate (
+    .clk        (clk),
+    .enable     (part_active),
+    .test_enable(scan_en),
+    .gated_clk  (active_clk)
+  );
+
+  // the gate closes once there is no work
+  always @(posedge clk) begin
+    if (rst_n && !head_valid && !filter_active && !cfg_busy && cmd_count == '0 && obs_count == '0) begin
+      assert (!part_active) else $error("idle gate open with no work");
+    end
+  end
+
   trk_part_queue u_queue (
     .clk          (clk),
     .rst_n        (rst_n),
@@ -107,7 +136,7 @@
     .CMD_DEPTH(CMD_DEPTH),
     .OBS_DEPTH(OBS_DEPTH)
   ) u_seq (
-    .clk             (clk),
+    .clk             (active_clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
     .head_valid      (head_valid),
@@ -131,7 +160,8 @@
   );
 
   trk_filter u_filter (
-    .clk             (clk),
+    .clk             (active_clk),
+    .free_clk        (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
     .issue_ok        (issue_ok),
@@ -154,7 +184,8 @@
     .cmd_data        (filter_cmd_data),
     .obs_valid       (filter_obs_valid),
     .obs_addr        (filter_obs_addr),
-    .obs_data        (filter_obs_data)
+    .obs_data        (filter_obs_data),
+    .active          (filter_active)
   );
 
   trk_part_memport u_memport (
@@ -176,7 +207,7 @@
     .WIDTH(64),
     .DEPTH(CMD_DEPTH)
   ) u_cmd_fifo (
-    .clk      (clk),
+    .clk      (active_clk),
     .rst_n    (rst_n),
     .scan_en  (scan_en),
     .push     (filter_cmd_valid),
@@ -192,7 +223,7 @@
     .WIDTH(74),
     .DEPTH(OBS_DEPTH)
   ) u_obs_fifo (
-    .clk      (clk),
+    .clk      (active_clk),
     .rst_n    (rst_n),
     .scan_en  (scan_en),
     .push     (filter_obs_valid),
@@ -236,7 +267,8 @@
     .access_addr     (access_addr),
     .access_wdata    (access_wdata),
     .access_grant    (access_grant),
-    .mem_rdata       (mem_rdata)
+    .mem_rdata       (mem_rdata),
+    .busy            (cfg_busy)
   );
 
 endmodule
--- a/rtl/trk_part_cfg.sv
+++ b/rtl/trk_part_cfg.sv
@@ -32,7 +32,8 @@
   output logic [9:0]                access_addr,
   output logic [63:0]               access_wdata,
   input  logic                      access_grant,
-  input  logic [63:0]               mem_rdata
+  input  logic [63:0]               mem_rdata,
+  output logic                      busy
 );
 
   localparam logic [2:0] OP_READ = 3'd0;
@@ -226,6 +227,8 @@
     end
   end
 
+  assign busy = (state != IDLE);
+
   assign enable_value = (op == OP_ENABLE);
   assign enable_channel = addr[9:3];
 
--- a/rtl/trk_filter.sv
+++ b/rtl/trk_filter.sv
@@ -2,6 +2,7 @@
   import trk_filter_pkg::*;
 (
   input  logic                              clk,
+  input  logic                              free_clk,
   input  logic                              rst_n,
   input  logic                              scan_en,
   output logic                              issue_ok,
@@ -24,7 +25,8 @@
   output logic [63:0]                       cmd_data,
   output logic                              obs_valid,
   output logic [9:0]                        obs_addr,
-  output logic [63:0]                       obs_data
+  output logic [63:0]                       obs_data,
+  output logic                              active
 );
 
   localparam int LANES = trk_pkg::LANES;
@@ -115,6 +117,8 @@
   logic [SLOT_BITS-1:0]      slot;
   logic [STAGES-1:0]          stage_valid;
   logic                       busy;
+  logic [LANES-1:0]           lane_active;
+  logic [1:0]                 settle;
   logic                       wrap;
   logic [OPS-1:0]             fire;
   logic [OPS-1:0]             prefire;
@@ -412,6 +416,38 @@
   logic [STAGES-1:0][15:0]    phase_correction_q;
 
   assign busy = |stage_valid;
+
+  // activity for the partition's idle gate
+  // The schedule's last operation fires while its context is still in flight,
+  // so busy alone covers the fire bits and the lanes. The filter stays active
+  // three cycles longer all the same, which is how long the delayed fire bits
+  // and lane products of an operation in the last busy cycle would take.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      settle <= '0;
+    end else if (issue_valid | busy) begin
+      settle <= 2'd3;
+    end else if (settle != '0) begin
+      settle <= settle - 2'd1;
+    end
+  end
+
+  assign active = issue_valid | busy | (settle != '0);
+
+  // Every register that the gated clock drives keeps its value on an edge at
+  // which active is low, as long as these are all clear then. Once the filter
+  // has settled, active must fall, or the partition's gate would never close.
+  always @(posedge free_clk) begin
+    if (rst_n && !issue_valid && !busy && settle == '0) begin
+      assert (!active) else $error("filter still active after it settled");
+    end
+    if (rst_n && !active) begin
+      assert (fire == '0 && fire_d1 == '0 && fire_d2 == '0 && lane_active == '0)
+        else $error("operation or product in flight while the filter is idle");
+      assert (!mem_req && !mem_write && mem_addr == '0 && !prof_valid && prof_addr == '0 && !cmd_valid && !obs_valid)
+        else $error("port request while the filter is idle");
+    end
+  end
   assign issue_ok = ~busy | (slot == LAST_SLOT);
   assign wrap = issue_valid | (busy & (slot == LAST_SLOT));
 
@@ -532,7 +568,9 @@
   end
 
   // the SRAM's output arrives late in the cycle, so nothing sits in front of this register
-  always_ff @(posedge clk) begin
+  // It stays on the free clock, because the SRAM's output can change without any
+  // register of the filter changing, and the idle gate could not see it in time.
+  always_ff @(posedge free_clk) begin
     read_data <= mem_rdata;
   end
 
@@ -776,7 +814,8 @@
       .negate   (lane_negate[lane]),
       .shift    (lane_shift[lane]),
       .addend   (lane_addend[lane]),
-      .sum      (lane_sum[lane])
+      .sum      (lane_sum[lane]),
+      .active   (lane_active[lane])
     );
 
     assign lane_result[lane] = 56'($signed(lane_sum[lane]));
--- a/rtl/trk_mac_lane.sv
+++ b/rtl/trk_mac_lane.sv
@@ -5,7 +5,8 @@
   input  logic               negate,
   input  logic [5:0]         shift,
   input  logic signed [39:0] addend,
-  output logic signed [48:0] sum
+  output logic signed [48:0] sum,
+  output logic               active
 );
 
   logic signed [24:0] multiplier;
@@ -48,4 +49,7 @@
   assign total = (51'(addend) <<< 1) + 51'(scaled_q) + 51'sd1;
   assign sum = 49'(total >>> 1);
 
+  // any product still in the lane, for the filter's idle check
+  assign active = (|partial_high_q) | (|partial_low_q) | (|shift_less_q) | ~shift_zero_q | (|scaled_q);
+
 endmodule
