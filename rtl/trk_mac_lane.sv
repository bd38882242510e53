module trk_mac_lane (
  input  logic               clk,
  input  logic signed [23:0] operand_a,
  input  logic signed [23:0] operand_b,
  input  logic               negate,
  input  logic [5:0]         shift,
  input  logic signed [39:0] addend,
  output logic signed [48:0] sum
);

  logic signed [24:0] multiplier;
  logic signed [36:0] partial_high;
  logic signed [36:0] partial_low;
  logic signed [36:0] partial_high_q;
  logic signed [36:0] partial_low_q;
  logic [5:0]         shift_less;
  logic               shift_zero;
  logic [5:0]         shift_less_q;
  logic               shift_zero_q;
  logic signed [47:0] product;
  logic signed [48:0] scaled;
  logic signed [48:0] scaled_q;
  logic signed [50:0] total;

  // first stage: two 24x13 partial products, the sign applied to the multiplier
  assign multiplier = negate ? -25'(operand_b) : 25'(operand_b);
  assign shift_zero = (shift == 6'd0);
  assign shift_less = shift_zero ? 6'd0 : shift - 6'd1;
  assign partial_high = operand_a * $signed(multiplier[24:12]);
  assign partial_low = operand_a * $signed({1'b0, multiplier[11:0]});

  always_ff @(posedge clk) begin
    partial_high_q <= partial_high;
    partial_low_q <= partial_low;
    shift_less_q <= shift_less;
    shift_zero_q <= shift_zero;
  end

  // second stage: full product, shifted to one bit below the result's unit
  assign product = (48'(partial_high_q) <<< 12) + 48'(partial_low_q);
  assign scaled = shift_zero_q ? (49'(product) <<< 1) : (49'(product) >>> shift_less_q);

  always_ff @(posedge clk) begin
    scaled_q <= scaled;
  end

  // third stage: accumulate, rounding half up with the carry in and the dropped low bit
  assign total = (51'(addend) <<< 1) + 51'(scaled_q) + 51'sd1;
  assign sum = 49'(total >>> 1);

endmodule
