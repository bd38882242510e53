module trk_filter_stage_reg #(
  parameter int WIDTH = 8,
  parameter int STAGES = 2,
  parameter int FIRST = 0
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         wrap,
  input  logic [STAGES-1:0]            write,
  input  logic [STAGES-1:0][WIDTH-1:0] write_data,
  output logic [STAGES-1:0][WIDTH-1:0] value
);

  // stages ahead of the first write hold nothing, so they get no flops
  for (genvar stage = 0; stage < FIRST; stage++) begin : g_unused
    assign value[stage] = '0;
  end

  for (genvar stage = FIRST; stage < STAGES; stage++) begin : g_stage
    logic             enable;
    logic [WIDTH-1:0] next;
    logic [WIDTH-1:0] held;

    // a value moves to the next stage at the wrap unless that stage's own write replaces it
    if (stage == FIRST) begin : g_first
      assign enable = write[stage];
      assign next = write_data[stage];
    end else begin : g_later
      assign enable = write[stage] | wrap;
      assign next = write[stage] ? write_data[stage] : value[stage-1];
    end

    if (WIDTH >= 8) begin : g_gated
      logic gated_clk;

      trk_clock_gate u_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        held <= next;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (enable) begin
          held <= next;
        end
      end
    end

    assign value[stage] = held;
  end

endmodule
