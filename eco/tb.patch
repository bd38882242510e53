--- a/tb/trk_tb.sv
+++ b/tb/trk_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [7:0] OP_SWEEP = 8'h0E;
   localparam logic [7:0] OP_COMMIT_SWEEP = 8'h0F;
   localparam logic [7:0] OP_COMMIT_TRIAL = 8'h10;
+  localparam logic [7:0] OP_CHAN_STATUS = 8'h11;
 
   // expectation modes of a correlation
   localparam logic [2:0] EXPECT_DROP = 3'd0;
@@ -42,6 +43,7 @@
   localparam logic [11:0] REG_CHAN_RDATA_HI = 12'h034;
   localparam logic [11:0] REG_PROF_COMMIT = 12'h040;
   localparam logic [31:0] ID_VALUE = 32'h54524B01;
+  localparam logic [31:0] CHANNEL_STATUS = 32'd6;
 
   // minimum presetn length of the specification, two pclk periods
   localparam int RESET_PCLK_CYCLES = 2;
@@ -61,6 +63,13 @@
   localparam int QUIET_CYCLES = 64;
   localparam int STROBE_HOLD_CYCLES = 6;
 
+  // update timing in the partition, from its acceptance of a correlation
+  localparam int ISSUE_CYCLES = 2;
+  localparam int OCCUPANCY_CYCLES = 59;
+
+  // release 1.2 reads the scripts of the patched copy of the sources
+  localparam string SCRIPT_FOLDER = "build/eco/src/tests/cases";
+
   // commit sweep placement
   localparam int SWEEP_CANDIDATES = 10;
   localparam int SWEEP_SEARCH_LIMIT = 40;
@@ -244,6 +253,16 @@
   logic        channel_variant[512];
   logic        group_new[4][8];
 
+  // correlations of each channel that the partitions may hold
+  int          channel_pending[512];
+  int          channel_accepted[512];
+  logic        channel_dropped[512];
+  int          status_reads;
+  int          status_busy;
+  int          status_seen;
+  int          status_edge_trials;
+  int          status_edge_hits;
+
   // figures
   logic        measure_latency;
   int          latency_max;
@@ -422,8 +441,16 @@
     commit_first_ps = 0;
     commit_last_ps = 0;
     commit_switch_ps = 0;
+    status_reads = 0;
+    status_busy = 0;
+    status_seen = 0;
+    status_edge_trials = 0;
+    status_edge_hits = 0;
     for (int c = 0; c < 512; c++) begin
       channel_variant[c] = 1'b0;
+      channel_pending[c] = 0;
+      channel_accepted[c] = -1000;
+      channel_dropped[c] = 1'b0;
     end
     for (int p = 0; p < 4; p++) begin
       last_command[p] = -1000;
@@ -489,7 +516,7 @@
     for (int i = 0; i < SCRIPT_WORDS; i++) begin
       script[i] = 64'd0;
     end
-    path = $sformatf("tests/cases/%s.hex", test_name);
+    path = $sformatf("%s/%s.hex", SCRIPT_FOLDER, test_name);
     $readmemh(path, script);
     if (script[0][63:56] == OP_END && script[0][31:0] == 32'd0) begin
       $display("ERROR: no script in %s", path);
@@ -580,6 +607,10 @@
       burst_times[p].delete();
     end
     outstanding = 0;
+    for (int c = 0; c < 512; c++) begin
+      channel_pending[c] = 0;
+      channel_dropped[c] = 1'b0;
+    end
     corr_queue.delete();
     corr_valid = 1'b0;
     corr_taken = 1'b0;
@@ -658,6 +689,12 @@
       corr_taken = 1'b1;
       corr_last_accept = cycle + 1;
       partition = int'(corr_current.word[56:55]);
+      channel_accepted[corr_current.word[63:55]] = cycle + 1;
+      if (corr_current.mode == EXPECT_DROP) begin
+        channel_dropped[corr_current.word[63:55]] = 1'b1;
+      end else begin
+        channel_pending[corr_current.word[63:55]] = channel_pending[corr_current.word[63:55]] + 1;
+      end
       if (burst_measuring && burst_first_accept < 0) begin
         burst_first_accept = cycle + 1;
       end
@@ -721,6 +758,9 @@
     channel = int'(word[63:55]);
     partition = channel % 4;
     last_command[partition] = when;
+    if (channel_pending[channel] > 0) begin
+      channel_pending[channel] = channel_pending[channel] - 1;
+    end
     if (expected_commands[partition].size() == 0) begin
       report_error($sformatf("unexpected command %h (channel %0d)", word, channel));
       return;
@@ -1316,6 +1356,17 @@
     if (partition_major_count != 0) begin
       $display("FIGURE partition_major_cycles %0d", partition_major_max);
     end
+    if (status_reads != 0) begin
+      $display("channel status in traffic: %0d reads, %0d with a correlation pending, %0d of these with bit 1 or 2",
+               status_reads, status_busy, status_seen);
+    end
+    if (status_edge_trials != 0) begin
+      $display("channel status at the last write-back: %0d of %0d accesses met the cycle of the drop",
+               status_edge_hits, status_edge_trials);
+      if (status_edge_hits == 0) begin
+        report_error("no channel status access met the cycle of the drop");
+      end
+    end
   endtask
 
   // resets of the script
@@ -1743,6 +1794,193 @@
     end
   endtask
 
+  // channel status operation and the reads of its result
+  task automatic op_chan_status(input logic [63:0] header);
+    logic traffic;
+    logic in_update;
+    logic clk_reset;
+    logic apb_reset;
+    logic disable_first;
+    logic dropped_first;
+    logic edge_drop;
+    logic behind;
+    logic [2:0] wanted;
+    logic [2:0] status;
+    logic [63:0] corr_header;
+    logic busy;
+    corr_item_t follow_items[$];
+    corr_item_t second;
+    int channel;
+    int follow;
+    int lead;
+    int mark;
+    int first_accept;
+    int last_accept;
+    int second_accept;
+    int write_back;
+    int status_done;
+    int tries;
+    traffic = header[48];
+    in_update = header[49];
+    clk_reset = header[50];
+    apb_reset = header[51];
+    disable_first = header[52];
+    dropped_first = header[53];
+    edge_drop = header[54];
+    behind = dropped_first || edge_drop;
+    follow = int'(header[47:40]);
+    lead = int'(header[39:35]);
+    wanted = header[34:32];
+    channel = int'(header[8:0]);
+    busy = 1'b0;
+    write_back = 0;
+    status_done = 0;
+
+    if (clk_reset) begin
+      // started in the first pclk cycle after rst_n, and repeated while the bridge refuses it
+      request_clk_reset(reset_clk_cycles);
+      @(posedge rst_n);
+      apb_write(REG_CHAN_CMD, CHANNEL_STATUS, RESP_EITHER);
+      tries = 0;
+      while (apb_result_error && tries < 20) begin
+        tries = tries + 1;
+        apb_write(REG_CHAN_CMD, CHANNEL_STATUS, RESP_EITHER);
+      end
+      $display("channel status after rst_n: %0d accesses refused", tries);
+      if (apb_result_error) begin
+        report_error("channel status still refused 20 accesses after rst_n");
+      end
+    end else if (apb_reset) begin
+      // queued while presetn is low, so it starts in the first pclk cycle after it
+      request_apb_reset(RESET_PCLK_CYCLES);
+      apb_post(1'b1, REG_CHAN_CMD, CHANNEL_STATUS, RESP_OKAY, 1'b0, 32'd0, 32'd0);
+      apb_join();
+    end else if (in_update) begin
+      // The access starts after the first correlation's issue and, unless it is swept across the
+      // last write-back, ends before it, so that its channel is in flight and any later correlation
+      // of it still queued.
+      wait_traffic();
+      for (int k = 0; k < follow; k++) begin
+        corr_header = fetch();
+        if (corr_header[63:56] != OP_CORR) begin
+          report_error($sformatf("channel status without its correlation: %h", corr_header));
+          finish_run();
+        end
+        follow_items.push_back(read_corr(corr_header));
+      end
+      if (behind) begin
+        second = follow_items.pop_back();
+      end
+      foreach (follow_items[k]) begin
+        corr_queue.push_back(follow_items[k]);
+      end
+      mark = corr_last_accept;
+      while (corr_last_accept == mark) begin
+        @(posedge clk);
+      end
+      first_accept = corr_last_accept;
+      while (corr_queue.size() != 0 || (corr_valid && !corr_taken)) begin
+        @(posedge clk);
+      end
+      last_accept = corr_last_accept;
+      while (cycle <= last_accept + ROUTER_CYCLES + ISSUE_CYCLES) begin
+        @(posedge clk);
+      end
+
+      // the last word of the first update is written at the edge that ends this cycle
+      write_back = first_accept + ROUTER_CYCLES + OCCUPANCY_CYCLES;
+      if (disable_first) begin
+        apb_write(REG_CHAN_CMD, 32'd3, RESP_OKAY);
+      end
+
+      // the second correlation of the disabled channel, at the head of the queue before the access
+      // or in the cycle of the last write-back
+      if (dropped_first) begin
+        mark = corr_last_accept;
+        corr_queue.push_back(second);
+        while (corr_last_accept == mark) begin
+          @(posedge clk);
+        end
+        second_accept = corr_last_accept;
+        while (cycle <= second_accept + ROUTER_CYCLES) begin
+          @(posedge clk);
+        end
+      end
+      if (edge_drop) begin
+        second.not_before = 32'(write_back - ROUTER_CYCLES - 1);
+        corr_queue.push_back(second);
+        while (cycle < write_back - lead) begin
+          @(posedge clk);
+        end
+      end
+
+      apb_write(REG_CHAN_CMD, CHANNEL_STATUS, RESP_OKAY);
+      status_done = apb_done_cycle;
+      if (trace) begin
+        $display("channel status access from cycle %0d to %0d, correlations accepted at %0d to %0d",
+                 apb_start_cycle, apb_done_cycle, first_accept, corr_last_accept);
+      end
+      if (edge_drop) begin
+        while (corr_queue.size() != 0 || (corr_valid && !corr_taken)) begin
+          @(posedge clk);
+        end
+        second_accept = corr_last_accept;
+        if (second_accept != write_back - ROUTER_CYCLES) begin
+          report_error($sformatf("correlation accepted at cycle %0d, wanted %0d for the last write-back at %0d",
+                                 second_accept, write_back - ROUTER_CYCLES, write_back));
+        end
+      end else if (apb_done_cycle >= first_accept + ROUTER_CYCLES + ISSUE_CYCLES + OCCUPANCY_CYCLES) begin
+        report_error($sformatf("channel status access ended at cycle %0d, after the update of cycle %0d",
+                               apb_done_cycle, first_accept));
+      end
+    end else begin
+      busy = channel_pending[channel] != 0 || channel_dropped[channel];
+      mark = cycle;
+      apb_write(REG_CHAN_CMD, CHANNEL_STATUS, RESP_OKAY);
+      busy = busy || channel_accepted[channel] >= mark;
+    end
+
+    if (edge_drop) begin
+      // Bit 1 is set only if the status cycle is the one in which the correlation is dropped, which
+      // is also the cycle of the last write-back, so the update must still be in flight. Otherwise
+      // the status cycle is before or after that cycle.
+      apb_read_any(REG_CHAN_RDATA_LO);
+      status = apb_result_rdata[2:0];
+      status_edge_trials = status_edge_trials + 1;
+      if (apb_result_rdata[1]) begin
+        status_edge_hits = status_edge_hits + 1;
+        if (apb_result_error || apb_result_rdata[31:3] != 29'd0 || status != {2'b11, wanted[0]}) begin
+          report_error($sformatf("channel %0d status %h in the cycle of the last write-back, expected %b",
+                                 channel, apb_result_rdata, {2'b11, wanted[0]}));
+        end
+      end else if (apb_result_error || apb_result_rdata[31:3] != 29'd0 || status[0] != wanted[0]
+                   || (status_done <= write_back && !status[2])) begin
+        report_error($sformatf("channel %0d status %h, access ended at cycle %0d, last write-back at %0d",
+                               channel, apb_result_rdata, status_done, write_back));
+      end
+      if (trace) begin
+        $display("channel status %b, last write-back at cycle %0d", status, write_back);
+      end
+    end else if (traffic) begin
+      apb_read_any(REG_CHAN_RDATA_LO);
+      status_reads = status_reads + 1;
+      if (busy) begin
+        status_busy = status_busy + 1;
+        if (apb_result_rdata[2:1] != 2'd0) begin
+          status_seen = status_seen + 1;
+        end
+      end
+      if (apb_result_error || apb_result_rdata[31:3] != 29'd0 || apb_result_rdata[0] != wanted[0]
+          || (!busy && apb_result_rdata[2:1] != 2'd0)) begin
+        report_error($sformatf("channel %0d status %h in traffic, expected enable %b%s", channel,
+                               apb_result_rdata, wanted[0], busy ? "" : " and nothing pending"));
+      end
+    end else begin
+      apb_read(REG_CHAN_RDATA_LO, RESP_OKAY, 32'(wanted));
+    end
+    apb_read(REG_CHAN_RDATA_HI, RESP_OKAY, 32'd0);
+  endtask
+
   task automatic run_script();
     logic [63:0] header;
     int expected_total;
@@ -1771,6 +2009,11 @@
         OP_WAIT: begin
           wait_traffic();
           wait_cycles(int'(header[47:32]));
+
+          // a dropped correlation leaves its queue at once when no update holds it back
+          for (int c = 0; c < 512; c++) begin
+            channel_dropped[c] = 1'b0;
+          end
         end
         OP_APB_WRITE, OP_APB_READ: op_apb(header);
         OP_AXI_READ: begin
@@ -1794,6 +2037,7 @@
         OP_SWEEP: op_sweep(header);
         OP_COMMIT_SWEEP: op_commit_sweep(header);
         OP_COMMIT_TRIAL: op_commit_trial();
+        OP_CHAN_STATUS: op_chan_status(header);
         default: begin
           report_error($sformatf("unknown script word %h at %0d", header, script_pc - 1));
           finish_run();
