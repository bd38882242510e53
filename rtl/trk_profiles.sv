module trk_profiles (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       prof_valid,
  input  logic [3:0][5:0]  prof_addr,
  output logic [3:0][23:0] prof_data,

  input  logic             shadow_write,
  input  logic [2:0]       shadow_term,
  input  logic [23:0]      shadow_wdata,

  input  logic             read_active,
  input  logic [5:0]       read_addr,
  output logic [23:0]      read_data,

  input  logic             commit_valid,
  input  logic [2:0]       commit_profile,
  output logic             commit_done
);

  logic [7:0][6:0][23:0] active;
  logic [7:0][7:0][23:0] active_view;
  logic [6:0][23:0]      shadow;
  logic [7:0][23:0]      shadow_view;
  logic [3:0]            reading;
  logic [3:0]            first_read;
  logic [3:0]            last_read;
  logic [3:0]            blocked;
  logic                  commit_now;

  // an update reads term 0 first and term 6 last
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      first_read[p] = prof_valid[p] & (prof_addr[p][2:0] == 3'd0);
      last_read[p] = prof_valid[p] & (prof_addr[p][2:0] == 3'd6);
    end
  end

  // the copy at an edge is seen by reads after that edge, so it is held off from the edge of term 0 up to the
  // edge before term 6
  assign blocked = first_read | (reading & ~last_read);
  assign commit_now = commit_valid & ~commit_done & ~(|blocked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
      commit_done <= 1'b0;
    end else begin
      reading <= first_read | (reading & ~last_read);
      commit_done <= commit_now;
    end
  end

  // the profile clocks also run in reset, so that registers which start at random in simulation are cleared
  // without waiting for a first write

  // active profiles
  for (genvar profile = 0; profile < 8; profile++) begin : g_active
    logic                  active_clk;
    logic [6:0][23:0]      terms;

    trk_clock_gate u_active_gate (
      .clk         (clk),
      .enable      ((commit_now & (commit_profile == profile)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        terms <= '0;
      end else begin
        terms <= shadow;
      end
    end

    assign active[profile] = terms;
  end

  // shadow profile
  for (genvar term = 0; term < 7; term++) begin : g_shadow
    logic        shadow_clk;
    logic [23:0] value;

    trk_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      ((shadow_write & (shadow_term == term)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= shadow_wdata;
      end
    end

    assign shadow[term] = value;
  end

  // term 7 reads zero and has no storage
  always_comb begin
    for (int profile = 0; profile < 8; profile++) begin
      active_view[profile] = {24'd0, active[profile]};
    end
  end

  assign shadow_view = {24'd0, shadow};

  // registered term reads
  for (genvar p = 0; p < 4; p++) begin : g_read
    logic        read_clk;
    logic [23:0] term_value;
    logic [23:0] data;

    assign term_value = active_view[prof_addr[p][5:3]][prof_addr[p][2:0]];

    trk_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (prof_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= term_value;
      end
    end

    assign prof_data[p] = data;
  end

  // register file view
  assign read_data = read_active ? active_view[read_addr[5:3]][read_addr[2:0]] : shadow_view[read_addr[2:0]];

endmodule
