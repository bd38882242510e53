--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -21,6 +21,8 @@
   localparam logic [7:0] OP_COMMIT_SWEEP = 8'h0F;
   localparam logic [7:0] OP_COMMIT_TRIAL = 8'h10;
   localparam logic [7:0] OP_CHAN_STATUS = 8'h11;
+  localparam logic [7:0] OP_LOCK_CHECK = 8'h12;
+  localparam logic [7:0] OP_ID_RESET = 8'h13;
 
   // expectation modes of a correlation
   localparam logic [2:0] EXPECT_DROP = 3'd0;
@@ -42,9 +44,13 @@
   localparam logic [11:0] REG_CHAN_RDATA_LO = 12'h030;
   localparam logic [11:0] REG_CHAN_RDATA_HI = 12'h034;
   localparam logic [11:0] REG_PROF_COMMIT = 12'h040;
-  localparam logic [31:0] ID_VALUE = 32'h54524B01;
+  localparam logic [31:0] ID_VALUE = 32'h54524B02;
   localparam logic [31:0] CHANNEL_STATUS = 32'd6;
 
+  // lock counts from which the command's lock flags are set
+  localparam int FREQUENCY_LOCK_COUNT = 4;
+  localparam int PHASE_LOCK_COUNT = 10;
+
   // minimum presetn length of the specification, two pclk periods
   localparam int RESET_PCLK_CYCLES = 2;
 
@@ -67,8 +73,8 @@
   localparam int ISSUE_CYCLES = 2;
   localparam int OCCUPANCY_CYCLES = 59;
 
-  // release 1.2 reads the scripts of the patched copy of the sources
-  localparam string SCRIPT_FOLDER = "build/eco/src/tests/cases";
+  // release 1.4 reads the scripts of its own patched copy of the sources
+  localparam string SCRIPT_FOLDER = "build/metal/src/tests/cases";
 
   // commit sweep placement
   localparam int SWEEP_CANDIDATES = 10;
@@ -263,6 +269,14 @@
   int          status_edge_trials;
   int          status_edge_hits;
 
+  // last command of each channel, and the lock counts at which its flags were checked
+  logic [63:0] channel_command[512];
+  logic        channel_commanded[512];
+  int          lock_checks;
+  logic [15:0] lock_rising;
+  logic [15:0] lock_falling;
+  logic [15:0] lock_held;
+
   // figures
   logic        measure_latency;
   int          latency_max;
@@ -306,6 +320,7 @@
   int          rst_clk_left;
   int          rst_clk_low_cycles;
   int          rst_clk_release_cycle;
+  longint      rst_clk_release_ps;
   int          ar_accepted_at_release;
 
   // apb agent
@@ -326,6 +341,7 @@
   int           apb_reset_request;
   int           apb_reset_left;
   int           apb_reset_low_cycles;
+  longint       apb_reset_release_ps;
 
   // commit sweep
   int           commit_profile;
@@ -446,8 +462,16 @@
     status_seen = 0;
     status_edge_trials = 0;
     status_edge_hits = 0;
+    lock_checks = 0;
+    lock_rising = 16'd0;
+    lock_falling = 16'd0;
+    lock_held = 16'd0;
+    rst_clk_release_ps = 0;
+    apb_reset_release_ps = 0;
     for (int c = 0; c < 512; c++) begin
       channel_variant[c] = 1'b0;
+      channel_command[c] = 64'd0;
+      channel_commanded[c] = 1'b0;
       channel_pending[c] = 0;
       channel_accepted[c] = -1000;
       channel_dropped[c] = 1'b0;
@@ -610,6 +634,7 @@
     for (int c = 0; c < 512; c++) begin
       channel_pending[c] = 0;
       channel_dropped[c] = 1'b0;
+      channel_commanded[c] = 1'b0;
     end
     corr_queue.delete();
     corr_valid = 1'b0;
@@ -630,6 +655,7 @@
       if (rst_clk_left == 0) begin
         rst_n = 1'b1;
         rst_clk_release_cycle = cycle;
+        rst_clk_release_ps = now_ps();
         ar_accepted_at_release = ar_accepted;
         if (strobe_after_reset != 0) begin
           strobe_rise_cycle = cycle + strobe_after_reset;
@@ -758,6 +784,8 @@
     channel = int'(word[63:55]);
     partition = channel % 4;
     last_command[partition] = when;
+    channel_command[channel] = word;
+    channel_commanded[channel] = 1'b1;
     if (channel_pending[channel] > 0) begin
       channel_pending[channel] = channel_pending[channel] - 1;
     end
@@ -944,6 +972,7 @@
       apb_reset_left = apb_reset_left - 1;
       if (apb_reset_left == 0) begin
         presetn = 1'b1;
+        apb_reset_release_ps = now_ps();
       end
     end else if (apb_reset_request > 0) begin
       presetn = 1'b0;
@@ -1367,6 +1396,16 @@
         report_error("no channel status access met the cycle of the drop");
       end
     end
+    if (lock_checks != 0) begin
+      $display("lock flags: %0d checks, counts reached rising %b, falling %b, held %b (bit n for count n)",
+               lock_checks, lock_rising, lock_falling, lock_held);
+
+      // each flag's edges both ways, and the count held at both ends
+      if (!(lock_rising[FREQUENCY_LOCK_COUNT] && lock_falling[FREQUENCY_LOCK_COUNT - 1] &&
+            lock_rising[PHASE_LOCK_COUNT] && lock_falling[PHASE_LOCK_COUNT - 1] && lock_held[15] && lock_held[0])) begin
+        report_error("lock checks missed a flag edge or a held count");
+      end
+    end
   endtask
 
   // resets of the script
@@ -1981,6 +2020,101 @@
     apb_read(REG_CHAN_RDATA_HI, RESP_OKAY, 32'd0);
   endtask
 
+  // lock flags of a channel's last command against the lock count that its update wrote to word 7
+  task automatic op_lock_check(input logic [63:0] header);
+    int channel;
+    int previous;
+    int count;
+    logic [63:0] command;
+    channel = int'(header[8:0]);
+    previous = int'(header[39:36]);
+    count = int'(header[35:32]);
+    wait_traffic();
+    if (!channel_commanded[channel]) begin
+      report_error($sformatf("no command of channel %0d since its last lock check", channel));
+      return;
+    end
+    channel_commanded[channel] = 1'b0;
+    command = channel_command[channel];
+
+    apb_write(REG_CHAN_ADDR, 32'h0007_0000 | 32'(channel), RESP_OKAY);
+    apb_write(REG_CHAN_CMD, 32'd0, RESP_OKAY);
+    apb_read_any(REG_CHAN_RDATA_LO);
+    if (apb_result_error || int'(apb_result_rdata[11:8]) != count) begin
+      report_error($sformatf("channel %0d word 7 low half %h, expected lock count %0d", channel,
+                             apb_result_rdata, count));
+    end
+    if (command[1] != (count >= FREQUENCY_LOCK_COUNT) || command[0] != (count >= PHASE_LOCK_COUNT)) begin
+      report_error($sformatf("channel %0d command %h at lock count %0d (from %0d): frequency lock %b, phase lock %b",
+                             channel, command, count, previous, command[1], command[0]));
+    end
+    lock_checks = lock_checks + 1;
+    if (count > previous) begin
+      lock_rising[count] = 1'b1;
+    end else if (count < previous) begin
+      lock_falling[count] = 1'b1;
+    end else begin
+      lock_held[count] = 1'b1;
+    end
+  endtask
+
+  // An ID read starts in the first pclk cycle after the last of the resets ends. After presetn alone it
+  // must answer, and while the clk domain leaves reset it may be refused and is then repeated.
+  task automatic op_id_reset(input logic [63:0] header);
+    logic clk_reset;
+    logic apb_reset;
+    logic apb_last;
+    longint release_ps;
+    longint first_ps;
+    int tries;
+    string resets;
+    clk_reset = header[48];
+    apb_reset = header[49];
+    apb_last = apb_reset && (header[50] || !clk_reset);
+    resets = clk_reset ? (apb_reset ? "rst_n and presetn" : "rst_n") : "presetn";
+    wait_cycles(int'(header[31:0]));
+
+    if (clk_reset) begin
+      rst_clk_request = reset_clk_cycles;
+    end
+    if (apb_reset) begin
+      apb_reset_request = RESET_PCLK_CYCLES + int'(header[47:32]);
+    end
+    while (rst_clk_request != 0 || apb_reset_request != 0) begin
+      @(posedge clk);
+    end
+    if (apb_last) begin
+      apb_post(1'b0, REG_ID, 32'd0, clk_reset ? RESP_EITHER : RESP_OKAY, 1'b1, 32'hFFFFFFFF, ID_VALUE);
+    end else begin
+      @(posedge rst_n);
+      apb_post(1'b0, REG_ID, 32'd0, RESP_EITHER, 1'b1, 32'hFFFFFFFF, ID_VALUE);
+    end
+    wait_clk_reset_done();
+    wait_apb_reset_done();
+    apb_join();
+
+    release_ps = apb_last ? apb_reset_release_ps : rst_clk_release_ps;
+    if (clk_reset && apb_reset && (rst_clk_release_ps > apb_reset_release_ps) == apb_last) begin
+      report_error($sformatf("rst_n rose at %0d ps and presetn at %0d ps, in the wrong order", rst_clk_release_ps,
+                             apb_reset_release_ps));
+    end
+    first_ps = apb_start_ps - release_ps;
+    if (first_ps < 0 || first_ps > pclk_period_ps) begin
+      report_error($sformatf("ID read started %0d ps after the reset ended, outside the first pclk cycle", first_ps));
+    end
+
+    tries = 0;
+    while (apb_result_error) begin
+      tries = tries + 1;
+      if (tries > 20) begin
+        report_error("ID read still refused 20 accesses after the reset");
+        break;
+      end
+      apb_read(REG_ID, RESP_EITHER, ID_VALUE);
+    end
+    $display("ID after %s: first read %0d ps after the reset ended, %0d refused", resets, first_ps, tries);
+  endtask
+
   task automatic run_script();
     logic [63:0] header;
     int expected_total;
@@ -2038,6 +2172,8 @@
         OP_COMMIT_SWEEP: op_commit_sweep(header);
         OP_COMMIT_TRIAL: op_commit_trial();
         OP_CHAN_STATUS: op_chan_status(header);
+        OP_LOCK_CHECK: op_lock_check(header);
+        OP_ID_RESET: op_id_reset(header);
         default: begin
           report_error($sformatf("unknown script word %h at %0d", header, script_pc - 1));
           finish_run();
