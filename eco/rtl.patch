--- a/rtl/trk_part_cfg.sv
+++ b/rtl/trk_part_cfg.sv
@@ -41,6 +41,7 @@
   localparam logic [2:0] OP_DISABLE = 3'd3;
   localparam logic [2:0] OP_BULK = 3'd4;
   localparam logic [2:0] OP_STATUS = 3'd5;
+  localparam logic [2:0] OP_CHAN_STATUS = 3'd6;
 
   // state words written by bulk initialization
   localparam logic [63:0] DEFAULT_STATE = 64'h0000_0000_0000_0000;
@@ -182,6 +183,11 @@
             respond = 1'b1;
             respond_data = status_word;
           end
+          // the channel's enable and the two conditions that refuse a write, as they stand in this cycle
+          OP_CHAN_STATUS: begin
+            respond = 1'b1;
+            respond_data = {61'd0, channel_inflight, channel_queued, channel_enable[addr[9:3]]};
+          end
           default: begin
             respond = 1'b1;
             respond_error = 1'b1;
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -42,6 +42,7 @@
   localparam logic [2:0] OP_READ = 3'd0;
   localparam logic [2:0] OP_BULK = 3'd4;
   localparam logic [2:0] OP_STATUS = 3'd5;
+  localparam logic [2:0] OP_CHAN_STATUS = 3'd6;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -110,7 +111,7 @@
 
   assign read_only = is_id | is_status | is_drops | is_part_status | is_rdata_low | is_rdata_high | is_active;
   assign mapped = read_only | is_chan_addr | is_wdata_low | is_wdata_high | is_chan_cmd | is_commit | is_shadow;
-  assign command_op_valid = reg_wdata[2:0] <= OP_BULK;
+  assign command_op_valid = (reg_wdata[2:0] <= OP_BULK) | (reg_wdata[2:0] == OP_CHAN_STATUS);
 
   // accesses that go to the partitions or to the profile commit
   assign chan_start = reg_valid & ((~reg_write & (is_drops | is_part_status)) | (reg_write & is_chan_cmd & command_op_valid));
@@ -201,7 +202,7 @@
         chan_addr <= {channel[8:2], word};
         if (~reg_write) begin
           result <= is_drops ? RESULT_DROPS : RESULT_STATUS;
-        end else if (reg_wdata[2:0] == OP_READ) begin
+        end else if ((reg_wdata[2:0] == OP_READ) | (reg_wdata[2:0] == OP_CHAN_STATUS)) begin
           result <= RESULT_WORD;
         end else if (reg_wdata[2:0] == OP_BULK) begin
           result <= RESULT_COUNT;
@@ -239,7 +240,7 @@
     end
   end
 
-  // a successful read gives the word, a bulk initialization the number of channels written
+  // a successful read gives the word, a channel status read the status bits, a bulk initialization the number of channels written
   assign load_read_data = (state == CHANNEL) & chan_done & (((result == RESULT_WORD) & ~chan_error) | (result == RESULT_COUNT));
 
   // these clocks also run in reset, because the registers are read back before any write
