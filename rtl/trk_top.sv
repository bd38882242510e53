module trk_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        corr_valid,
  output logic        corr_ready,
  input  logic [63:0] corr_data,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [63:0] cmd_data,

  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [3:0]  axi_arid,
  input  logic [15:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,

  input  logic        meas_strobe,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  logic             rst_n_sync;
  logic             presetn_sync;

  logic [3:0]       part_corr_valid;
  logic [3:0]       part_corr_ready;
  logic [3:0][63:0] part_corr_data;
  logic [3:0]       part_cmd_valid;
  logic [3:0]       part_cmd_ready;
  logic [3:0][63:0] part_cmd_data;
  logic [3:0]       part_obs_valid;
  logic [3:0]       part_obs_ready;
  logic [3:0][9:0]  part_obs_addr;
  logic [3:0][63:0] part_obs_data;
  logic [3:0]       part_prof_valid;
  logic [3:0][5:0]  part_prof_addr;
  logic [3:0][23:0] part_prof_data;
  logic [3:0]       part_cfg_valid;
  logic [3:0]       part_cfg_ready;
  logic [3:0]       part_cfg_rvalid;
  logic [3:0][63:0] part_cfg_rdata;
  logic [3:0]       part_cfg_error;
  logic [3:0][5:0]  part_scan_out;

  logic             swap_hold;
  logic             swap_pending;
  logic             read_buffer;
  logic             writer_idle;
  logic             reader_idle;
  logic             write_valid;
  logic [9:0]       write_addr;
  logic [63:0]      write_data;
  logic             read_valid;
  logic [9:0]       read_addr;
  logic [63:0]      read_data;

  logic             request;
  logic             access_write;
  logic [11:0]      access_addr;
  logic [31:0]      access_wdata;
  logic             acknowledge;
  logic             busy;
  logic [31:0]      response_rdata;
  logic             response_error;
  logic             reg_valid;
  logic             reg_write;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_done;
  logic [31:0]      reg_rdata;
  logic             reg_error;

  logic             shadow_write;
  logic [2:0]       shadow_term;
  logic [23:0]      shadow_wdata;
  logic             profile_read_active;
  logic [5:0]       profile_read_addr;
  logic [23:0]      profile_read_data;
  logic             commit_valid;
  logic [2:0]       commit_profile;
  logic             commit_done;

  logic             chan_valid;
  logic [2:0]       chan_op;
  logic             chan_all;
  logic [1:0]       chan_part;
  logic [9:0]       chan_addr;
  logic [63:0]      chan_wdata;
  logic             chan_done;
  logic             chan_error;
  logic [31:0]      chan_sum_low;
  logic [31:0]      chan_sum_high;
  logic             chan_bulk_busy;

  // reset synchronizers
  trk_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  trk_reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (presetn_sync)
  );

  // correlation router
  trk_router u_router (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .corr_valid (corr_valid),
    .corr_ready (corr_ready),
    .corr_data  (corr_data),
    .part_valid (part_corr_valid),
    .part_ready (part_corr_ready),
    .part_data  (part_corr_data)
  );

  // partitions
  trk_part u_part0 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:0]),
    .scan_out   (part_scan_out[0]),
    .corr_valid (part_corr_valid[0]),
    .corr_ready (part_corr_ready[0]),
    .corr_data  (part_corr_data[0]),
    .cmd_valid  (part_cmd_valid[0]),
    .cmd_ready  (part_cmd_ready[0]),
    .cmd_data   (part_cmd_data[0]),
    .obs_valid  (part_obs_valid[0]),
    .obs_ready  (part_obs_ready[0]),
    .obs_addr   (part_obs_addr[0]),
    .obs_data   (part_obs_data[0]),
    .prof_valid (part_prof_valid[0]),
    .prof_addr  (part_prof_addr[0]),
    .prof_data  (part_prof_data[0]),
    .cfg_valid  (part_cfg_valid[0]),
    .cfg_ready  (part_cfg_ready[0]),
    .cfg_op     (chan_op),
    .cfg_addr   (chan_addr),
    .cfg_wdata  (chan_wdata),
    .cfg_rvalid (part_cfg_rvalid[0]),
    .cfg_rdata  (part_cfg_rdata[0]),
    .cfg_error  (part_cfg_error[0])
  );

  trk_part u_part1 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:6]),
    .scan_out   (part_scan_out[1]),
    .corr_valid (part_corr_valid[1]),
    .corr_ready (part_corr_ready[1]),
    .corr_data  (part_corr_data[1]),
    .cmd_valid  (part_cmd_valid[1]),
    .cmd_ready  (part_cmd_ready[1]),
    .cmd_data   (part_cmd_data[1]),
    .obs_valid  (part_obs_valid[1]),
    .obs_ready  (part_obs_ready[1]),
    .obs_addr   (part_obs_addr[1]),
    .obs_data   (part_obs_data[1]),
    .prof_valid (part_prof_valid[1]),
    .prof_addr  (part_prof_addr[1]),
    .prof_data  (part_prof_data[1]),
    .cfg_valid  (part_cfg_valid[1]),
    .cfg_ready  (part_cfg_ready[1]),
    .cfg_op     (chan_op),
    .cfg_addr   (chan_addr),
    .cfg_wdata  (chan_wdata),
    .cfg_rvalid (part_cfg_rvalid[1]),
    .cfg_rdata  (part_cfg_rdata[1]),
    .cfg_error  (part_cfg_error[1])
  );

  trk_part u_part2 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[17:12]),
    .scan_out   (part_scan_out[2]),
    .corr_valid (part_corr_valid[2]),
    .corr_ready (part_corr_ready[2]),
    .corr_data  (part_corr_data[2]),
    .cmd_valid  (part_cmd_valid[2]),
    .cmd_ready  (part_cmd_ready[2]),
    .cmd_data   (part_cmd_data[2]),
    .obs_valid  (part_obs_valid[2]),
    .obs_ready  (part_obs_ready[2]),
    .obs_addr   (part_obs_addr[2]),
    .obs_data   (part_obs_data[2]),
    .prof_valid (part_prof_valid[2]),
    .prof_addr  (part_prof_addr[2]),
    .prof_data  (part_prof_data[2]),
    .cfg_valid  (part_cfg_valid[2]),
    .cfg_ready  (part_cfg_ready[2]),
    .cfg_op     (chan_op),
    .cfg_addr   (chan_addr),
    .cfg_wdata  (chan_wdata),
    .cfg_rvalid (part_cfg_rvalid[2]),
    .cfg_rdata  (part_cfg_rdata[2]),
    .cfg_error  (part_cfg_error[2])
  );

  trk_part u_part3 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:18]),
    .scan_out   (part_scan_out[3]),
    .corr_valid (part_corr_valid[3]),
    .corr_ready (part_corr_ready[3]),
    .corr_data  (part_corr_data[3]),
    .cmd_valid  (part_cmd_valid[3]),
    .cmd_ready  (part_cmd_ready[3]),
    .cmd_data   (part_cmd_data[3]),
    .obs_valid  (part_obs_valid[3]),
    .obs_ready  (part_obs_ready[3]),
    .obs_addr   (part_obs_addr[3]),
    .obs_data   (part_obs_data[3]),
    .prof_valid (part_prof_valid[3]),
    .prof_addr  (part_prof_addr[3]),
    .prof_data  (part_prof_data[3]),
    .cfg_valid  (part_cfg_valid[3]),
    .cfg_ready  (part_cfg_ready[3]),
    .cfg_op     (chan_op),
    .cfg_addr   (chan_addr),
    .cfg_wdata  (chan_wdata),
    .cfg_rvalid (part_cfg_rvalid[3]),
    .cfg_rdata  (part_cfg_rdata[3]),
    .cfg_error  (part_cfg_error[3])
  );

  // command merge
  trk_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .part_valid (part_cmd_valid),
    .part_ready (part_cmd_ready),
    .part_data  (part_cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data)
  );

  // process-noise profiles
  trk_profiles u_profiles (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .prof_valid     (part_prof_valid),
    .prof_addr      (part_prof_addr),
    .prof_data      (part_prof_data),
    .shadow_write   (shadow_write),
    .shadow_term    (shadow_term),
    .shadow_wdata   (shadow_wdata),
    .read_active    (profile_read_active),
    .read_addr      (profile_read_addr),
    .read_data      (profile_read_data),
    .commit_valid   (commit_valid),
    .commit_profile (commit_profile),
    .commit_done    (commit_done)
  );

  // observation table
  trk_obs_writer u_obs_writer (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .scan_en     (scan_en),
    .part_valid  (part_obs_valid),
    .part_ready  (part_obs_ready),
    .part_addr   (part_obs_addr),
    .part_data   (part_obs_data),
    .swap_hold   (swap_hold),
    .idle        (writer_idle),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  trk_obs_buffers u_obs_buffers (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .meas_strobe  (meas_strobe),
    .writer_idle  (writer_idle),
    .reader_idle  (reader_idle),
    .swap_hold    (swap_hold),
    .swap_pending (swap_pending),
    .read_buffer  (read_buffer),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  trk_axi_read u_axi_read (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .scan_en     (scan_en),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .swap_hold   (swap_hold),
    .idle        (reader_idle),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  // APB bridge between pclk and clk
  trk_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .presetn        (presetn_sync),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .acknowledge    (acknowledge),
    .busy           (busy),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  trk_apb_target u_apb_target (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .request        (request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .acknowledge    (acknowledge),
    .busy           (busy),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // register file and channel access
  trk_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .swap_pending        (swap_pending),
    .read_buffer         (read_buffer),
    .shadow_write        (shadow_write),
    .shadow_term         (shadow_term),
    .shadow_wdata        (shadow_wdata),
    .profile_read_active (profile_read_active),
    .profile_read_addr   (profile_read_addr),
    .profile_read_data   (profile_read_data),
    .commit_valid        (commit_valid),
    .commit_profile      (commit_profile),
    .commit_done         (commit_done),
    .chan_valid          (chan_valid),
    .chan_op             (chan_op),
    .chan_all            (chan_all),
    .chan_part           (chan_part),
    .chan_addr           (chan_addr),
    .chan_wdata          (chan_wdata),
    .chan_done           (chan_done),
    .chan_error          (chan_error),
    .chan_sum_low        (chan_sum_low),
    .chan_sum_high       (chan_sum_high),
    .chan_bulk_busy      (chan_bulk_busy)
  );

  trk_chan_access u_chan_access (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .chan_valid     (chan_valid),
    .chan_all       (chan_all),
    .chan_part      (chan_part),
    .chan_op        (chan_op),
    .chan_done      (chan_done),
    .chan_error     (chan_error),
    .chan_sum_low   (chan_sum_low),
    .chan_sum_high  (chan_sum_high),
    .chan_bulk_busy (chan_bulk_busy),
    .cfg_valid      (part_cfg_valid),
    .cfg_ready      (part_cfg_ready),
    .cfg_rvalid     (part_cfg_rvalid),
    .cfg_rdata      (part_cfg_rdata),
    .cfg_error      (part_cfg_error)
  );

  // scan chains are stitched by the layout flow
  assign scan_out = {8'd0, part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0]};

  // a correlation reaches its partition two cycles after acceptance whenever that partition's queue has space
  for (genvar p = 0; p < 4; p++) begin : g_route_check
    always_ff @(posedge clk) begin
      assert ((rst_n_sync && $past(rst_n_sync) && $past(rst_n_sync, 2)
               && $past(corr_valid && corr_ready && (corr_data[56:55] == p), 2)
               && $past(part_corr_ready[p]) && part_corr_ready[p]) !== 1'b1
              || (part_corr_valid[p] && (part_corr_data[p] == $past(corr_data, 2))))
        else $error("router latency above two cycles for partition %0d", p);
    end
  end

endmodule
