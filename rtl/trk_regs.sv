module trk_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        swap_pending,
  input  logic        read_buffer,

  output logic        shadow_write,
  output logic [2:0]  shadow_term,
  output logic [23:0] shadow_wdata,
  output logic        profile_read_active,
  output logic [5:0]  profile_read_addr,
  input  logic [23:0] profile_read_data,
  output logic        commit_valid,
  output logic [2:0]  commit_profile,
  input  logic        commit_done,

  output logic        chan_valid,
  output logic [2:0]  chan_op,
  output logic        chan_all,
  output logic [1:0]  chan_part,
  output logic [9:0]  chan_addr,
  output logic [63:0] chan_wdata,
  input  logic        chan_done,
  input  logic        chan_error,
  input  logic [31:0] chan_sum_low,
  input  logic [31:0] chan_sum_high,
  input  logic        chan_bulk_busy
);

  localparam logic [31:0] ID_VALUE = 32'h54524B01;

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_BULK = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    CHANNEL,
    COMMIT
  } state_t;

  typedef enum logic [2:0] {
    RESULT_NONE,
    RESULT_WORD,
    RESULT_COUNT,
    RESULT_STATUS,
    RESULT_DROPS
  } result_t;

  state_t      state;
  logic [8:0]  channel;
  logic [2:0]  word;
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic [63:0] read_data;
  result_t     result;

  logic        aligned;
  logic        is_id;
  logic        is_status;
  logic        is_drops;
  logic        is_part_status;
  logic        is_chan_addr;
  logic        is_wdata_low;
  logic        is_wdata_high;
  logic        is_chan_cmd;
  logic        is_rdata_low;
  logic        is_rdata_high;
  logic        is_commit;
  logic        is_shadow;
  logic        is_active;
  logic        read_only;
  logic        mapped;
  logic        command_op_valid;
  logic [31:0] immediate_rdata;
  logic        immediate_error;
  logic        immediate;
  logic        chan_start;
  logic        commit_start;
  logic        wdata_low_clk;
  logic        wdata_high_clk;
  logic        rdata_clk;
  logic        load_read_data;

  // address decode
  assign aligned = reg_addr[1:0] == 2'b00;
  assign is_id = aligned & (reg_addr[11:2] == 10'h000);
  assign is_status = aligned & (reg_addr[11:2] == 10'h001);
  assign is_drops = aligned & (reg_addr[11:2] == 10'h002);
  assign is_part_status = aligned & (reg_addr[11:4] == 8'h01);
  assign is_chan_addr = aligned & (reg_addr[11:2] == 10'h008);
  assign is_wdata_low = aligned & (reg_addr[11:2] == 10'h009);
  assign is_wdata_high = aligned & (reg_addr[11:2] == 10'h00A);
  assign is_chan_cmd = aligned & (reg_addr[11:2] == 10'h00B);
  assign is_rdata_low = aligned & (reg_addr[11:2] == 10'h00C);
  assign is_rdata_high = aligned & (reg_addr[11:2] == 10'h00D);
  assign is_commit = aligned & (reg_addr[11:2] == 10'h010);
  assign is_shadow = aligned & (reg_addr[11:5] == 7'h08);
  assign is_active = aligned & (reg_addr[11:8] == 4'h2);

  assign read_only = is_id | is_status | is_drops | is_part_status | is_rdata_low | is_rdata_high | is_active;
  assign mapped = read_only | is_chan_addr | is_wdata_low | is_wdata_high | is_chan_cmd | is_commit | is_shadow;
  assign command_op_valid = reg_wdata[2:0] <= OP_BULK;

  // accesses that go to the partitions or to the profile commit
  assign chan_start = reg_valid & ((~reg_write & (is_drops | is_part_status)) | (reg_write & is_chan_cmd & command_op_valid));
  assign commit_start = reg_valid & reg_write & is_commit;
  assign immediate = reg_valid & ~chan_start & ~commit_start;

  assign profile_read_active = is_active;
  assign profile_read_addr = reg_addr[7:2];

  // reads and refusals answered at once
  always_comb begin
    immediate_rdata = '0;
    immediate_error = ~mapped | (reg_write & read_only) | (reg_write & is_chan_cmd & ~command_op_valid);
    if (~reg_write) begin
      if (is_id) begin
        immediate_rdata = ID_VALUE;
      end
      if (is_status) begin
        immediate_rdata = {29'd0, chan_bulk_busy, read_buffer, swap_pending};
      end
      if (is_chan_addr) begin
        immediate_rdata = {13'd0, word, 7'd0, channel};
      end
      if (is_wdata_low) begin
        immediate_rdata = write_low;
      end
      if (is_wdata_high) begin
        immediate_rdata = write_high;
      end
      if (is_rdata_low) begin
        immediate_rdata = read_data[31:0];
      end
      if (is_rdata_high) begin
        immediate_rdata = read_data[63:32];
      end
      if (is_shadow | is_active) begin
        immediate_rdata = {8'd0, profile_read_data};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_done <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
      channel <= '0;
      word <= '0;
      shadow_write <= 1'b0;
      shadow_term <= '0;
      shadow_wdata <= '0;
      commit_valid <= 1'b0;
      commit_profile <= '0;
      chan_valid <= 1'b0;
      chan_op <= '0;
      chan_all <= 1'b0;
      chan_part <= '0;
      chan_addr <= '0;
      result <= RESULT_NONE;
    end else begin
      reg_done <= 1'b0;
      shadow_write <= 1'b0;
      chan_valid <= 1'b0;

      if (immediate) begin
        reg_done <= 1'b1;
        reg_rdata <= immediate_rdata;
        reg_error <= immediate_error;
        if (reg_write & is_chan_addr) begin
          channel <= reg_wdata[8:0];
          word <= reg_wdata[18:16];
        end
        if (reg_write & is_shadow & (reg_addr[4:2] != 3'd7)) begin
          shadow_write <= 1'b1;
          shadow_term <= reg_addr[4:2];
          shadow_wdata <= reg_wdata[23:0];
        end
      end

      // partition operations: channel commands, one partition's status, or the sum of all drop counters
      if (chan_start) begin
        state <= CHANNEL;
        chan_valid <= 1'b1;
        chan_op <= reg_write ? reg_wdata[2:0] : OP_STATUS;
        chan_all <= (reg_write & (reg_wdata[2:0] == OP_BULK)) | (~reg_write & is_drops);
        chan_part <= is_part_status ? reg_addr[3:2] : channel[1:0];
        chan_addr <= {channel[8:2], word};
        if (~reg_write) begin
          result <= is_drops ? RESULT_DROPS : RESULT_STATUS;
        end else if (reg_wdata[2:0] == OP_READ) begin
          result <= RESULT_WORD;
        end else if (reg_wdata[2:0] == OP_BULK) begin
          result <= RESULT_COUNT;
        end else begin
          result <= RESULT_NONE;
        end
      end

      if (commit_start) begin
        state <= COMMIT;
        commit_valid <= 1'b1;
        commit_profile <= reg_wdata[2:0];
      end

      if ((state == CHANNEL) & chan_done) begin
        state <= IDLE;
        reg_done <= 1'b1;
        reg_error <= chan_error;
        reg_rdata <= '0;
        if (result == RESULT_STATUS) begin
          reg_rdata <= chan_sum_low;
        end
        if (result == RESULT_DROPS) begin
          reg_rdata <= chan_sum_high;
        end
      end

      if ((state == COMMIT) & commit_done) begin
        state <= IDLE;
        commit_valid <= 1'b0;
        reg_done <= 1'b1;
        reg_rdata <= '0;
        reg_error <= 1'b0;
      end
    end
  end

  // a successful read gives the word, a bulk initialization the number of channels written
  assign load_read_data = (state == CHANNEL) & chan_done & (((result == RESULT_WORD) & ~chan_error) | (result == RESULT_COUNT));

  // these clocks also run in reset, because the registers are read back before any write
  trk_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (load_read_data | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (result == RESULT_COUNT) begin
      read_data <= {32'd0, chan_sum_low};
    end else begin
      read_data <= {chan_sum_high, chan_sum_low};
    end
  end

  // channel write data
  trk_clock_gate u_wdata_low_gate (
    .clk         (clk),
    .enable      ((immediate & reg_write & is_wdata_low) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_low_clk)
  );

  always_ff @(posedge wdata_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_low <= '0;
    end else begin
      write_low <= reg_wdata;
    end
  end

  trk_clock_gate u_wdata_high_gate (
    .clk         (clk),
    .enable      ((immediate & reg_write & is_wdata_high) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_high_clk)
  );

  always_ff @(posedge wdata_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_high <= '0;
    end else begin
      write_high <= reg_wdata;
    end
  end

  assign chan_wdata = {write_high, write_low};

endmodule
